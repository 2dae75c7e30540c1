Run 036: routes framed round the keep-out, its edge columns closed to horizontal wires
===================================================================================

Run 036 lays out the RTL of f9e4a0e again, on the flow of 0c01e18 (the
flow changes of ae33eb4 and 5382381, and the ECO reading the router's own
database). Run
035's layout broke the kit's spacing at markers that the detailed router
left, and it had lost run 030's clock slew, hold, setup and loop skew. Both
came back to the keep-out.

Cause
-----

**Clock and critical nets round the keep-out.** The repair stage gives
clock nets and detoured critical nets back their routes from before the
overflow iterations, but not where those cross the keep-out. Seven clock
nets and eight critical nets therefore kept the overflow iterations'
routes. In run 035's routed database the root and prepare clocks' level-0
nets ran 200.2 and 256.6 um for 81.0 and 76.4 um of half perimeter, and
group 0's grant net of port 1 ran 372 um on the repaired routes.

**Vias inside the keep-out.** All 24 of run 035's router shorts with the
keep-out's blockage lay in the two gcell columns that the keep-out covers
in part (93% of the west one, 67% of the east one). The global router
reduces the vertical tracks there but leaves the horizontal edges into
such a column open, so it routes a wire into the column and up to M7, which
crosses the keep-out. The detailed router then finds no room for the via
stack in the free part and leaves it up to 0.6 um inside the keep-out. In
run 035's repaired routes 16 nets also still crossed the keep-out's inner
gcells on M2 to M6 after thirty overflow iterations.

Changes
-------

* **Frame** (ae33eb4). A first route that crosses the keep-out keeps its
  guides outside the keep-out's inner gcells and gets a frame of guides two
  gcells wide round it, on each layer from its lowest to M7, so the
  detailed router joins the parts along the keep-out's edges. This applies
  to the clock nets' first routes, the detoured critical nets' first routes
  and any route that the overflow iterations leave across the keep-out.
* **Edge columns** (ae33eb4). In both global routes of the repair stage,
  the horizontal layers get no capacity into an edge column that the
  keep-out covers to more than half, over the rows that it covers to more
  than half (a region adjustment of 1.0 on M2, M4 and M6, three gcells
  wide).
* **Reroute of the router's markers** (5382381). ``flow/route_fix.tcl``
  destroys the wires of the nets in the router's markers, clears every
  other net's guides and runs the router again. It was tried on this
  layout and is left out of the default build (0c01e18, below).
* **Iteration cap** (5382381). The detailed router may run 24 passes
  (it stops on its own at zero violations). It used all of them.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 035
     - run 036
   * - nets framed round the keep-out: clock, critical, other
     - none (7 clock and 8 critical nets kept detours)
     - 6, 6 and 4
   * - repaired routes: setup at SS, TNS, hold at FF, overflow
     - -317.0 ps, -160.6 ns, -51.7 ps, 130
     - -342.8 ps, -196.6 ns, -22.5 ps, 143
   * - router violations after 16 passes, after the last
     - 43, 43
     - 31, 18 (24 passes)
   * - detailed route time and peak memory at 14 threads
     - 117.9 min, 44.7 GB
     - 117.7 min, 43.7 GB
   * - routed database, extracted: setup, TNS, hold, loop skew at SS
     - -437.5 ps, -307.5 ns, -57.4 ps, 72.7 ps
     - -436.5 ps, -360.7 ns, -21.6 ps, 36.9 ps
   * - after the ECO: setup, TNS, hold, loop skew at SS / FF
     - -408.2 ps, -193.1 ns, -53.8 ps, 46.0 / 43.5 ps
     - -341.6 ps, -222.9 ns, -21.9 ps, 17.6 / 18.2 ps

The level-0 nets of the root and prepare clocks no longer stand among the
longest clock routes for their span, where run 035 had them at 2.5 and 3.4
times their half perimeter (read from both routed databases by a probe
script outside the project).

The router's violations after each pass: 101,127 after the initial route,
then 36,975, 33,899, 4,205, 1,229, 559, 384, 317, 249, 184, 107, 91, 71,
71, 31, 31, 31, 33, 33, 29, 29, 18, 18, 18 and 18. The 18 left are 14
shorts of signal nets with the keep-out's blockage, where five nets
climb from M2 to M6 inside the west edge column (x 83.26 to 83.77 um), two
M6 spacing markers against it, and two shorts between nets at the
keep-out's south-east corner: ``_18232_`` against group 1 entry 7's
field-clock net on M2 at (105.2, 69.7) um, and ``_18229_`` against
``net27314`` on M3 at (105.6, 70.0) um.

The reroute of the markers
--------------------------

``flow/route_fix.tcl`` did not complete on this layout. With the guides
of every net kept, the router plans the whole layout again (680,381
vertical wires in track assignment, about 40 GB at 6 threads on run 035's
database). With only the rerouted nets' guides kept, it routes just
those, but in its first pass it stops on a pin for which it finds no
access point among the standing wires::

   [ERROR DRT-1231] Pin u_array.u_producer_table.copy\[205\]_reg/SE does not have access point

