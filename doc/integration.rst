Cuesta-IQ integration notes
===========================

Cuesta-IQ is delivered as one hard block, ``cuesta_iq``, for each core. This
note gives what the core's integration receives, what the block assumes about
its surroundings, and which figures are estimates. The block is not signed
off yet. The README's table gives each target's current figure and the run
that measured it, and ``signoff/pending`` lists every open item. Run 031 is
the last routed design, and the views come from its final database, which
has no post-route ECO. Release 1.0 came from run 030, before the ring and
BIST crossings were mended. Figures below that name run 016 were taken on that
run's clock-tree database with placement estimates for the wires, before
the array was rebuilt from groups, and stand until they are measured again.

Hand-off views
--------------

``make final views`` builds every view from a clean checkout into
``build/cuesta_iq/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``final.gds``
     - layout, streamed from ``final.def`` with the kit's cell layouts; the
       eight payload macros are empty cells (the kit has no layout for them)
   * - ``cuesta_iq.lef``
     - abstract: outline, pins and obstructions of M1 to M7, supply pins on M9
   * - ``cuesta_iq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models, one a corner (see Timing models below)
   * - ``pins_north.txt``, ``_south``, ``_east``, ``_west``
     - pin order along each edge, with each pin's layer and position
   * - ``final.v``
     - netlist without fill, taps and decap
   * - ``final.spef``
     - parasitics extracted with the kit's rules (one set for all corners)
   * - ``sdc/``
     - the constraints of the three modes (``func.sdc``, ``shift.sdc``,
       ``mbist.sdc``), each written by STA on the final database with its
       SPEF at SS, so that every clock, budget and exception is a number and
       the files read without the project's flow or the sign-off tool

Two checks of the project's own belong to the views. ``make abstract-check``
compares each timing model with the block's own timing, and ``make
bist-netlist`` runs the memory BIST on ``final.v`` (see Test).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 18 56

   * - clock
     - period
     - pin
     - insertion delay to the registers (run 031, clock tree)
   * - ``clk``
     - 1.176 ns
     - north edge, middle, M5
     - mean 577.6 ps at SS (562.7 to 600.4 ps over 10,724 registers) and
       282.0 ps at FF
   * - ``ring_clk``
     - 5 ns
     - west edge, M4
     - mean 100.2 ps at SS and 49.3 ps at FF over 42 registers

The two clocks are asynchronous to each other. Every crossing between them
goes through a two-flop synchronizer or a four-phase handshake inside the
block, so the level above needs no relation between them.

Port timing counts from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The core's clock tree must therefore reach the ``clk``
pin about one insertion delay (577.6 ps at SS in run 031) before it reaches
the neighbours' port registers. The timing models carry this latency in
their arcs.

Each reset is asserted asynchronously and released through a two-stage
synchronizer on the clock of its domain. When ``rst_n`` is high at the rising
edges of ``clk`` that end cycles t and t+1, cycle t+2 is the first cycle out
of reset. ``ring_rst_n`` is released alike on ``ring_clk``, and the ring's
released reset passes through a second synchronizer on ``clk`` for the BIST
controller and the core's end of the configuration handshake. Either reset
may be asserted alone, and the other domain then carries on.

The ring's flops take their reset only on ``ring_clk`` edges, and the core
takes whatever the ring's transfer lines hold. ``ring_clk`` must therefore
run whenever ``clk`` runs, and at power-up ``ring_rst_n`` must be low over at
least two rising edges of ``ring_clk`` before ``rst_n`` is released.
Otherwise the core can run with random ``spec_disable`` and ``fma_bind``. The queue's gated
registers take the reset from the second rising edge of ``clk`` after it is
asserted, once the root clock gate has opened, and the synchronizer holds it
for two edges after release, so a pulse of any length resets them as long as
``clk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - what it does alone
   * - ``rst_n``
     - From the first rising edge of ``clk`` with ``rst_n`` low, the queue
       accepts nothing: ``dispatch_``, ``load_`` and ``credit_ready`` are
       ignored. From the second edge, ``credit_count`` is 0 and no
       ``issue_valid`` or ``wake_valid`` is high. The queue is emptied, and every pending
       broadcast and history entry is dropped. Once the reset ends (and any
       BIST run with it), all 40 credits are owed to rename. The ring keeps
       its fields, and the queue fetches them after the reset, using the
       reset values until the transfer completes. A field value that an
       update during the reset replaced is never used.
   * - ``ring_rst_n``
     - The ring's fields return to their reset values and are sent to the
       core, a BIST run is aborted and every macro enable that BIST drives
       drops, and no new run starts. The queue's traffic is not disturbed.

