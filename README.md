# Cuesta-IQ

Cuesta-IQ is the scalable-vector issue queue of one server CPU core. It takes
up to two micro-ops a cycle from rename over a credit link, wakes their
sources from six result-tag broadcasts (four issue ports and two load
returns), and issues up to four a cycle on two FMA ports, a permute port and
an integer-vector port. It is one flat level, `cuesta_iq`, in ASAP7 at
850 MHz (1.176 ns), with 40 entries in four physical groups, about 114,000
placed standard cells and eight 64 x 64 payload macros.

![placed layout](runs/images/place_032.png)

**Status: not signed off.** Run 036 (RTL of f9e4a0e, flow of 0c01e18) is
the last routed database, recorded in `runs/036_keepout_frame.rst` with
sign-off excerpts in `runs/036_signoff.txt`. `signoff run --record` on
that build ended SIGNOFF FAIL. drc and clocks failed only because their
pending rows had gone stale (nothing under them failed), and those rows
were removed after the run. routing, lvs, slack, electrical and goals are
open, each listed in `signoff/pending`. signoff drc passes on its default draw
and on `--seed 3`, `make short-gaps` passes on the whole die, and the
views and every own check ran on this database. The detailed router left
18 markers at the keep-out's edges, two of them shorts between nets that
LVS reports. Release 1.0 (tag `v1.0` on ab4c965) is run 030, on an older
RTL (see Release 1.0), and it is not signed off either.

![routed layout](runs/images/route_036.png)

The routed picture shows M2 to M7 of run 036's GDS, with the keep-out
left of the middle. The placement picture above is that of runs 032 to
036, which share it.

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

