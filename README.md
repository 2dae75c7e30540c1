# Cuesta-IQ

Cuesta-IQ is the scalable-vector issue queue of one server CPU core. It takes
up to two micro-ops a cycle from rename over a credit link, wakes their
sources from six result-tag broadcasts (four issue ports and two load
returns), and issues up to four a cycle on two FMA ports, a permute port and
an integer-vector port. It is one flat level, `cuesta_iq`, in ASAP7 at
850 MHz (1.176 ns), with 40 entries in four physical groups, about 114,000
placed standard cells and eight 64 x 64 payload macros.

![placed layout](runs/images/place_031.png)

**Status: not signed off.** Run 031 (RTL of 3999949, flow of c072b4e) is
the last routed database, recorded in `runs/031_ring_fixes.rst` with
sign-off excerpts in `runs/031_signoff.txt`. It lays out the RTL that mends
three defects where the configuration ring crosses into `clk`: a status read
just after a repeat BIST start reported the previous run as finished without
a fault, the core ran for about 30 cycles after a core reset with fields that
an update during the reset had replaced, and a ring reset pulse that no
`ring_clk` edge saw could start BIST or set `bist_refused`. `signoff run
--record` on that build ended SIGNOFF FAIL: drc and clocks failed on items
that had passed in run 030 (now listed in `signoff/pending`), record failed
on its stale row (removed, with `runs/signoff.csv` renewed from this run),
and routing, lvs, slack, electrical and goals are open. Release 1.0 (tag
`v1.0` on ab4c965) is run 030, built before the three defects were mended,
and it is not signed off either.

The array is built from four groups of ten entries, each a column of the
die. Every entry owns a row of the older entries of its port and forms its
own grant from one broadcast request vector, each group reads its own
entries for the ports, which OR the four partial reads, and one producer
table compares each new source with the queued latency-1 producers
(specification, sections "The wakeup-select loop", "Physical groups" and
"Producer table"). Allocation takes two cycles, so a ready micro-op leaves
six cycles after it arrives, the statement of work's limit (specification,
section "Pipeline"), and each group loads its own copy of the prepare
registers' valid bits, port and source tags and of the mask cancel.

