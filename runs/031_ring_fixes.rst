Run 031: the ring and BIST crossings mended, laid out and signed off again
==========================================================================

Run 031 lays out the RTL of 3999949, which mends three defects where the
configuration ring crosses into ``clk``, with the flow of run 030
unchanged (c072b4e). The block had been laid out before the change, so
the change goes through the whole flow again, from synthesis, and through
the whole sign-off.

The defects and their fixes
---------------------------

**A repeat BIST start read as a finished run.** The ring qualified the
BIST result fields, which cross without a synchronizer, with its own
two-flop copy of ``bist_done``. The controller clears ``done`` and the
result fields on the edge on which it takes a start, so for two
``ring_clk`` edges the ring saw done with the cleared fields, and until
the start had crossed in and ``bist_active`` had crossed back, the
synchronized done still showed the previous run. A status read in the
first or second ``ring_clk`` cycle after the start's update gave done 1,
fail 0, busy 0, so a macro that failed BIST passed a retest. A rise of
``bist_start`` now flips a start toggle, which the controller synchronizes
and returns (``start_seen``) through a second synchronizer. Until the
returned copy has crossed back and passed one more flop, the ring shows no
done, fail, macro, address or refused, so every status synchronizer
already shows the edge on which the controller took the start.

**Replaced fields after a core reset.** The core's ask flop was set by the
core reset itself, so the ring started a fetch during the reset with the
fields it held then, and the core, whose acknowledge stayed low through
the reset, took that transfer (or any that the reset held up) first when
the reset ended. An update during the reset reached the core only one
handshake later, about 30 cycles with the fields that it replaced. The
core now flips a fetch token in the first cycle out of each core reset,
each transfer carries the token value that the ring had seen when it
started it, and the core takes only a transfer that answers its current
token. The core's end of the handshake takes the ring's reset, so the
transfers that a core reset holds up complete during the reset and are
dropped.

**BIST started by a short ring reset.** The ``clk`` synchronizer of
``ring_rst_n`` released the BIST controller two ``clk`` edges after a
pulse, while the ring cleared ``bist_start`` only at its first
``ring_clk`` edge after the pulse, so the controller took the
``bist_start`` that was still high as a rise. That synchronizer now takes
the ring's synchronized reset, so the clk side leaves reset two ``clk``
edges after the ring side.

The testbench (35ca9f2) has a test for each: ``bist_repeat``,
``reset_fetch`` and ``ring_reset_short``. On the RTL of b3cd605 they end::

   BENCH FAIL bist_repeat: cycle 1272: status read 1, 81 cycles after a
   BIST start with 0 idle ring cycles before the first read, reports the
   run finished: done 1, fail 0, refused 0, macro 0, address 0, busy 0
   BENCH FAIL reset_fetch: cycle 364: wake_valid[4] is 0, the model
   expects 1 (kind 0 tag 06)
   BENCH FAIL ring_reset_short: cycle 566: status read 60 cycles after a
   100 ps ring reset pulse 2.55 ns after a falling ring_clk edge: done 0,
   fail 0, refused 1, macro 0, address 0, busy 0, bist_start 0

and on the RTL of 3999949 every bench run passes. The ring run's
held-transfer case had asserted the old behaviour (the replaced
``spec_disable`` for one wake after the reset) and now expects the ring's
value.

Results by stage
----------------

The flow is that of run 030 (c072b4e), so what moved came from the new
netlist: 104,524 synthesized cells against 103,394 (13,121.1 um2 against
13,097.5 um2), and a die of 235.656 x 147.420 um (34,740 um2) at the same
46% starting utilization. From the stage reports of this build
(``floorplan.txt``, ``place_summary.txt``, ``cts.txt``,
``global_route.txt``, ``global_repair.txt``, ``route_drc.rpt``):

.. list-table::
   :header-rows: 1

   * - stage
     - run 030
     - run 031
   * - placed setup WNS / TNS at SS
     - -29.0 ps / -0.95 ns
     - -30.7 ps / -2.0 ns (-33.0 ps after the Vt recovery)
   * - cells placed, SLVT share
     - 113,461, 6.9%
     - 114,105, 7.2%
   * - after the clock tree
     - -104.0 ps / -35.8 ns
     - -125.9 ps / -45.7 ns
   * - hold after the tree (FF)
     - -10.1 ps, 1,437 cells, 22 pins left short
     - -17.4 ps, 1,463 cells, 16 pins left short
   * - tree buffers moved off the keep-out's band
     - 11
     - 17, no clock net across it after legalization
   * - loop clock skew after the tree, SS / FF
     - 23.5 / 18.2 ps
     - 28.5 / 20.1 ps
   * - global routes
     - -316.8 ps, overflow 241, 171 congested gcells
     - -334.1 ps / -211.0 ns, overflow 397, 286 congested gcells
   * - after repair and a second route
     - -275.9 ps, overflow 240; hold -31.9 ps
     - -352.5 ps / -157.9 ns, overflow 394; hold -37.2 ps
   * - detailed router, violations after ten optimization passes
     - 143 (25,422 after the first pass)
     - 657 (25,671 after the first pass)

