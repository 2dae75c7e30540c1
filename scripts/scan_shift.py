#!/usr/bin/env python3
"""Scan shift through every chain of a cuesta_iq netlist, against its chain list."""
import argparse
import pathlib
import re
import sys

from icarus import compile_and_run

CLOCKS = ('clk', 'ring_clk')
HELD_HIGH = ('rst_n', 'ring_rst_n', 'scan_en', 'test_mode')
BUFFERS = ('BUF', 'HB', 'CKBUF')
SCAN_GATES = ('scan_in_gate_', 'scan_out_gate_')
INVERTERS = ('INV', 'CKINV')
LATCHES = ('DLL', 'DHL')
SCAN_FLOPS = ('SDF',)
SHIFT_PERIOD_NS = 10


def bare(name):
    return name.strip().lstrip('\\').strip()


class Netlist:
    """Instances, ports and drivers of one flat module."""

    instance_pattern = re.compile(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);', re.S | re.M)
    pin_pattern = re.compile(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)')
    port_pattern = re.compile(r'^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);', re.M)
    assign_pattern = re.compile(r'^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]\']+)\s*;', re.M)

    def __init__(self, path, outputs, top=None):
        text = pathlib.Path(path).read_text()
        modules = list(re.finditer(r'^\s*module\s+(\\\S+|\w+)\s*(.*?)^\s*endmodule', text, re.S | re.M))
        if not modules:
            raise ValueError(f'{path}: no module')
        chosen = modules[-1]
        if top:
            named = [module for module in modules if bare(module.group(1)) == top]
            if not named:
                raise ValueError(f'{path}: no module {top}')
            chosen = named[0]
        self.name = bare(chosen.group(1))
        body = chosen.group(2)

        self.ports = {}
        for direction, msb, lsb, names in self.port_pattern.findall(body):
            for name in names.split(','):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                self.ports[bare(name)] = (direction, width, int(lsb) if lsb else 0)

        self.alias = {}
        for left, right in self.assign_pattern.findall(body):
            self.alias[bare(left)] = bare(right)

        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for cell, name, connections in self.instance_pattern.findall(body):
            if cell in ('module', 'assign'):
                continue
            name = bare(name)
            pins = {pin: bare(net) for pin, net in self.pin_pattern.findall(connections)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin in outputs(cell):
                if pin in pins:
                    self.drivers[pins[pin]] = (name, pin)

    def source(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def trace(self, net, through_gates=False):
        """Driver of a net past buffers and inverters: (kind, name, pin, inversions)."""
        inversions = 0
        seen = set()
        while True:
            net = self.source(net)
            if net in seen:
                return ('loop', net, None, inversions)
            seen.add(net)
            port = self.ports.get(net.split('[')[0])
            if port and port[0] == 'input' and net not in self.drivers:
                return ('port', net, None, inversions)
            if net not in self.drivers:
                return ('undriven', net, None, inversions)
            instance, pin = self.drivers[net]
            cell = self.cells[instance]
            if cell.startswith(BUFFERS + INVERTERS) and 'A' in self.pins[instance]:
                inversions += cell.startswith(INVERTERS)
                net = self.pins[instance]['A']
            elif through_gates and cell.startswith('ICG') and 'CLK' in self.pins[instance]:
                net = self.pins[instance]['CLK']
            elif instance.startswith(SCAN_GATES):
                # The port gates pass data while scan_en is high: follow the
                # input that does not come from scan_en.
                inputs = [other for name, other in self.pins[instance].items() if name != pin]
                data = [other for other in inputs if self.trace(other)[:2] != ('port', 'scan_en')]
                if len(inputs) != 2 or len(data) != 1:
                    return ('cell', instance, pin, inversions)
                net = data[0]
            else:
                return ('cell', instance, pin, inversions)


def output_pins(cells):
    """Output pins by cell name: the Liberty models', then the hand-written cells'."""
    outputs = {}
    text = pathlib.Path(cells).read_text()
    for module, body in re.findall(r'^module\s+(\w+)\s*\((.*?)^endmodule', text, re.S | re.M):
        outputs[module] = set(re.findall(r'^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;', body, re.M))

    def lookup(cell):
        if cell in outputs:
            return outputs[cell]
        if cell.startswith('ICG'):
            return {'GCLK'}
        if cell.startswith(LATCHES):
            return {'Q'}
        return set()
    return lookup


def read_chains(path):
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] != 'chain' or len(words) < 5:
            raise ValueError(f'{path}:{number}: not a chain line: {line[:80]}')
        elements = []
        for word in words[4:]:
            if word.startswith('latch:'):
                elements.append(('latch', bare(word[6:])))
            else:
                elements.append(('flop', bare(word)))
        chains.append({'index': words[1], 'scan_in': bare(words[2]), 'scan_out': bare(words[3]),
                       'elements': elements})
    return chains


def element_output(kind):
    return 'Q' if kind == 'latch' else 'QN'


def check_structure(netlist, chain):
    """Chain list against the netlist: errors, the expected inversion and the clock domains."""
    errors = []
    inversions = 0
    domains = []
    previous = ('port', chain['scan_in'], None)
    for kind, name in chain['elements']:
        cell = netlist.cells.get(name)
        if cell is None:
            errors.append(f'{name} is not in the netlist')
            previous = (None, name, None)
            continue
        if kind == 'flop' and not cell.startswith(SCAN_FLOPS):
            errors.append(f'{name} is a {cell}, not a scan flop')
        if kind == 'latch' and not cell.startswith(LATCHES):
            errors.append(f'{name} is a {cell}, not a lockup latch')
        data_pin = 'D' if kind == 'latch' else 'SI'
        if data_pin not in netlist.pins[name]:
            errors.append(f'{name} has no {data_pin} connection')
        else:
            found, driver, pin, count = netlist.trace(netlist.pins[name][data_pin])
            if (found, driver) != previous[:2] or (found == 'cell' and pin != previous[2]):
                wanted = previous[1] if previous[0] == 'port' else f'{previous[1]}/{previous[2]}'
                got = driver if found in ('port', 'undriven', 'loop') else f'{driver}/{pin}'
                errors.append(f'{name}/{data_pin} is driven by {got} ({found}), the list has {wanted}')
            inversions += count

        if kind == 'flop':
            inversions += 1
            if 'SE' in netlist.pins[name]:
                found, driver, _, count = netlist.trace(netlist.pins[name]['SE'])
                if found != 'port' or driver != 'scan_en' or count % 2:
                    errors.append(f'{name}/SE comes from {driver}, not scan_en')
        if 'CLK' in netlist.pins[name]:
            found, driver, _, count = netlist.trace(netlist.pins[name]['CLK'], through_gates=True)
            domain = driver if found == 'port' else f'{found} {driver}'
            if count % 2:
                domain += ' (inverted)'
            domains.append((kind, name, domain))
        previous = ('cell', name, element_output(kind))

    found, driver, pin, count = netlist.trace(chain['scan_out'])
    inversions += count
    if (found, driver, pin) != previous:
        errors.append(f'{chain["scan_out"]} is driven by {driver}/{pin} ({found}), the list ends on {previous[1]}')

    # Lockup latches at every change of clock domain
    last_flop_domain = None
    latch_since = False
    for kind, name, domain in domains:
        if kind == 'latch':
            latch_since = True
            continue
        if domain not in CLOCKS:
            errors.append(f'{name} is clocked from {domain}')
        if last_flop_domain and domain != last_flop_domain and not latch_since:
            errors.append(f'{name} ({domain}) follows a {last_flop_domain} flop without a lockup latch')
        last_flop_domain = domain
        latch_since = False
    return errors, inversions % 2, domains


def chain_pattern(index, length):
    # A marker with the chain's number, then 0011 repeated: a swapped, short or
    # long chain or one that takes another chain's input cannot match.
    marker = '11101' + format(index % 256, '08b') + '0'
    return [int(bit) for bit in marker + '0011' * ((length - len(marker)) // 4 + 1)][:length]


def write_bench(path, netlist, cycles, stimulus_file):
    lines = ['// Written by scripts/scan_shift.py', '`timescale 1ns/1ps', '', 'module scan_shift_tb;']
    connections = []
    for port, (direction, width, lsb) in netlist.ports.items():
        vector = f'[{lsb + width - 1}:{lsb}] ' if width > 1 or port in ('scan_in', 'scan_out') else ''
        if direction == 'input':
            value = "'1" if port in HELD_HIGH else "'0"
            lines.append(f'  reg {vector}{port} = {value};')
        else:
            lines.append(f'  wire {vector}{port};')
        connections.append(f'.{port}({port})')
    width = netlist.ports['scan_in'][1]
    lines += [
        '',
        f'  {netlist.name} dut ({", ".join(connections)});',
        '',
        f'  reg [{width - 1}:0] stimulus [0:{cycles - 1}];',
        '  integer cycle;',
        '',
    ]
    for clock in CLOCKS:
        if clock in netlist.ports:
            lines.append(f'  always #{SHIFT_PERIOD_NS / 2:g} {clock} = ~{clock};')
    lines += [
        '',
        '  // drive after the falling edge, sample before the rising one',
        '  initial begin',
        f'    $readmemb("{stimulus_file}", stimulus);',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        '      #1 scan_in = stimulus[cycle];',
        '      #3 $display("SCAN %0d %b", cycle, scan_out);',
        f'      #{SHIFT_PERIOD_NS - 4};',
        '    end',
        '    $display("SCAN END");',
        '    $finish;',
        '  end',
        '',
        'endmodule',
        '',
    ]
    pathlib.Path(path).write_text('\n'.join(lines))


def measured_shift(observed, pattern):
    """Delay and inversion at which the pattern comes out, if anywhere."""
    text = ''.join(observed)
    for inverted in (0, 1):
        wanted = ''.join(str(bit ^ inverted) for bit in pattern)
        start = text.find(wanted)
        if start >= 0:
            return start, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', default='build/cuesta_iq/final.v')
    parser.add_argument('--chains', default='build/cuesta_iq/chains.txt')
    parser.add_argument('--cells', default='build/sims/cells.v')
    parser.add_argument('--build', default='build/sims/scan')
    parser.add_argument('--top', default='cuesta_iq')
    parser.add_argument('--timeout', type=int, default=3600, help='seconds for the simulation')
    args = parser.parse_args()

    models = ['scripts/models/asap7_latches.v', 'scripts/models/asap7_physical.v',
              'scripts/models/fakeregfile_64x64_icarus.v', args.cells]
    missing = [path for path in [args.netlist, args.chains, *models] if not pathlib.Path(path).is_file()]
    if missing:
        print('FAIL  scan_shift: missing ' + ', '.join(missing))
        return 1

    try:
        netlist = Netlist(args.netlist, output_pins(args.cells), args.top)
        chains = read_chains(args.chains)
    except ValueError as error:
        print(f'FAIL  scan_shift: {error}')
        return 1
    if not chains:
        print(f'FAIL  scan_shift: {args.chains} lists no chain')
        return 1
    for port in ('scan_in', 'scan_out', 'scan_en'):
        if port not in netlist.ports:
            print(f'FAIL  scan_shift: {netlist.name} has no port {port}')
            return 1

    # Structure
    failed = False
    listed = {}
    for chain in chains:
        for kind, name in chain['elements']:
            listed.setdefault(name, []).append(chain['index'])
    for name, owners in listed.items():
        if len(owners) > 1:
            print(f'FAIL  {name} is listed {len(owners)} times (chains {", ".join(owners)})')
            failed = True
    unlisted = sorted(name for name, cell in netlist.cells.items() if cell.startswith(SCAN_FLOPS) and name not in listed)
    if unlisted:
        print(f'FAIL  {len(unlisted)} scan flops are in no chain, {", ".join(unlisted[:5])}'
              + (' ...' if len(unlisted) > 5 else ''))
        failed = True

    for chain in chains:
        errors, inverted, domains = check_structure(netlist, chain)
        chain['errors'] = errors
        chain['inverted'] = inverted
        chain['length'] = sum(1 for kind, _ in chain['elements'] if kind == 'flop')
        chain['latches'] = len(chain['elements']) - chain['length']
        chain['domains'] = {}
        for kind, _, domain in domains:
            if kind == 'flop':
                chain['domains'][domain] = chain['domains'].get(domain, 0) + 1

    # Shift
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    longest = max(chain['length'] for chain in chains)
    pattern_length = 64
    cycles = longest + pattern_length + 8
    width = netlist.ports['scan_in'][1]
    lsb = netlist.ports['scan_in'][2]
    streams = {}
    for chain in chains:
        match = re.fullmatch(r'scan_in\[(\d+)\]', chain['scan_in']) or re.fullmatch(r'scan_in', chain['scan_in'])
        out_match = re.fullmatch(r'scan_out\[(\d+)\]', chain['scan_out']) or re.fullmatch(r'scan_out', chain['scan_out'])
        if not match or not out_match:
            chain['errors'].append(f'{chain["scan_in"]} or {chain["scan_out"]} is not a scan port')
            continue
        chain['in_bit'] = int(match.group(1)) - lsb if match.groups() else 0
        chain['out_bit'] = int(out_match.group(1)) - netlist.ports['scan_out'][2] if out_match.groups() else 0
        pattern = chain_pattern(int(chain['index']) if chain['index'].isdigit() else 0, pattern_length)
        chain['pattern'] = pattern
        streams[chain['in_bit']] = pattern + [0, 0, 1, 1] * ((cycles - pattern_length) // 4 + 1)

    stimulus = build / 'stimulus.txt'
    with open(stimulus, 'w') as handle:
        for cycle in range(cycles):
            bits = ''.join(str(streams[bit][cycle]) if bit in streams else '0' for bit in reversed(range(width)))
            handle.write(bits + '\n')
    bench = build / 'scan_shift_tb.sv'
    write_bench(bench, netlist, cycles, stimulus.resolve())

    problem, run_log, returncode = compile_and_run('scan_shift_tb', [bench, args.netlist, *models], build,
                                                   'scan_shift', args.timeout)
    if problem:
        print(f'FAIL  scan_shift: {problem}')
        return 1
    samples = {}
    ended = False
    for line in run_log.read_text().splitlines():
        words = line.split()
        if words[:2] == ['SCAN', 'END']:
            ended = True
        elif len(words) == 3 and words[0] == 'SCAN':
            samples[int(words[1])] = words[2]
    if returncode != 0 or not ended or len(samples) != cycles:
        print(f'FAIL  scan_shift: the simulation stopped early ({len(samples)} of {cycles} cycles), see {run_log}')
        return 1

    # Verdicts
    out_width = netlist.ports['scan_out'][1]
    print(f'{"chain":>5} {"flops":>6} {"latches":>7} {"shifted":>8} {"inverted":>8}  clock domains')
    for chain in chains:
        if 'pattern' in chain:
            observed = [samples[cycle][out_width - 1 - chain['out_bit']] for cycle in range(cycles)]
            delay, inverted = measured_shift(observed, chain['pattern'])
            length = chain['length']
            expected = [str(streams[chain['in_bit']][cycle - length] ^ chain['inverted'])
                        for cycle in range(length, cycles)]
            wrong = sum(1 for have, want in zip(observed[length:], expected) if have != want)
            if delay != length or inverted != chain['inverted'] or wrong:
                unknown = sum(1 for bit in observed[length:] if bit not in '01')
                shown = 'never came out' if delay is None else \
                    f'came out after {delay} cycles, {"inverted" if inverted else "true"}'
                chain['errors'].append(f'the pattern {shown}, {wrong} of {cycles - length} bits '
                                       f'wrong ({unknown} unknown); {length} cycles '
                                       f'{"inverted" if chain["inverted"] else "true"} expected')
        else:
            delay, inverted = None, None
        verdict = 'FAIL' if chain['errors'] else 'PASS'
        failed = failed or bool(chain['errors'])
        domains = ', '.join(f'{domain} {count}' for domain, count in chain['domains'].items())
        shifted = '-' if delay is None else str(delay)
        polarity = '-' if inverted is None else ('yes' if inverted else 'no')
        print(f'{chain["index"]:>5} {chain["length"]:>6} {chain["latches"]:>7} {shifted:>8} {polarity:>8}  '
              f'{domains}  {verdict}')
        for error in chain['errors'][:10]:
            print(f'        {error}')
        if len(chain['errors']) > 10:
            print(f'        ... {len(chain["errors"]) - 10} more')

    total = sum(chain['length'] for chain in chains)
    lengths = [chain['length'] for chain in chains]
    verdict = 'FAIL' if failed else 'PASS'
    print(f'{verdict}  scan_shift: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, {total} in all, '
          f'{cycles} shift cycles at {SHIFT_PERIOD_NS} ns on {args.netlist}')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
