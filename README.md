# Cuesta-IQ

Cuesta-IQ is the scalable-vector issue queue of one server CPU core. It takes
up to two micro-ops a cycle from rename over a credit link, wakes their
sources from six result-tag broadcasts (four issue ports and two load
returns), and issues up to four a cycle on two FMA ports, a permute port and
an integer-vector port. It is one flat level, `cuesta_iq`, in ASAP7 at
850 MHz (1.176 ns), with 40 entries in four physical groups, about 113,000
placed standard cells and eight 64 x 64 payload macros.

![placed layout](runs/images/place_030.png)

**Status: not signed off. Release 1.0 (tag `v1.0` on ab4c965) is the best
routed database, run 030, and it is not signed off.** Run 030 (RTL of
17a8699, flow of c072b4e) is recorded in `runs/030_release.rst`, with
sign-off excerpts in `runs/030_signoff.txt`. It was built by `make signoff`
as one command on a clean checkout of ab4c965, from synthesis through the
whole sign-off and the own checks, in 295 minutes, and `signoff run
--release` judged the same build. The `make signoff` run ended SIGNOFF FAIL:
every item of drc and clocks passed, but their pending rows had become
stale, which fails both checks (the rows are gone since); routing, lvs,
slack, electrical, goals and record are open. The release run ended
SIGNOFF FAIL (exit 1, 71 minutes), since the release bars fail every open
item: routing, drc, lvs, slack, clocks, electrical, goals and record, with
the same 20 checks passing.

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

