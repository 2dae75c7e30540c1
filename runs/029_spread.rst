Run 029: the placement spread again after repair
================================================

Run 029 follows from where run 028b's detailed router left its
violations. We mapped the routed cells of run 028b in 10 um squares: 70
squares held 65 to 78% of their area in cells, against 53% over the
core, and the router's violations rose with the density of the square,
about 40 a square up to 55%, 143 at 60 to 65%, 238 at 70 to 75% and 371
above. Half of the 30,007 violations that the router reported by net
touched the nets of the fanout trees. Those trees, the port buffers and
the electrical repair are added after global placement (14,401 cells,
about a quarter of the cell area), and the legalizer put each one next to
its driver, where the loop's wide nets already lie.

The placement stage (``flow/place.tcl``, c1224d8) now marks the cells that
it added as unplaced after repair and runs the global placer again in its
incremental mode at a target density of 0.60, with the cells of the global
placement as its start. It places the new cells among the others and then
spreads them all, and the legalizer, the RVT recovery and the mirroring
follow as before. The run also has the floorplan of 87c72b7, which moves
the keep-out's south edge 30 nm off a row boundary so that its M1
obstruction no longer clips the VDD rail, and it ran from a clean build
at eight threads (fourteen for the detailed router).

.. image:: images/place_029.png
   :alt: run 029's placement, cells spread evenly between the north edge and the macro band

Density after placement, from the placed database in 10 um squares:

.. list-table::
   :header-rows: 1

   * - placed database
     - densest square
     - squares over 60%
   * - run 029 without the spread (as run 028b)
     - 75.7%
     - 92
   * - run 029
     - 61.7%
     - 5

The picture shows what the spread costs: the keep-out's ring and the
channels beside the macros now fill like the rest of the core, since the
incremental placer has no partial blockage there.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - run 028b
     - run 029
   * - placed setup WNS / TNS at SS
     - -53.2 ps / -8.4 ns
     - -36.3 ps / -1.2 ns
   * - cells placed, SLVT share
     - 113,242, 6.8%
     - 113,261, 7.2%
   * - after the clock tree
     - -126.2 ps / -50.1 ns
     - -119.9 ps / -40.4 ns
   * - hold after the tree (FF)
     - -12.1 ps, 1,579 cells (5 on paths under 50 ps of setup slack, 32
       pins left short)
     - -20.4 ps, 1,400 cells (6 on paths under 50 ps of setup slack, 27
       pins left short)
   * - loop clock skew after the tree, SS / FF
     - 24.1 / 17.9 ps
     - 25.4 / 17.1 ps
   * - global routes, ten iterations
     - -240.2 ps / -160.7 ns, overflow 759
     - -319.6 ps / -174.4 ns, overflow 456, 308 congested gcells
   * - after repair and a second route
     - -359.4 ps / -147.9 ns, overflow 710
     - -275.1 ps / -162.5 ns, overflow 460
   * - hold at FF on the repaired routes
     - -18.5 ps
     - -106.7 ps (TNS -11.5 ns)

The overflow after repair fell by a third and now lies on M6 (270), M4
(95) and M2 (56). The 27 hold pins left short after the tree are the
history's held tags, whose setup slack is already negative, so the tree's
repair stops there with setup margin kept.

Detailed routing
----------------

The repaired global routes were routed in detail at 14 threads with ten
optimization passes, at a peak of 43.3 GB (``detail_route.log``):

.. list-table::
   :header-rows: 1

   * - pass
     - run 028b
     - run 029
     - minutes (run 029)
   * - first
     - 104,152
     - 83,713
     - 13.3
   * - 1
     - 41,091
     - 27,075
     - 15.8
   * - 2
     - 39,724
     - 25,349
     - 14.3
   * - 3
     - not run
     - 4,660
     - 8.7
   * - 4
     - not run
     - 3,023
     - 4.2
   * - 5
     - not run
     - 2,506
     - 3.9
   * - 6
     - not run
     - 2,233
     - 3.8
   * - 7
     - not run
     - 2,138
     - 3.3
   * - 8
     - not run
     - 2,013
     - 5.8
   * - 9
     - not run
     - 1,868
     - 
   * - 10
     - not run
     - 1,769
     - 15.2

