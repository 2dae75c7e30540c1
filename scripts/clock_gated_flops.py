#!/usr/bin/env python3
"""Share of flops whose clock pin hangs on an ICG output, from a flat netlist.

Usage: clock_gated_flops.py NETLIST [MINIMUM_PERCENT]
Exits 1 below the minimum (92 by default) or when the netlist has no flop.
"""
import re
import sys

netlist = open(sys.argv[1]).read()
minimum = float(sys.argv[2]) if len(sys.argv) > 2 else 92.0

instance = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.S | re.M)
connection = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')

gated_clocks = set()
flop_clocks = []
buffered = {}
for cell, name, body in instance.findall(netlist):
    pins = dict(connection.findall(body))
    if cell.startswith('ICG'):
        gated_clocks.add(pins.get('GCLK'))
    elif cell.startswith(('DFF', 'SDF')):
        flop_clocks.append(pins.get('CLK'))
    elif cell.startswith('BUF'):
        buffered[pins.get('Y')] = pins.get('A')

if not flop_clocks:
    print('FAIL  clock_gated_flops: no flop found in', sys.argv[1])
    sys.exit(1)


# Clock tree
# A final netlist reaches each flop through the tree's buffers, so each
# clock net is followed back through buffers to its source.
def source(net):
    seen = set()
    while net in buffered and net not in seen:
        seen.add(net)
        net = buffered[net]
    return net


gated = sum(1 for clock in flop_clocks if source(clock) in gated_clocks)
share = 100.0 * gated / len(flop_clocks)
verdict = 'PASS' if share >= minimum else 'FAIL'
print(f'{verdict}  clock_gated_flops: {gated} of {len(flop_clocks)} flops behind '
      f'{len(gated_clocks)} clock gates, {share:.2f}% (at least {minimum:g}%)')
sys.exit(0 if verdict == 'PASS' else 1)
