# Cuesta-IQ

Cuesta-IQ is the scalable-vector issue queue of one server CPU core. It takes
up to two micro-ops a cycle from rename over a credit link, wakes their
sources from six result-tag broadcasts (four issue ports and two load
returns), and issues up to four a cycle on two FMA ports, a permute port and
an integer-vector port. It is one flat level, `cuesta_iq`, in ASAP7 at
850 MHz (1.176 ns), with 40 entries in four physical groups, about 113,000
placed standard cells and eight 64 x 64 payload macros.

![placed layout](runs/images/place_028.png)

**Status: not signed off.** The head of the repository is run 028b (RTL of
17a8699, flow of b27bb00), recorded with run 028 in
`runs/028_group_copies.rst`. The array is built from four groups of ten
entries, each a column of the die. Every entry owns a row of the older
entries of its port and forms its own grant from one broadcast request
vector, each group reads its own entries for the ports, which OR the four
partial reads, and one producer table compares each new source with the
queued latency-1 producers (specification, sections "The wakeup-select
loop", "Physical groups" and "Producer table"). Allocation takes two cycles,
so a ready micro-op leaves six cycles after it arrives, the statement of
work's limit (specification, section "Pipeline"), and each group loads its
own copy of the prepare registers' valid bits, port and source tags and of
the mask cancel. That took the source tags off the failing endpoints and
halved the global routes' overflow: 759 after ten iterations and 710 after
repair (run 027: 1,592 and 1,800). Placed setup at SS is -53.2 ps, -126.2 ps
after the clock tree, -240.2 ps on the global routes and -359.4 ps after
repair on them.

Run 028b is the first design of the revision routed in detail. One
optimization pass of the detailed router left 41,091 violations, mostly
spacing and end-of-line rules on M2 and M3, and the ECO stage ran out of
memory, so the final database, its GDS and the views were made from the
routed database without the ECO. The views (`make views`: GDS, netlist,
SPEF, abstract, timing models at SS, TT and FF, each mode's constraints
written out by STA, and the pin order) were built from it. Its sign-off
run is recorded in
`runs/028b_signoff.txt`. Size, structure, placement, equivalence, grid,
RTL, gate-level simulation, power, macros, crossings, parasitics, corners,
clocks, constraints and exceptions pass; setup misses by 452.3 ps at SS
with extracted wires, hold by 46.5 ps at FF, and routing, DRC, LVS, slew
and IR drop are open. The die is 34,653 um2 at the
specification's 46% starting utilization, over the 33,000 um2 limit (listed
in `signoff/pending`).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | WNS >= 0; placement within -59 ps | -452.3 ps with extracted wires on the routed database without its ECO (2,893 endpoints, TNS -339.2 ns), -61.0 ps at TT; -53.2 ps placed, -126.2 ps after the clock tree, -240.2 ps on the global routes and -359.4 ps after repair on them (run 028b); run 027: -29.8, -123.5, -311.3 and -282.9 ps | 028b (17a8699, b27bb00), signoff slack |
| hold at FF | WNS >= 0 | -46.5 ps at FF (88 endpoints), -44.4 ps at SS, with extracted wires on the routed database, which lacks the ECO's 122 hold buffers; -12.1 ps after the clock tree with 1,579 hold cells, 5 of them on paths under 50 ps of setup slack and 32 pins left short (run 028b) | 028b (17a8699, b27bb00), signoff slack |
| full-load issue rate | 2.0 issues a cycle | 1.994 (17 stall cycles in 3,448), a listed miss: the queue is full behind unpipelined micro-ops that hold their port for up to 12 cycles, and the prepare cycle holds two more credits in flight | every bench run on the RTL of 17a8699 (signoff bench) |
| dependent single-cycle micro-op | next cycle after its producer | met in every run, on the RTL and on run 028b's synthesized netlist | bench `chains` on the RTL of 17a8699, signoff gatesim (run 028b) |
| latency with ready sources | 6 cycles at most | 6 cycles | every bench run on the RTL of 17a8699 (model comparison and the exact-cycle checks) |
| SLVT share of instances | 25% at most | 6.4% in the final database (7,642 of 119,035), 6.8% placed | 028b (17a8699, b27bb00), `scripts/cell_mix.tcl` |
| flops behind clock gates | 92% at least | 98.33% (10,571 of 10,751, 232 gates) in the final netlist | 028b (17a8699, b27bb00), `scripts/clock_gated_flops.py` |
| port registers near the mean clock arrival | within 5% of the period (signoff) | -18.9 to +13.1 ps of the mean at SS and -11.3 to +23.4 ps at FF after the clock tree, 889 port registers, none outside 58.8 ps; signoff's clocks check (clock slew and the port window) passes on the final database | 028b (17a8699, b27bb00), `flow/cts.tcl` report |
| clock skew across the loop's registers | 20 ps (timing budget) | 24.9 ps at SS and 18.4 ps at FF over 2,084 registers in the final database; 24.1 ps at SS and 17.9 ps at FF after the clock tree over 2,084 registers (run 028b; run 027: 26.7 ps) | 028b (17a8699, b27bb00), `scripts/clock_skew.tcl` |
| die area | 33,000 um2 at most | 235.49 x 147.15 um, 34,653 um2, a listed miss: the netlist needs it at 46% | 028 and 028b (17a8699) |
| utilization at the floorplan | 46% | 46.01% | 028 and 028b (17a8699) |
| die aspect | 1.6:1 | 1.600:1 | 028 and 028b (17a8699) |
| keep-out 22 x 22 um at 40% / 55% of the die | placement and M1 to M6 blocked | centred at 40% and 55% of the die from its west and south edges within the check's 0.1 um (run 028b's final database); since 87c72b7 an edge that falls on a row boundary moves 30 nm off it, so that no supply rail is clipped | 028b (17a8699, b27bb00), `scripts/check_floorplan.tcl` |
| instances | about 50,000 planned, 100,000 ceiling | 103,394 synthesized, 113,242 placed and 119,035 in the final database (run 028b), over the 100,000 of the locked limit, whose size check (1.5 times, on the synthesized netlist) passes | 028b (17a8699), signoff size, `scripts/cell_mix.tcl` |
| scan chains within 10 flops | balanced | 8 chains of 1,343 to 1,344 flops, all shifting through on the final netlist | 028b (17a8699, b27bb00), `make scan-shift` |
| idle and quarter-rate power | 15% and 45% of full load | idle 11.6%, `quarter_mix` 48.7% (the fixed-rate `quarter` 50.3%) at SS, and 5.3%, 45.1% (46.8%) at TT, on the final netlist with its extracted SPEF; full load 25.0 mW at SS; quarter_mix is a listed miss | 028b (17a8699, b27bb00), `make power-ratios` |
| no unknown control output after reset | four-state simulation | passes on the final netlist (no unknown control output from cycle 2 to 60 after reset release) | 028b (17a8699, b27bb00), `make four-state` |
| static IR drop | 2.4% at full load | 2.78% on VDD at a clock leaf buffer by the keep-out's south edge, where run 028's floorplan clipped the VDD rail (mended in 87c72b7, not yet run through the flow; signoff ir fails; run 011: 1.75%) | 028b (17a8699, b27bb00) |
| routing, DRC, LVS | clean | 41,091 router violations after one optimization pass (global routes: 710 overflow after repair), signoff routing 3 of 40 items, DRC 3 of 17 sampled rule groups, LVS 1,914 shorts | 028b (17a8699, b27bb00) |

