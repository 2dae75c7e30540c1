# Cuesta-IQ

Cuesta-IQ is the scalable-vector issue queue of one server CPU core. It takes
up to two micro-ops a cycle from rename over a credit link, wakes their
sources from six result-tag broadcasts (four issue ports and two load
returns), and issues up to four a cycle on two FMA ports, a permute port and
an integer-vector port. It is one flat level, `cuesta_iq`, in ASAP7 at
850 MHz (1.176 ns), with 40 entries in four physical groups, about 113,000
placed standard cells and eight 64 x 64 payload macros.

![placed layout](runs/images/place_029.png)

**Status: not signed off.** The head of the repository is run 029 (RTL of
17a8699, flow of c1224d8 with the floorplan of 87c72b7), recorded in
`runs/029_spread.rst`. The array is built from four groups of ten
entries, each a column of the die. Every entry owns a row of the older
entries of its port and forms its own grant from one broadcast request
vector, each group reads its own entries for the ports, which OR the four
partial reads, and one producer table compares each new source with the
queued latency-1 producers (specification, sections "The wakeup-select
loop", "Physical groups" and "Producer table"). Allocation takes two cycles,
so a ready micro-op leaves six cycles after it arrives, the statement of
work's limit (specification, section "Pipeline"), and each group loads its
own copy of the prepare registers' valid bits, port and source tags and of
the mask cancel.

Run 029 spreads the cells that placement adds after global placement (port
buffers, fanout trees and repair, about a quarter of the cell area) over
the core instead of packing them beside their drivers. The densest 10 um
square went from 75.7% to 61.7%, placed setup at SS from -53.2 ps to
-36.3 ps, and the global routes' overflow after repair from 710 to 460.
The detailed router's ten passes left 1,769 violations (run 028b: 41,091
after one pass), and signoff's LVS finds 42 shorts (run 028b: 1,914). What
is left lies at the corners of the keep-out. Static IR drop now passes
(1.48% on VDD), since the floorplan no longer clips a rail at the
keep-out's edge and the sign-off reads the feed points of the current die.
Setup misses by 438.5 ps at SS with extracted wires, and hold by 125.8 ps
at FF, because the clock tree's trunks that cross the keep-out are routed
round it. The post-route ECO's detailed route ran out of memory at 14 and
at 8 threads, so the final database is the routed one without the ECO. The
views (`make views`: GDS, netlist, SPEF, abstract, timing models at SS, TT
and FF, each mode's constraints written out by STA, and the pin order) and
the sign-off checks, excerpted in `runs/029_signoff.txt`, come from it. The
die is 34,653 um2 at the specification's 46% starting utilization, over the
33,000 um2 limit (listed in `signoff/pending`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | WNS >= 0; placement within -59 ps | -438.5 ps with extracted wires on the routed database without the ECO (2,427 endpoints, TNS -311 ns), -90.8 ps at TT; -36.3 ps placed, -119.9 ps after the clock tree, -319.6 ps on the global routes and -275.1 ps after repair on them (run 029); run 028b: -53.2, -126.2, -240.2, -359.4 and -452.3 ps | 029 (17a8699, c1224d8), signoff slack |
| hold at FF | WNS >= 0 | -125.8 ps at FF (614 endpoints), -122.1 ps at SS and -118.6 ps at TT with extracted wires, from the dispatch register to the write cycle's registers, whose clock trunks cross the keep-out and are routed round it; -20.4 ps after the clock tree with 1,400 hold cells, 6 of them on paths under 50 ps of setup slack and 27 pins left short (run 029) | 029 (17a8699, c1224d8), signoff slack |
| full-load issue rate | 2.0 issues a cycle | 1.994 (17 stall cycles in 3,448), a listed miss: the queue is full behind unpipelined micro-ops that hold their port for up to 12 cycles, and the prepare cycle holds two more credits in flight | every bench run on the RTL of 17a8699 (signoff bench) |
| dependent single-cycle micro-op | next cycle after its producer | met in every run, on the RTL and on run 029's synthesized netlist | bench `chains` on the RTL of 17a8699, signoff gatesim (run 029) |
| latency with ready sources | 6 cycles at most | 6 cycles | every bench run on the RTL of 17a8699 (model comparison and the exact-cycle checks) |
| SLVT share of instances | 25% at most | 6.9% in the final database (8,185 of 119,321), 7.2% placed | 029 (17a8699, c1224d8), `scripts/cell_mix.tcl` |
| flops behind clock gates | 92% at least | 98.33% (10,571 of 10,751, 232 gates) in the final netlist | 029 (17a8699, c1224d8), `scripts/clock_gated_flops.py` |
| port registers near the mean clock arrival | within 5% of the period (signoff) | -17.0 to +18.0 ps of the mean at SS and -8.0 to +23.2 ps at FF after the clock tree, 889 port registers, none outside 58.8 ps | 029 (17a8699, c1224d8), `flow/cts.tcl` report |
| clock skew across the loop's registers | 20 ps (timing budget) | 25.5 ps at SS and 17.8 ps at FF over 2,084 registers in the final database; 25.4 ps at SS and 17.1 ps at FF after the clock tree (run 029; run 028b: 24.9 ps) | 029 (17a8699, c1224d8), `scripts/clock_skew.tcl` |
| die area | 33,000 um2 at most | 235.49 x 147.15 um, 34,653 um2, a listed miss: the netlist needs it at 46% | 028, 028b and 029 (17a8699) |
| utilization at the floorplan | 46% | 46.01% | 029 (17a8699), `scripts/check_floorplan.tcl` |
| die aspect | 1.6:1 | 1.600:1 | 029 (17a8699), `scripts/check_floorplan.tcl` |
| keep-out 22 x 22 um at 40% / 55% of the die | placement and M1 to M6 blocked | a hard placement blockage at (83.20, 69.96) with routing blocked on M1 to M6 and no cell inside, in run 029's final database; an edge that falls on a row boundary moves 30 nm off it (87c72b7), so that no supply rail is clipped | 029 (17a8699, c1224d8), `scripts/check_floorplan.tcl` |
| instances | about 50,000 planned, 100,000 ceiling | 103,394 synthesized, 113,261 placed and 119,321 in the final database (run 029), over the 100,000 of the locked limit, whose size check (1.5 times, on the synthesized netlist) passes | 029 (17a8699), signoff size, `scripts/cell_mix.tcl` |
| scan chains within 10 flops | balanced | 8 chains of 1,343 to 1,344 flops, all shifting through on the final netlist | 029 (17a8699, c1224d8), `make scan-shift` |
| idle and quarter-rate power | 15% and 45% of full load | idle 12.0%, `quarter_mix` 49.0% (the fixed-rate `quarter` 50.6%) at SS, and 5.5%, 45.3% (47.0%) at TT, on the final netlist with its extracted SPEF; full load 25.1 mW at SS; quarter_mix is a listed miss | 029 (17a8699, c1224d8), `make power-ratios` |
| no unknown control output after reset | four-state simulation | passes on the final netlist (no unknown control output from cycle 2 to 60 after reset release) | 029 (17a8699, c1224d8), `make four-state` |
| static IR drop | 2.4% at full load | 1.48% on VDD and 1.62% on VSS (signoff ir passes), with the feed points of the current die's bumps (cfe765a); run 028b read 2.78% with a rail clipped at the keep-out and the feed points of an older die | 029 (17a8699, c1224d8), signoff ir |
| routing, DRC, LVS | clean | 1,769 router violations after ten optimization passes (global routes: 460 overflow after repair), signoff routing 3 of 38 items, DRC 8 of 11 sampled rule groups with 26 markers, LVS 42 shorts, all at the keep-out's corners | 029 (17a8699, c1224d8) |

What is closed: the specification and integration notes (doc/), both
protocol models (`make model`), the RTL at full size, the twelve-run
testbench with its cycle-accurate reference model, and signoff's lock,
design, bench, coverage (731 of 731 lines and 256 of 256 branches) and
mutant checks (27 of the 30 mutants of the whole design caught, 16 of the
20 on control), all on the RTL of 17a8699. On run 029's final database,
GDS and synthesized netlist, signoff's size, structure, placement, equiv,
grid, rtl, gatesim, power, macros, crossings, parasitics, corners and ir
checks passed, and the project's scan shift, four-state, memory BIST,
clock-gating, SLVT and floorplan checks passed on the final netlist and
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

Next steps, from run 029. The clock tree comes first: its trunks that cross
the keep-out are routed round it, so the write cycle's registers are
clocked up to 218 ps late at FF and hold misses by 125.8 ps. The tree's
branch points must stay on one side of the keep-out, since below M8 only
the vertical M7 may cross it, or the tree must be balanced on routed clock
wires. The scan-enable nets need a tree by location (1,852 of
the 4,537 slew violations at SS are on 158 such nets of about 80 loads). The
routing violations and the LVS shorts that remain lie at the keep-out's
corners, and the ECO's detailed route must fit in memory, since its repair
(497 slew buffers, 216 hold buffers) is ready but never reached a
database. For setup, the failing classes on run 028's global routes start
at the history's and the ports' cancel registers (the write cycle's match
against the two newest history cycles, about 590 endpoints), at the loop's
tail into the port schedules and the history (about 400), and at the free
list's awake flops and one-hot picks (about 390).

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
  its repairs never reached a database. The cause of the growth was not
  found.
- The spread after placement has no partial blockage in the keep-out's
  ring or the macro channels, so both fill like the rest of the core
  (picture of run 029).
- The timing models leave out the block's derates, so they are up to 35 ps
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
took about 13 minutes on 87c72b7 (11 minutes on b47405e).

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
