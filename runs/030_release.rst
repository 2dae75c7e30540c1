Run 030: the clock tree kept off the keep-out, and the release run
==================================================================

Run 030 takes up three causes that run 029 left, and it is also the
release run: ``make signoff`` ran as one command on a clean checkout of
ab4c965, from synthesis to the last own check, and the release bars
(``signoff run --release``) ran on the same build.

Causes and fixes
----------------

**Clock wires across the keep-out.** Run 029's hold miss (-125.8 ps at
FF) and clock slew (94.3 ps at TT) came from clock nets whose driver and
loads lie on opposite sides of the keep-out, which blocks M2 to M6 (clock
nets route on M4 to M7). The tree builder and the padding that balances
the tree work on straight wires. Run 029's routed SPEF gave the level-0
nets of the root and prepare clocks 37.1 and 46.4 fF for 72.3 and 70.5 um
of placed span, 0.51 and 0.66 fF a um, against a median of 0.23 fF a um
over the other 505 clock nets longer than 20 um; the field clock of entry
9 in group 1 had 0.54 and the prepare clock's leaf 3_1 0.54. Nets that
cross from south to north could take M7 and mostly kept a normal ratio
(0.15 to 0.40). ``flow/cts.tcl`` (c072b4e) now moves each tree buffer
whose net has its driver and a load on opposite sides of the keep-out,
both within its band, to the keep-out's nearer edge, before the padding.
Its wires then run along the edge, and the padding balances a length that
the router can follow.

**The keep-out's ring during the spread.** Run 029 spread placement's own
cells over the core at 60% with no partial blockage, so the keep-out's
ring filled like the rest, and all 1,769 of the detailed router's
violations lay at the keep-out's corners, 1,608 of them between signal
nets; the global routes' overflow gathered there too (x = 80 and 100 um,
y = 65 to 90 um in 5 um squares). ``flow/place.tcl`` now holds the 8 um
ring at 40% during the spread, as global placement does.

**Scan-enable trees after the spread.** The spread moved the first
repair's buffers away from their loads, and with scan enable held by case
analysis no later repair touched those nets: run 029's clock-tree
database had 306 scan-enable pins over the slew limit, and the routed one
1,852 at SS. ``flow/place.tcl`` runs ``repair_design`` again after the
spread with scan enable released, and ``flow/route_repair.tcl`` releases
it for its repair too.

Results by stage
----------------

From the reports of the clean-checkout build (``place_summary.txt``,
``cts.txt``, ``global_route.txt``, ``global_repair.txt``,
``route_drc.rpt``) against run 029's:

.. list-table::
   :header-rows: 1

   * - stage
     - run 029
     - run 030
   * - placed setup WNS / TNS at SS
     - -36.3 ps / -1.2 ns
     - -29.0 ps / -0.95 ns
   * - cells placed, SLVT share
     - 113,261, 7.2%
     - 113,461, 6.9%
   * - slew and capacitance violators, placed
     - 1,144 (scan-enable pins among them)
     - 612 (no scan-enable pin)
   * - after the clock tree
     - -119.9 ps / -40.4 ns
     - -104.0 ps / -35.8 ns
   * - hold after the tree (FF)
     - -20.4 ps, 1,400 cells (6 on paths under 50 ps of setup slack, 27
       pins left short)
     - -10.1 ps, 1,437 cells (7 on paths under 50 ps of setup slack, 22
       pins left short)
   * - scan-enable pins over the slew limit after the tree
     - 306
     - 0
   * - tree buffers moved off the keep-out's band
     - none (17 clock nets across it)
     - 11, no clock net across it after legalization
   * - loop clock skew after the tree, SS / FF
     - 25.4 / 17.1 ps
     - 23.5 / 18.2 ps
   * - worst clock slew at a register after the tree (SS)
     - 43.5 ps
     - 41.1 ps
   * - global routes, ten iterations
     - -319.6 ps / -174.4 ns, overflow 456, 308 congested gcells
     - -316.8 ps / -198.2 ns, overflow 241, 171 congested gcells
   * - hold at FF on the global routes
     - -81.9 ps
     - -47.9 ps
   * - after repair and a second route
     - -275.1 ps / -162.5 ns, overflow 460
     - -275.9 ps / -147.9 ns, overflow 240
   * - hold at FF on the repaired routes
     - -106.7 ps (TNS -11.5 ns)
     - -31.9 ps (TNS -1.1 ns)
   * - detailed router, violations after ten optimization passes
     - 1,769 (27,075 after the first pass)
     - 143 (25,422 after the first pass)

The detailed router ran at 14 threads for 89.0 minutes at a peak of 43.4
GB (``detail_route.log``). Its violations after each pass: 82,181 after the
initial route, then 25,422, 23,570, 2,682, 794, 523, 463, 392, 379, 158 and
143. Of the 143, 111 lie at the keep-out's south-west and south-east
corners (x = 80 to 85 and 100 to 110 um, y = 65 to 70 um), 53 are shorts
and 51 end-of-line keep-outs.

The overflow halved, but what is left still lies beside the keep-out
(170 congested gcells after repair, 19 of them at x = 100 to 105 um, y =
70 to 75 um and 17 at x = 80 to 85 um, y = 70 to 75 um) and under the
macro band's logic (x = 75 to 100 um, y = 10 to 30 um).

The tree's remaining cross-corner skew
--------------------------------------