The ten passes took 93.5 minutes. The 1,769 violations that remain are
spread over M2 to M5, 595 of them shorts and 718 end-of-line keep-outs,
and they are a twentieth of run 028b's after one optimization pass
(``detail_route.log``)::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     56      0     43      0      8      0     12      0
   EOL                  0     62      0     43      0     35      0      6      0      8      0      1
   Metal Spacing        4     56      0     57      0     20      0     13      0     20      0      1
   Recheck              0      4      0      5      0      2      0      0      0      0      0      0
   Short                0    229     16    149      2    103      2     48      1     40      2      3
   eolKeepOut           0    259      0    169      0    203      0     48      0     36      0      3

Hold on the routed database
---------------------------

With the routes extracted, the ECO's repair step read setup at -438.4 ps
(TNS -311.6 ns) at SS and hold at -125.8 ps (TNS -19.2 ns) at FF, with
4,698 slew violations (``eco_before.txt``). Hold was -20.4 ps after the
tree, so we traced the worst paths on the routed database. They end at the
write cycle's registers in the groups (``write_seg_tag``, ``write_sources``,
``write_pred_tag``), at ``u_allocate.write_data`` and at the payload
macros' write data, 667 endpoints in all, and they start at the dispatch
register. The capture clock arrives 218 ps after the launch clock at FF,
and three of its stages hold most of the difference::

   clkbuf_1_0_0_root_clk/Y     64.7 ps   from (118.8, 78.3) to (82.1, 78.6)
   clkbuf_1_0_0_prepare_clk/Y  93.3 ps   from (115.3, 76.4) to (80.4, 76.1)
   clkpad_897/Y                62.0 ps   from (88.0, 69.4) to (89.0, 106.7)

Each of those is a clock net whose driver and load lie on opposite sides of
the keep-out, which blocks M2 to M6. The tree was built and balanced on
straight wires, and the router takes such a net round the keep-out or up to
M7, so the prepare clock's trunk arrives late at every register west and
north of it. The hold repair on the global routes (-106.7 ps) shows the
same paths. The fix is in the tree, not the repair. Below M8 only the
vertical M7 may cross the keep-out, so a trunk that crosses it east to west
must go round, and the tree's branch points must stay on one side of it,
or the tree must be balanced on routed clock wires. On the clock-tree
database, 17 clock nets have a driver and a load on opposite sides of the
keep-out (the root and prepare clocks' trunks and 14 field-clock nets of
entries in group 1, 93 loads in all), 6 of those pairs east to west and 59
south to north, most from a buffer on the keep-out's south edge to flops
north of it. That needs a new tree and routes, which did not fit
this session, so it stays open.

Post-route ECO
--------------

The ECO's repair step (``flow/eco.tcl``, 14 threads) put 497 buffers on 439
nets and resized 70 cells for slew and capacitance, and 216 hold buffers on
the 667 failing endpoints, then stopped with hold still short
(``RSZ-0064``, unable to repair all hold checks within margin). The new
cells and their neighbours (2,878 cells) lost the wires of 1,790 nets, and
the repair saved its database with new global routes for them.

Its route step, the detailed router alone with no timing loaded, was
stopped by the system both times it ran: at 14 threads with 48.6 GB four
minutes into its first pass, and at 8 threads with 47.6 GB seven minutes
in. The full detailed route of the same design took 43.3 GB at 14 threads,
so the router on a routed database with 1,790 open nets needs more than the
first route did. The log repeats one marker warning for a single net
(``marker bloat 4x width but could not find two grids to add marker
cost``, 1,238 lines by the fourth minute), but we did not find the cause of
the growth. The ECO stage now passes the routed database on unchanged by
default (``ECO=0`` in ``flow/backend.mk``, 6db8691), so the final database,
the GDS and every view come from the routed database, without the ECO's
repairs, as in run 028b.

Final database, views and sign-off
----------------------------------

