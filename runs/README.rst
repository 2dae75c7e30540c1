Runs
====

One row a run that decided something. Times are at SS with 5% OCV and 35 ps
of setup uncertainty, with ideal clocks and placement parasitics until the
clock tree exists, and hold at FF with 8 ps. Overflow is the global router's
total without overflow iterations. Area is the standard-cell area without
taps. Hold, overflow and DRC have no figure before the stage that makes
them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - 001
     - 6e9e5b6
     - synthesis at 48 entries; global placement stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 107,884
     - 13,056
   * - 002
     - 3ce42ed
     - detailed placement
     - -2,057
     - -2,770
     - n/a
     - n/a
     - n/a
     - 80,607
     - 10,872
   * - 003
     - d4c26a4
     - detailed placement
     - -1,181
     - -1,421
     - n/a
     - n/a
     - n/a
     - 81,334
     - 10,836
   * - 004
     - 3587065
     - detailed placement
     - -1,185
     - -1,497
     - n/a
     - n/a
     - n/a
     - 81,959
     - 10,831
   * - 005
     - 83ffb5e
     - detailed placement, then repair trials
     - -1,078
     - -1,327
     - n/a
     - n/a
     - n/a
     - 81,616
     - 10,816
   * - 006
     - d9111c0
     - detailed placement
     - -582
     - -844
     - n/a
     - n/a
     - n/a
     - 85,467
     - 11,275
   * - 007
     - ccbf1a2
     - clock tree; global route stopped
     - -579 (tree), -525 (placement)
     - -851 (tree)
     - +5.0 at FF
     - 238,166
     - n/a
     - 86,372 placed
     - 11,302 placed
   * - 009
     - ccbf1a2 (trial)
     - global route of the placement, trial
     - -628 (placement)
     - -904
     - n/a
     - 168,394 (no tree)
     - n/a
     - 87,784
     - 11,466

   * - 010
     - ccbf1a2 (trials)
     - global route of placement trials, no tree
     - -505 to -598 (placement)
     - n/a
     - n/a
     - 65,566 to 102,753 (run 007: 211,341)
     - n/a
     - 86,559 to 86,988
     - n/a

   * - 011
     - ccbf1a2, flow b55cdfd to 6e2de86
     - GDS and a whole sign-off run; detailed routing first pass only
     - -676 (tree), -579 (placement), -1,232 (extracted)
     - -1,008 (tree)
     - +5.0 at FF (tree), -99.5 at FF (extracted)
     - 18,743 (ten iterations)
     - 204,869 (router)
     - 91,902 final
     - 11,906 placed

   * - 012
     - ccbf1a2, flow a47984f to 17310a1 (trials on run 011's databases)
     - detailed routing's first pass, then stopped
     - -594 (placement), -703 (tree), -1,240 (global route)
     - -989 (tree)
     - +5.0 at FF (tree), -298.3 at FF (global route)
     - 25,533 (trial h1); 16,308 after twenty iterations with the tree
     - 273,152 (router, first pass)
     - 87,095 placed
     - 11,923 placed

   * - 013
     - 0742241, flow 1be3e52
     - global route; detailed routing not started
     - -336 (placement), -440 (tree), -1,242 (global route), -1,053
       (repaired global route)
     - -437 (placement), -599 (tree)
     - +5.0 at FF (tree), -69.8 at FF (global route), -51.1 at FF
       (repaired global route)
     - 41,735 (ten iterations), 43,249 after repair
     - n/a
     - 82,082 placed
     - 11,259 placed

   * - 014
     - e6aed08
     - detailed placement
     - -191 (placement)
     - -88 (placement)
     - n/a
     - n/a
     - n/a
     - 101,294 placed
     - 13,813 placed

   * - 015
     - b900fa8
     - global route; detailed routing not started
     - -36.3 (placement), -327.8 (tree), -1,327.3 (global route)
     - -3.5 (placement), -79.6 (tree)
     - +5.0 at FF (tree), -370.9 at FF (global route)
     - 36,357 (ten iterations)
     - n/a
     - 102,304 placed
     - 13,960 placed

   * - 016
     - 867d03d
     - global route; detailed routing not started
     - -30.2 (placement), -225.8 (tree), -731.5 (global route)
     - -2.6 (placement), -74.8 (tree)
     - +5.0 at FF (tree), -262.5 at FF (global route)
     - 35,461 (ten iterations)
     - n/a
     - 102,372 placed
     - 13,952 placed
   * - 017
     - 8afaead
     - global route (a netlist with the incoming sources' ready bits tied low, see its record)
     - -78.2 (placement), -270.2 (tree), -1,008.5 (global route)
     - -15.5 (placement)
     - +5.0 at FF (tree), -164.4 at FF (global route)
     - 359 (ten iterations)
     - n/a
     - 108,468 placed
     - 14,268 placed
   * - 018
     - 6c016ba
     - placement (same fault as 017, not taken further)
     - -73.3 (placement)
     - -11.4 (placement)
     - n/a
     - n/a
     - n/a
     - 106,104 placed
     - 14,176 placed
   * - 019
     - 9ca681c
     - global route; detailed routing not started
     - -101.9 (placement), -238.0 (tree), -727.7 (global route)
     - -36.6 (placement), -151.3 (tree), -491.4 (global route)
     - -15.8 at FF (tree), -127.2 at FF (global route)
     - 2,455 (ten iterations)
     - n/a
     - 108,822 placed
     - 14,611 placed
   * - 020
     - 7176193
     - global route; detailed routing not started
     - -63.6 (placement), -119.8 (tree), -435.4 (global route)
     - -8.1 (placement), -51.4 (tree), -409.3 (global route)
     - -7.6 at FF (tree), -35.5 at FF (global route)
     - 355 (ten iterations)
     - n/a
     - 108,741 placed
     - 14,661 placed
   * - 021
     - 5cb646d
     - global route from run 020's placement; detailed routing not started
     - -116.4 (tree), -484.5 (global route), -359.5 (repaired)
     - -52.3 (tree), -420.1 (global route), -313.4 (repaired)
     - -5.3 at FF (tree), -124.8 at FF (global route), -58.3 (repaired)
     - 364 (ten iterations)
     - n/a
     - 113,162 after the tree
     - n/a

   * - 022
     - 480fd70
     - placement; stopped there
     - -46.0 (placement)
     - -2.6 (placement)
     - n/a
     - n/a
     - n/a
     - 110,718 placed
     - n/a
   * - 024
     - 3f2223a
     - global route and repair; detailed routing stopped after its first pass (112,840 violations)
     - -47.1 (placement), -136.3 (tree), -433.8 (global route), -325.3 (repaired)
     - -1.7 (placement), -47.1 (tree), -240.6 (global route), -265.1 (repaired)
     - -11.2 at FF (tree), -128.6 at FF (global route), -137.0 (repaired)
     - 1,545 (ten iterations), 1,411 after repair
     - n/a
     - 110,438 placed
     - 12,479.9 synthesized
   * - 025
     - 834620e with the table's region
     - global route and repair
     - -3.3 (placement), -95.5 (tree), -426.0 (global route), -435.9 (repaired)
     - -0.015 (placement), -37.6 (tree), -699.1 (global route), -399.9 (repaired)
     - -11.7 at FF (tree), -62.7 at FF (global route), -23.0 (repaired)
     - 2,195 (ten iterations), 2,345 after repair
     - n/a
     - 110,574 placed
     - 12,479.9 synthesized
   * - 026
     - bdb50af (RTL), 96c6ae5 (flow)
     - global route; repair stopped
     - -41.3 (placement), -153.2 (tree), -875.2 (global route)
     - -7.5 (placement), -52.6 (tree), -292.3 (global route)
     - -16.8 at FF (tree), -265.1 at FF (global route)
     - 7,581 (ten iterations)
     - n/a
     - 114,200 placed
     - 12,931.2 synthesized
   * - 027
     - bdb50af (RTL), 0b3fb1f (flow)
     - global route and repair
     - -29.8 (placement), -123.5 (tree), -311.3 (global route), -282.9 (repaired)
     - -1.8 (placement), -40.3 (tree), -209.0 (global route), -227.9 (repaired)
     - -24.0 at FF (tree), -92.0 at FF (global route), -92.4 (repaired)
     - 1,592 (ten iterations), 1,800 after repair
     - n/a
     - 113,839 placed
     - 12,931.2 synthesized
   * - 028
     - 17a8699
     - global route and repair
     - -93.6 (placement), -158.6 (tree), -331.9 (global route), -319.0 (repaired)
     - -13.8 (placement), -48.4 (tree), -163.3 (global route), -190.4 (repaired)
     - -12.1 at FF (tree), -19.6 at FF (global route), -22.3 (repaired)
     - 728 (ten iterations), 767 after repair
     - n/a
     - 113,242 placed
     - 13,097.5 synthesized
   * - 028b
     - b27bb00 (run 028's global placement)
     - detailed routing (one optimization pass), final database, GDS, views and sign-off checks; the ECO ran out of memory
     - -53.2 (placement), -126.2 (tree), -240.2 (global route), -359.4 (repaired), -452.3 (extracted, SS), -61.0 (extracted, TT)
     - -8.4 (placement), -50.1 (tree), -160.7 (global route), -147.9 (repaired), -339.2 (extracted, SS)
     - -12.1 at FF (tree), -17.2 at FF (global route), -18.5 (repaired), -46.5 at FF (extracted)
     - 759 (ten iterations), 710 after repair
     - 41,091 (router); 1,914 LVS shorts
     - 113,242 placed, 119,035 final
     - 13,097.5 synthesized
   * - 029
     - c1224d8 (floorplan of 87c72b7), ECO off from 6db8691
     - detailed routing (ten optimization passes), final database, GDS, views and sign-off checks; the ECO's route ran out of memory
     - -36.3 (placement), -119.9 (tree), -319.6 (global route), -275.1 (repaired), -438.5 (extracted, SS), -90.8 (extracted, TT)
     - -1.2 (placement), -40.4 (tree), -174.4 (global route), -162.5 (repaired), -311 (extracted, SS)
     - -20.4 at FF (tree), -81.9 at FF (global route), -106.7 (repaired), -125.8 at FF (extracted)
     - 456 (ten iterations), 460 after repair
     - 1,769 (router); 42 LVS shorts
     - 113,261 placed
     - 13,097.5 synthesized
   * - 030
     - ab4c965 (flow of c072b4e), the release run, v1.0
     - ``make signoff`` on a clean checkout: detailed routing (ten optimization passes), final database, GDS, views, the whole sign-off and the own checks; then ``signoff run --release``
     - -29.0 (placement), -104.0 (tree), -316.8 (global route), -275.9 (repaired), -377.5 (extracted, SS), -24.0 (extracted, TT)
     - -0.95 (placement), -35.8 (tree), -198.2 (global route), -147.9 (repaired), -282.1 (extracted, SS)
     - -10.1 at FF (tree), -47.9 at FF (global route), -31.9 (repaired), -37.8 at FF (extracted)
     - 241 (ten iterations), 240 after repair
     - 143 (router); 14 LVS shorts; no judged violation in the sampled DRC
     - 113,461 placed
     - 13,097.5 synthesized
   * - 031
     - 3999949 (flow of c072b4e), the mended ring and BIST crossings
     - ``make final views`` on an empty build folder: detailed routing (ten optimization passes), final database, GDS, views; ``signoff run --record`` and the own checks
     - -33.0 (placement), -125.9 (tree), -334.1 (global route), -352.5 (repaired), -392.4 (extracted, SS), -25.6 (extracted, TT)
     - -2.0 (placement), -45.7 (tree), -211.0 (global route), -157.9 (repaired), -314 (extracted, SS)
     - -17.4 at FF (tree), -40.3 at FF (global route), -37.2 (repaired), -36.9 at FF (extracted)
     - 397 (ten iterations), 394 after repair
     - 657 (router); 31 LVS shorts; 10 markers in the sampled DRC
     - 114,105 placed
     - 13,121.1 synthesized
   * - 032
     - f9e4a0e (flow of 9be7095), the held fetch request; straps off the keep-out's edges, thirty overflow iterations on the repaired routes, sixteen routing passes
     - ``make cts`` on the synthesized netlist, the repaired routes in a scratch folder, then detailed routing, final database, GDS, views; ``signoff run --record`` and the own checks
     - -30.6 (placement), -132.4 (tree), -311.3 (global route), -451.1 (repaired), -559.3 (extracted, SS), -183.8 (extracted, TT)
     - -1.5 (placement), -40.0 (tree), -175.0 (global route), -218.4 (repaired), -411.5 (extracted, SS)
     - -17.0 at FF (tree), -21.7 at FF (global route), -64.6 (repaired), -68.9 at FF (extracted)
     - 436 (ten iterations), 141 after repair (thirty)
     - 47 (router, 132 after ten passes); 1 LVS short; no judged violation in the sampled DRC
     - 114,012 placed
     - 13,121.0 synthesized
   * - 033
     - f9e4a0e (flow of cfbad7a), no RTL change; tree buffers kept on their loads' side of a macro, thirty overflow iterations on the first global route, clock nets given back their routes from before the overflow iterations
     - run 032's placement; ``make cts``, both global routes, detailed routing, final database, GDS, views; ``signoff run --record`` and the own checks
     - -136.3 (tree), -485.4 (global route), -412.4 (repaired), -488.9 (extracted, SS), -110.1 (extracted, TT)
     - -39.9 (tree), -341.9 (global route), -212.4 (repaired), -523.2 (extracted, SS)
     - -17.0 at FF (tree), -141.9 at FF (global route, clocks detoured), -18.6 (repaired), -12.9 at FF (extracted)
     - 138 (thirty iterations), 155 after repair (thirty)
     - 27 (router, 158 after ten passes); 2 LVS shorts; signoff drc passes
     - 114,012 placed, 120,475 final
     - 13,121.0 synthesized
   * - 034
     - f9e4a0e (flow of e3ddfa9), no RTL change; repair on the first global routes to 80% of the slew and capacitance limits, clock routes through the keep-out not given back, detoured critical nets given back their first routes, threshold-voltage ECO on the routed database
     - run 033's clock tree and first global routes; repair and second global route, detailed routing, ECO, final database, GDS, views; ``signoff run --record`` and the own checks
     - -317.0 (repaired), -435.8 (extracted, routed), -408.0 (extracted after the ECO, SS), -46.5 (TT)
     - -160.6 (repaired), -302.3 (extracted, routed), -190.8 (after the ECO, SS)
     - -51.7 at FF (repaired), -58.6 (extracted, routed), -54.2 at FF (after the ECO)
     - 130 after repair (thirty iterations)
     - 43 (router, 112 after ten passes); 1 LVS short; signoff drc passes
     - 114,012 placed, 121,787 final
     - 13,121.0 synthesized
   * - 035
     - f9e4a0e (flow of 4d39e2a), no RTL change; pin access and detailed routing to the kit's V6 spacing (45 nm) and M2/M3 tip-to-side spacing (25 nm), a whole-die check of those gaps
     - every stage from a clean build, final database, GDS; ``signoff run --record``, ``make short-gaps``; views and the other own checks not run
     - -317.0 (repaired), -437.5 (extracted, routed), -408.2 (extracted after the ECO, SS), -39.6 (TT)
     - -160.6 (repaired), -307.5 (extracted, routed), -193.7 (after the ECO, SS)
     - -51.7 at FF (repaired), -57.4 (extracted, routed), -53.8 at FF (after the ECO)
     - 130 after repair (thirty iterations)
     - 43 (router, 152 after ten passes, none on V6); 1 LVS short; signoff drc fails on its draw (M4.S.2, V4.S.1-2-3 at one router marker); 3 M3.S.2 gaps whole-die, no V6 gap
     - 114,012 placed, 121,787 final
     - 13,121.0 synthesized
   * - 036
     - f9e4a0e (flow of 0c01e18), no RTL change; routes that cross the keep-out framed round it, its edge columns closed to horizontal wires in the repair stage's global routes, up to 24 detailed-routing passes
     - run 035's clock tree and first global routes; repair and second global route, detailed routing, ECO, final database, GDS, views; ``signoff run --record``, drc seed 3 and every own check; the reroute of the markers tried and left out
     - -342.8 (repaired), -436.5 (extracted, routed), -341.6 (extracted after the ECO, SS), -8.0 (TT)
     - -196.6 (repaired), -360.7 (extracted, routed), -223 (after the ECO, SS)
     - -22.5 at FF (repaired), -21.6 (extracted, routed), -21.9 at FF (after the ECO)
     - 143 after repair (thirty iterations)
     - 18 (router, 31 after sixteen passes); 2 LVS shorts; signoff drc passes on its draw and seed 3; no short gap whole-die
     - 114,012 placed, 121,787 final
     - 13,121.0 synthesized

Records: ``001_synth_48.rst``, ``002_place_40a.rst``, ``003_place_40b.rst``,
``004_place_40c.rst``,
``005_place_40d.rst``, ``006_place_40e.rst``, ``007_route_40f.rst``,
``008_power_ratios.rst`` (power only, no table row),
``009_place_route_trial.rst``, ``010_congestion_trials.rst``, ``011_route_40g.rst``,
``012_route_40h.rst``, ``013_place_40i.rst``, ``014_place_40j.rst``, ``015_place_40k.rst``, ``016_cts_40l.rst``,
``017_route_40m.rst`` (runs 017 and 018), ``019_route_40n.rst``,
``020_route_40o.rst`` (runs 020 and 021), ``022_place_40p.rst`` (runs 022 to 024),
``025_table_region.rst``, ``026_alloc2.rst``, ``027_table_north.rst``,
``028_group_copies.rst`` (runs 028 and 028b), ``029_spread.rst``, ``030_release.rst``, ``031_ring_fixes.rst``, ``032_fetch_request.rst``, ``033_clock_routes.rst``, ``034_route_detours.rst``, ``035_kit_spacing.rst``, ``036_keepout_frame.rst``.
Pictures are in ``images/``.
