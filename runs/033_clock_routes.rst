Run 033: clock routes kept direct, and repair on the detoured routes
===================================================================

Run 033 lays out the RTL of f9e4a0e again, on the flow of cfbad7a. Run
032 had lost setup, hold, slew and the clock checks against run 030, and
this run goes after the causes found in its database. Synthesis,
floorplan, grid, scan and placement are run 032's, whose inputs did not
change (the same placed database, 114,012 cells); the clock tree and every
stage after it ran again.

What run 032's database showed
------------------------------

**A clock leaf across a macro, detoured by the router.** The four issue
registers that ended signoff's port-register skew and clock slew misses
(``u_issue.issue_seg_tag[51,53,56,59]``) sit west of port 2's west macro,
at x = 110 to 124 um, y = 4 to 5 um. Their leaf buffer
``clkbuf_4_5_0_u_issue.g_port[2].issue_clk`` stood at (138.6, 12.2) um,
in the macros' channel on the far side: the builder's branch point had
fallen on the macro and legalization put it there. Over a macro a clock
wire has only M5 to M7, and the second global route, with thirty overflow
iterations, sent that leaf up M7 to y = 59 um and back, about 110 um of
detour. The leaf's extracted load was 25.4 fF, its registers were clocked
648.8 ps at SS against a mean of 563.1 ps, and their paths gave the worst
hold. On run 032's clock tree, 25 clock nets had a driver whose wire to
its loads' centre crossed a macro either way it bent.

**Overflow iterations detour clock nets too.** Measured as guides against
the pins' half perimeter, 7 clock nets were detoured by more than twice
plus 20 um on run 032's first routes (ten iterations), 14 on its repaired
routes (thirty) and 20 on this run's first routes (thirty), among them
the root register clock's level-2 net (286 um for 122) and the prepare
clock's root net; each count includes the two clock ports' own nets. Hold at FF on this run's first routes read -141.9 ps,
against -17.0 ps after the clock tree.

**The timing models' misses were the check's.** The abstract check read
the block's margins from one list of 50 worst paths a port. For
``load_wake_valid``, whose fan-out reaches every entry, that list held no
rising setup path. With one search for each data edge and side, run 032's
models matched the block on all 1,138 arcs at SS and TT (5f652f5).

Changes
-------

* **Clock tree** (4051b61). A tree buffer whose loads' centre it can
  reach only across a macro, whichever way the wire bends, moves to that
  centre before legalization: 14 moves, among them both port-2 issue
  leaves, to (118.0, 4.2) and (117.0, 4.7) um.
* **First global route** (4051b61): thirty overflow iterations, as the
  repaired route already had, so that repair sizes the nets on their
  detoured routes.
* **Clock routes** (cfbad7a). The repaired netlist is routed once without
  overflow iterations, where the clock nets, routed first, run direct;
  their guides are kept, the full route with thirty iterations follows,
  and the 380 of 3,007 clock nets that it routed differently get their
  first guides back. The timing report on the repaired routes reads the
  written database, so it times what the detailed router gets.

Tried and dropped, on scratch databases:

* Five padding passes in the tree plan in place of three: the loop's
  skew fell to 20.6 ps before repair, but the passes did not converge
  (286 pins still padded in the fifth), with about 600 more pads and 9 ps
  more latency, which the idle power ratio would pay for.
* One BUFx4f pad on each loop leaf more than 16 ps early: 63 pads, and
  the skew stayed at 27.7 ps, the padded leaves overshooting.
* A second ``repair_design`` on the repaired routes in the router's
  incremental mode: it stopped at once with GRT-0183 (heap underflow in
  3D maze routing on a signal net), as the incremental mode did before.

Results by stage
----------------

From the stage reports of this build (``cts.txt``, ``global_route.txt``,
``global_repair.txt``, ``route.txt``) and the router's log:

.. list-table::
   :header-rows: 1

   * - stage
     - run 030
     - run 032
     - run 033
   * - after the clock tree: setup, hold at FF
     - -104.0 ps, -10.1 ps
     - -132.4 ps, -17.0 ps
     - -136.3 ps, -17.0 ps (1,505 hold cells, 18 pins left short)
   * - port registers against the mean after the tree, SS
     - within 30 ps
     - -13.3 to +14.0 ps
     - -12.3 to +13.8 ps
   * - loop clock skew after the tree, SS / FF
     - 23.5 / 18.2 ps
     - 27.6 / 18.7 ps
     - 27.8 / 18.7 ps
   * - first global routes: setup, hold, overflow
     - -316.8 ps, -47.9 ps, 241 (ten iterations)
     - -311.3 ps, -21.7 ps, 436 (ten)
     - -485.4 ps, -141.9 ps, 138 (thirty)
   * - repair on them
     - 
     - 
     - 1,160 buffers on 633 nets, 101 cells resized (629 slew, 8
       capacitance violations)
   * - repaired routes: setup, hold, overflow
     - -275.9 ps, -31.9 ps, 240
     - -451.1 ps, -64.6 ps, 141
     - -412.4 ps, -18.6 ps, 155 (clock nets on their first routes)
   * - router violations after ten passes, after the last
     - 143, 143 (ten passes)
     - 132, 47
     - 158, 27

