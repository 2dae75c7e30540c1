Run 011: first routed database, GDS and whole sign-off run
==========================================================

Commit ccbf1a2 for the RTL. The stages ran as the flow changed under them:
placement, stitching and the clock tree with b55cdfd, global routing with
fd2b60a, detailed routing (``make route ROUTE_ITERATIONS=0``) with e0e11ad,
the final database and views with 3eb20db, and the GDS that signoff read
with 6e2de86, all in ``build/cuesta_iq`` at eight threads up to the clock
tree and 14 for detailed routing. The own checks are those of ef90f8a. Picture:
``runs/images/place_40g.png``.

Placement
---------

The placement of trial *e* of run 010 (synthesis buffers removed, density
0.55, ring around the keep-out), with the eight tie buffers of ``scan_out``
kept for stitching::

   WNS (SS, setup)  -578.8 ps
   TNS (SS, setup)  -775485.2 ps
   cells            87018
   SLVT share       9.3 %
   utilization      53.4 % of the core
   fanout trees: 10341 buffers on 1146 nets

Scan and clock tree
-------------------

Eight chains of 873 or 874 flops, one lockup latch, as in run 007. From
``reports/cts.txt``::

   clk        SS   6965 registers   mean 485.6   min 434.4   max 591.1
   SS  861 port registers from -42.9 to +35.2 ps of the mean, 0 beyond 58.8
   setup WNS at SS  -676.2
   hold WNS at FF   5.0
   clock tree       1256 buffers
   hold repair      3611 HB4xp67_ASAP7_75t_L cells

The insertion delay rose by 54 ps against run 007, since the evenly spread
placement puts the registers further from the root, and setup lost 97 ps
with it.

Global route
------------

With the tree's spacing rules dropped first, ten overflow iterations took
23 minutes::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        661222   483092     73.06%       6 /  1 /  4688
   M3        867202   612225     70.60%       1 /  7 /   226
   M4        667179   468262     70.19%       6 /  1 /  7560
   M5        658285   378942     57.57%       2 /  4 /   335
   M6        439933   281611     64.01%       8 /  1 /  5597
   M7        475097   143196     30.14%       1 /  6 /   337
   Total    3768918  2367328     62.81%      24 / 20 / 18743

   congested gcells 9311
   setup WNS at SS  -1055.2 ps (global-route estimate)
   hold WNS at FF   -80.5 ps

A first attempt with the spacing rules in place ran three rounds of ten
iterations in 40 minutes, the router dropping the rule from about a dozen
congested clock nets before each round, and was stopped.

Detailed route
--------------

A first detailed route stopped after 55 minutes, when the filler step that
followed it failed on DPL-0050 (no filler of the RVT implant); its routes
were not saved. The flow now saves the routed database before fill, and fills
in ``finish.tcl`` with fillers of every Vt.

The second detailed route ran the router's first pass only
(``ROUTE_ITERATIONS=0``), 49 minutes at 14 threads and 34.6 GB at its peak,
since each repair pass would have taken about as long again. Every net is
connected, with::

   Number of violations = 204869
   Total wire length    = 1401471 um
   Total number of vias = 1748520
   wire by layer (um)   M2 240,000  M3 357,977  M4 311,774  M5 229,453
                        M6 175,956  M7 86,341

At 80% of the die the count stood at 148,423, and the last fifth, which
holds the congested middle, added the rest. These are shorts and spacing
errors where the global routes still overflow, left in because the repair
passes could not run in this round.

GDS
---

``finish.tcl`` placed fillers of every Vt, and the GDS holds every via of
the DEF::

   1797113 vias of 21 kinds in final.def, 1797113 in final.gds

A first GDS placed every flipped cell a row low, because KLayout's layer
file named the technology LEF alone and so knew no cell sizes. The via
check passed on it, and signoff's LVS found 403,380 cells off their places.
The layer file now names every LEF, and the whole run below is on the
corrected GDS.

Whole sign-off run
------------------

``signoff run signoff/cuesta_iq.toml --record`` on the final database,
GDS and synthesized netlist of this run (excerpts in
``runs/011_signoff.txt``). A first whole run reported every check within 48
minutes except the routing check, which was still in the congested middle
of the die after an hour when that round ended. The run was repeated whole
in the next round (inputs of commit 17310a1, the same database) and ended
after 79 minutes, the routing check taking 30 of them. It wrote
``runs/signoff.csv``. Gate-level simulation of the bench on both netlists,
equivalence of the final netlist with the synthesized one and with the RTL,
structure, crossings, placement, macros, the grid, power, IR drop, corners,
parasitics and the constraints all pass. The checks that are open follow
from the routing and the loop's timing::

   OPEN  routing  3 of 44 items passed: 40,022 shorts, no open net, nothing above M7
   OPEN  lvs      2581 shorts: VDD to VSS to _000000_ to _000002_, ...
   OPEN  drc      3 of 25 items passed (59 of 294 windows sampled)
   OPEN  slack    setup -1.2319 ns at SS, hold -0.09954 ns at FF
   OPEN  goals    bench_issues_per_cycle 1.996 (at least 2)
   FAIL  record   nothing fails under the pending row cuesta_iq:record: remove the row
   SIGNOFF FAIL cuesta_iq (not signed off): 21 passed; failed: record; open: routing,
                drc, lvs, slack, clocks, electrical, goals

The one failure is the pending list's own: its row for the missing record
was stale once the record was written, and has been removed.

Own checks on the final netlist
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift (``scripts/scan_shift.py``)
     - pass: 8 chains of 873 or 874 flops, 946 shift cycles at 10 ns
   * - four-state reset (``scripts/four_state.py``)
     - pass: no unknown control output from cycle 2 to 60 after reset
   * - clock gating (``scripts/clock_gated_flops.py``)
     - pass: 97.55%, 6,822 of 6,993 flops
   * - SLVT share and size (``scripts/cell_mix.tcl``)
     - SLVT 8.8% of 91,902 instances, pass; size 91,902 against 50,000, fail
   * - floorplan, keep-out, pins, layers, chains (``scripts/check_floorplan.tcl``)
     - pass
   * - power ratios at SS (``scripts/power_ratios.py``, extracted parasitics)
     - idle 14.9% (limit 15%), quarter 52.3% (limit 45%), fail; TT 6.7% and 47.9%

Three of the own scripts had never read a final netlist, and each stopped
on something the back end adds: the clock tree's buffers between gate and
flop, the scan-enable gates at the chain ends, and the hold cells in the
chains. Each now follows them and was shown to fail on a broken copy.

Not run: the ECO stage (``make eco``), which would have needed another
detailed-routing pass of about 45 minutes and its own 30 GB beside the
sign-off run.
