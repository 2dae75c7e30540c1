Run 034: repair margins, detoured nets given back their first routes, and a threshold-voltage ECO
=================================================================================================

Run 034 lays out the RTL of f9e4a0e again, on the flow of e3ddfa9. Run
033 was still worse than run 030 on setup, slew, capacitance and the loop
clock skew, and this run goes after the causes found in its database. The
clock tree and the first global routes are run 033's, whose inputs did
not change in content (the clock tree script changed in one comment after
that run); repair on the global routes, the second global route, the
detailed route, the new ECO, the finish, the GDS, the views and every
check ran again.

What run 033's database showed
------------------------------

**Slew over the limit is mostly nets repaired just under it.** For the
3,124 pins over the 320 ps limit at SS in run 033's final database, the
extracted slew was a median 1.17 times (10th to 90th percentile 1.08 to
1.30) the estimate on the repaired global routes, and 2,393 of them read
between 256 and 320 ps there. 731 were already over the limit on those
routes, on nets that the second global route had detoured after repair.

**The loop clock skew is worse on the extracted wires.** The own check
read the final database's clock wires from the placement estimate: 28.2
ps. On the extracted wires the same registers spread over 42.6 ps at SS,
the latest being the root register clock's leaves of the entries'
standing flops (589 to 598 ps) and the earliest group 0's ready-bit
leaves (555 to 558 ps).

**The worst setup net runs round the die.** The grant net
``u_array.g_group[0].u_group.port_granted[0]`` joins an OR4x1 at (38.2,
70.6) um to the port's OR4x2 at (113.6, 70.6) um, level with the
keep-out's south edge. Its first global route ran 75 um along that edge;
after the overflow iterations of the second route it went by the die's
north edge, over 400 um, and carried 49 fF at 417 ps of slew on run 033's
worst path. On the repaired routes of run 034a (below), 633 signal nets
were routed over twice their half perimeter plus 20 um.

Changes
-------

* **Repair margins** (d9e2034). ``repair_design`` on the first global
  routes works to 80% of the slew and capacitance limits
  (``-slew_margin 20 -cap_margin 20``). It found 1,432 slew and 20
  capacitance violations, inserted 2,472 buffers in 1,265 nets and resized
  374 cells (run 033: 1,160 buffers on 633 nets, 101 resized).
* **Clock routes through the keep-out** (d9e2034). A clock net whose
  route without overflow iterations covers a gcell wholly inside the
  keep-out on M1 to M6 keeps its route with overflow iterations: 7 nets,
  among them the root and prepare clocks' level-0 nets. Such returned
  routes made 25 of run 033's 27 router violations. 366 other clock nets
  got their first routes back.
* **Detoured critical nets** (11e3ac8). Every net on the worst path to a
  failing setup endpoint whose route with overflow iterations is more
  than twice its first route plus 20 um gets the first route back, unless
  that enters the keep-out: 7,127 critical nets, 47 detoured, 39 given
  back. Group 0's grant net of port 0 above got its first route back (97
  um of guides). Among the 8 left is that of port 1,
  ``port_granted[1]``, from (41.0, 74.4) to (113.8, 73.8) um, inside the
  keep-out's band, whose first route runs through the keep-out: 372 um on
  the repaired routes, where it carries the worst path (38.7 fF, 328 ps of
  slew).
* **Threshold-voltage ECO** (5db3852, 5e2640d, e3ddfa9). LVT, RVT and SLVT cells of
  one kind share outline and pins, so ``flow/eco_vt.tcl`` changes no wire.
  On the routed database's extracted wires it trims each loop leaf into a
  14 ps window and each macro clock pin to 0 to 20 ps after the registers'
  mean, by swapping the leaf's own chain of tree cells, moves the cells of
  the worst setup paths to SLVT up to 1% of the instances, and slows the
  cells of failing hold paths one threshold. Its extraction runs in a
  session of its own that writes no database. It is the default ECO now;
  ``ECO=1`` still selects the repair and route of ``flow/eco.tcl``.
* **Loop skew check** (5db3852). ``scripts/clock_skew.tcl`` reads the
  final database's SPEF in ``make own-checks``.

Tried and dropped:

* The repair margins and the keep-out clock rule alone (run 034a, the
  same stages on d9e2034): the repaired routes read -451.4 ps of setup
  (TNS -174.3 ns) and -51.7 ps of hold, the grant net above at 52.4 fF
  and 445 ps of slew. The detailed route was stopped in its first minutes
  and the critical-net step added.
* On run 033's routed database the ECO's first version also swapped clock
  tree cells that lay on the launch clock part of the paths it read, which
  took the loop skew from 16.9 to 48.4 ps; clock cells are now left out.

