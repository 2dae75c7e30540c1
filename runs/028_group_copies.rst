Run 028: group copies of the write cycle's inputs
=================================================

Run 028 follows from run 027's failing endpoints on the global routes. The
two largest classes started at single registers under the north edge: the
prepare registers' source tags, valid bits and port (about 1,290 endpoints
with the 98 valid and 119 port endpoints) and the mask cancel (about 380).
Each group of entries now loads its own copy of those prepare fields and of
the mask cancel, from the same inputs and clocks (RTL of 17a8699), and
global placement holds the mask cancel copies in their groups' columns as
it does the request cancel copies. Assertions in the groups check that
every copy equals its register in each bench run, and the bench fails when
one copy is loaded inverted.

Synthesis gives 103,394 cells with 10,751 flops (360 more than run 026,
the 336 prepare copies and 24 mask cancel copies) and 13,097.5 um2 of
cells, so the 46% outline grows to 235.494 x 147.150 um. The flow ran at
eight threads from the synthesis.

Run 028b is run 028's global placement with one fix to placement
(b27bb00). Run 028's placement lost 48 ps in its RVT recovery, which swaps
every LVT cell with 200 ps of slack on all pins to RVT: the slack of each
cell was read before the swaps ahead of it on its path took effect, so a
path of weak cells lost it all at once (``place.log``)::

   run 028    RVT: 65020 cells with 200 ps of slack, WNS -98.3 ps
   run 028b   RVT: 65020 cells with 200 ps of slack, WNS -98.3 ps
              RVT round 1: 158 cells back to LVT, WNS -50.2 ps
              RVT round 2: 15 cells back to LVT, WNS -50.2 ps
              RVT round 3: 0 cells back to LVT, WNS -50.2 ps

.. image:: images/place_028.png
   :alt: run 028's placement, the groups' columns between the north strip and the macro band

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 027
     - run 028
     - run 028b
   * - placed setup WNS / TNS
     - -29.8 ps / -1.8 ns
     - -93.6 ps / -13.8 ns
     - -53.2 ps / -8.4 ns
   * - after the clock tree
     - -123.5 ps / -40.3 ns
     - -158.6 ps / -48.4 ns
     - -126.2 ps / -50.1 ns
   * - hold after the tree (FF)
     - -24.0 ps, 1,471 cells
     - -12.1 ps, 1,577 cells
     - -12.1 ps, 1,579 cells (5 on paths under 50 ps of setup slack, 32 pins left short)
   * - loop clock skew, SS / FF
     - 26.7 / 15.3 ps
     - 24.1 / 17.9 ps
     - 24.1 / 17.9 ps
   * - global routes, ten iterations
     - -311.3 ps / -209.0 ns, overflow 1,592
     - -331.9 ps / -163.3 ns, overflow 728
     - -240.2 ps / -160.7 ns, overflow 759
   * - after repair and a second route
     - -282.9 ps / -227.9 ns, overflow 1,800
     - -319.0 ps / -190.4 ns, overflow 767
     - -359.4 ps / -147.9 ns, overflow 710
   * - SLVT share placed
     - 8.3%
     - 6.8%
     - 6.8%

The copies took the overflow of the global routes to less than half of
run 027's, since the tags and valid bits now cross to each column once, to
its copy, instead of to every entry's comparators. What is left lies on M6 (387 of run 028b's 710) and M4
(189), over the macro band where only M6 runs east and west.

On run 028's repaired global routes 2,034 endpoints fail. The source tags
no longer appear. The classes that remain, from
``find_timing_paths`` with the tree's propagated clocks:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - failing endpoints
   * - the history's cancel register
     - entries' mask, dependence, ready and exposed bits (the write cycle's
       match against the two newest history cycles)
     - about 420
   * - the ports' cancel register
     - entries' mask, ready, dependence and standing bits
     - about 170
   * - entries' port registers (the loop)
     - schedules, history, entries' exposed and standing bits
     - about 400
   * - the free list's awake flops and one-hot picks
     - entries' masks, dependence and age rows (the broadcast isolation and
       the allocation compare's select)
     - about 390
   * - the groups' valid copies
     - entries' masks, age rows and dependence
     - about 200
   * - the prepare registers' valid bits
     - the free list's picks and the producer table's index registers
     - about 130

The repair on the global routes takes the worst slack from -240.2 to
-359.4 ps in run 028b and from -331.9 to -319.0 ps in run 028, while the
total improves in one and worsens in the other, because the second global
route moves nets that the repair did not touch. Run 028b's worst path after
it runs from a one-hot pick through an AO21x1 that drives 38 fF with a
499 ps slew: an electrical miss left for the routed database's repair.

Routing of run 027's database
-----------------------------

Before run 028, run 027's repaired global routes were routed in detail at
eight threads to see how the router converges at an overflow of 1,800. The
first pass took 24.8 minutes and left 127,605 violations, and the first
optimization pass 55,212, at a peak of 42.0 GB (``detail_route.log``). The
run was stopped in the second pass to free the memory for run 028b.

Detailed routing of run 028b
----------------------------

