Run 015: schedule masks registered, class read with the grant
==============================================================

RTL and flow of b900fa8, synthesized, placed, stitched, given its clock
tree and routed globally at eight threads. Placed setup at SS is -36.3 ps, inside the -59 ps
that placement is held to.
Picture: ``runs/images/place_40k.png``.

Cause
-----

Run 014 ended at -190.7 ps on two loops of about 1.3 ns. In the port's
schedule loop the occupancy flops reached the per-class masks at 201 ps,
each entry's choice of its mask at 383 ps, and after select and the grant
read the granted class was decoded again from its latency and occupancy
(70 ps) before the reservation and occupancy flops. The entries' standing,
exposed and ready paths started at the one cancel register that drives every
entry, passed the read stage's kill at 396 ps and the entry's leaving term
at 546 ps, and only then went through the allocation compare of the queued
producers into the new rows.

Fix
---

* Each port registers its request mask of every class, and whether it is
  occupied, from its next state, so the entry's choice starts at a flop.
* The grant read carries the entry's class one-hot and whether this cycle's
  cancel hits the entry's mask, both formed in the entry before the grant
  arrives. The reservation and occupancy take the class without a decode,
  and a port's latency-1 broadcast leaves with the cancel applied, so the
  history no longer checks the ports' masks.
* The read stage's kill and the history read cancel registers of their
  own.
* The allocation compare of the queued producers no longer waits for the
  leaving term. The new row drops a producer that leaves in the allocation
  cycle, whose broadcast the history match already covers.

The bench gives the same figures (1.996 issues a cycle, 11 stall cycles),
and mutants and coverage pass with four survivors (15, 18, 108 and 110; see
the README).

Placement
---------

From ``reports/place_summary.txt`` and the stage's log::

   fanout trees: 10245 buffers on 1231 nets
   final |  56 | 3195 | 155 | ... | -364.409 | ... | 2307 | u_array.g_entry\[21\].u_entry.exposed\[1\]_reg/D
   SLVT round 1: 10010 cells on 2307 failing paths, WNS -304.2 ps
   SLVT round 8: 379 cells on 529 failing paths, WNS -129.5 ps
   final |  47 | 2459 | 213 | ... |  -33.899 | ... |  269 | u_history.u_history_gate.u_cell/ENA
   RVT: 33093 cells with 200 ps of slack, WNS -34.3 ps
   WNS (SS, setup)  -36.3 ps
   TNS (SS, setup)  -3473.0 ps
   cells            102304
   flops            8673
   SLVT share       16.5 %
   cell area        13960.3 um2 (taps aside)

Synthesis gave 91,590 cells, so the die is 224.9 x 140.7 um at 45.96%.
The rounds did not reach the 20% cap, and the second repair pass took the
worst slack from -129.5 to -33.9 ps.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - TNS (ns)
     - after the first repair (ps)
     - SLVT share
     - cells placed
   * - 014 (e6aed08)
     - -190.7
     - -87.7
     - -550.6
     - 19.9%
     - 101,294
   * - 015 (b900fa8)
     - -36.3
     - -3.5
     - -364.4
     - 16.5%
     - 102,304
   * - 015b trial: a second copy of each entry's port bits for select's
       pairing, LVT fanout-tree buffers
     - -96.7 (-62.9 before legalization)
     - -23.7
     - -385.7
     - 12.1%
     - 102,417

Run 015's 262 failing endpoints lie within 37 ps of each other, in the
history's clock gate and held broadcasts, the entries' exposed and standing
flops and the ports' masks and occupancy. The worst path starts at an
entry's port flop, whose tree to about 40 loads takes 185 ps before the
entry's choice of its mask, and runs through select (597 ps), the grant read
of the broadcast bit (953 ps) into the history's clock-gate enable.

The 015b trial gave select's pairing its own copy of the port bits and
started the fanout trees in LVT, so that the rounds would begin from faster
buffers. It spent a quarter fewer SLVT cells but ended 60 ps worse, and its
port flop still reached the entry's mask choice through a long wire (AO22
at 93 ps). It did not go into the flow. Runs 014, 015 and 015b show that a change
of 30 to 60 ps can come from placement alone, so a single run decides only
changes larger than that.

About 1,950 pins are over the 320 ps slew limit after placement (worst
386 ps, ``reports/place_electrical.txt``), on cells moved to RVT with slack
to spare; the clock-tree stage's repair has to take them.

Clock tree
----------

The flow's own clock-tree stage, at eight threads. From ``reports/cts.txt``::

   clk        SS   8645 registers   mean 452.4   min 386.1   max 507.8
   SS  841 port registers from -66.3 to +43.8 ps of the mean, 64 beyond 58.8
   FF  841 port registers from -34.5 to +42.5 ps of the mean, 0 beyond 58.8
   setup WNS at SS  -327.8
   hold WNS at FF   5.0
   clock tree         1481 buffers
   hold repair        3423 HB4xp67_ASAP7_75t_L cells

Setup lost 290 ps to the tree, and the stage's repair, written when the loop
missed by a nanosecond, only sizes on the worst endpoint twice. The worst
endpoints are clock-gate enables. The history's gate is clocked at 253 ps
against 491 ps at the flops that launch its enable, which the grant read of
the port broadcasts drives, and the root gate at 70 ps against 487 ps at the
entries' valid flops. The loop's flops lost about 140 ps (standing -182.3
ps, the ports' masks -178.9 ps), through the spread of the arrivals (122 ps
at SS) and hold cells on paths that share a start with the macros' inputs.
64 ``issue_`` payload registers arrive more than 58.8 ps before the mean at
SS, which signoff's clocks check would fail.

Global route
------------

Ten overflow iterations, 25 minutes at eight threads (``flow/route.tcl``,
``reports/global_route.txt``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              766895        554967           72.37%             6 /  1 /  9441
   M4              778902        548142           70.37%             6 /  1 / 11912
   M6              507167        314724           62.06%             7 /  1 /  7636
   Total          4378307       2713071           61.97%            25 / 20 / 36357

   congested gcells 13223
   setup WNS at SS  -1327.3 ps (global-route estimate)
   hold WNS at FF   -370.9 ps

The overflow fell from run 013's 41,735 to 36,357, but on a die 18% larger,
and it now spreads over the middle of the die (x from 60 to 160 um, 12,600
of the 13,223 congested gcells) rather than sitting in the keep-out's
column. Of the 19,858 distinct nets that the congestion report names, 7,232
are unnamed logic nets, 4,386 fanout-tree branches and 2,933 repair buffers'
nets, and the largest named group is the entries' segment tags (845) on
their way to the read stages. As in run 013, the detours of the
overflowing routes take back what placement gained.

Not run
-------

Repair on the global routes, detailed routing and every later stage. The
routes still overflow, so detailed routing would not converge.

Conclusion
----------

Placed setup at SS is -36.3 ps, which meets the issue's placement target
of -59 ps. The design has 91,590 synthesized and 102,304 placed cells
against the planned 50,000, and the 16.5% SLVT share leaves room under the
25% limit for the clock tree and hold cells.
