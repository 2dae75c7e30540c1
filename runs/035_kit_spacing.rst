Run 035: the kit's V6 and tip-to-side spacing in the router, and a whole-die gap check
=====================================================================================

Run 035 lays out the RTL of f9e4a0e again, from a clean build on the flow
of 4d39e2a. Run 034's GDS had a V6 pair closer than the kit's 45 nm at
(103.216, 77.584) um, which sign-off's DRC did not report, since its deck
ran on 72 of the die's 360 windows. Its deck also misses gaps at short
edges on M1 to M3 altogether.

Cause
-----

The technology LEF that the router reads is looser than the kit's rules
in two places:

.. list-table::
   :header-rows: 1

   * - rule
     - kit
     - technology LEF
   * - V6 cut to cut (V6.S.1 to V6.S.3)
     - 45 nm
     - 34 nm (spacing table default)
   * - tip of 36 nm or less to a longer edge on M2 and M3 (S.2)
     - 25 nm
     - 18 nm, and only for tips under 25 nm with a parallel edge beside them

Run 034's router had also left one V6 cut-spacing marker under the LEF's
own 34 nm, on ``net28108`` at the keep-out's east edge, which is probably
the pair that was found; its GDS was not kept, so that was not checked.
Either way, pairs between 34 and 45 nm were legal to the router.

The flow's KLayout deck, which sign-off runs, measures M1 to M3 spacing
by edge length but drops every marker that touches an edge of another
length class. On a small layout with one break of each rule (``make
short-gaps-cases``) it reports the V6 pair and none of M2.S.2, M2.S.5 and
M3.S.4.

Changes
-------

* **Kit rules in the router** (89fb5b0). ``flow/kit_rules.tcl`` sets the
  database's V6 spacing default to 45 nm and the M2 and M3 end-of-line
  rules to tips of 36 nm or less at 25 nm, without the parallel-edge
  condition, around pin access and the detailed route, and puts the
  LEF's values back before the database is written. On the platform's own
  gcd the M3 tip-to-side gaps went from 8 to 0, at zero router
  violations.
* **Whole-die gap check** (eb79ccd). ``scripts/short_gaps.py`` measures
  every pair of facing edges on M1 to M3 against the kit's table (S.2 to
  S.5) and V6 spacing, on the whole final GDS (``make short-gaps``, one of
  the own checks). Gaps between the kit's own cell shapes are not judged,
  and neither are the M1 rules that sign-off counts as a stock block's
  (S.2, S.4 and S.5) where the router's vias land on cell pins.
  ``make short-gaps-cases`` in CI shows it failing on each rule once.
* **Picture** (4d39e2a). ``make final`` draws M2 to M7 of the GDS into
  ``final.png`` (``images/route_035.png``).

Results
-------

Placement, the clock tree and the global routes came out as in run 034
(setup -30.6 ps placed, -485.4 ps on the first global routes, -317.0 ps
on the repaired ones), since pin access is the first step that the rules
change. The detailed router ran at 14 threads for 117.9 minutes (run
034: 88.8) at a peak of 44.7 GB. Its violations after each pass: 100,966
after the initial route, then 37,084, 34,212, 4,148, 1,259, 626, 459, 364,
322, 239, 152, 107, 94, 85, 85, 85 and 43.

.. list-table::
   :header-rows: 1

   * - figure
     - run 034
     - run 035
   * - router violations after the last pass
     - 43
     - 43
   * - of them V6 cut spacing
     - 1
     - 0
   * - V6 gaps under 45 nm, whole die (``make short-gaps``)
     - not measured; one at (103.216, 77.584) um in the GDS of 5026a02
     - 0
   * - M2 and M3 gaps under S.2 to S.5, whole die
     - not measured
     - 3 on M3 (S.2, 21 nm against 25 nm) at two places
   * - M1 gaps with the vias onto cell pins, not judged
     - not measured
     - 28,214 (17,397 S.2, 7,403 S.4, 3,414 S.5)
   * - setup and hold after the ECO (``eco.txt``)
     - -408.0 ps, -54.2 ps
     - -408.2 ps, -53.8 ps

The 43 router violations are 24 shorts and 7 spacing markers against the
keep-out's blockage at its west and east edges, 2 shorts between signal
nets on M2 at (105.3 to 105.4, 69.2) um, 1 more spacing marker, 4
end-of-line keep-out markers and a V4 cut spacing marker at the keep-out's
east edge, and 4 end-of-line markers. Three of those are the M3 tips
against VDD at (86.14, 55.93) and (129.34, 47.71) um under the kit's 25
nm, the same gaps that ``make short-gaps`` fails on. No ECO reroute of
those nets was tried in this run. The repair ECO's route step
(``ECO=1``) ran out of memory on run 029, and the default ECO moves no
wire.

Sign-off
--------

``signoff run signoff/cuesta_iq.toml --record -j 10`` ran on this build
from 19:14 to 20:10. Beside it, ``signoff run --only drc --seed 3`` drew
the windows that hold run 034's V6 pair. They ended::

   SIGNOFF FAIL cuesta_iq (not signed off): 21 passed; failed: drc; open:
   routing, lvs, slack, clocks, electrical, goals

   PASS  drc  3 of 3 items passed (--seed 3)

The default draw of this layout holds the router's V4 marker at (105.35,
67.88) um, where the deck finds M4.S.2 twice and V4.S.1-2-3 once. Run
034's draw had passed. That miss is now a ``cuesta_iq:drc`` row of
``signoff/pending``, written after this run, with the ``short_gaps`` row
that records the deck's fault.

.. list-table::
   :header-rows: 1

   * - check
     - run 034
     - run 035
   * - routing (signoff's checker)
     - 43 violations, 3 of 12 items
     - 40 violations, 3 of 18 items
   * - drc, default draw
     - passes
     - M4.S.2 (2) and V4.S.1-2-3 (1) at one router marker
   * - drc, seed 3's draw
     - not run (the V6 pair lies there)
     - passes
   * - lvs
     - 1 short between signal nets
     - 1 short between signal nets, on M2 at (105.3, 69.2) um
   * - slack
     - setup -408.0 ps at SS (TNS -190.8 ns), -46.5 ps at TT; hold -54.2
       ps at FF
     - setup -408.2 ps at SS (2,081 endpoints, TNS -193.7 ns), -39.6 ps at
       TT; hold -53.8 ps at FF (267), -50.8 ps at SS
   * - electrical
     - slew over on 640 pins at SS, capacitance on 8
     - slew over on 684 pins at SS, capacitance on 8
   * - clocks
     - slew at TT 179.7 ps on 5 pins
     - slew at TT 181.9 ps on 1 pin
   * - power and IR drop
     - passes
     - passes (36.0 mW at SS, 1.48% drop)

Not run on this build: ``make views`` and the own checks other than
``make short-gaps`` and ``scripts/cell_mix.tcl`` (7.9% SLVT of 121,787
instances). Scan shift, four-state, power ratios, loop clock skew, BIST
on the netlist and the timing models keep run 034's figures.
