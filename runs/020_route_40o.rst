Runs 020 and 021: registered root gate enable, band strip, gate-ordered chains
=============================================================================

RTL of 7176193 (the root clock gate's enable registered), flow of c9f6038,
synthesized, placed, stitched, given its clock tree and routed globally at
eight threads. Picture: ``runs/images/place_40o.png``.

Cause
-----

Run 019 left four things that its reports pin down.

* The worst endpoint after the clock tree was the root gate's enable
  (-238.0 ps). It was an OR of flops all over the die, one of them the core
  reset synchronizer behind the queue reset's buffer tree, while the gate is
  clocked about 250 ps ahead of those flops.
* 2,455 overflow on the global routes, 1,250 of it over the two middle
  payload macros and 983 round the keep-out. A study on run 019's databases
  (kept in the build cache) found that over a macro only M6 runs east and
  west, and that global placement had put the history (2,103 of its 3,114
  cells) and the port schedules (2,106 of 2,362) into the band, because the
  group columns began 4 um above it. The flow's global placement alone,
  wirelength-driven and without the place stage, routed with no overflow
  in a trial global route; the place stage's buffer trees and repeaters,
  its timing repair and its Vt rounds carry the rest.
* 4,889 hold cells, 2,857 of them in front of scan inputs and 1,609 more
  that feed other hold cells. Scan hops between flops of different clock gates
  share no clock path below the root, so the 5% derate on both branches cost
  hold at FF: 2,017 of the 3,544 such hops failed, against 14 of 5,883 hops
  under one gate.
* 211.9 ps of clock slew at the core reset synchronizer, a register 100 um
  from its leaf buffer, and seven chain heads whose hold cells were refused
  because their path from ``scan_in`` read 1,000 ps short of setup against
  the shift mode's 2 ns input delay.

Fix
---

* RTL: the root gate's terms are ORed into one register on the free-running
  clock, and the terms held on that clock also enable the gate directly
  (specification, section "Clocks, resets and modes"). An assertion checks
  that the gate is open whenever a term is set. Its first version left the
  free-running terms out of the register and failed in six of the twelve
  bench runs.
* Global placement: the strip over the macro band is 8 um instead of 4. A
  12 um strip stalled the logic outside the columns at 54% overflow (GPL-0305)
  with the new pin order, both timing-driven and wirelength-driven; 8 um
  converged. The density target is 60%.
* Pins are placed in data-flow order (integration notes, section "Pins and
  edges").
* Stitching visits each strip's flops one clock gate at a time, the nearest
  gate's flops next, and drives every hop longer than 10 um from a buffer
  beside the flop before it. A first version ordered the gates by a
  serpentine of their centres. On run 019's placement it took the hops
  between gates from 3,544 to 499, but 379 hops ran over 20 um and loaded
  the functional outputs of loop registers (a standing flop's output carried
  36 fF and 398 ps of slew in a clock-tree trial), so run 020's first clock
  tree was stopped and the stage run again with the present version. On run
  019's placement that version needs 743 hop buffers and 37.6 mm of scan
  wire, against 20.0 mm before.
* Clock tree: each register clock pin whose slew passes 45 ps at SS gets a
  tree buffer of its own before the padding. ``repair_clock_nets`` on every
  long clock wire was tried first and put 70 ps on the whole tree. Hold
  repair sets the setup of the ``scan_in`` paths aside, since the shift mode
  times it.

Results
-------

From ``reports/synth_stat.txt``, ``reports/floorplan.txt``,
``reports/place_summary.txt``, ``reports/stitch.txt``, ``reports/cts.txt``,
``reports/global_route.txt``, ``reports/global_repair.txt`` and the
router's logs::

   97485 cells, 9443 flops, 98.35% behind 191 clock gates
   die          228.852 x 143.100 um (1.599:1)
   utilization  45.98 %
   WNS (SS, setup)  -63.6 ps
   TNS (SS, setup)  -8065.3 ps
   cells            108741
   SLVT share       17.5 %
   hop buffers         685 on hops longer than 10 um
   clk SS 9415 registers, mean 468.0, min 379.4, max 489.0
   SS  869 port registers from -88.6 to +14.3 ps of the mean, 8 more than 58.8 ps
   FAIL loop clock skew 44.6 ps, allowance 20.0 ps
   clock slew at register pins, worst of SS FF: 62.7 ps
   setup WNS at SS  -119.8 (after the clock tree)
   hold WNS at FF   -7.6, 1431 hold cells, 5 on paths under 50 ps of setup
   Total  4536096  2445447  53.91%  10 / 15 / 355
   setup WNS at SS  -435.4 ps (global routes)
   hold WNS at FF   -35.5 ps (global routes)
   setup WNS at SS  -375.5 ps, hold WNS at FF -120.5 ps, overflow 464 (after repair)

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - after the tree (ps)
     - hold cells
     - cells after the tree
     - overflow
     - setup on the global routes (ps)
     - after repair (ps)
   * - 019 (9ca681c)
     - -101.9
     - -238.0
     - 4,889
     - 115,998
     - 2,455
     - -727.7
     - -550.8
   * - 020 (7176193)
     - -63.6
     - -119.8
     - 1,431
     - 113,218
     - 355
     - -435.4
     - -375.5

Every fix acted where it was aimed. The root gate is gone from the worst
paths. The worst endpoints after placement and after the tree are now all
the allocation compare, from a dispatch register through the compare with
every queued producer and the OR across the four groups to the standing
flop of the entry being written (-63.6 ps placed, -119.8 ps after the
tree). On the repaired
global routes the worst path runs from a standing flop through the grant
and the broadcast valid to the history (-375.5 ps). The overflow left sits
round the keep-out only (86 to 107 a 20 um square at x = 80 to 120 um,
y = 60 to 100 um); the macro band is clean. Setup on the global routes is
better by 292 ps than run 019's, and after repair by 175 ps.

On run 019's placement, as a trial of the stitching alone, run 020's
clock-tree stage needed 1,529 hold cells against 4,889 and left hold at FF
at -20.0 ps, with every port register within 19.0 ps of the mean and
register arrivals of 498.5 to 533.0 ps at SS (run 019: 495.5 to 531.1).

Power
-----

``make power-ratios`` on the clock-tree netlist with placement wires
(``ODB`` set to the clock-tree database), from ``power_ratios.txt``::

   corner  run            internal  switching   leakage     total  of full load  limit
   SS      idle              0.639      0.483     3.443     4.565    19.9% over    15%
   SS      quarter           5.333      3.332     3.242    11.907    51.9% over  (45%)
   SS      quarter_mix       5.095      3.162     3.257    11.514    50.2% over    45%
   SS      workload         11.761      8.177     3.012    22.950
   TT      idle              0.788      0.620     0.514     1.922     7.7%         15%
   TT      quarter_mix       6.134      4.047     0.489    10.669    42.8%         45%

Leakage at SS fell by about 9% against run 019 with the hold cells, and
still sets the SS ratios. Internal power at idle rose from 0.429 to
0.639 mW. The root gate now stays open for a cycle after its last term,
but whether that explains the rise was not traced.

What failed or was not checked
------------------------------

The tree regressed in two ways against run 019. Eight port registers lie
more than 58.8 ps from the mean at SS (dispatch registers on one leaf of
the dispatch gate's tree, up to 88.6 ps early, and load registers), which
signoff's port-skew window fails, and the loop registers spread over
44.6 ps against the plan's 20 ps. The dispatch leaf carried twelve of the
new far-pin buffers and sixteen registers of its own, and the padding,
which pads only tree buffers and gates, put pads in front of the twelve
buffers and none in front of the leaf. A version that instead moved each
far pin to the nearest tree buffer of the same depth ran out of memory
(45 GB) in its first padding pass on run 020's database and was stopped.
The clock slew of 62.7 ps is read at SS and FF; signoff's 60 ps limit is at
TT, which was not measured. Placed setup misses the -59 ps that
placement is held to by 4.6 ps, and the routes still overflow, so detailed
routing was not started. Hold on the repaired global routes is -120.5 ps
at FF and was not traced. After placement 1,039 pins are over the 320 ps
slew limit (run 019: 1,775), before the clock tree and routing repair.

Run 021: the far pins' leaves padded
------------------------------------

Run 020's placed and stitched database, given its clock tree again with the
clock stage of 5cb646d and routed globally, at eight threads. The registers
left on a leaf beside far-pin buffers move behind one buffer of their own at
their centre, so that the padding reaches every branch of the leaf. The
same stage at four threads, as a trial, gave the same tree and timing.
From ``reports/cts.txt``, ``reports/global_route.txt`` and
``reports/global_repair.txt``::

   clk SS 9415 registers, mean 467.7, min 451.8, max 488.6
   SS  869 port registers from -13.7 to +14.7 ps of the mean, 0 more than 58.8 ps
   FAIL loop clock skew 24.9 ps, allowance 20.0 ps
   clock slew at register pins, worst of SS FF: 42.4 ps
   setup WNS at SS  -116.4 (after the clock tree)
   hold WNS at FF   -5.3, 1414 hold cells, 5 on paths under 50 ps of setup
   clock tree       61 beside far clock pins and 6 for the rest of their leaves
   Total  4536096  2440429  53.80%  12 / 13 / 364
   setup WNS at SS  -484.5 ps (global routes)
   hold WNS at FF   -124.8 ps (global routes)
   setup WNS at SS  -359.5 ps, hold WNS at FF -58.3 ps, overflow 428 (after repair)

.. list-table::
   :header-rows: 1

   * - run
     - register arrivals at SS (ps)
     - port registers from the mean (ps)
     - loop skew (ps)
     - worst clock slew (ps)
     - setup after the tree (ps)
     - hold cells
   * - 019
     - 495.5 to 531.1
     - -16.5 to +17.2
     - 23.6
     - 211.9
     - -238.0
     - 4,889
   * - 020
     - 379.4 to 489.0
     - -88.6 to +14.3
     - 44.6
     - 62.7
     - -119.8
     - 1,431
   * - 021
     - 451.8 to 488.6
     - -13.7 to +14.7
     - 24.9
     - 42.4
     - -116.4
     - 1,414

Every port register is back inside the window, and the loop's registers
spread over 24.9 ps at SS (15.8 ps at FF), still over the plan's 20 ps.
The tree has 113,162 cells against run 020's 113,218. On the global routes
run 021 reads -484.5 ps of setup and -124.8 ps of hold against run 020's
-435.4 and -35.5 ps, at an overflow of 364 against 355, all of it again
round the keep-out. After repair and the second route it is the better of
the two (-359.5 ps against -375.5, hold -58.3 against -120.5, overflow 428
against 464), and its worst path is again the allocation compare. Neither
hold figure on the global routes was traced.