Results by stage
----------------

From the stage reports (``global_repair.txt``, ``route.txt``,
``eco.txt``) and the router's log:

.. list-table::
   :header-rows: 1

   * - stage
     - run 030
     - run 033
     - run 034
   * - repaired routes: setup, TNS, hold at FF, overflow
     - -275.9 ps, -147.9 ns, -31.9 ps, 240
     - -412.4 ps, -212.4 ns, -18.6 ps, 155
     - -317.0 ps, -160.6 ns, -51.7 ps, 130
   * - router violations after ten passes, after the last
     - 143, 143
     - 158, 27
     - 112, 43
   * - routed database, extracted: setup, TNS, hold
     - 
     - -488.9 ps, -523.1 ns, -13.4 ps
     - -435.8 ps, -302.3 ns, -58.6 ps
   * - after the ECO
     - 
     - 
     - -408.0 ps, -190.3 ns, -54.2 ps
   * - loop skew on extracted wires, SS / FF, routed and after the ECO
     - 
     - 42.6 / 21.2 ps (no ECO)
     - 73.7 / 48.1 ps, then 47.3 / 43.9 ps

The hold figures of the ECO report are the worst of both corners.

The detailed router ran at 14 threads for 88.8 minutes at a peak of 44.1
GB. Its violations after each pass: 88,594 after the initial route, then
29,095, 26,200, 2,964, 848, 567, 414, 365, 266, 136, 112, 87, 66, 66, 48,
48 and 43. Of the 43, 39 are shorts with the keep-out's own blockage
within 1.7 um of its west and east edges, on M2 to M6, and 2 are M6
spacing and end-of-line rules against it, all on signal nets (among them
``read_seg_tag[19]``, ``read_pred_tag[10]`` and buffer nets of the
fan-out trees); one is a V6 cut-spacing rule on ``net28108`` at the east
edge, and one an M2 short between ``_19679_`` and ``net29640`` at (105.2,
70.0) um.

The ECO swapped 359 clock cells (290 LVT to RVT, 60 LVT to SLVT, 9 RVT to
LVT) over eight rounds, moved 1,262 cells to SLVT for setup (its limit)
and slowed 98 for hold. The loop window did not hold every leaf: its
chains ran out of twins while the spread stayed at 47.3 ps.

The clocks' new cost
--------------------

The keep-out rule took the router's shorts off the root and prepare
clocks, but their level-0 nets now keep the routes of the overflow
iterations: 245 um for 81 um of half perimeter (root) and 312 um for 76
um (prepare), against 85 and 78 um in run 033. Their drivers sit just
south of the keep-out and their loads west and east of it inside its
band, so any route bends round it; the route along its south edge would
be about 90 um, and the router's overflow iterations send it further.
On the repaired routes the worst hold path, from a BIST address into
``u_payload_p0_b1``, had its capture clock through the root clock's
level-0 net, where the first pad took 50.3 ps at FF against about 9 ps for
each pad after it. Group 1's field-clock leaves beside the keep-out are
among the seven too: entry 4's leaf runs 268 um for 62 um of half
perimeter (74 um in run 033), and signoff reads 179.7 ps of clock slew at
TT on its registers.

Sign-off
--------

``signoff run signoff/cuesta_iq.toml --record`` ran on the build in the
project's checkout from 08:19 to 09:09 (50 minutes), beside the views
and the own checks (``make views``, then ``make own-checks``). It ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 22 passed; failed: clocks;
   open: routing, lvs, slack, electrical, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

A first sign-off of this build, on the ECO's first database, was stopped
at 08:08 after drc had failed on the GDS (72 wires and vias missing, and
thousands of markers of rules that stock blocks keep). That database had
been written by the session that extracted the routes, which e3ddfa9
splits in two. The figures below are the second run's, on the database of
e3ddfa9.