Run 031 used run 030's flow unchanged, so what moved came from the new
netlist's placement. Against run 030, setup at SS went from -377.5 to
-392.4 ps and hold at FF from -37.8 to -36.9 ps, the global routes'
overflow after repair from 240 to 394, and the detailed router left 657
violations against 143, all at the keep-out's corners, now at its
north-east corner as well as the two southern ones. signoff's LVS traces 31
shorts there, VDD and VSS among the shorted nets, and its sampled DRC finds
10 markers at the south-east corner. The routes also break the port-register
skew (72.4 ps at SS against 58.8) and the clock slew at TT on 11 pins. The
timing models now match the block's own timing on all 1,138 arcs. The
post-route ECO's detailed route still does not fit in memory, so the final
database is the routed one. The die is 34,740 um2 at the specification's
46% starting utilization, over the 33,000 um2 limit (listed in
`signoff/pending`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | WNS >= 0; placement within -59 ps | -392.4 ps with extracted wires on the routed database without the ECO (2,647 endpoints, TNS -314 ns), -25.6 ps at TT; -33.0 ps placed, -125.9 ps after the clock tree, -334.1 ps on the global routes and -352.5 ps after repair on them (run 031); run 030: -29.0, -104.0, -316.8, -275.9 and -377.5 ps | 031 (3999949, c072b4e), signoff slack |
| hold at FF | WNS >= 0 | -36.9 ps at FF (125 endpoints, worst on the dispatch inputs), -36.0 ps at TT and -39.2 ps at SS with extracted wires, worst at SS on the history's held tags; -17.4 ps after the clock tree with 1,463 hold cells and 16 pins left short, mostly the history's held tags (run 031); run 030: -37.8 ps at FF | 031 (3999949, c072b4e), signoff slack |
| full-load issue rate | 2.0 issues a cycle | 1.994 (17 stall cycles in 3,448), a listed miss: the queue is full behind unpipelined micro-ops that hold their port for up to 12 cycles, and the prepare cycle holds two more credits in flight | every bench run on the RTL of 3999949 (signoff bench) |
| dependent single-cycle micro-op | next cycle after its producer | met in every run, on the RTL and on run 031's synthesized netlist | bench `chains` on the RTL of 3999949, signoff gatesim (run 031) |
| latency with ready sources | 6 cycles at most | 6 cycles | every bench run on the RTL of 3999949 (model comparison and the exact-cycle checks) |
| SLVT share of instances | 25% at most | 6.8% in the final database (8,218 of 120,239), 7.2% placed | 031 (3999949, c072b4e), `scripts/cell_mix.tcl` |
| flops behind clock gates | 92% at least | 98.28% (10,572 of 10,757, 232 gates) in the final netlist | 031 (3999949, c072b4e), `scripts/clock_gated_flops.py` |
| port registers near the mean clock arrival | within 5% of the period (signoff) | -11.4 to +15.7 ps of the mean at SS and -7.1 to +22.3 ps at FF after the clock tree, 889 port registers, none outside 30 ps; on the routed database signoff clocks finds 72.4 ps at SS (28 registers over 58.8 ps) and 59.4 ps at TT (6), a listed miss | 031 (3999949, c072b4e), `flow/cts.tcl` report, signoff clocks |
| clock skew across the loop's registers | 20 ps (timing budget) | 28.5 ps at SS and 20.7 ps at FF over 2,084 registers in the final database, the same 28.5 ps at SS after the clock tree (run 031; run 030: 22.7 ps) | 031 (3999949, c072b4e), `scripts/clock_skew.tcl` |
| die area | 33,000 um2 at most | 235.656 x 147.420 um, 34,740 um2, a listed miss: the netlist needs it at 46% | 031 (3999949); 028 to 030: 34,653 um2 |
| utilization at the floorplan | 46% | 45.96% | 031 (3999949), `scripts/check_floorplan.tcl` |
| die aspect | 1.6:1 | 1.599:1 | 031 (3999949), `scripts/check_floorplan.tcl` |
| keep-out 22 x 22 um at 40% / 55% of the die | placement and M1 to M6 blocked | a hard placement blockage at (83.26, 70.10) with routing blocked on M1 to M6 and no cell inside, in run 031's final database; an edge that falls on a row boundary moves 30 nm off it (87c72b7), so that no supply rail is clipped | 031 (3999949, c072b4e), `scripts/check_floorplan.tcl` |
| instances | about 50,000 planned, 100,000 ceiling | 104,524 synthesized, 114,105 placed and 120,239 in the final database (run 031), over the 100,000 of the locked limit, whose size check (1.5 times, on the synthesized netlist) passes | 031 (3999949), signoff size, `scripts/cell_mix.tcl` |
| scan chains within 10 flops | balanced | 8 chains of 1,343 to 1,344 flops, all shifting through on the final netlist | 031 (3999949, c072b4e), `make scan-shift` |
| idle and quarter-rate power | 15% and 45% of full load | idle 12.5%, `quarter_mix` 49.4% (the fixed-rate `quarter` 50.9%) at SS, and 6.2%, 45.7% (47.4%) at TT, on the final netlist with its extracted SPEF; full load 25.5 mW at SS; quarter_mix is a listed miss | 031 (3999949, c072b4e), `make power-ratios` |
| no unknown control output after reset | four-state simulation | passes on the final netlist (no unknown control output from cycle 2 to 60 after reset release) | 031 (3999949, c072b4e), `make four-state` |
| static IR drop | 2.4% at full load | 1.38% on VDD and 1.58% on VSS (signoff ir passes), with the feed points of the current die's bumps | 031 (3999949, c072b4e), signoff ir |
| routing, DRC, LVS | clean | 657 router violations after ten optimization passes (global routes: 394 overflow after repair), signoff routing 3 of 33 items, 10 markers in 4 rules in the sampled DRC (72 of 360 windows), LVS 31 shorts with VDD and VSS among the shorted nets, all at the keep-out's corners; run 030: 143, none and 14 | 031 (3999949, c072b4e) |

What is closed: the specification and integration notes (doc/), both
protocol models (`make model`), the RTL at full size, the twelve-run
testbench with its cycle-accurate reference model, and signoff's lock,
design, bench, coverage (745 of 745 lines and 261 of 261 branches) and
mutant checks (26 of the 30 mutants of the whole design caught, 16 of the
20 on control), all on the RTL of 3999949. In run 031, signoff's size,
structure, placement, equiv, grid, rtl, gatesim, power, macros, crossings,
parasitics, corners, ir, sdc, constrained and exceptions checks passed on
the final database, GDS and synthesized netlist, and the project's scan
shift, four-state, memory BIST, clock-gating, SLVT, floorplan and timing
model checks passed on the final netlist, database and views. The
survivors of the mutant check change power, timing within a bound, or
nothing: 1 (the ring's `token_seen` stuck at 0) makes the ring ask for a
fetch in every cycle while the core's token is 1, which repeats transfers
of unchanged fields and can delay an update by one handshake, within the
interface's bound; 15 (a stuck bit 1 of the credit count in a compare
against 7, which reads only bits 3 to 5) is equivalent; 19 and 92 hold the
root clock gate open while the queue is idle (19 as its unregistered enable
term stuck at 1); 27 keeps a group's broadcast isolation open by reading
one entry as waiting; 105 inverts a group's valid term in that isolation's
enable, whose other terms (an entry waiting, an allocation coming, the
32-cycle hold) kept the group awake whenever an entry could take a wake in
every bench run (seen in the runs, not proved); 97 and 106 hold an entry's
live bit, which only keeps ready-bit gates open. signoff's design check
keeps the bench from looking inside the design, so these stand as listed
survivors. What is open is listed in `signoff/pending`, each row with its
figure and cause.

Next steps, from run 031. The routing violations, LVS shorts and DRC
markers lie at the keep-out's corners, where the nets that detour round it
turn; the global routes' overflow (394 after repair) gathers there and
under the macro band's logic, and it moves with the placement (240 in run
030 on the same flow). The corners need room that the router can use, for
example a partial placement blockage that rises towards them. The ECO's
detailed route must fit in memory, so that repair on the extracted routes
(slew, capacitance, hold, port skew) reaches a database. The clock tree
balances at SS with padding cells, so a leaf whose delay is mostly wire
lands late at FF, where cell delay halves and wire delay does not: the
far-pin buffers should find such leaves by wire delay, not by slew alone.
For setup (-392.4 ps at SS), the failing classes on run 028's global routes
start at the history's and the ports' cancel registers (the write cycle's
match against the two newest history cycles, about 590 endpoints), at the
loop's tail into the port schedules and the history (about 400), and at
the free list's awake flops and one-hot picks (about 390); run 031's worst
path runs from the history's cancel mask into an entry's exposed flop.

