Run 032: the held fetch request, and the routes round the keep-out
=================================================================

Run 032 lays out the RTL of f9e4a0e, which mends two defects in the fetch
of the ring's fields after a core reset, on a flow changed for the routing
residue that run 031 left at the keep-out's corners (9be7095). The block
had been laid out before the change, so the change went through the whole
flow again, from synthesis, and through the whole sign-off.

The defects and their fix
-------------------------

**Two close core resets lost the fetch.** The core flipped a fetch token
at the end of each core reset, and the ring asked for a fetch when its
two-flop copy of the token changed. Two resets whose ends lie less than a
``ring_clk`` period apart flip it twice between two samples, so the ring
saw no change, started no transfer, and the core ran on its reset values
until the next update or reset.

**A transfer just after a core reset was dropped.** A transfer that the
ring started after the reset but before its copy of the new token had
arrived carried the old token, and the core dropped it although its
fields were the ones the ring held after the reset. The fetch then waited
a whole handshake and completed at R+37 cycles against the bound of R+30.

The core now raises a fetch request, a level, in the first cycle out of
each core reset and holds it until it takes a transfer. The ring starts a
transfer whenever the synchronized request is high and no transfer is
running. The core takes a transfer whose request it first sees in the
fourth cycle out of reset or later; the request's first synchronizer flop
may resolve a cycle late, so such a request was raised at least one
``clk`` cycle after the reset ended, and its fields include every update
made during the reset. An earlier one is acknowledged and dropped, and the
held request brings the next. The BIST start, the only other event that
crosses as a toggle, cannot be lost the same way, because the ring flips it
only while no start is outstanding.

The testbench (8cbe724) has a test for each, ``double_reset`` and
``update_after_reset``. On the RTL of 71a62a1 they end::

   BENCH FAIL reset_core,reset_fetch,double_reset,update_after_reset:
   cycle 18216: load wake of cycle R+30 shows spec_disable 0, but the
   core must use the ring's fields 01 from R+30 (R is cycle 18182, the
   first reset ends 0.222 ns and the second 3.750 ns after a rising
   ring_clk edge)
   BENCH FAIL reset_core,reset_fetch,update_after_reset: cycle 16219:
   load wake of cycle R+30 shows spec_disable 0, but the core must use
   the ring's fields 11 from R+30 (R is cycle 16185, the reset ends
   0.278 ns after a rising ring_clk edge, the update 4.722 ns after R
   starts, fields 01 then 11)

and on f9e4a0e every bench run passes, with the fields in use from R+7 to
R+19 in every round.

The routes round the keep-out
-----------------------------

Run 031 left all 657 of its router violations within 3 um of the
keep-out's corners. Two causes were found in its database and in this
run's first routes.

The M5 strap pairs lay 0.2 um inside the keep-out's west and east edges,
so each was cut there and ended in via stacks to the rails at the corners,
beside the ring; most of run 031's violations lie within 0.5 um of the east
edge, on M2 to M4. The strap offset is now derived from the keep-out, so
that the nearest pairs lie 2.3 to 2.8 um from either edge.

The global routes also ran straight across the keep-out. After repair, 145
of the 463 overflow lay in gcells inside it, where no horizontal layer has
a track, nearly all on M6. The nets there are mostly 2-pin nets between
group 1's cells west and east of it, for example from (77.2, 82.6) to
(106.7, 82.9) um, which global placement, counting half-perimeter wire,
sees as short. The detailed router must detour them round the keep-out's
ends, and that is where its residue gathers. Thirty overflow iterations on
the repaired routes in place of ten sent them round:

.. list-table::
   :header-rows: 1

   * - repaired routes
     - ten iterations
     - thirty iterations
   * - overflow (inside the keep-out)
     - 463 (145)
     - 141 (14)
   * - overflow on M6
     - 287
     - 54
   * - setup WNS / TNS at SS
     - -271.7 ps / -109.8 ns
     - -451.1 ps / -218.4 ns
   * - hold WNS at FF
     - -20.9 ps
     - -64.6 ps
   * - route time
     - 7 minutes
     - 35 minutes

The detours cost setup, because repair had sized the nets on the first
routes. The worst path runs from a port schedule's guard into the
history's held tags through two gates that drive the detoured wires at
285 and 329 ps of slew. A box of halved capacity on M2 to M6 round each
corner was tried on the first global route and dropped (overflow 1,170
against 436). The detailed router also runs sixteen passes now, since runs
030 and 031 still lost a fifth of their violations in the tenth.

Results by stage
----------------

The netlist has 104,508 synthesized cells (13,121.0 um2), 16 fewer than
run 031's, on the same die of 235.656 x 147.420 um. From the stage reports
of this build (``place_summary.txt``, ``cts.txt``, ``global_route.txt``,
``global_repair.txt``, ``route.txt``) and the router's log:

