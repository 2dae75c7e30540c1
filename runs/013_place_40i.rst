Run 013: the loop's request registered, Vt in rounds
=====================================================

RTL of 0742241 and flow of 1be3e52, synthesized, placed, stitched, given
its clock tree and routed globally at seven and eight threads, then
repaired on its global routes and routed globally again with 93cfa03. Detailed
routing was not started, because the global routes still overflow.
Picture: ``runs/images/place_40i.png``.

Cause
-----

Run 012's worst placed path (-594.2 ps) spent 537 ps before select. It left
an entry's dependence flop through two wire buffers, the cancel AND, the
AND of the five ready bits, the valid and read-stage terms and the port's
offer, and only then reached the fanout tree into select. About half of
that was logic that does not need the current cycle's broadcasts.

Fix
---

Each entry now registers the request's terms other than the cancel (every
source ready, valid, not in the read stage) from their next values, so the
loop starts at one flop and the cancel gates. The ports' fast broadcasts
take the destination tag and mask from the grant's fields, gated by the
read broadcast bit, instead of a second read of copies that the entry had
gated. That takes 14 of the 41 loads off every grant bit and about 4,000
cells off the design. The bench gives the same figures (1.996 issues a
cycle, 11 stall cycles), and mutants and coverage pass with the same four
survivors.

The placement stage swapped cells to SLVT once, and only LVT cells, so the
RVT buffers of the fanout trees and of repair stayed on the loop. It now
swaps LVT and RVT cells on each failing endpoint's worst path in up to
eight rounds, timing again after each. Then every LVT cell whose pins all
keep 200 ps of slack goes to RVT, since leakage is two thirds of idle power
at SS (run 011, ``scripts/power_ratios.py``).

Variants
--------

Each placed with the flow's own scripts from its own synthesis.

.. list-table::
   :header-rows: 1

   * - variant
     - placement flow
     - placed WNS at SS (ps)
     - cells placed
   * - run 012 (RTL of ccbf1a2)
     - one SLVT pass
     - -594.2
     - 87,095
   * - 013a: request terms in one flop
     - one SLVT pass
     - -531.4
     - 86,106
   * - 013a, Vt rounds as a trial on its placed database
     - eight rounds
     - -305.8 (-494.2, -434.1, -397.5 after rounds one to three)
     - 86,106
   * - 013b: one request flop for each port
     - rounds and RVT
     - -381.8
     - 88,595
   * - 013c: one flop for each port, tag and mask read once
     - one SLVT pass
     - -631.2
     - 82,004
   * - 013 (committed): one flop, tag and mask read once
     - rounds and RVT
     - -335.9
     - 82,082

A flop for each port took the port flops' fanout off the start of the loop,
but the placer then pulled those flops towards the four selects, and the
path came back at the end of the loop as wire buffers before them.

Placement
---------

From ``reports/place_summary.txt`` and the stage's log::

   SLVT round 1: 7536 cells on 2072 failing paths, WNS -523.6 ps
   SLVT round 8: 267 cells on 1841 failing paths, WNS -337.3 ps
   RVT: 20750 cells with 200 ps of slack, WNS -337.2 ps
   WNS (SS, setup)  -335.9 ps
   TNS (SS, setup)  -436692.9 ps
   cells            82082
   SLVT share       16.8 %
   cell area        11258.9 um2 (taps aside)

Synthesis gave 76,253 cells (79,368 in run 011), so the die is 207.0 x
129.3 um at 46.00%.

The worst path still starts at a dependence flop, whose far loads put two
wire buffers (100 ps) before the cancel gates. It reaches select's output
at 521 ps, the read at 662 ps and the read's output at 814 ps. The gate
after the read, the broadcast's wires and its tree take another 370 ps,
and the compare and the ready AND end it at the request flop at 1,446 ps.

Clock tree
----------

From ``reports/cts.txt``::

   clk        SS   7005 registers   mean 433.1   min 383.0   max 489.9
   SS  861 port registers from -50.1 to +38.2 ps of the mean, 0 beyond 58.8
   setup WNS at SS  -439.8
   hold WNS at FF   5.0
   clock tree         1251 buffers
   hold repair        2867 HB4xp67_ASAP7_75t_L cells

Global route
------------

Ten overflow iterations, 22 minutes at eight threads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              642525        475233           73.96%             7 /  1 / 13875
   M4              649955        463785           71.36%             7 /  1 / 16563
   M6              428993        262025           61.08%             9 /  1 / 10052
   Total          3668806       2292000           62.47%            28 / 18 / 41735

   congested gcells 10448
   setup WNS at SS  -1241.6 ps (global-route estimate)
   hold WNS at FF   -69.8 ps

The demand fell by 3% from run 011's, but the die is 2.6% smaller, and the
overflow more than doubled (41,735 against 18,743). It sits in the column
of the keep-out (x from 70 to 100 um) from the macro band to the north
edge, where the keep-out takes 22 um of the horizontal tracks on M2 to M6,
and in the channels between the macro pairs. ``scripts/cut_nets.tcl`` on
the clock-tree database counts 4,497 nets across x = 83 um, through the
keep-out, and 4,663 across x = 115 um (4,975 in run 012).