In the first cycle out of either reset, every port of that domain accepts a
transfer. A load wake in the first cycle out of the core reset is broadcast
and exported, and a ring shift or update in the first ``ring_clk`` cycle out
of the ring reset takes effect. Dispatch needs credits, which come from the
second cycle out of reset at the earliest. With ``test_mode`` high the
synchronizers are bypassed and both resets follow their ports, which is
meant for scan only.

Credits
-------

Credits count free entries. The queue owes rename 40 credits in the first
cycle out of reset and one more for every entry freed after that, and returns
at most 7 a cycle on ``credit_count``. It returns credits in cycle t only
when ``credit_ready`` was high in cycle t-1 and cycle t-1 was out of reset.
Otherwise ``credit_count`` is 0 and the credits stay owed.

Rename must drive ``credit_ready`` low while it is itself in reset and high
from its first cycle out of reset, and it must start every core reset with
no credits. The two synchronizers that release one reset, rename's and the
block's, can resolve it a cycle apart, and this rule keeps the first credits
from being sent before rename counts them. Rename must send no micro-op
without a credit, since the outcome is then undefined.

Port budgets, drivers and loads
-------------------------------

Each budget is the external share of the cycle: for an input, the time after
the clock edge by which the sender has the data at the pin, and for an
output, the time that the receiver needs after the pin. Both count from the
mean clock arrival at the block's registers. The SDC sets them against the
register clock pin nearest that mean (``-reference_pin`` in the written
files, ``u_free_list.pick_index[1]_reg/CLK`` in run 016), with a minimum of
0 for hold.

.. list-table::
   :header-rows: 1
   :widths: 36 10 8 14 32

   * - ports
     - edge
     - dir
     - budget
     - clock
   * - ``dispatch_valid``, ``dispatch_uop``, ``credit_ready``
     - north
     - in
     - 530 ps
     - ``clk``
   * - ``credit_count``, ``wake_valid``, ``wake_kind``, ``wake_tag``
     - north
     - out
     - 530 ps
     - ``clk``
   * - ``issue_*``
     - south
     - out
     - 590 ps
     - ``clk``
   * - ``load_*``
     - east
     - in
     - 645 ps
     - ``clk``
   * - ``ring_in``, ``ring_shift``, ``ring_update``, ``ring_out``
     - west
     - in, out
     - 2.0 ns
     - ``ring_clk``
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - in, out
     - 2.0 ns
     - ``clk``
   * - ``rst_n``, ``ring_rst_n``
     - north, west
     - in
     - 1.176 ns from the pin
     - none, no hold check

The resets carry no input delay. Each is bounded to one ``clk`` period from
its pin to the registers, without clock latency. For example, a dispatch
input at SS in run 016 must be at the pin 530 ps after the clock edge reaches
the block's mean register, that is about 977 ps after the edge reaches the
``clk`` pin.

Every input expects a driver no weaker than ``BUFx4_ASAP7_75t_R`` and every
output a load of at most 4 fF, and the block is timed with exactly that
driver and load. The timing models leave the driver out, since the level
above times its own, and give each output's delay as a table over its load.

Pins and edges
--------------

Pins sit on the edge of the unit that they face, on M5 on the north and south
edges and on M4 on the east and west edges, at least two tracks apart. The
flow places every pin itself, in an order computed from the die, the track
grid and the macro boxes (``flow/pins.tcl``), and stops if a port has no place
in that order. ``make pin-order`` writes the result from the final database,
one file an edge. Each line gives a pin's index, name, direction, layer and
position in microns from the die's lower-left corner, west to east on the
north and south edges and south to north on the east and west edges. Every
bus runs in ascending bit order in that direction.