The hold pins left short after the tree are nearly all the history's held
tags, which fail setup at SS and hold at FF at once. The tree of this
change was first tried on run 029's stitched database at four threads (17
buffers moved there), and on that database ``u_history.held_tag[14]_reg`` has its clock
at 564.5 ps at SS, the mean of all registers, but at 334 ps at FF against
a mean of 277 ps, since its leaf buffer ``clkbuf_leaf_27_u_history.history_clk``
drives 19 flops over a wire that costs 62.9 ps at SS and 60.9 ps at FF.
Wire delay hardly scales between the corners and cell delay halves, so a
leaf balanced at SS by padding cells is 57 ps late at FF. The far-pin
buffers of ``flow/cts.tcl`` find long leaves by their slew (45 ps at SS),
which this leaf stays under. Not changed in this run.

The release run
---------------

``make signoff`` ran on a clean clone of ab4c965 (``git clone``, then
``make signoff``, alone on the machine until its sign-off started, with eight threads for the stages and fourteen for the
detailed router) from 15:43 to 20:39, 295 minutes: synthesis to the global
placement in 13 minutes, placement in 25, stitching and the clock tree in
9, the global routes and their repair in 20, the detailed route stage in
93 (89 of them in the router), the final database, GDS and views in 15,
signoff's whole run in 80 (its routing check, the slowest, took 4,845 s of
them) and the own checks in 40. Its synthesized netlist and global placement were identical, byte for
byte, to run 029's (same md5), since the flow repeats at a fixed thread
count. The build's make exited with status 2, since signoff's verdict and
two own checks failed.

signoff's run inside ``make signoff`` ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 20 passed; failed: drc, clocks;
   open: routing, lvs, slack, electrical, goals, record; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults

drc and clocks failed only on their pending rows, which nothing failed
under any more (``nothing fails under the pending row cuesta_iq:drc:
remove the row``): the sampled DRC (72 of 360 windows) found no judged
violation, and the clock slew that run 029 missed by 34 ps at TT passes.
Both rows are gone since 58cd265. lock was N/A, because the clean clone lay
outside the project's folder and found no locked limits to compare; the
same check passed in the project's checkout after the run. record compared
the run with run 029's figures in ``runs/signoff.csv`` and failed on setup
and hold, which moved by more than 2% of the period, as its pending row
said it would.

.. list-table::
   :header-rows: 1

   * - check
     - run 029
     - run 030
   * - slack
     - setup -438.5 ps at SS, -90.8 ps at TT; hold -125.8 ps at FF
     - setup -377.5 ps at SS (2,553 endpoints), -24.0 ps at TT (1); hold
       -37.8 ps at FF (135), -33.8 ps at TT, -22.8 ps at SS
   * - electrical
     - slew over on 4,537 pins at SS (1,852 scan-enable pins), capacitance
       on 3
     - slew over on 2,694 pins at SS (324 scan-enable pins), 570 at TT, 639
       at FF; capacitance on 4 at SS
   * - clocks
     - clock slew 94.3 ps at TT (limit 60)
     - every item passes (the check failed on its stale pending row)
   * - routing
     - 3 of 38 items
     - 3 of 25 items (143 violations)
   * - drc
     - 8 of 11 sampled rule groups fail, 26 markers
     - no judged violation in the sampled windows
   * - lvs
     - 42 shorts
     - 14 shorts
   * - ir
     - 1.48% on VDD, 1.62% on VSS
     - 1.38% on VDD, 1.62% on VSS
   * - size, structure, placement, equiv, grid, rtl, gatesim, power,
       macros, crossings, parasitics, corners, sdc, constrained,
       exceptions, design, bench, coverage, mutants
     - pass
     - pass
   * - scan shift (own)
     - 8 chains of 1,343 to 1,344 flops shift through
     - the same
   * - four-state reset (own)
     - pass
     - pass
   * - power ratios (own)
     - idle 12.0%, quarter_mix 49.0% at SS; 5.5% and 45.3% at TT
     - idle 12.0%, quarter_mix 49.4% at SS; 5.8% and 45.9% at TT
   * - memory BIST on the netlist (own)
     - clean in 753 cycles; injected fault in macro 2 at address 37
     - the same
   * - clock gating, SLVT share (own)
     - 98.33%, 6.9% SLVT of 119,321 instances
     - 98.33%, 6.6% SLVT of 119,468 instances
   * - placed cells (own)
     - 119,321 in the final database
     - 119,468
   * - loop clock skew (own)
     - 25.5 ps at SS, 17.8 ps at FF
     - 22.7 ps at SS, 19.1 ps at FF against 20 ps
   * - floorplan check (own)
     - pass
     - pass
   * - timing models against the block (own)
     - 3 misses a corner
     - 3 misses a corner, the same arcs

``signoff run --release`` ran on the same build, in the same clone, from
19:39, and took 71 minutes. It ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 20 passed; failed: routing,
   drc, lvs, slack, clocks, electrical, goals, record; not applicable:
   lock, frozen, antenna, rebuilt, levels, faults

with the same 20 checks passing and the same figures as the run inside
``make signoff``. Under the release bars every open item fails, and drc and
clocks fail on their stale pending rows as before. The tag ``v1.0`` marks
ab4c965.

A run with ``--record`` that would renew ``runs/signoff.csv`` was started
beside the release run at 18:46, with a first try of the release run. With
three sign-off runs at once the machine ran short of memory: the record
run's routing check lost one of its tiles to the system (``openroad exited
with -9``), and stopping the record run stopped that first release run too,
since both were started from one shell. The release run was started again
at 19:39 on its own, and the record renewal did not fit in the session, so
``cuesta_iq:record`` stays pending.

Excerpts of both runs are in ``030_signoff.txt``.

Not checked in this run: the post-route ECO (off, since its route does not
fit in memory), and the sign-off of the lock check inside the clean clone.