Known weaknesses:

- The cancel-hit bit that the grant read carries is never set on a granted
  entry, because the same cancel already masks that entry's request, so a
  mutant on it cannot be caught.
- A producer killed in the read stage while its consumer is allocated in
  the same cycle occurred in about 5 of 36 bench runs, so that case has thin
  coverage.
- `entry_sweep` covers producer-row wakes only for producers allocated
  before their consumer in its fill order (for slot 0 mostly lower entries,
  for slot 1 mostly higher ones).
- The lockstep simulation of the two-cycle allocation against the previous
  RTL kept the ring idle, so FMA binding mode 1, BIST and disabled load
  speculation were covered there only by the bench.
- The ECO's detailed route runs out of memory on this machine (run 028b
  with the timing graph beside it at 48.9 GB, run 029 alone at 48.6 GB
  with 14 threads and 47.6 GB with 8), so the stage is off by default and
  its repairs never reached a database; runs 030 and 031 were not tried
  with it. The cause of the growth was not
  found.
- The spread after placement holds the keep-out's ring at 40% (run 030),
  but has no partial blockage in the macro channels, which fill like the
  rest of the core.
- The release run ran in a clean checkout outside the project's usual
  folder, where signoff's lock check finds no locked limits to compare
  and reports N/A. The lock check passed in the project's own checkout
  (`signoff run --only lock`, after the release run), with the same
  signoff/ files.
- The timing models leave out the block's derates, so they are up to 51 ps
  optimistic at SS against the block's own timing (doc/integration.rst).