The spans below are from run 031's final database (die 235.656 x 147.420 um),
as ``make pin-order`` wrote them. That run's files are committed in
``doc/pins/``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 40

   * - edge
     - group, in order along the edge
     - pins
     - span (um)
   * - north
     - ``credit_ready``, ``credit_count``
     - 4
     - 59.5 to 60.8
   * - north
     - dispatch slot 0 (``dispatch_uop[126:0]``)
     - 127
     - 61.7 to 116.1
   * - north
     - ``dispatch_valid[0]``, ``rst_n``, ``clk``, ``dispatch_valid[1]``
     - 4
     - 116.6 to 118.7, ``clk`` at 117.9, the middle of the edge
   * - north
     - dispatch slot 1 (``dispatch_uop[253:127]``)
     - 127
     - 119.1 to 173.6
   * - north
     - ``wake_`` broadcasts 0 to 5, each as valid, kind and tag
     - 66
     - 174.4 to 202.5
   * - south
     - FMA0, FMA1, permute, integer-vector: each port's ``issue_valid``,
       three segment sources, ``issue_payload``, predicate, vector length
       and destination
     - 4 x 115
     - 14.7 to 47.5, 72.5 to 105.3, 130.3 to 163.2, 188.2 to 221.0
   * - east
     - load channel 0, then channel 1, each as valid, kind, tag and cancel
     - 24
     - 31.2 to 42.2
   * - west
     - ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_shift``,
       ``ring_update``, ``ring_out``
     - 6
     - 31.2 to 33.6
   * - west
     - ``test_mode``, ``scan_en``
     - 2
     - 87.7 and 88.7
   * - west
     - ``scan_in[i]`` and ``scan_out[i]``, moved at stitching to the height
       of chain i's first and last flop, so that they mix with the pins
       above
     - 16
     - 5.5 to 133.5

Each issue port's pins lie under its own macro pair, with the payload under
the channel between the two banks, where both banks' read data leave. The
dispatch valid bits sit beside ``clk`` because they go straight from the
port to the dispatch clock gate under it. The load and ring ports sit just
above the macro band, beside the strip that holds their logic, and the scan
ports are moved to the ends of their chains when the chains are stitched.

Timing models
-------------

The timing models are written by ``flow/views.tcl`` at SS, TT and FF, each
in a session that loads its own corner only, since with several corners
loaded the fast model takes the slow corner's clock-to-output. They model the
functional mode: ``scan_en`` and ``test_mode`` are held at 0, so they have no
arcs, and the shift and BIST modes are not modelled. The level above can
time those from the block's SDC files on the netlist and SPEF.

Each model is written from the final database with its SPEF, propagated
clocks, the clock's source latency set to 0 and no input driver. Every input
that a register captures has a setup and a hold arc to that clock's rising
edge, for the data's rise and fall; the resets have a setup arc only, since
their hold is false. Every registered output has a clock-to-output table
over its load. The scan ports have no arcs in this mode.

The clock-to-output tables carry the late delay only, so the level above
would judge hold at its own registers on the slow delay. Hold towards the
level above therefore rests on the block's own check, which holds every
output to change no earlier than the mean clock arrival (the minimum output
delay of 0), and not on the model.

``write_timing_model`` sets the SDC's derates aside while it writes a model.
The arcs therefore leave out the 5% on-chip variation on data and clock and
the payload macro's 10%, which the block's own timing includes, and on
run 016 they are optimistic by the derates' share in the table below. The
level above must keep that margin on the block's ports, for example in its
clock uncertainty towards the block, until the models carry the derates.

``make abstract-check`` holds each model to the block's own timing of the
same database at the same corner. It sets up the timing as
``flow/views.tcl`` does, takes the derates off, and for every input, clock
edge and data edge finds the worst margin over the input's endpoints (data
delay less clock latency plus the register's setup, or the reverse plus its
hold). Every setup and hold arc in the model must agree with it within
1.0 ps, and there must be no arc on one side only. A model that cannot be
read, a missing file or an arc that misses fails the check, and it reports
the derates' share apart.

Run 016's models were written with the method of ``flow/views.tcl`` from
its clock-tree database, with the placement estimate in place of the SPEF,
and the check was run on them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 20 25 25

   * - corner
     - arcs compared
     - worst difference
     - derates' share, setup
     - derates' share, hold
   * - SS
     - 1,139
     - +0.000 ps
     - 35.4 ps (``dispatch_uop[99]``)
     - 36.0 ps (``dispatch_uop[99]``)
   * - TT
     - 1,139
     - -0.000 ps
     - 26.6 ps (``load_cancel[1]``)
     - 25.7 ps (``dispatch_uop[99]``)
   * - FF
     - 1,139
     - +0.001 ps
     - 21.9 ps (``load_cancel[1]``)
     - 20.0 ps (``dispatch_uop[99]``)

