Run 016: clock-gate enables that settle before the gates' early clock
======================================================================

RTL and flow of 867d03d, synthesized, placed, stitched, given its clock
tree and routed globally at eight threads. Placed setup at SS is -30.2 ps and setup after the
clock tree -225.8 ps. Picture: ``runs/images/place_40l.png``.

Cause
-----

After run 015's clock tree the two worst endpoints were clock-gate enables.
The history's gate is clocked at 253 ps, 240 ps before the flops that
launch its enable, and the enable read the ports' broadcast bits, which
come from the grant read (-327.8 ps). The root gate is clocked at 70 ps,
417 ps before the entries' valid flops, and its enable was an OR of those
40 flops across the array (-207.2 ps).

Fix
---

The history gate now opens on a standing request or a delayed broadcast
due on each port, a superset of that port's broadcasts that comes from
registers and the standing flops, with an assertion that no broadcast falls
outside it. The array's busy term is a registered OR of the next valid
bits, checked against the OR of the valid bits by an assertion. The bench
gives the same figures (1.996 issues a cycle, 11 stall cycles), and
mutants and coverage pass with five survivors (15, 18, 92, 109 and 111; 92
holds the array's busy term at 1, which only keeps the root gate open, see
the README).

Placement
---------

From ``reports/place_summary.txt`` and the stage's log::

   final |  33 | 3028 | 121 | ... | -371.326 | ... | 2509 | u_array.g_port\[3\].u_schedule.occupied\[2\]_reg/D
   SLVT round 1: 10628 cells on 2509 failing paths, WNS -297.4 ps
   SLVT round 8: 395 cells on 540 failing paths, WNS -124.4 ps
   final |  57 | 2030 | 288 | ... |  -29.745 | ... |  206 | u_array.g_entry\[20\].u_entry.standing_reg/D
   RVT: 32840 cells with 200 ps of slack, WNS -29.5 ps
   WNS (SS, setup)  -30.2 ps
   TNS (SS, setup)  -2565.7 ps
   cells            102372
   SLVT share       16.9 %
   cell area        13952.3 um2 (taps aside)

Synthesis gave 91,560 cells with 8,674 flops, 98.26% of them behind clock
gates. The 211 failing endpoints lie within 31 ps, in the entries' exposed
and standing flops, the ports' occupancy and masks and the history's held
tags.

Clock tree
----------

From ``reports/cts.txt``::

   clk        SS   8646 registers   mean 446.9   min 385.4   max 524.2
   SS  841 port registers from -57.0 to +55.1 ps of the mean, 0 beyond 58.8
   FF  841 port registers from -30.4 to +58.1 ps of the mean, 0 beyond 58.8
   setup WNS at SS  -225.8
   hold WNS at FF   5.0
   clock tree         1468 buffers
   hold repair        3504 HB4xp67_ASAP7_75t_L cells

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - after the clock tree (ps)
     - history gate enable (ps)
     - root gate enable (ps)
     - port registers beyond 58.8 ps at SS
   * - 015 (b900fa8)
     - -36.3
     - -327.8
     - -327.8
     - -207.2
     - 64
   * - 016 (867d03d)
     - -30.2
     - -225.8
     - +20.8
     - -159.7
     - 0

The worst group after the tree is now the history's held tags (-225.8 ps),
whose flops sit behind the history's gate and are clocked early, and the
loop's flops lose 130 to 140 ps against placement as in run 015. The root
gate's worst enable path now starts at the core reset synchronizer.

The stage's own setup repair only sizes on the worst endpoint twice, a
limit set when the loop missed by a nanosecond. A trial of a full
``repair_timing`` pass on run 015's propagated tree, with SS alone loaded,
took 20 iterations in about eight minutes (-341.6 to -281.6 ps, all on the
history gate) and was stopped, so the stage needs another kind of repair
rather than a longer pass.

Global route
------------

Ten overflow iterations, 28 minutes at eight threads
(``reports/global_route.txt``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              767196        556633           72.55%             6 /  1 /  9110
   M4              778902        545399           70.02%             6 /  2 / 11714
   M6              507167        317253           62.55%             7 /  1 /  8218
   Total          4378608       2702039           61.71%            23 / 18 / 35461

   congested gcells 12984
   setup WNS at SS  -731.5 ps (global-route estimate)
   hold WNS at FF   -262.5 ps

The overflow sits where run 015's did, across the middle of the die (x
from 60 to 160 um). The setup estimate on the global routes is 596 ps
better than run 015's, but the detours still cost about 500 ps against the
clock tree's figure.

Not run
-------

Repair on the global routes, detailed routing and every later stage. The
routes still overflow, so detailed routing would not converge.