**RTL freeze** of the revised design is declared at commit 9ca681c. A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit. Five such changes have landed since: 7176193 registers
the root clock gate's enable, for run 019's worst endpoint after the clock
tree, the producer table (480fd70 and 3f2223a), for the allocation
compare that was the worst path of runs 020 and 021, and the two-cycle
allocation (bdb50af), for run 024's failing endpoints on the global routes,
nearly all allocation writes about 22 cells deep, and the groups' copies of
the prepare fields and the mask cancel (17a8699), for run 027's two largest
failing classes on the global routes, and the mended ring and BIST crossings
(3999949), for three failing cases of the configuration ring and the memory
BIST (the bench's `bist_repeat`, `reset_fetch` and `ring_reset_short`).

This is one flat level, so signoff's flat timing across a hierarchy does not
apply.

## Release 1.0

`v1.0` tags ab4c965, the commit on which `make signoff` ran from a clean
checkout (run 030, `runs/030_release.rst`). It is the best routed database
so far and it is not signed off: signoff's verdict in that run was SIGNOFF
FAIL, on two stale pending rows (drc, clocks) beside the open items, and
`signoff run --release`, which fails every open item, ended SIGNOFF FAIL. The
commits after the tag change only the records, the notes,
`signoff/pending` (the two stale rows removed, figures renewed), the
generated pin-order file of the west edge and one comment in
`flow/place.tcl` (a miscounted figure), up to b3cd605. The RTL of the tag
has the three ring and BIST defects that 3999949 mends (run 031), and no
release has been tagged since.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
the only judge of sign-off), Yosys with read_slang, OpenROAD with its
`sta`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, ImageMagick's
`convert`, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs
the Debian package `rumur`. `.ci/run` installs the Debian packages it uses.

## Test command

    make ci

runs signoff's lock, design, bench, coverage and mutant checks, the flow
through global placement with its constraint, macro and supply checks and
the floorplan and scan check, `signoff run --early` on the placed database,
the share of flops behind clock gates and the directed protocol cases (about
25 s at four threads, nearly all of it the Verilator build). `.ci/run` installs the Debian
packages it needs and then calls it; a clean-clone run with an empty HOME
took 12 minutes on a877544 (16 minutes on 58cd265).

## Building

| command | result |
|---|---|
| `make synth` | `build/cuesta_iq/synth.v` |
| `make floorplan`, `grid`, `scan` | floorplan, power grid and scan flops, each a saved database |
| `make place` | `build/cuesta_iq/placed.odb`, timing and summary reports, a picture |
| `make stitch`, `cts`, `route` | scan chains and their list, the balanced clock tree with its hold and setup repair, global routing, repair on the global routes and a second global route, detailed routing (`ROUTE_ITERATIONS=` the detailed router's last iteration, 10 by default) |
| `make eco` | `eco.odb`, which `final` and the views read; by default the routed database unchanged, since the ECO's route runs out of memory, and with `ECO=1` hold, slew and capacitance repair on the extracted routes, rerouting what it touched |
| `make final views` | `final.odb`, `final.gds` and the hand-off views (netlist, SPEF, abstract, timing models, SDC) |
| `make signoff` | the release: every result from a clean checkout, the whole sign-off, then the own checks |
| `make scan-shift`, `four-state`, `power-ratios`, `bist-netlist` | the own netlist simulations (`NETLIST=` another netlist, `BIST_FAULT=` a stuck-at macro cell) |
| `make protocol-cases` | the directed protocol cases of `tests/cases` replayed on the RTL, each checked cycle by cycle (`PROTOCOL_CASES=` other case files) |
| `make pin-order`, `abstract-check` | the pin order along each edge, and each timing model against the block's own timing, from the final database |
| `make ci` | the landing checks above |
| `make model` | the Murphi models of the load-wake, cancel and history rules |

`build/` may be a link to a cache folder; nothing under it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `rtl/` | the design, one module per file |
| `model/` | reference model and the payload macro's simulation model |
| `tb/` | the top-level testbench and the replay testbench of the directed cases |
| `murphi/` | protocol models |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO and hand-off scripts, and the SDC of each mode |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configuration, locked limits, pending list |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
| `tests/cases/` | directed cases from the protocol models |
