# Cuesta-IQ

Cuesta-IQ is the scalable-vector issue queue of one server CPU core. It takes
up to two micro-ops a cycle from rename over a credit link, wakes their
sources from six result-tag broadcasts (four issue ports and two load
returns), and issues up to four a cycle on two FMA ports, a permute port and
an integer-vector port. It is one flat level, `cuesta_iq`, in ASAP7 at
850 MHz (1.176 ns), with 40 entries, about 102,000 placed standard cells
and eight 64 x 64 payload macros.

![placed layout](runs/images/place_40l_small.png)

**Status: not signed off.** The head of the repository is run 016 (RTL and
flow of 867d03d), synthesized, placed, stitched, given its clock tree and
routed globally.
Its wakeup loop wakes the consumers of latency-1 producers through producer
rows (stored dependence vectors) instead of a tag compare, each port
registers its reservation masks, the grant read carries the entry's class
and cancel hit, and the enables of the history's and the root's clock gates
come from early terms. Placed setup at SS is -30.2 ps, inside the -59 ps
that placement is held to (run 015: -36.3 ps, run 014: -190.7 ps, run 013:
-335.9 ps). After the clock tree it is -225.8 ps. The history's held tags,
behind their early-clocked gate, and the loop's flops lose 140 to 200 ps to
the tree and the hold cells, and the clock-tree stage's setup repair,
written when the loop missed by a nanosecond, still sizes only the worst
endpoint twice (`runs/016_cts_40l.rst`).
Routing is open: run 016's global routes overflow by 35,461 across the
middle of the die (run 015: 36,357), so neither was routed in detail. The last routed
design is run 011 (RTL of ccbf1a2), whose GDS went through a whole sign-off
run in every mode and corner, recorded in `runs/signoff.csv` (verdict and
excerpts in `runs/011_signoff.txt`). Its routing is not clean (40,022 shorts
in signoff's routing check, DRC spacing errors and 2,581 shorts in LVS), and
its setup misses by about a period with extracted wires. Sign-off figures
below are run 011's, with own checks of ef90f8a and the whole sign-off run
of 17310a1; rows that name runs 013 to 016 come from their reports.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | WNS >= 0; placement within -59 ps | -30.2 ps placed, TNS -2.6 ns on 211 endpoints, and -225.8 ps after the clock tree (run 016); -36.3 ps placed and -327.8 ps after the tree (run 015); run 013's tag-compare loop: -335.9 ps placed, -1,053.3 ps on the repaired global routes; -1,231.9 ps with extracted wires (func, 4,305 of 14,741 endpoints, run 011) | 016, 015, 013, 011 |
| hold at FF | WNS >= 0 | +5.0 ps after the clock tree with 3,504 hold cells (run 016); -51.1 ps on the repaired global routes (run 013); -99.5 ps with extracted wires (func, 270 endpoints, scan paths between neighbouring flops; also -76.4 ps at SS and -87.1 ps at TT, run 011) | 015, 013, 011 |
| full-load issue rate | 2.0 issues a cycle | 1.996 (11 stall cycles in 3,444) | bench `workload` on the RTL of 867d03d, signoff bench |
| dependent single-cycle micro-op | next cycle after its producer | met in every run, on the RTL and on both netlists | bench `chains`, signoff gatesim |
| latency with ready sources | 6 cycles at most | 5 cycles | every bench run (model comparison) |
| SLVT share of instances | 25% at most | 16.9% placed (run 016); 8.8% in the final database (run 011) | 016, 011, `scripts/cell_mix.tcl` |
| flops behind clock gates | 92% at least | 98.26% (8,523 of 8,674) in the synthesized netlist (run 016); 97.55% in the final netlist (run 011) | 016, 011, `scripts/clock_gated_flops.py` |
| port registers near the mean clock arrival | within 5% of the period (signoff) | -57.0 to +55.1 ps of the mean at SS and -30.4 to +58.1 ps at FF after the clock tree, none beyond 58.8 ps (run 016, `reports/cts.txt`); run 015: 64 `issue_` payload registers beyond at SS; signoff clocks passes the window with extracted wires and fails clock slew (189 pins, run 011) | 016, 015, 011 |
| utilization at the floorplan | 46% | 45.96% | 016 |
| die aspect | 1.6:1 | 224.9 x 140.7 um (1.598:1) | 016 |
| keep-out 22 x 22 um at 40% / 55% | placement and M1 to M6 blocked | in place, no cell inside, no signal above M7 (run 016's placed database) | 016, floorplan check |
| instances | about 50,000 planned, 100,000 ceiling | 91,560 synthesized, 102,372 placed (run 016), so placement is above the 100,000 of the locked limit, whose size check (1.5 times, on the synthesized netlist) passes; 91,902 in run 011's final database | 016, 011 |
| scan chains within 10 flops | balanced | 8 chains of 1,083 or 1,084 flops, one lockup latch (run 016); all shift through on run 011's final netlist (873 or 874 a chain) | 016, 011, `scripts/scan_shift.py` |
| idle and quarter-rate power | 15% and 45% of full load | 14.9% and 52.3% at SS (47.9% at TT), final netlist with extracted parasitics (run 011); 18.6% and 54.9% at SS on run 013's clock-tree netlist with placement wires, where SLVT leakage rose | 011, 013, `scripts/power_ratios.py` |
| no unknown control output after reset | four-state simulation | passes on the final netlist | 011, `scripts/four_state.py` |
| static IR drop | 2.4% at full load | 1.75% on VDD and 1.66% on VSS at the bump feeds (signoff ir, passes) | 011 |
| routing, DRC, LVS | clean | global routes overflow by 35,461 after ten iterations, setup -731.5 ps and hold -262.5 ps on their estimate (run 016); 36,357 (run 015); 41,735, and 43,249 after repair and a second route (run 013); run 011: 204,869 router violations after the first pass, signoff routing 40,022 shorts, no open net, nothing above M7, DRC spacing errors, LVS 2,581 shorts | 016, 015, 013, 011 |

What is closed: the specification and integration notes (doc/), both
protocol models (`make model`), the RTL at full size, the twelve-run
testbench with its cycle-accurate reference model, signoff's lock, design,
bench, coverage (100% of lines and branches) and mutant checks, and, on
run 011's final netlist and database, gate-level simulation, equivalence
with the synthesized netlist and the RTL, structure, crossings, placement
and the grid. The floorplan, scan stitching and the clock tree are in
place, and the own checks for scan shift, four-state reset, clock gating,
SLVT share and the floorplan pass on the final netlist. Five of the 50 mutants that signoff draws survive, within its bars (RTL
of 867d03d). One (15, a stuck bit 1 of the credit count in a compare
against 7, which reads only bits 3 to 5) is equivalent. Four change power
but no output: 18 and 92 hold the root clock gate open while the queue is
idle (the history's and the array's busy terms), 109 starts a port's guard
set after reset, which only keeps the port's clock gate open until its
first grant because no request can be masked before one, and 111 opens the
entries' ready-bit gates on every load broadcast. An assertion on the root
gate's enable caught 18 in a scratch copy of the bench, but signoff's
design check keeps the bench from looking inside the design, so these stand
as listed survivors. What is open is
listed in `signoff/pending`, each row with its figure and cause. The next
steps are the clock-tree stage and routability. The clock-tree stage's
setup repair still assumes a loop that misses by a nanosecond, and the
history's held tags and the root gate's enable still lose to the early
clock of their gates (run 016). The global routes overflow across the middle of the die (x
from 60 to 160 um), where the congestion report names some 4,400 fanout-tree
branches and the entries' source tags on their way to the read stages among
19,858 nets (run 015). In runs 011 to 013 the crossing sat in the
keep-out's column, where 4,497 nets cross from west to east, with the
select's candidates, the dispatch registers, the segment tags, the grants
and the age-matrix bits as the largest groups (`scripts/cut_nets.tcl`).

Known weaknesses, from a review of the loop changes in simulation copies
outside the bench:

- The cancel-hit bit that the grant read carries is never set on a granted
  entry, because the same cancel already masks that entry's request, so a
  mutant on it cannot be caught.
- A producer killed in the read stage while its consumer is allocated in
  the same cycle occurred in about 5 of 36 bench runs, so that case has thin
  coverage.

The same review found a testbench fault, now fixed. After a core reset the
directed queue fill of the `random` run sent its micro-ops and load wakes
before the core had fetched the ring's fields again, so with
`spec_disable` set in the ring the model woke them two cycles early. It
showed only when the bench was built without the design's timescale, which
changes the ratio of the two clocks and with it the random path (seeds 2
and 4 failed on the credit count). The fill now waits as the random traffic
does, and signoff's build passes seeds 1 to 8.

**RTL freeze** is declared at commit ccbf1a2. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its
commit, as b900fa8 names run 014's placed paths.

This is one flat level, so signoff's flat timing across a hierarchy does not
apply.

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
and the share of flops behind clock gates. `.ci/run` installs the Debian
packages it needs and then calls it; a clean-clone run with an empty HOME
took 15 to 20 minutes (16 minutes on 287c375, beside a flow run at eight threads).

## Building

| command | result |
|---|---|
| `make synth` | `build/cuesta_iq/synth.v` |
| `make floorplan`, `grid`, `scan` | floorplan, power grid and scan flops, each a saved database |
| `make place` | `build/cuesta_iq/placed.odb`, timing and summary reports, a picture |
| `make stitch`, `cts`, `route` | scan chains and their list, clock trees with hold repair, global routing, repair on the global routes and a second global route, detailed routing (`ROUTE_ITERATIONS=` the detailed router's last iteration, 10 by default) |
| `make eco` | hold, slew and capacitance repair on the extracted routes, rerouting what it touched (`eco.odb`, not yet fed into `final`) |
| `make final views` | `final.odb`, `final.gds` and the hand-off views (netlist, SPEF, abstract, timing models, SDC) |
| `make signoff` | the release: every result from a clean checkout, the whole sign-off, then the own checks |
| `make scan-shift`, `four-state`, `power-ratios` | the own netlist simulations (`NETLIST=` another netlist) |
| `make ci` | the landing checks above |
| `make model` | the Murphi models of the load-wake, cancel and history rules |

`build/` may be a link to a cache folder; nothing under it is committed.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, protocol models, design review |
| `rtl/` | the design, one module per file |
| `model/` | reference model and the payload macro's simulation model |
| `tb/` | the top-level testbench |
| `murphi/` | protocol models |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO and hand-off scripts, and the SDC of each mode |
| `scripts/` | the project's own checks |
| `signoff/` | signoff configuration, locked limits, pending list |
| `runs/` | the table of runs, a record of each run that decided something, pictures |
| `tests/cases/` | directed cases from the protocol models |
