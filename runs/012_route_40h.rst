Run 012: keep-out ring and layer adjustment, routed again
=========================================================

Commit ccbf1a2 for the RTL, as in run 011, and the synthesized netlist,
floorplan, grid and scan flops of run 011 (their inputs have not changed).
Placement, stitching and the clock tree ran with a47984f, global routing
with b0a2a7a, at eight threads, and detailed routing
(``make route ROUTE_ITERATIONS=1``) with 17310a1 at 14. The run was stopped
in detailed routing, and its settings for routing were taken back in
b7e70a1. Picture: ``runs/images/place_40h.png``.

Trials
------

Judged at global route, each in a folder of its own at four threads. The
figures are the global router's total overflow after one pass without
overflow iterations (as in run 010), unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - trial
     - placement
     - layer adjustment
     - WNS at SS (ps)
     - overflow
   * - g011 a
     - run 011
     - 0.25 on M2 to M7
     - -578.8
     - 62,267
   * - g011 b
     - run 011
     - 0.25 on M2, 0.15 on M3 to M7
     - -578.8
     - 36,889
   * - g011 c
     - run 011
     - 0.25 on M2 and M3, 0.10 on M4 to M7
     - -578.8
     - 29,147
   * - g011 cb
     - run 011 with a buffer at the top of each payload channel for the 354
       nets that reach more than one channel (792 buffers)
     - as a and c
     - not timed
     - 76,574 (a), 36,138 (c)
   * - h0
     - the flow of run 011 (10 um ring at 40%, density 0.55)
     - as c
     - -575.1
     - 34,151
   * - h1
     - 16 um ring at 30%, density 0.55
     - as c
     - -591.3
     - 25,533; 172 after twenty overflow iterations (34 minutes)
   * - h2
     - 20 um ring at 35%, density 0.52
     - as c
     - -615.8
     - 23,649

Two findings decided the run, and the routes showed both wrong (see the
conclusion):

- The adjustment of 0.25 on every layer keeps a quarter of M4 to M7
  in reserve, where only wires and vias compete. Planning on 90% of those
  layers, with M2 and M3 (pin access) kept at 0.25, halved one pass's
  overflow. The overflow that remains sits where a wire cannot be: 1,024
  global-route cells inside the keep-out, with no horizontal track (M7 runs
  north and south), each crossed by 4 to 11 wires, until the overflow
  iterations move them round it.
- The wider ring at a lower density left more room for those detours, for
  16 ps of the loop. A still wider ring with a lower density target gained
  7% more for another 24 ps, and was left.

A buffer at the top of each payload channel, meant to take the write-data
trunks off the macros (where only M6 runs east and west), made things worse:
the 792 buffers crowded the row just above the macro band, which was already
the second-worst area. Without overflow iterations the band itself
overflowed little, so run 011's band overflow most likely came from the
iterations moving wires there.

Placement
---------

The flow of a47984f (h1's placement through the flow's own script), from
``reports/place_summary.txt``::

   WNS (SS, setup)  -594.2 ps
   TNS (SS, setup)  -815142.8 ps
   cells            87095
   SLVT share       9.6 %
   cell area        11923.0 um2 (taps aside)
   utilization      53.4 % of the core

Clock tree
----------

From ``reports/cts.txt``::

   clk        SS   6965 registers   mean 425.0   min 383.4   max 514.4
   SS  861 port registers from -41.6 to +45.4 ps of the mean, 0 beyond 58.8
   setup WNS at SS  -702.5
   hold WNS at FF   5.0
   hold repair      3526 HB4xp67_ASAP7_75t_L cells

Global route
------------

With the tree's spacing rules dropped first, twenty overflow iterations
took 55 minutes at eight threads (the clean-clone CI run shared the machine
for the first 18)::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        661084   468175     70.82%      10 /  1 /  4695
   M3        867202   598425     69.01%       2 /  8 /   698
   M4        750179   513749     68.48%       9 /  1 /  5145
   M5        743919   437797     58.85%       2 /  7 /   521
   M6        568446   309553     54.46%      14 /  1 /  4818
   M7        618668   187207     30.26%       3 /  4 /   431
   Total    4209498  2514906     59.74%      40 / 22 / 16308

   congested gcells 4578
   setup WNS at SS  -1239.6 ps (global-route estimate)
   hold WNS at FF   -298.3 ps

Where the trial without a clock tree had reached 172, the tree, its clock
nets and the 3,526 hold cells add 12% to the demand (2,514,906 against
2,250,561), and the iterations pile the overflow into one column: 98% of
it lies between 110 and 120 um from the west edge, from the top of the
macro band to the north edge, nearly all of it horizontal.

Cause: the east-west crossing. The die is 1.6 times wider than tall, so a
north-south line through the array is its shortest cut, and every net with
pins on both sides must cross it on M2, M4 or M6. Counting nets by their
pins in the clock-tree database (``scripts/cut_nets.tcl``, an analysis
outside the flow, with ``ODB=build/cuesta_iq/cts.odb CUT_X=115``)::

   cut at x (um)        60     104.8    115     150
   nets across        3,637    3,980   4,975   3,996
     fanout trees     1,349      924   1,458   1,079
     repair buffers     686      879     932     799
     entry source tags  390      381     389     272
     age-matrix rows      -      192     225     346

At 115 um the horizontal tracks across the die's height, at the router's
adjustments and less the M6 straps and the macro under the cut, come to
about 5,600, and the nets across it, each at least once, to 4,975. The
1,146 wide nets of the loop (broadcast tags, masks, grants) cross it by
their trees, every entry's source tags cross it to reach the four ports'
tag reads under their macro pairs spread from west to east, and the age
matrix's rows reach the four ports' select.

Detailed route
--------------

The first pass took 52 minutes at 14 threads (35.2 GB at its peak) and
left more than run 011's::

   [INFO DRT-0199]   Number of violations = 273152.
   [INFO DRT-0267] cpu time = 11:23:00, elapsed time = 00:52:18, memory = 31869.46 (MB), peak = 35211.91 (MB)

The first repair pass had reached 10% after four minutes, on course for
about 45, when the run was stopped to leave this round's time for the
whole sign-off run of run 011's database, whose routing check had not
finished before. Nothing of run 012 after global routing was saved.

Conclusion
----------

The lower reserve on M4 to M7 let the global router plan routes that the
detailed router could not place: 273,152 violations after the first pass
against 204,869 in run 011. Commit b7e70a1 takes the adjustment back to
0.25 on every layer and the iterations back to ten. The same global route
on run 012's clock-tree database, with those settings and the 16 um ring,
left 26,496 overflow after ten iterations (10,389 congested cells, setup
WNS -1,315.6 ps and hold -133.5 ps on the global routes), against run
011's 18,743 with the 10 um ring. The wider ring had won only in the pass
without a clock tree, so the ring went back to 10 um at 40% as well, and
the committed flow is run 011's again. Placement settings cannot fix the east-west
crossing: its demand comes from the number of nets that the netlist draws
across the die, at 1.84 times the planned 50,000 cells.