The layout keeps each clock-tree buffer on its loads' side of a payload
macro and routes the global routes with thirty overflow iterations. Repair
on the first global routes works to 80% of the slew and capacitance
limits. In the repair stage's global routes the horizontal layers get no
capacity into the keep-out's edge columns, which it covers to more than
half. After the second route, the clock nets and the critical nets that
the overflow iterations detoured get back their routes from before them,
and a route that crosses the keep-out below M7 keeps only its parts
outside it, joined by a frame of guides round the keep-out. A post-route
ECO then swaps threshold voltages only, which moves no wire: it trims the
loop's clock leaves and the macros' clock pins, moves the cells of the
worst setup paths to SLVT and slows cells of failing hold paths. Pin
access and the detailed route work to the kit's V6 and M2/M3 tip-to-side
spacing, which the technology LEF leaves looser. In run 036 setup at SS is
-341.6 ps (TNS -223 ns) and hold at FF -21.9 ps, the loop's clock skew is
18.2 ps, and 569 pins break the slew limit and 7 the capacitance limit.
The die is 34,740 um2 at the specification's 46% starting utilization,
over the 33,000 um2 limit.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | WNS >= 0; placement within -59 ps | -341.6 ps with extracted wires after the threshold-voltage ECO (2,394 endpoints, TNS -223 ns), -8.0 ps at TT; -436.5 ps on the routed database before the ECO, -342.8 ps on the repaired global routes, -485.4 ps on the first global routes and -30.6 ps placed; run 035: -408.2 ps (TNS -193.7 ns), run 030: -377.5 ps (TNS -282.1 ns) | 036 (f9e4a0e, 0c01e18), signoff slack |
| hold at FF | WNS >= 0 | -21.9 ps at FF (24 endpoints, worst a BIST address into a payload macro's read address), -8.7 ps at SS and -7.9 ps at TT with extracted wires, after the ECO; -22.5 ps on the repaired global routes; run 035: -53.8 ps, run 030: -37.8 ps | 036 (f9e4a0e, 0c01e18), signoff slack |
| full-load issue rate | 2.0 issues a cycle | 1.994 (17 stall cycles in 3,448), a listed miss: the queue is full behind unpipelined micro-ops that hold their port for up to 12 cycles, and the prepare cycle holds two more credits in flight | every bench run on the RTL of f9e4a0e (signoff bench) |
| dependent single-cycle micro-op | next cycle after its producer | met in every run, on the RTL and on the synthesized netlist of runs 032 to 036 | bench `chains` on the RTL of f9e4a0e, signoff gatesim (run 036) |
| latency with ready sources | 6 cycles at most | 6 cycles | every bench run on the RTL of f9e4a0e (model comparison and the exact-cycle checks) |
| SLVT share of instances | 25% at most | 7.8% in the final database (9,553 of 121,787, of them 1,262 and 35 from the ECO), 7.3% placed | 036 (f9e4a0e, 0c01e18), `scripts/cell_mix.tcl` |
| flops behind clock gates | 92% at least | 98.26% (10,570 of 10,757, 232 gates) in the final netlist | 036 (f9e4a0e, 0c01e18), `scripts/clock_gated_flops.py` |
| port registers near the mean clock arrival | within 5% of the period (signoff) | 28.7 ps at most from the mean in the final database, and clock slew 53.1 ps at most at TT (signoff clocks passes every item); -12.3 to +13.8 ps of the mean at SS and -8.6 to +23.0 ps at FF after the clock tree (run 033's tree, which runs 034 to 036 reuse) | 036 (f9e4a0e, 0c01e18), signoff clocks, `flow/cts.tcl` report |
| clock skew across the loop's registers | 20 ps (timing budget) | 17.6 ps at SS and 18.2 ps at FF over the loop's registers in the final database on its extracted wires (36.9 ps before the ECO's trim); run 035: 46.0 ps at SS in the ECO's report, run 030: 22.7 ps on the placement estimate | 036 (f9e4a0e, 0c01e18), `scripts/clock_skew.tcl` |
| die area | 33,000 um2 at most | 235.656 x 147.420 um, 34,740 um2, a listed miss: the netlist needs it at 46% | 031 to 036 (3999949, f9e4a0e; run 036 on the flow of 0c01e18), signoff goals; 028 to 030: 34,653 um2 |
| utilization at the floorplan | 46% | 45.96% | 036 (f9e4a0e, 0c01e18), `scripts/check_floorplan.tcl` |
| die aspect | 1.6:1 | 1.599:1 | 036 (f9e4a0e, 0c01e18), `scripts/check_floorplan.tcl` |
| keep-out 22 x 22 um at 40% / 55% of the die | placement and M1 to M6 blocked | a hard placement blockage at (83.26, 70.10) with routing blocked on M1 to M6 and no cell inside; an edge that falls on a row boundary moves 30 nm off it (87c72b7), so that no supply rail is clipped; the router still left 14 shorts and 2 spacing markers of signal nets with the blockage, where five nets climb to M7 inside its west edge column, a listed miss | 036 (f9e4a0e, 0c01e18), `scripts/check_floorplan.tcl`, route_drc.rpt |
| instances | about 50,000 planned, 100,000 ceiling | 104,508 synthesized, 114,012 placed and 121,787 in the final database, over the 100,000 of the locked limit, whose size check (1.5 times, on the synthesized netlist) passes; run 030: 119,468 final | 036 (f9e4a0e, 0c01e18), signoff size, `scripts/cell_mix.tcl` |
| scan chains within 10 flops | balanced | 8 chains of 1,343 to 1,344 flops, all shifting through on the final netlist | 036 (f9e4a0e, 0c01e18), `make scan-shift` |
| idle and quarter-rate power | 15% and 45% of full load | idle 12.5%, `quarter_mix` 49.4% (the fixed-rate `quarter` 51.0%) at SS, and 5.7%, 45.5% (47.2%) at TT, on the final netlist with its extracted SPEF; quarter_mix is a listed miss | 036 (f9e4a0e, 0c01e18), `make power-ratios` |
| no unknown control output after reset | four-state simulation | passes on the final netlist (no unknown control output from cycle 2 to 60 after reset release) | 036 (f9e4a0e, 0c01e18), `make four-state` |
| static IR drop | 2.4% at full load | 1.48% at most (signoff ir passes), with the feed points of the current die's bumps | 036 (f9e4a0e, 0c01e18), signoff ir |
| routing, DRC, LVS | clean | 18 router violations after twenty-four optimization passes (31 after sixteen), all at the keep-out's west edge column and south-east corner, which signoff routing also finds; signoff drc passes on its default draw of 72 of the 360 windows and on seed 3's draw; LVS 2 shorts between nets at the keep-out's south-east corner, _18232_ to group 1 entry 7's field-clock net on M2 and _18229_ to net27314 on M3; run 035: 43 violations, drc failed on its draw, 1 short | 036 (f9e4a0e, 0c01e18), route_drc.rpt, signoff routing, drc and lvs |
| kit spacing that the deck misses: gaps at short edges on M1 to M3 (S.2 to S.5) and V6 at 45 nm | none | no M2 or M3 gap and no V6 gap under 45 nm on the whole die; 28,095 M1 gaps with the vias onto cell pins, in the rules that signoff counts as a stock block's, not judged; run 035: 3 M3.S.2 gaps | 036 (f9e4a0e, 0c01e18), `make short-gaps` |

What is closed: the specification and integration notes (doc/), both
protocol models (`make model`), the RTL at full size, the twelve-run
testbench with its cycle-accurate reference model, and signoff's lock,
design, bench, coverage (743 of 743 lines and 262 of 262 branches) and
mutant checks (27 of the 30 mutants of the whole design caught, 16 of the
20 on control, one more proved equivalent), all on the RTL of f9e4a0e. In run 036, signoff's size,
structure, placement, equiv, grid, rtl, gatesim, power, macros, crossings,
parasitics, corners, ir, sdc, constrained and exceptions checks passed on
the final database, GDS and synthesized netlist, drc and clocks failed
only on their stale pending rows, and the project's scan shift,
four-state, memory BIST, clock-gating, SLVT, floorplan, loop skew,
short-gap and timing-model checks passed on the final netlist, views,
database and GDS. The
survivors of the mutant check change power or nothing: 15 (a stuck bit 1 of
the credit count in a compare against 7, which reads only bits 3 to 5) is
equivalent; 18 and 91 hold the root clock gate open while the queue is idle
(18 as its dispatch term stuck at 1, 91 as the array's busy term); 27 keeps
a group's broadcast isolation open by reading one entry as waiting; 105
inverts a group's valid term in that isolation's enable, whose other terms
(an entry waiting, an allocation coming, the 32-cycle hold) kept the group
awake whenever an entry could take a wake in every bench run (seen in the
runs, not proved); 96 and 106 hold an entry's live bit, which only keeps
ready-bit gates open. signoff's design check
keeps the bench from looking inside the design, so these stand as listed
survivors. What is open is listed in `signoff/pending`, each row with its
figure and cause.

Next steps, from run 036. The router's last markers all lie in the
keep-out's west edge column and at its south-east corner. Five nets still
climb to M7 inside the west column, which the keep-out covers to 93%: the
global router should get no M7 capacity there either in the keep-out's
rows, so that those vias land outside it. The reroute of the markers'
nets (`ROUTE_FIX=1`) needs the router to find access points for standing
nets' pins, mostly scan-enable pins so far, or the standing nets held as
fixed wiring. The worst setup
paths cross the die from the history to group 1 through repair's wire
buffers.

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
- The repair ECO's detailed route runs out of memory on this machine (run
  028b with the timing graph beside it at 48.9 GB, run 029 alone at 48.6
  GB with 14 threads and 47.6 GB with 8), so the default ECO changes
  threshold voltages only and repairs no slew, capacitance or hold by
  buffering; runs 030 to 036 were not tried with the repair ECO. The cause
  of the growth was not found.
- The loop skew check read the final database's clock wires from the
  placement estimate up to run 033 (run 033: 28.2 ps, 42.6 ps on its
  extracted wires), so the figures of runs 030 to 033 are estimates; it
  reads the final SPEF from run 034 on.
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
- signoff's ASAP7 drc reads 72 of the die's 360 windows, and its deck
  drops the M1 to M3 spacing markers at edges of mixed length classes.
  `make short-gaps` measures those gaps and V6 spacing on the whole die,
  and the router's own report covers the LEF's rules there, but every
  other rule of the deck is read only in the sampled windows.
- The router works to the kit's V6 and M2/M3 tip-to-side spacing
  (`flow/kit_rules.tcl`), but the vias it lands on cell pins still leave
  M1 gaps under the kit's S.2, S.4 and S.5 (28,095 in run 036), which
  signoff counts as a stock block's and the own check only reports.
- The router is held to the kit only where the deck's rule is known to be
  broken in practice (V6, M2/M3 tip to side). The deck is stricter than
  the technology LEF in a few more places that were not tightened: M2/M3
  S.3 (27 nm between edges 24 to 36 nm long, 18 in the LEF), V1 and V2
  corner to corner (23 to 30 nm, 18), the tip of an M4 to M7 wire facing a
  shape no wider than itself (40 nm, 24 or 32), and M4 to M7 S.5 (44 nm of
  parallel run on adjacent tracks), which the LEF covers only by an
  end-of-line keep-out whose side reach equals the track gap. These are
  read only in signoff's sampled windows, which pass.
- `flow/route_fix.tcl` reroutes the nets of the router's last markers and
  clears a broken six-cell block (`make route-fix-case`), but on this
  layout the router stops on one standing net's pin after another without
  an access point (DRT-1231), four of the first five of them scan flops'
  SE pins, so the default build leaves it out
  (`ROUTE_FIX=1` runs it) and the router's markers stay.

**RTL freeze** of the revised design is declared at commit 9ca681c. A later
change to `rtl/` needs a reason from a report, a review or a failing test,
named in its commit. Six such changes have landed since: 7176193 registers
the root clock gate's enable, for run 019's worst endpoint after the clock
tree, the producer table (480fd70 and 3f2223a), for the allocation
compare that was the worst path of runs 020 and 021, and the two-cycle
allocation (bdb50af), for run 024's failing endpoints on the global routes,
nearly all allocation writes about 22 cells deep, and the groups' copies of
the prepare fields and the mask cancel (17a8699), for run 027's two largest
failing classes on the global routes, the mended ring and BIST crossings
(3999949), for three failing cases of the configuration ring and the memory
BIST (the bench's `bist_repeat`, `reset_fetch` and `ring_reset_short`), and
the held fetch request after a core reset (f9e4a0e), for two failing cases
of that fetch (the bench's `double_reset` and `update_after_reset`).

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
has the three ring and BIST defects that 3999949 mends (run 031) and the
two fetch defects that f9e4a0e mends (run 032), and no release has been
tagged since.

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
the share of flops behind clock gates, the directed protocol cases (about
25 s at four threads, nearly all of it the Verilator build) and the
short-gap check on its own broken and legal layouts, and the reroute of a
broken six-cell block's shorted nets (`make route-fix-case`, about 10 s). `.ci/run` installs the Debian
packages it needs and then calls it; a clean-clone run with an empty HOME
took 12 minutes on 5e2640d.

## Building

| command | result |
|---|---|
| `make synth` | `build/cuesta_iq/synth.v` |
| `make floorplan`, `grid`, `scan` | floorplan, power grid and scan flops, each a saved database |
| `make place` | `build/cuesta_iq/placed.odb`, timing and summary reports, a picture |
| `make stitch`, `cts`, `route` | scan chains and their list, the balanced clock tree with its hold and setup repair, global routing, repair on the global routes and a second global route, detailed routing (`ROUTE_ITERATIONS=` the detailed router's last iteration, 24 by default; `ROUTE_FIX=1` adds the reroute of its last markers' nets) |
| `make eco` | `eco.odb`, which `final` and the views read: by default threshold-voltage swaps on the extracted routes, which move no wire (the loop's clock leaves trimmed into a 14 ps window, cells of the worst setup paths to SLVT up to 1% of the instances, cells of failing hold paths one threshold slower); with `ECO=1` instead hold, slew and capacitance repair, rerouting what it touched, whose route runs out of memory |
| `make final views` | `final.odb`, `final.gds`, a picture of its wires (`final.png`) and the hand-off views (netlist, SPEF, abstract, timing models, SDC) |
| `make signoff` | the release: every result from a clean checkout, the whole sign-off, then the own checks |
| `make scan-shift`, `four-state`, `power-ratios`, `bist-netlist` | the own netlist simulations (`NETLIST=` another netlist, `BIST_FAULT=` a stuck-at macro cell) |
| `make protocol-cases` | the directed protocol cases of `tests/cases` replayed on the RTL, each checked cycle by cycle (`PROTOCOL_CASES=` other case files) |
| `make pin-order`, `abstract-check` | the pin order along each edge, and each timing model against the block's own timing, from the final database |
| `make short-gaps` | gaps at short edges on M1 to M3 (the kit's S.2 to S.5) and V6 spacing, measured on the whole of `final.gds`, with each marker in `reports/short_gaps.txt` |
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