.. list-table::
   :header-rows: 1

   * - stage
     - run 030
     - run 031
     - run 032
   * - placed setup WNS / TNS at SS
     - -29.0 ps / -0.95 ns
     - -33.0 ps / -2.0 ns
     - -30.6 ps / -1.5 ns
   * - cells placed, SLVT share
     - 113,461, 6.9%
     - 114,105, 7.2%
     - 114,012, 7.3%
   * - after the clock tree, hold at FF
     - -104.0 ps, -10.1 ps
     - -125.9 ps, -17.4 ps
     - -132.4 ps, -17.0 ps (1,508 hold cells, 23 pins left short)
   * - loop clock skew after the tree, SS / FF
     - 23.5 / 18.2 ps
     - 28.5 / 20.1 ps
     - 27.6 / 18.7 ps
   * - first global routes: setup, overflow
     - -316.8 ps, 241
     - -334.1 ps, 397
     - -311.3 ps, 436
   * - repaired routes: setup, hold, overflow
     - -275.9 ps, -31.9 ps, 240
     - -352.5 ps, -37.2 ps, 394
     - -451.1 ps, -64.6 ps, 141 (thirty iterations)
   * - router violations after ten passes
     - 143
     - 657
     - 132
   * - after the last pass
     - 143 (ten passes)
     - 657 (ten passes)
     - 47 (sixteen passes)

The detailed router ran at 14 threads for 93.6 minutes at a peak of 44.4
GB. Its violations after each pass were 89,674 after the initial route,
then 29,624, 26,985, 2,715, 902, 546, 411, 313, 267, 215, 132, 99, 81, 62,
62, 62 and 47. Of the 47, 42 are shorts of nine nets with the keep-out's
own blockage: via stacks and stubs up to 2 um inside its west and east
edges. Four are end-of-line and spacing misses of two M6 wires against its
west edge, and one is a short between two signal nets on M2 at (84.9,
54.1) um, 16 um below it.

Sign-off
--------

``signoff run signoff/cuesta_iq.toml --record`` ran on the build in the
project's checkout from 19:27 to 20:27 (60 minutes), beside the views and
the own checks (``make views``, then ``make own-checks``). It ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 21 passed; failed: drc; open:
   routing, lvs, slack, clocks, electrical, goals; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

drc failed only on its pending row, under which nothing failed any more,
and the row is removed. The other rows carry this run's figures, and a
row for the timing models is added.

.. list-table::
   :header-rows: 1

   * - check
     - run 030
     - run 031
     - run 032
   * - routing
     - 143 violations
     - 657 violations
     - 47 violations (3 of 11 items)
   * - drc (sampled)
     - no judged violation
     - 10 markers
     - no judged violation
   * - lvs
     - 14 shorts
     - 31 shorts, VDD and VSS among them
     - 1 short, two signal nets
   * - slack
     - setup -377.5 ps at SS, -24.0 ps at TT; hold -37.8 ps at FF
     - setup -392.4 ps at SS, -25.6 ps at TT; hold -36.9 ps at FF
     - setup -559.3 ps at SS (3,197 endpoints, TNS -411.5 ns), -183.8 ps
       at TT; hold -68.9 ps at FF (216 endpoints)
   * - electrical
     - slew over on 2,694 pins at SS, capacitance on 4
     - slew over on 2,820 pins at SS, capacitance on 6
     - slew over on 3,713 pins at SS (worst 1.026 ns), capacitance on 16
   * - clocks
     - every item passes
     - port-register skew 72.4 ps at SS; clock slew 113.9 ps at TT on 11 pins
     - port-register skew 85.8 ps at SS (96 registers over 58.8 ps);
       clock slew 75.6 ps at TT on 4 pins
   * - ir
     - 1.38% on VDD, 1.62% on VSS
     - 1.38% on VDD, 1.58% on VSS
     - 1.34% on VDD, 1.48% on VSS
   * - lock, size, design, structure, bench, coverage, grid, equiv, rtl,
       mutants, gatesim, crossings, macros, placement, parasitics, corners,
       power, constrained, exceptions, sdc
     - pass
     - pass
     - pass
   * - power ratios (own), at SS
     - idle 12.0%, quarter_mix 49.4%
     - idle 12.5%, quarter_mix 49.4%
     - idle 11.9%, quarter_mix 49.1% (45.5% at TT)
   * - loop clock skew (own), SS / FF
     - 22.7 / 19.1 ps
     - 28.5 / 20.7 ps
     - 28.0 / 19.4 ps
   * - timing models against the block (own)
     - 3 misses a corner
     - every arc within 1.0 ps
     - 2 misses at SS, 3 at TT and FF
   * - scan shift, four-state, memory BIST, clock gating, SLVT, floorplan
       (own)
     - pass
     - pass
     - pass (98.26% gated, 6.9% SLVT of 120,121 instances)

Excerpts are in ``032_signoff.txt``.

What failed or went unchecked
-----------------------------

The routes round the keep-out are nearly clean, and drc passes again, but
timing, slew, capacitance and the clock checks are worse than in run 030.
The thirty overflow iterations sent the nets that had crossed the keep-out
round its ends after repair had sized them on the first routes, so their
drivers now see the detours unrepaired: the worst setup path and the worst
slew pins lie in group 1, beside the keep-out. The port register that ends
the skew and clock slew misses, ``u_issue.issue_seg_tag[56]_reg``, was not
traced to its clock net. The next run should repair on detoured routes,
for example with thirty iterations on the first global route as well, and
then route the repaired netlist again; that costs about 35 minutes more
and did not fit in this session. The loop clock skew is spread over the
tree's leaves (the producer rows alone span 22 ps at SS after the tree),
not over a few registers.

Not run: ``signoff run --release``, a ``make signoff`` from a clean
checkout, and the post-route ECO, whose route does not fit in memory. The
timing models' two new setup arcs on ``load_wake_valid`` were not traced.
The stages up to the clock tree ran by ``make cts``; the repaired routes
were made by the committed ``flow/route_repair.tcl`` in a scratch folder
at the flow's eight threads and copied into the build before the detailed
route; the first global route with ten iterations was kept in the build.