Traced up through buffers, inverters and hold cells to the signal each one
carries (``scripts/cut_nets.tcl`` of this record's commit), the 4,335 signal
nets across x = 83 um are mostly these::

   414  select candidates (the OA211 of request, port and guard)
   393  dispatch registers, to every entry's fields and to all eight macros
   389  entries' segment tags, to the four read stages
   351  grants, to the four ports' reads
   349  age-matrix bits, to the selects of both rows and all four ports
   373  entries' predicate and length tags, source valid bits, dependence
   102  broadcast tags

The setup estimate on the global routes, -1,241.6 ps, is run 012's again:
the detours of the overflowing routes take back what placement gained. Its
worst path (``report_checks`` with ``estimate_parasitics -global_routing``
on the global-route database) is the placed loop with two nets routed far
out of their way, which take 1.3 ns between them::

   Fanout    Cap   Slew  Delay   Time   Description
        6   55.4  180.9   38.7  559.0 v _105109_/Y (INVx2_ASAP7_75t_SL)
        1    2.1   60.2  507.3 1066.3 v _105982_/Y (AO222x2_ASAP7_75t_SL)
       10  104.9   50.9   56.7 1819.1 v tree_6037/Y (BUFx6f_ASAP7_75t_L)
        6    4.6  119.4  790.1 2609.3 v _100573_/Y (AND5x1_ASAP7_75t_SL)

Repair on the global routes
---------------------------

A new stage (``flow/route_repair.tcl``, commit 93cfa03) runs repair_design
on the global routes' parasitics and routes again in full, 39 minutes at
eight threads. The router's incremental mode stopped in repair with a heap
underflow on a signal net (``GRT-0183`` on ``u_array.blocked_next[19]``),
hence the full second route. From ``reports/global_repair.txt`` and the
log::

   [INFO RSZ-0034] Found 1024 slew violations.
   [INFO RSZ-0038] Inserted 1862 buffers in 1026 nets.
   Total          3668865       2274619           62.00%            31 / 22 / 43249
   setup WNS at SS  -1053.3 ps
   hold WNS at FF   -51.1 ps

On the old routes the repair alone reached -714.5 ps (a trial), but the
second route detours other nets: its worst path again has a 419 ps net
from a dependence flop's inverter to the cancel gate.

Two placement trials, each through the clock tree and ten global-route
iterations from run 013's scan database, tested whether the crossing can be
moved off the keep-out's column. Each held one region to a lower density
during global placement only, as the flow does with the ring round the
keep-out.

.. list-table::
   :header-rows: 1

   * - trial
     - placed WNS (ps)
     - overflow
     - global-route WNS (ps)
     - where the overflow sits
   * - run 013
     - -335.9
     - 41,735
     - -1,241.6
     - x from 70 to 100 um, the keep-out's column
   * - everything west of the keep-out at 40%, density 0.58
     - -359.9
     - 48,730
     - -1,410.0
     - x from 110 to 150 um
   * - the keep-out's column and 10 um either side at 35%, density 0.57
     - -363.2
     - 29,971
     - -1,353.4
     - x from 100 to 130 um

Both moved the crowding east instead of removing it. Fewer cells west of
the keep-out put the die's midpoint, and with it the cut that most nets
cross, further east. A sparse column left the keep-out's tracks to the
crossing nets and took 28% off the overflow, but its neighbour became the
narrowest cut, and the loop lost 112 ps on the global routes. Neither went
into the flow.

Power
-----

``scripts/power_ratios.py`` on the clock-tree netlist, with wires estimated
from the placement rather than extracted, so its switching power is lower
than a final netlist's::

   corner  run         internal  switching   leakage     total  of full load  limit
   SS      idle           0.521      0.378     2.566     3.465    18.6% over    15%
   SS      quarter        4.792      3.022     2.379    10.193    54.9% over    45%
   SS      workload       9.753      6.654     2.171    18.579
   TT      idle           0.648      0.484     0.373     1.505     7.4%         15%
   TT      quarter        5.721      3.871     0.347     9.939    48.7% over    45%

Idle leakage at SS rose from run 011's 2.090 mW to 2.566 mW. At SS an SLVT
inverter leaks 6.3 times an LVT one and 40 times an RVT one (INVx1: 19.4,
3.1 and 0.48 nW), so the 13,793 SLVT cells outweigh the 20,750 that went to
RVT. Moving more LVT cells to RVT does not help: with a threshold of 100 ps
and then 50 ps, another 7,679 cells moved and OpenSTA's leakage at SS fell
only from 3.04 to 2.98 mW. The SLVT rounds bought about 190 ps of the
placed loop (-523.6 ps after the first round) at the price of the idle
limit, which run 011 met with 14.9%.

Conclusion
----------

The loop gained 258 ps at placement and 263 ps after the clock tree, and
the design lost 4,000 cells, but the routes are worse. Placed WNS is still
nearly six times the issue's -59 ps, and the global routes cannot go to the
detailed router. Routability needs fewer nets across the keep-out's column
than about 4,500; the select's candidates and age bits, the entries' source
tags on their way to four read stages and the trees of the broadcasts are
the bulk of them.