The detailed router ran at 14 threads for 107.9 minutes at a peak of 44.3
GB. Its violations after each pass: 88,895 after the initial route, then
29,569, 26,374, 2,581, 834, 514, 442, 376, 254, 199, 158, 146, 109, 67, 52,
52 and 27. Of the 27, 25 are shorts with the keep-out's own blockage, 1 to
2.3 um inside its west edge (x = 83.3 to 85.6 um, y = 75.6 to 84.7 um)
and at (103.5, 81.1) um inside its east edge, on M2 to M6; ten of them
are one clock leaf, ``clknet_3_6_0`` of entry 8's field clock in group 1,
and others the root and prepare clocks' level-0 nets. These are clock
nets that got back guides from the route without overflow iterations,
which had not yet taken them off the keep-out's gcells. The other two
are shorts between signal nets on M2, at (86.1, 57.9) and (105.3, 69.3)
um.

The worst setup path on the repaired routes runs from port 0's
``blocked[0]`` flop into the history's ``held_mask[0]`` through group 0's
grant logic, where an OR4x1 drives 49 fF at 417 ps of slew and the OR4x2
after it takes 291 ps: a net that the second route detoured after the
first repair had sized it. Repair on the first routes took the setup
there from -485.4 ps only to -412.4 ps on the repaired ones, because the
route after it moves nets again.

Sign-off
--------

``signoff run signoff/cuesta_iq.toml --record`` ran on the build in the
project's checkout from 01:57 to 02:50 (53 minutes), beside the views and
the own checks (``make views``, then ``make own-checks``). It ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 22 passed; failed: clocks;
   open: routing, lvs, slack, electrical, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

clocks failed only on its pending row, under which nothing failed: every
clock item passes, port-register skew and clock slew among them, and the
row is removed. drc passes with no pending row. The timing models match
the block on all 1,138 arcs at SS, TT and FF, and their row is removed.

.. list-table::
   :header-rows: 1

   * - check
     - run 030
     - run 032
     - run 033
   * - routing
     - 143 violations
     - 47 violations
     - 27 violations (3 of 9 items)
   * - drc (sampled)
     - no judged violation
     - no judged violation
     - passes
   * - lvs
     - 14 shorts
     - 1 short
     - 2 shorts, signal nets only
   * - slack
     - setup -377.5 ps at SS, -24.0 ps at TT; hold -37.8 ps at FF
     - setup -559.3 ps at SS, -183.8 ps at TT; hold -68.9 ps at FF
     - setup -488.9 ps at SS (3,558 endpoints, TNS -523.2 ns), -110.1 ps
       at TT (19); hold -12.9 ps at FF (52), -13.4 ps at SS
   * - electrical
     - slew over on 2,694 pins at SS, capacitance on 4
     - slew over on 3,713 pins at SS, capacitance on 16
     - slew over on 3,124 pins at SS (worst 1.238 ns), capacitance on 20
   * - clocks
     - every item passes
     - port-register skew 85.8 ps at SS; clock slew 75.6 ps at TT
     - every item passes
   * - ir
     - 1.38% on VDD, 1.62% on VSS
     - 1.34% on VDD, 1.48% on VSS
     - 1.36% on VDD, 1.47% on VSS
   * - lock, size, design, structure, bench, coverage, grid, equiv, rtl,
       mutants, gatesim, crossings, macros, placement, parasitics, corners,
       power, constrained, exceptions, sdc
     - pass
     - pass
     - pass
   * - power ratios (own), at SS
     - idle 12.0%, quarter_mix 49.4%
     - idle 11.9%, quarter_mix 49.1%
     - idle 12.0%, quarter_mix 49.1% (45.5% at TT)
   * - loop clock skew (own), SS / FF
     - 22.7 / 19.1 ps
     - 28.0 / 19.4 ps
     - 28.2 / 19.3 ps
   * - timing models against the block (own)
     - 3 misses a corner
     - 2 misses at SS, 3 at TT and FF (the check's search, see above)
     - every arc within 1.0 ps at SS, TT and FF
   * - scan shift, four-state, memory BIST, clock gating, SLVT, floorplan
       (own)
     - pass
     - pass
     - pass (98.26% gated, 6.9% SLVT of 120,475 instances)

Excerpts are in ``033_signoff.txt``.

What failed or went unchecked
-----------------------------

Against run 030, this run is better on routing (27 violations against
143), LVS (2 shorts against 14), hold (-12.9 ps at FF against -37.8), the
timing models and the clock checks, and equal on the power ratios. It is
worse on setup at SS (-488.9 ps against -377.5), on slew (3,124 pins
against 2,694) and capacitance (20 pins against 4), and on the loop clock
skew (28.2 ps against 22.7). The die and the cell count are those of
the mends of runs 031 and 032.

Setup and slew have one cause: every repair here is on routes that the
next route moves. With thirty overflow iterations the router detours
nets round the keep-out and the macro band, differently each time the
netlist changes, and the incremental mode that would route only the
repaired nets stops with GRT-0183. The loop skew is a whole leaf of port
0's schedule flops about 25 ps ahead of the entries' producer rows, which
the tree's padding passes leave with pads of 17 to 19 ps; five passes
closed it but did not converge.

Routing's last 25 violations come from this run's own change: clock nets
got back routes from before the overflow iterations, some of which still
crossed the keep-out's gcells. The next run should give back only clock
routes that stay off the keep-out (and keep the thirty-iteration route of
the rest), and carry repair to routes that no later route replans: the
ECO on the extracted routes, whose detailed route still runs out of
memory, or a working incremental route.

Not run: ``signoff run --release``, a ``make signoff`` from a clean
checkout, and the post-route ECO. The stages up to placement are run
032's, whose inputs did not change (their make targets were touched, not
rebuilt); the clock tree, both global routes, the detailed route, the
finish, the GDS, the views and every check ran on this build. The
first routes' detour counts come from a probe script outside the
project (guides against the pins' half perimeter), not from a flow
report.