The final stage put in fill, and the GDS carries the 1,878,949 vias of the
DEF. ``make views`` wrote the netlist, the SPEF, the abstract, the timing
models at SS, TT and FF, each mode's constraints and the pin order from
that database (the pin order is committed in ``doc/pins/``). The sign-off
checks ran on it in four parts at once, and the project's own checks after
the views. The parts ran a second time with ``--record``, which renewed
``runs/signoff.csv`` (its figures were run 011's), with the same results
except that the IR drop and clocks items no longer met stale pending rows.
Excerpts of the second run, with drc and lvs from the first, are in
``029_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - check
     - run 028b
     - run 029
   * - lock, design, bench, coverage, mutants
     - pass (on the same RTL, beside run 028)
     - pass
   * - size, structure, placement, equiv, grid, rtl, gatesim, power,
       macros, crossings, parasitics, corners
     - pass
     - pass
   * - ir
     - 2.78% on VDD against 2.4%
     - pass: 1.48% on VDD, 1.62% on VSS
   * - slack
     - setup -452.3 ps at SS; hold -46.5 ps at FF
     - setup -438.5 ps at SS, -90.8 ps at TT; hold -125.8 ps at FF
   * - electrical
     - slew over on 2,386 pins at SS, capacitance on 5
     - slew over on 4,537 pins at SS, capacitance on 3
   * - routing
     - 3 of 40 items
     - 3 of 38 items
   * - drc
     - 14 of 17 sampled rule groups fail
     - 8 of 11 sampled rule groups fail, 26 markers
   * - lvs
     - 1,914 shorts
     - 42 shorts
   * - scan shift (own)
     - 8 chains of 1,343 to 1,344 flops shift through
     - the same
   * - four-state reset (own)
     - pass
     - pass
   * - power ratios (own)
     - idle 11.6%, quarter_mix 48.7% at SS
     - idle 12.0%, quarter_mix 49.0% at SS; 5.5% and 45.3% at TT
   * - memory BIST on the netlist (own)
     - pass, injected fault found
     - March C- clean on all eight macros in 753 cycles; the injected
       fault reported in macro 2 (``u_payload_p1_b0``) at address 37
   * - clock gating, SLVT share (own)
     - 98.33%, 6.4% SLVT
     - 98.33% of 10,751 flops behind 232 gates; 6.9% SLVT of 119,321
       instances
   * - loop clock skew (own)
     - 24.9 ps at SS, 18.4 ps at FF
     - 25.5 ps at SS, 17.8 ps at FF against 20 ps
   * - floorplan check (own)
     - chain trace lost chains 0 to 3
     - every item passes with the trace of 9dd83a0 (the trace of
       c1224d8 lost six chains, a fault of the trace, see below)

The static IR drop passes for the first time since run 011. Two changes
account for it: the floorplan of 87c72b7 no longer clips the VDD rail under
the keep-out's south edge, and the sign-off's feed points are now those of
the current die's 8 VDD and 7 VSS bumps (cfe765a). Until then the
configuration listed the 6 and 6 bumps of an older, smaller die, so run
028b's drop was read without the bumps of the east column and the top row.
The CI now compares the two (``make check-bump-sources``).

Everything that the router left, and every DRC marker and LVS short that
the checks name, lies at the keep-out's corners (x = 82 to 86 and 103 to
106 um, y = 65 to 70 and 91 to 94 um), where the blockage of M2 to M6 ends
and the nets that run along it turn. Of the 4,537 slew violations at SS,
1,852 are scan-enable pins: 158 nets of about 80 loads each, spread over
up to 50 by 44 um from one BUFx24, which placement's repair buffered on
estimated wires. The setup misses of run 028b remain in kind, and hold is
the clock tree's crossing of the keep-out described above.

The floorplan check's chain trace took the first one-input cell on a net
without an SI pin, which can be a functional inverter on a flop's output,
and lost six chains of this netlist while the scan-shift simulation shifted
all eight. It now follows such a cell only when it leads to the next chain
element (9dd83a0), traces every chain of this database, and fails when one
flop's SI is disconnected.

Not checked in this run: the ECO's repairs (its route ran out of memory), a
clean-checkout ``make signoff`` as one command, and the release bars.