.. list-table::
   :header-rows: 1

   * - check
     - run 030
     - run 033
     - run 034
   * - routing
     - 143 violations
     - 27 violations
     - 43 violations (3 of 12 items)
   * - drc (sampled)
     - no judged violation
     - passes
     - passes
   * - lvs
     - 14 shorts
     - 2 shorts
     - 1 short, between signal nets
   * - slack
     - setup -377.5 ps at SS (TNS -282.1 ns), -24.0 ps at TT; hold -37.8
       ps at FF
     - setup -488.9 ps at SS (TNS -523.2 ns), -110.1 ps at TT; hold -12.9
       ps at FF
     - setup -408.0 ps at SS (2,130 endpoints, TNS -190.8 ns), -46.5 ps at
       TT (7); hold -54.2 ps at FF (264), -52.7 ps at SS, -49.4 ps at TT
   * - electrical
     - slew over on 2,694 pins at SS, capacitance on 4
     - slew over on 3,124 pins at SS, capacitance on 20
     - slew over on 640 pins at SS (worst 1.082 ns), capacitance on 8
       (worst 35.6 fF)
   * - clocks
     - every item passes
     - every item passes
     - clock slew 179.7 ps at TT against 60 ps on 5 register clock pins of
       group 1 entry 4, a field-clock leaf beside the keep-out; every
       other item passes
   * - ir
     - 1.38% on VDD, 1.62% on VSS
     - 1.36% on VDD, 1.47% on VSS
     - 1.34% on VDD, 1.48% on VSS
   * - lock, size, design, structure, bench, coverage, grid, equiv, rtl,
       mutants, gatesim, crossings, macros, placement, parasitics, corners,
       power, constrained, exceptions, sdc
     - pass
     - pass
     - pass
   * - power ratios (own), at SS
     - idle 12.0%, quarter_mix 49.4%
     - idle 12.0%, quarter_mix 49.1%
     - idle 12.5%, quarter_mix 49.4% (45.4% at TT); leakage 1.99 mW
       against 1.81
   * - loop clock skew (own), SS / FF
     - 22.7 / 19.1 ps, estimated wires
     - 28.2 / 19.3 ps estimated, 42.6 / 21.2 ps extracted
     - 45.5 ps estimated at SS, 47.3 / 43.9 ps extracted
   * - timing models (own), SS, TT, FF
     - 
     - all 1,138 arcs match
     - all 1,138 arcs match
   * - scan shift, four-state, memory BIST, clock gating, SLVT, floorplan
       (own)
     - pass
     - pass
     - pass (98.26% gated, 7.9% SLVT of 121,787 instances)

Excerpts are in ``034_signoff.txt``.

What failed or went unchecked
-----------------------------

Against run 030, this run is better on routing (43 violations against
143), LVS (1 short against 14), slew (640 pins against 2,694) and setup
TNS (-190.8 ns against -282.1), passes drc, and equals it on the
quarter-rate power ratio (49.4%). It fails signoff clocks, which runs 030
and 033 passed: clock slew reaches 179.7 ps at TT against 60 ps on 5
register clock pins of a field-clock leaf of group 1 beside the keep-out,
one of the seven clock nets that no longer get their first routes back.
It is worse on setup WNS (-408.0 ps against -377.5 at SS, -46.5 against
-24.0 at TT), on hold (-54.2 ps against -37.8), on capacitance (8 pins
against 4), on the idle power ratio (12.5% against 12.0%, under its 15%
limit) and on the loop clock skew (45.5 ps on the estimate that run 030's
22.7 ps was read on). Against run 033 it is better on setup, slew,
capacitance and LVS, and worse on clocks, hold, routing and the loop
skew. Issue 30's layout part is therefore still not met.

The causes, as far as this run's database shows them:

* Clock slew, hold and the loop skew: the seven clock nets whose first
  routes cross the keep-out. The keep-out rule took their router shorts
  away, and with them their direct routes. The root and prepare clocks'
  level-0 drivers sit at the keep-out's south edge and their loads west
  and east of it inside its band; the overflow iterations route them 245
  and 312 um, and group 1 entry 4's field-clock leaf 268 um. The ECO's
  trim moves a leaf by a few ps a swap and stopped at 47.3 ps with chains
  out of twins.
* Setup: group 0's grant net of port 1, whose cells sit west and east of
  the keep-out inside its band. Its first route crosses the keep-out, so
  it keeps its detour (372 um on the repaired routes). Its neighbour of
  port 0 runs along the keep-out's south edge and got its first route
  back.
* Routing: 39 shorts and 2 spacing markers of signal nets with the
  keep-out's blockage at its west and east edges, in gcells that it
  covers in part. Whether these nets are among the 39 given back their
  first routes was not checked.

The next run should route the seven clock nets round the keep-out
directly (their loads moved out of its band in the clock tree, or the nets
routed before the rest), keep the cells of the grant nets on one side of
it, and find whether the router's shorts at the keep-out's edges come
from the given-back first routes.

Not run: ``signoff run --release``, a ``make signoff`` from a clean
checkout, and the repair ECO (``ECO=1``). The placement, the clock tree and
the first global routes are run 033's, whose inputs did not change in
content (make targets set back in time, not rebuilt); repair on the global
routes, the second global route, the detailed route, the ECO, the finish,
the GDS, the views and every check ran on this build. The comparisons of
extracted against estimated slew, the loop's leaves on run 033's extracted
wires and the detour counts come from probe scripts outside the project,
not from flow reports.