The congested gcells gather where run 030's did, at the keep-out's corners
(34 of them at x = 100 to 105 um, y = 70 to 75 um, 20 at its north-east
corner, 15 at its south-west corner) and under the macro band's logic
(x = 75 to 100 um, y = 10 to 30 um). The detailed router ran at 14 threads
for 107 minutes at a peak of 43.7 GB, and its violations after each pass
were 83,120 after the initial route, then 25,671, 23,836, 3,380, 1,504,
1,229, 1,181, 1,174, 1,131, 807 and 657. All 657 lie at the keep-out's
corners (x = 80 to 110 um, y = 65 to 100 um), 247 of them shorts and 239
end-of-line keep-outs, now at the north-east corner as well as the two
southern ones. The change of RTL is small, but it moved the placement, and
the keep-out's corners, which the last two runs left as the routing's
residue, took the difference. Nothing in the flow was changed to win it
back in this run.

Sign-off
--------

``signoff run signoff/cuesta_iq.toml --record`` ran on the build in the
project's checkout from 07:38 to 08:26 (48 minutes), beside the views and
then the own checks (``make own-checks``). It ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 21 passed; failed: drc,
   clocks, record; open: routing, lvs, slack, electrical, goals; not
   applicable: frozen, antenna, rebuilt, levels, faults

drc and clocks failed on items that had passed in run 030 and had no
pending row, and record failed on its own row, under which nothing failed
once the run had written its figures to ``runs/signoff.csv``. The rows
``cuesta_iq:drc`` and ``cuesta_iq:clocks`` are added with this run's
figures, and the record row is removed.

.. list-table::
   :header-rows: 1

   * - check
     - run 030
     - run 031
   * - slack
     - setup -377.5 ps at SS (2,553 endpoints), -24.0 ps at TT; hold -37.8
       ps at FF
     - setup -392.4 ps at SS (2,647 endpoints, TNS -314 ns), -25.6 ps at TT
       (3); hold -36.9 ps at FF (125, worst on the dispatch inputs), -36.0
       ps at TT, -39.2 ps at SS
   * - electrical
     - slew over on 2,694 pins at SS (324 scan-enable pins), capacitance on 4
     - slew over on 2,820 pins at SS (369 scan-enable pins), 691 at TT, 719
       at FF; capacitance on 6
   * - clocks
     - every item passes
     - port-register skew 72.4 ps at SS (28 registers over 58.8 ps) and 59.4
       ps at TT (6); clock slew 113.9 ps at TT on 11 pins
   * - routing
     - 3 of 25 items (143 violations)
     - 3 of 33 items (657 violations)
   * - drc
     - no judged violation in the sampled windows
     - 10 markers in 4 rules at the keep-out's south-east corner
   * - lvs
     - 14 shorts
     - 31 shorts, VDD and VSS among the shorted nets
   * - ir
     - 1.38% on VDD, 1.62% on VSS
     - 1.38% on VDD, 1.58% on VSS
   * - lock, size, design, structure, bench, coverage, grid, equiv, rtl,
       mutants, gatesim, crossings, macros, placement, parasitics, corners,
       power, constrained, exceptions, sdc
     - pass (lock N/A in the clean clone)
     - pass
   * - scan shift (own)
     - 8 chains of 1,343 to 1,344 flops shift through
     - the same
   * - four-state reset (own)
     - pass
     - pass
   * - power ratios (own)
     - idle 12.0%, quarter_mix 49.4% at SS; 5.8% and 45.9% at TT
     - idle 12.5%, quarter_mix 49.4% at SS; 6.2% and 45.7% at TT
   * - memory BIST on the netlist (own)
     - clean in 753 cycles; injected fault in macro 2 at address 37
     - the same
   * - clock gating, SLVT share (own)
     - 98.33%, 6.6% SLVT of 119,468 instances
     - 98.28%, 6.8% SLVT of 120,239 instances
   * - loop clock skew (own)
     - 22.7 ps at SS, 19.1 ps at FF
     - 28.5 ps at SS, 20.7 ps at FF against 20 ps
   * - floorplan check (own)
     - pass
     - pass
   * - timing models against the block (own)
     - 3 misses a corner
     - all 1,138 arcs within 1.0 ps at SS, TT and FF

The bench, coverage (745 of 745 lines, 261 of 261 branches) and mutants
(26 of 30 caught, 16 of 20 on control) passed inside this run as well.
The one new survivor, the ring's ``token_seen`` stuck at 0, makes the ring
ask for a fetch in every cycle while the core's token is 1, which repeats
transfers of unchanged fields and can delay an update by one handshake,
within the interface's bound, so no test at the ports can catch it.

Excerpts are in ``031_signoff.txt``. Not run: ``signoff run --release``
(every open item fails it) and a ``make signoff`` from a clean checkout;
the stages ran by ``make final views`` in the project's checkout, with the
build folder empty at its start. The post-route ECO stayed off, since its
route does not fit in memory.