Run 030 keeps the clock tree off the keep-out: every tree buffer whose net
crossed it within its band moves to its nearer edge before the tree is
balanced, so the balance counts wires that the router can follow. Hold on
the extracted routes went from -125.8 ps to -37.8 ps at FF and the clock
slew check passes. Placement's spread now holds the keep-out's ring at 40%
and repairs the spread cells with scan enable released: the global routes'
overflow halved (460 to 240 after repair), the detailed router left 143
violations against 1,769, signoff's LVS finds 14 shorts against 42, the
sampled DRC finds no judged violation, and 324 scan-enable pins remain over the slew limit
against 1,852. Setup misses by 377.5 ps at SS and 24.0 ps at TT. What the
router left still lies at the keep-out's corners. The post-route ECO's
detailed route still does not fit in memory, so the final database is the
routed one. The die is 34,653 um2 at the specification's 46% starting
utilization, over the 33,000 um2 limit (listed in `signoff/pending`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | WNS >= 0; placement within -59 ps | -377.5 ps with extracted wires on the routed database without the ECO (2,553 endpoints, TNS -282.1 ns), -24.0 ps at TT; -29.0 ps placed, -104.0 ps after the clock tree, -316.8 ps on the global routes and -275.9 ps after repair on them (run 030); run 029: -36.3, -119.9, -319.6, -275.1 and -438.5 ps | 030 (17a8699, c072b4e), signoff slack |
| hold at FF | WNS >= 0 | -37.8 ps at FF (135 endpoints), -33.8 ps at TT and -22.8 ps at SS with extracted wires, worst on a scan hop between two entries; -10.1 ps after the clock tree with 1,437 hold cells, 7 of them on paths under 50 ps of setup slack and 22 pins left short, nearly all the history's held tags (run 030); run 029: -125.8 ps at FF, from clock trunks routed round the keep-out | 030 (17a8699, c072b4e), signoff slack |
| full-load issue rate | 2.0 issues a cycle | 1.994 (17 stall cycles in 3,448), a listed miss: the queue is full behind unpipelined micro-ops that hold their port for up to 12 cycles, and the prepare cycle holds two more credits in flight | every bench run on the RTL of 17a8699 (signoff bench) |
| dependent single-cycle micro-op | next cycle after its producer | met in every run, on the RTL and on run 030's synthesized netlist | bench `chains` on the RTL of 17a8699, signoff gatesim (run 030) |
| latency with ready sources | 6 cycles at most | 6 cycles | every bench run on the RTL of 17a8699 (model comparison and the exact-cycle checks) |
| SLVT share of instances | 25% at most | 6.6% in the final database (7,836 of 119,468), 6.9% placed | 030 (17a8699, c072b4e), `scripts/cell_mix.tcl` |
| flops behind clock gates | 92% at least | 98.33% (10,571 of 10,751, 232 gates) in the final netlist | 030 (17a8699, c072b4e), `scripts/clock_gated_flops.py` |
| port registers near the mean clock arrival | within 5% of the period (signoff) | -15.5 to +22.7 ps of the mean at SS and -9.3 to +25.0 ps at FF after the clock tree, 889 port registers, none outside 58.8 ps; every item of signoff clocks passes on the routed database (the check failed on its stale pending row) | 030 (17a8699, c072b4e), `flow/cts.tcl` report, signoff clocks |
| clock skew across the loop's registers | 20 ps (timing budget) | 22.7 ps at SS and 19.1 ps at FF over 2,084 registers in the final database; 23.5 ps at SS and 18.2 ps at FF after the clock tree (run 030; run 029: 25.5 ps) | 030 (17a8699, c072b4e), `scripts/clock_skew.tcl` |
| die area | 33,000 um2 at most | 235.49 x 147.15 um, 34,653 um2, a listed miss: the netlist needs it at 46% | 028 to 030 (17a8699) |
| utilization at the floorplan | 46% | 46.01% | 030 (17a8699), `scripts/check_floorplan.tcl` |
| die aspect | 1.6:1 | 1.600:1 | 030 (17a8699), `scripts/check_floorplan.tcl` |
| keep-out 22 x 22 um at 40% / 55% of the die | placement and M1 to M6 blocked | a hard placement blockage at (83.20, 69.96) with routing blocked on M1 to M6 and no cell inside, in run 030's final database; an edge that falls on a row boundary moves 30 nm off it (87c72b7), so that no supply rail is clipped | 030 (17a8699, c072b4e), `scripts/check_floorplan.tcl` |
| instances | about 50,000 planned, 100,000 ceiling | 103,394 synthesized, 113,461 placed and 119,468 in the final database (run 030), over the 100,000 of the locked limit, whose size check (1.5 times, on the synthesized netlist) passes | 030 (17a8699), signoff size, `scripts/cell_mix.tcl` |
| scan chains within 10 flops | balanced | 8 chains of 1,343 to 1,344 flops, all shifting through on the final netlist | 030 (17a8699, c072b4e), `make scan-shift` |
| idle and quarter-rate power | 15% and 45% of full load | idle 12.0%, `quarter_mix` 49.4% (the fixed-rate `quarter` 51.0%) at SS, and 5.8%, 45.9% (47.6%) at TT, on the final netlist with its extracted SPEF; full load 25.3 mW at SS; quarter_mix is a listed miss | 030 (17a8699, c072b4e), `make power-ratios` |
| no unknown control output after reset | four-state simulation | passes on the final netlist (no unknown control output from cycle 2 to 60 after reset release) | 030 (17a8699, c072b4e), `make four-state` |
| static IR drop | 2.4% at full load | 1.38% on VDD and 1.62% on VSS (signoff ir passes), with the feed points of the current die's bumps | 030 (17a8699, c072b4e), signoff ir |
| routing, DRC, LVS | clean | 143 router violations after ten optimization passes (global routes: 240 overflow after repair), signoff routing 3 of 25 items, no judged violation in the sampled DRC (72 of 360 windows), LVS 14 shorts, all at the keep-out's corners; run 029: 1,769, 26 DRC markers and 42 shorts | 030 (17a8699, c072b4e) |

What is closed: the specification and integration notes (doc/), both
protocol models (`make model`), the RTL at full size, the twelve-run
testbench with its cycle-accurate reference model, and signoff's lock,
design, bench, coverage (731 of 731 lines and 256 of 256 branches) and
mutant checks (27 of the 30 mutants of the whole design caught, 16 of the
20 on control), all on the RTL of 17a8699. In the release run (run 030),
signoff's size, structure, placement, equiv, grid, rtl, gatesim, power,
macros, crossings, parasitics, corners, ir, sdc, constrained and exceptions
checks passed on the final database, GDS and synthesized netlist, every
item of clocks passed and the sampled DRC found no judged violation (both
checks failed on their stale pending rows), and the project's scan shift,
four-state, memory BIST, clock-gating, SLVT and floorplan checks passed on
the final netlist and
database. The survivors of the mutant
check change power or nothing: 14 (a stuck bit 1 of the credit count in a
compare against 7, which reads only bits 3 to 5) is equivalent; 18 and 92
hold the root clock gate open while the queue is idle (18 as its
unregistered enable term stuck at 1); 27 keeps a group's broadcast
isolation open by reading one entry as waiting; 105 inverts a group's valid
term in that isolation's enable, whose other terms (an entry waiting, an
allocation coming, the 32-cycle hold) kept the group awake whenever an
entry could take a wake in every bench run (seen in the runs, not proved);
97 and 106 hold an entry's live bit, which only keeps ready-bit gates open.
signoff's design check keeps the bench from looking inside the design, so
these stand as listed survivors. What is open is listed in
`signoff/pending`, each row with its figure and cause.