Run 028b's repaired global routes were routed in detail at 14 threads with
the make rule's default of ten iterations. Its first pass left 104,152
violations and the first optimization pass 41,091, but the second still
left 39,724, and at about 15 minutes a pass the remaining eight would have
run past the session's end, so the run was stopped there and routed again
with one optimization pass (``ROUTE_ITERATIONS=1`` on the command line),
which repeats the first two passes exactly at 14 threads. It took 40.2
minutes at a peak of 45.2 GB and left 41,091 violations, two thirds of them
on M2 and M3 (``detail_route.log``)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1036      0    701      0     64      0     83      0
   EOL                  0   2674      0   1128      0    834      0    162      0     32      0      4
   Metal Spacing      230    998      0   3366      0    739      0    157      0     41      0      6
   Short                0   3190    169   1837     28   1440     26    276      6    123     10     23
   eolKeepOut           0  12105      0   3615      0   4321      0    863      0    150      0     30

The routes total 1,426,632 um with 1,853,704 vias. The second pass of the
stopped run removed only 3% of the violations, so more passes alone are
unlikely to clear them at this overflow. Where they lie was not mapped in
this run.

The post-route ECO (``flow/eco.tcl``, run with ``ROUTE_ITERATIONS=0`` for
the time left) extracted the routes, put 471 buffers on 402 nets for slew
and capacitance and 122 hold buffers on 104 endpoints (hold WNS -46.5 ps at
FF before them), and legalized them. Its detailed route then ran out of
memory and the kernel stopped it at 48.9 GB: the session holds the
extracted parasitics of both corners and the timing graph beside the
router, which alone took 45.2 GB at 14 threads. No ECO database exists, so
the final database of run 028b was made from the routed one (``routed.odb``
copied to ``eco.odb`` by hand) and carries neither the ECO's buffers nor its
repair. The ECO needs its routing in a session of its own, after the
repair has saved its database.

Final database, views and sign-off
----------------------------------

The final stage put in fill, and the GDS carries the 1,919,868 vias of the
DEF. ``make views`` wrote the netlist, the SPEF, the abstract, the timing
models at SS, TT and FF, each mode's constraints and the pin order from
that database. The sign-off checks ran on it in three parts at once (every
check but lock, design, bench, coverage and mutants, which ran on the same
RTL beside run 028), and the project's own netlist checks after them;
excerpts are in ``028b_signoff.txt``. With extracted wires the worst setup
slack at SS is -452.3 ps (2,893 endpoints) and -61.0 ps at TT, and hold
misses by up to 46.5 ps at FF where the ECO's hold buffers were lost.

.. list-table::
   :header-rows: 1

   * - check
     - result on run 028b
   * - size, structure, placement, equiv, grid, rtl, gatesim, power,
       macros, crossings, parasitics, corners
     - pass
   * - slack
     - setup -452.3 ps at SS, -61.0 ps at TT; hold -44.4 ps at SS, -46.5 ps
       at FF
   * - electrical
     - slew over on 2,386 pins at SS, capacitance on 5
   * - ir
     - 2.78% on VDD against 2.4% (run 011: 1.75%)
   * - routing
     - 3 of 40 items (shorts, cut shorts and spacing)
   * - drc
     - 3 of 17 items in 72 sampled windows
   * - lvs
     - 6 of 7 items, 1,914 shorts
   * - clocks, sdc, constrained, exceptions
     - pass (clock slew and the port registers' window with the routed tree)
   * - four-state reset (own)
     - no unknown control output from cycle 2 to 60 after reset release
   * - scan shift (own)
     - 8 chains of 1,343 to 1,344 flops, 10,745 in all, shift through
   * - power ratios (own)
     - idle 11.6%, quarter_mix 48.7% at SS; 5.3% and 45.1% at TT
   * - timing models (own)
     - TT passes on 1,139 arcs; one arc off at SS and one at FF
   * - memory BIST on the netlist (own)
     - March C- clean on all eight macros in 753 cycles; an injected fault
       reported in macro 2 (``u_payload_p1_b0``) at address 37
   * - clock gating, SLVT share (own)
     - 98.33% of 10,751 flops behind 232 gates; 6.4% SLVT of 119,035
       instances
   * - loop clock skew (own)
     - 24.9 ps at SS and 18.4 ps at FF against 20 ps
   * - floorplan check (own)
     - every floorplan item passes; its chain trace loses chains 0 to 3
       (see below)

The floorplan check's chain trace lost four of the eight chains on the
final database, while the scan-shift simulation of the same netlist shifts
every chain through. Where no SI pin is on a net, the trace takes the first
cell with one input, which can leave a chain where a flop's output also
drives logic, but the break was not traced in this run. It is listed as a
weakness of that check.

The power ratios are the first on a final netlist with extracted wires of
the revision. Idle stays under its 15%, and the quarter-rate mix is 3.7
points over at SS and 0.1 over at TT.

The worst IR drop lies in the row under the keep-out's south edge. Run
028's die put that edge exactly on a row boundary, so the keep-out's M1
obstruction clipped the VDD rail there, and the CI's grid check on the same
floorplan found a tap cell in that row off VDD (PSM-0069). The floorplan now
moves such an edge 30 nm off the boundary (87c72b7), and the grid of the new
floorplan checks connected; no run has gone further with it yet.

Not checked in this run: the ECO's repairs (lost), a clean-checkout ``make
signoff``, and the release bars.