Adding that pin's net and running again found another pin each time
(``...g_entry\[7\].u_entry.producer_q\[34\]_reg/D``, then
``...g_entry\[9\].u_entry.age_row\[11\]_reg/SE``), about ten minutes an
attempt, and the third attempt was stopped to keep the session's time for
sign-off. After sign-off one more attempt ran on run 036's routed database
with those three pins' nets added: its first pass got to 90% and stopped
on two more scan-enable pins (``...g_group\[2\]...mask\[21\]_reg/SE`` and
``...g_group\[3\]...pred_tag\[3\]_reg/SE``). Four of the five pins are
scan flops' SE pins, so rerouting the scan-enable leaf nets with the
markers' nets is the next thing to try. With all five pins' nets added,
the next attempt finished its first pass (983 violations after it, from
routing the rerouted nets among the standing wires) and was still in its
second pass when the session ended, so whether the reroute converges is
not known. In the router's source the error comes from a pin none of whose
access points lies inside the worker's box; why the standing nets' pins
meet it here was not found. The stage is
therefore left out of the default build (``ROUTE_FIX=1`` runs it), and the
ECO reads the router's own database. ``make route-fix-case`` shows the
stage working on a six-cell block.

Sign-off
--------

``signoff run signoff/cuesta_iq.toml --record`` ran on this build from
00:43 to 01:52, beside ``make views`` and ``make own-checks``, and
``signoff run --only drc --seed 3`` from 01:02 to 01:24. It ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 21 passed; failed: drc, clocks;
   open: routing, lvs, slack, electrical, goals

drc and clocks failed only on their pending rows (``nothing fails under
the pending row ... remove the row``), which were removed after the run;
the verdict was not run again without them.

.. list-table::
   :header-rows: 1

   * - check
     - run 030
     - run 035
     - run 036
   * - clocks
     - every item passes
     - clock slew 181.9 ps at TT on 1 pin
     - every item passes (clock slew 53.1 ps at TT, port registers within
       28.7 ps of the mean)
   * - drc, default draw and seed 3
     - passes
     - fails (M4.S.2, V4.S.1-2-3 at one router marker); passes
     - passes; passes
   * - routing
     - 143 violations
     - 40
     - 18, in 7 of 10 items
   * - lvs
     - 14 shorts
     - 1 short
     - 2 shorts, both router markers at the keep-out's south-east corner
   * - setup at SS, TT
     - -377.5 ps (TNS -282.1 ns), -24.0 ps
     - -408.2 ps (TNS -193.7 ns), -39.6 ps
     - -341.6 ps (TNS -223 ns), -8.0 ps
   * - hold at FF
     - -37.8 ps
     - -53.8 ps
     - -21.9 ps
   * - slew and capacitance over the limits at SS
     - 2,694 and 4 pins
     - 684 and 8
     - 569 and 7 (worst 37.7 fF, at a hold buffer's output)
   * - ir
     - 1.62%
     - 1.48%
     - 1.48%
   * - loop clock skew (own), SS / FF, extracted wires
     - 22.7 ps on the placement estimate
     - 46.0 / 43.5 ps (ECO report)
     - 17.6 / 18.2 ps, passes its 20 ps budget
   * - short gaps (own), whole die
     - not measured
     - 3 M3.S.2 gaps
     - passes (no M2, M3 or V6 gap)
   * - power ratios (own), idle and quarter_mix at SS
     - 12.0%, 49.4%
     - not run
     - 12.5%, 49.4% (45.5% at TT)
   * - final instances
     - 119,468
     - 121,787
     - 121,787

Scan shift, four-state, memory BIST on the netlist (with the injected
fault found), clock gating (98.26%), SLVT (7.8%), the floorplan and scan
check and the timing models (1,138 arcs at each of SS, TT and FF within
1.0 ps) passed on this database and its views. Excerpts are in
``036_signoff.txt``.

What failed or went unchecked
-----------------------------

Against run 030 this run is better on setup, hold, slew, routing, LVS
and the loop skew, and equal on the clock checks and the quarter-rate
power ratio. It is worse on capacitance (7 pins against 4, the hold
buffers of the clock-tree stage, which the ECO cannot resize without
moving wires), on the idle power ratio (12.5% against 12.0%, within its
15% limit) and on the final instance count (121,787 against 119,468: the
ring and fetch mends add 1,114 synthesized cells, and repair at 80% of the
slew and capacitance limits inserts 2,472 buffers on the global routes
against run 033's 1,160, which is what took slew from 2,694 pins to 569).
Against run 035, LVS has 2 shorts against 1. The router's 18 markers
remain, the reroute stage being left out (above).

Placement, the clock tree and the first global routes are run 035's, whose
inputs did not change in content since (``flow/kit_rules.tcl`` changed in
two comment lines); their make targets were set back in time rather than
rebuilt. ``flow/route_repair.tcl`` lost its comments' run history after
this run's repair stage, with its code unchanged. The deck-against-LEF
comparison behind the weaknesses list was read from the deck and the LEF
and probed on small layouts outside the project; those rules were not
tightened in this run. Not run: ``signoff run --release``, a ``make
signoff`` from a clean checkout, and the repair ECO (``ECO=1``).