Next steps, from run 030. The routing violations and LVS shorts that remain
lie at the keep-out's south corners, where the nets that detour round it
turn; the global routes' overflow (240) gathers there and under the macro
band's logic. The ECO's detailed route must fit in memory, so that repair
on the extracted routes (slew, capacitance, hold) reaches a database. The
clock tree balances at SS with padding cells, so a leaf whose delay is
mostly wire (the history's clock, 60 ps of wire on one leaf) lands late at
FF, where cell delay halves and wire delay does not: the far-pin buffers
should find such leaves by wire delay, not by slew alone. For setup
(-377.5 ps at SS), the failing classes on run 028's global routes start at
the history's and the ports' cancel registers (the write cycle's match
against the two newest history cycles, about 590 endpoints), at the loop's
tail into the port schedules and the history (about 400), and at the free
list's awake flops and one-hot picks (about 390); run 030's worst path runs
from the allocation's occupancy count into the producer table's index.
runs/signoff.csv still holds run 029's figures and needs a `--record` run
of its own.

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
  its repairs never reached a database; run 030 was not tried with it. The cause of the growth was not
  found.
- The spread after placement holds the keep-out's ring at 40% (run 030),
  but has no partial blockage in the macro channels, which fill like the
  rest of the core.
- The release run ran in a clean checkout outside the project's usual
  folder, where signoff's lock check finds no locked limits to compare
  and reports N/A. The lock check passed in the project's own checkout
  (`signoff run --only lock`, after the release run), with the same
  signoff/ files.
- The timing models leave out the block's derates, so they are up to 48 ps
  optimistic at SS against the block's own timing (doc/integration.rst).

**RTL freeze** of the revised design is declared at commit 9ca681c. A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit. Four such changes have landed since: 7176193 registers
the root clock gate's enable, for run 019's worst endpoint after the clock
tree, the producer table (480fd70 and 3f2223a), for the allocation
compare that was the worst path of runs 020 and 021, and the two-cycle
allocation (bdb50af), for run 024's failing endpoints on the global routes,
nearly all allocation writes about 22 cells deep, and the groups' copies of
the prepare fields and the mask cancel (17a8699), for run 027's two largest
failing classes on the global routes.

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
`flow/place.tcl` (a miscounted figure); the design, the flow's commands
and the sign-off configuration are those of the tag.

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
took 16 minutes on 58cd265 (about 13 minutes on 87c72b7).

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