What is closed: the specification and integration notes (doc/), both
protocol models (`make model`), the RTL at full size, the twelve-run
testbench with its cycle-accurate reference model, and signoff's lock,
design, bench, coverage (731 of 731 lines and 256 of 256 branches) and
mutant checks (27 of the 30 mutants of the whole design caught, 16 of the
20 on control), all on the RTL of 17a8699. On run 028b's final database,
GDS and synthesized netlist, signoff's size, structure, placement, equiv,
grid, rtl, gatesim, power, macros, crossings, parasitics and corners checks
passed, and the project's scan shift, four-state, memory BIST, clock-gating
and SLVT checks passed on the final netlist. The survivors of the mutant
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

Next steps, from run 028b. Routing comes first: one optimization pass left
41,091 violations and the second removed only 3%, so the violations need to
be mapped against the congestion and the cell density before the next
placement, and the ECO must route in a session of its own after its repair
is saved, since beside the extracted parasitics it ran out of memory. For
setup, the failing classes on run 028's global routes start at the
history's and the ports' cancel registers (the write cycle's match against
the two newest history cycles, about 590 endpoints), at the loop's tail
into the port schedules and the history (about 400), and at the free list's
awake flops and one-hot picks (about 390). The loop's registers need about
5 ps less spread.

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
- `scripts/check_floorplan.tcl` with `CHAINS=required` loses chains 0 to 3
  of run 028b's final database in its trace (lengths -1), while `make
  scan-shift` shifts all eight chains through the same netlist; the break
  in the trace was not found.
- The ECO stage holds the extracted parasitics and the timing graph beside
  the detailed router, and on run 028b it ran out of memory (48.9 GB), so
  its repairs never reached a database.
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
| `make eco` | hold, slew and capacitance repair on the extracted routes, rerouting what it touched (`eco.odb`, which `final` and the views read) |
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
