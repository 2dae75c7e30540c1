# Cuesta-IQ

Cuesta-IQ is the scalable-vector issue queue of one server CPU core. It takes
up to two micro-ops a cycle from rename over a credit link, wakes their
sources from six result-tag broadcasts (four issue ports and two load
returns), and issues up to four a cycle on two FMA ports, a permute port and
an integer-vector port. It is one flat level, `cuesta_iq`, in ASAP7 at
850 MHz (1.176 ns), with 40 entries, about 102,000 placed standard cells
and eight 64 x 64 payload macros.

![placed layout](runs/images/place_40k_small.png)

**Status: not signed off.** The head of the repository is run 015 (RTL and
flow of b900fa8), synthesized, placed, stitched, given its clock tree and
routed globally.
Its wakeup loop wakes the consumers of latency-1 producers through producer
rows (stored dependence vectors) instead of a tag compare, each port
registers its reservation masks, and the grant read carries the entry's
class and cancel hit. Placed setup at SS is -36.3 ps, inside the -59 ps that
placement is held to (run 014: -190.7 ps, run 013: -335.9 ps). After the
clock tree it is -327.8 ps, because the enables of the history's and the
root's clock gates lose the gates' early clock (240 to 420 ps), and skew
and hold cells cost the loop about 140 ps (`runs/015_place_40k.rst`).
Routing is open: run 015's global routes overflow by 36,357 across the
middle of the die, so it was not routed in detail. The last routed
design is run 011 (RTL of ccbf1a2), whose GDS went through a whole sign-off
run in every mode and corner, recorded in `runs/signoff.csv` (verdict and
excerpts in `runs/011_signoff.txt`). Its routing is not clean (40,022 shorts
in signoff's routing check, DRC spacing errors and 2,581 shorts in LVS), and
its setup misses by about a period with extracted wires. Sign-off figures
below are run 011's, with own checks of ef90f8a and the whole sign-off run
of 17310a1; rows that name run 013 or 015 come from their reports.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | WNS >= 0; placement within -59 ps | -36.3 ps placed, TNS -3.5 ns on 262 endpoints, and -327.8 ps after the clock tree (run 015); run 013's tag-compare loop: -335.9 ps placed, -1,053.3 ps on the repaired global routes; -1,231.9 ps with extracted wires (func, 4,305 of 14,741 endpoints, run 011) | 015, 013, 011 |
| hold at FF | WNS >= 0 | +5.0 ps after the clock tree with 3,423 hold cells (run 015); -51.1 ps on the repaired global routes (run 013); -99.5 ps with extracted wires (func, 270 endpoints, scan paths between neighbouring flops; also -76.4 ps at SS and -87.1 ps at TT, run 011) | 015, 013, 011 |
| full-load issue rate | 2.0 issues a cycle | 1.996 (11 stall cycles in 3,444) | bench `workload` on the RTL of b900fa8, signoff bench |
| dependent single-cycle micro-op | next cycle after its producer | met in every run, on the RTL and on both netlists | bench `chains`, signoff gatesim |
| latency with ready sources | 6 cycles at most | 5 cycles | every bench run (model comparison) |
| SLVT share of instances | 25% at most | 16.5% placed (run 015); 8.8% in the final database (run 011) | 015, 011, `scripts/cell_mix.tcl` |
| flops behind clock gates | 92% at least | 98.26% (8,522 of 8,673) in the synthesized netlist (run 015); 97.55% in the final netlist (run 011) | 015, 011, `scripts/clock_gated_flops.py` |
| port registers near the mean clock arrival | within 5% of the period (signoff) | -66.3 to +43.8 ps of the mean at SS after the clock tree, 64 registers (`issue_` payload) beyond 58.8 ps at SS and none at FF (run 015, `reports/cts.txt`); run 013: -50.1 to +38.2 ps, none beyond; signoff clocks passes the window with extracted wires and fails clock slew (189 pins, run 011) | 015, 013, 011 |
| utilization at the floorplan | 46% | 45.96% | 015 |
| die aspect | 1.6:1 | 224.9 x 140.7 um (1.598:1) | 015 |
| keep-out 22 x 22 um at 40% / 55% | placement and M1 to M6 blocked | in place, no cell inside, no signal above M7 (run 015's placed database) | 015, floorplan check |
| instances | about 50,000 planned, 100,000 ceiling | 91,590 synthesized, 102,304 placed (run 015), so placement is above the 100,000 of the locked limit, whose size check (1.5 times, on the synthesized netlist) passes; 91,902 in run 011's final database | 015, 011 |
| scan chains within 10 flops | balanced | 8 chains of 1,083 or 1,084 flops, one lockup latch (run 015); all shift through on run 011's final netlist (873 or 874 a chain) | 015, 011, `scripts/scan_shift.py` |
| idle and quarter-rate power | 15% and 45% of full load | 14.9% and 52.3% at SS (47.9% at TT), final netlist with extracted parasitics (run 011); 18.6% and 54.9% at SS on run 013's clock-tree netlist with placement wires, where SLVT leakage rose | 011, 013, `scripts/power_ratios.py` |
| no unknown control output after reset | four-state simulation | passes on the final netlist | 011, `scripts/four_state.py` |
| static IR drop | 2.4% at full load | 1.75% on VDD and 1.66% on VSS at the bump feeds (signoff ir, passes) | 011 |
| routing, DRC, LVS | clean | global routes overflow by 36,357 after ten iterations, setup -1,327.3 ps and hold -370.9 ps on their estimate (run 015); 41,735, and 43,249 after repair and a second route (run 013); run 011: 204,869 router violations after the first pass, signoff routing 40,022 shorts, no open net, nothing above M7, DRC spacing errors, LVS 2,581 shorts | 015, 013, 011 |

What is closed: the specification and integration notes (doc/), both
protocol models (`make model`), the RTL at full size, the twelve-run
testbench with its cycle-accurate reference model, signoff's lock, design,
bench, coverage (100% of lines and branches) and mutant checks, and, on
run 011's final netlist and database, gate-level simulation, equivalence
with the synthesized netlist and the RTL, structure, crossings, placement
and the grid. The floorplan, scan stitching and the clock tree are in
place, and the own checks for scan shift, four-state reset, clock gating,
SLVT share and the floorplan pass on the final netlist. Four of the 50 mutants that signoff draws survive, within its bars (RTL
of b900fa8). One (15, a stuck bit 1 of the credit count in a compare
against 7, which reads only bits 3 to 5) is equivalent. Three change power
but no output: 18 holds the root clock gate open while the queue is idle,
108 starts a port's guard set after reset, which only keeps the port's clock
gate open until its first grant because no request can be masked before
one, and 110 opens the entries' ready-bit gates on every load broadcast. An
assertion on the root gate's enable caught 18 in a scratch copy of the
bench, but signoff's design check keeps the bench from looking inside the
design, so these stand as listed survivors. What is open is
listed in `signoff/pending`, each row with its figure and cause. The next
steps are the clock-tree stage and routability. The clock-tree stage's
setup repair still assumes a loop that misses by a nanosecond, and the
enables of the history's and the root's clock gates must settle before the
gates' early clock. The global routes overflow across the middle of the die (x
from 60 to 160 um), where the congestion report names some 4,400 fanout-tree
branches and the entries' source tags on their way to the read stages among
19,858 nets (run 015). In runs 011 to 013 the crossing sat in the
keep-out's column, where 4,497 nets cross from west to east, with the
select's candidates, the dispatch registers, the segment tags, the grants
and the age-matrix bits as the largest groups (`scripts/cut_nets.tcl`).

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
took 15 to 20 minutes (16 minutes on 7f44eb6, beside a flow run at eight threads).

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