All three pass. The check was also run at SS on three bad models, and failed
on each. With one setup arc of ``load_wake_tag[3]`` moved by 8 ps it reported
that arc alone. With the model written from run 016's tree before its hold
repair (``cts_tree.odb``), 1,121 of the 1,139 arcs missed, for example the
hold arc of ``dispatch_uop[0]`` at 381.34 ps in the model against 202.28 ps
in the block. With a value that is no number it stopped at the line.
The clock-to-output tables and the clock-tree path arcs are not compared.

On run 031's final database with its extracted SPEF (``make
abstract-check``), each corner's model matched the block's own timing on all
1,138 arcs within 1.0 ps. Run 030's models had missed on 3 arcs a corner
(setup arcs on ``load_wake_valid[0]`` and ``[1]`` that the block's timing did
not find, and the hold arc of ``ring_update``), and in run 031 the check
found none of those misses. The cause of the change was not traced. The derates' share is up to 50.8 ps on a setup
arc (``load_wake_valid[1]``) and 37.0 ps on a hold arc (``dispatch_uop[29]``)
at SS, the margin that the level above must keep.

Estimates
---------

The payload macro has one typical Liberty view and no layout. Every figure
that rests on that view is an estimate: slack on the paths into and out of
the macros (the view is read at every corner with a 10% derate), the
macros' hold and clock-to-output in the block's timing, and the macros'
share of the power and of the drop, where each macro counts at the
specification's 1.2 mW. Every port is registered in the block (the
dispatch, load and issue registers, the history and the credit count), so
no arc of the timing models passes through a macro. The block's own slack,
and so the margin behind each arc, does.

Power
-----

The block has no pads. Its M9 straps are meant to be fed from bumps on a
50 um grid, the first 25 um in from the die's lower-left corner, VDD and VSS
alternating as a checkerboard, each bump feeding the straps under its 20 um
pad. This is an assumption of the block's drop analysis, and the core's bump
plan must match it or the analysis must be repeated.

The static drop limit is 3% per rail at 1.25 times full-load power, which is
2.4% at full load. The block's analysis runs from the bump feeds to the
cells, so it holds only while the core's bumps land on the block's M9 straps
as assumed. In a hierarchy the drops of the levels add, so the block takes
2.0% of the 2.4% at full load, and the remaining 0.4% is left to the levels
above it (package and any core grid between the bumps and the block's M9).
Run 031 measured 1.38% on VDD and 1.58% on VSS at full load from the bump
feeds, within that share. Its sign-off check holds the block to the whole
2.4%, so the share is kept by that margin and has to be checked again on
every routed run.

Test
----

Eight scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``, within one
flop of each other in length (run 031: 1,343 or 1,344 flops). Chain 0 starts
with the 39 flops on ``ring_clk`` and passes to ``clk`` through a lockup
latch. The kit's scan flop has only an inverted output, so a bit shifted
through a chain comes out inverted once for each flop; the chain list that
the flow writes (``chains.txt``) gives each chain's order. Scan enable and
``test_mode`` are held at 0 in functional use.

The payload macros are tested by the block's own March C- controller. It is
started through the configuration ring while ``rst_n`` holds the queue in
reset: shift in a word with bit 2 (``bist_start``) set, apply it with
``ring_update``, then read the status with an update and 16 shifts until
``bist_busy`` is low and ``bist_done`` is high. ``bist_fail``, ``bist_macro``
(2p+b for port p and bank b) and ``bist_addr`` then give the first fault. A
run takes about 700 ``clk`` cycles.

``make bist-netlist`` runs this sequence on a netlist in Icarus, with the
cells' functions from the kit's typical Liberty and no delays, and with a
copy of the macro model that can hold one stuck-at cell (``BIST_FAULT``
names port, bank, address, bit and value). It passes when the run ends
without a fault, with March C-'s 2,560 reads and 2,560 writes over the
eight macros, and fails on any fault that BIST reports, naming the macro and
address.

On run 031's final netlist, without fill, taps and decap, the run was done
and clean when its status was read 753 ``clk`` cycles after the start (runs
016 and 030 gave the same). With bit 13 of address 37 stuck at 1 in
``u_payload_p1_b0`` it reported macro 2 at address 37 (runs 029 to 031), and with
bit 63 of address 0 stuck at 0 in ``u_payload_p3_b1`` macro 7 at address 0
(run 016), and failed both times as it should.
