Cuesta-IQ specification
=======================

Cuesta-IQ is the scalable-vector issue queue of one server core. Rename
sends it up to two micro-ops a cycle over a credit link. Each micro-op is
already cracked per 128-bit segment of a vector register. The queue holds the
micro-ops until their sources are ready and issues up to four a cycle, one on
each of its ports: two FMA ports, a permute port and an integer-vector port.
It is built as one flat level, ``cuesta_iq``, in ASAP7 at 850 MHz
(1.176 ns), with about 50,000 standard cells and eight 64 x 64 payload
macros. The behaviour at the ports is specified in the Cuesta-IQ interface
document; this one covers how the block is built and why.

The targets are those of the statement of work: SS, 0.63 V, 100 C with 5%
on-chip variation for setup, and FF as well for hold; a 35 ps setup and 8 ps
hold uncertainty on ``clk``; the ring clock at 200 MHz, asynchronous; at most
25% SLVT instances; idle power at most 15% and quarter-rate power at most 45%
of full load; at least 92% of flops behind clock gates; a static drop of at
most 3% per rail at 1.25 times full-load power.

Micro-ops and entries
---------------------

A micro-op has a port class, a result latency of 1 to 4 cycles, an occupancy
of 0 to 15 cycles for unpipelined operations, three vector-segment sources
(8-bit tags for 256 physical segments), a predicate source (6-bit tag) and a
vector-length source (4-bit tag), each with a valid and a ready bit, a
destination and a 64-bit payload. With the valid bit that makes 128 bits a
dispatch slot.

An entry keeps everything but the payload in flops: the source tags with
their ready bits, a six-bit load-dependence mask for each ready bit, the
destination, the bound port, the latency, the occupancy and the dispatch slot,
which names the payload bank. Every entry is bound to one port when it is
allocated, so each port selects only among its own entries.

``ENTRIES`` is 40. The plan allows 40 to 56, to be set from the first
synthesis so that the placed design comes nearest 50,000 instances. The first
full synthesis at 48 entries gave 107,900 cells (about 1,550 an entry in the
array), twice the estimate, so the smallest size was taken; the section Size
below gives the figures. The rates of the interface do not depend on it.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - cycle
     - stage
     - work
   * - C0
     - dispatch
     - micro-ops on the ``dispatch_`` ports, captured beside the north edge
   * - C1
     - allocate
     - write the entries picked one cycle ahead by the free list, bind the
       port, match the sources against this cycle's broadcasts and the
       history, write the payload into the bound port's bank, mark the new
       entries youngest in the age matrix
   * - C2
     - select
     - wakeup and select in one cycle
   * - C3
     - read
     - read the payload macro and the tags of the granted entry, apply load
       cancels, free the entry
   * - C4
     - payload
     - macro data and tags into the issue register beside the south edge
   * - C5
     - leave
     - the micro-op is on its ``issue_`` port

A micro-op whose sources are ready leaves five cycles after it arrives, one
inside the statement of work's limit of six.

The wakeup-select loop
~~~~~~~~~~~~~~~~~~~~~~

A dependent single-cycle micro-op is granted the cycle after its producer, so
wakeup and select share one cycle. Goshima et al., "Instruction Issue Logic of
the Dualflow Architecture" (IPSJ Journal 42(4), 2001), explain in section 2.2
why they must, and in sections 2.3 and 2.4 split wakeup by tag compare into
tag read, tag drive, tag match and match OR, of which drive and match are
dominated by wires. Section 4 of the same paper stores decoded dependence
vectors instead, so that the grant itself wakes the consumers. We use both
forms. A producer of latency 1 wakes its consumers through dependence
vectors, and every other broadcast (latencies 2 to 4, unpipelined micro-ops
and the two load channels) leaves a register and is compared by tag. The
history, the allocation match against it and the ``wake_`` export keep
working on tags, so each port still broadcasts the tag of a latency-1 grant
on its own outputs.

Each entry has a producer row of ``ENTRIES`` bits. At allocation every source
that is not ready with an empty mask is compared with the destinations of the valid entries that
broadcast in their grant cycle (latency 1, no occupancy, a destination), and a
source in slot 1 also with that of slot 0. A source that hits sets the
producer's bit in the row and is written ready with no mask, so only the row
decides when it wakes. A tag has one producer at a time (interface document,
section "Wake export"), so no other broadcast could wake such a source. Entry j drives one column to every row, which is low in
the cycle of j's grant. An entry requests in the next cycle only if every bit
of its row meets a low column or belongs to a producer that leaves the read
stage unkilled in this cycle, and a row drops such a bit. The allocation
compare includes producers in the read stage, and the new row drops one that
leaves unkilled in the allocation cycle at once, because the history match
already makes that source ready. A killed producer
keeps its bit in the rows, so its consumers wait for its next grant, just as
a cancel clears the ready bits that a cancelled broadcast had set.

The loop then runs from the request flops through select, the OR of the four
ports' grants, the column's wires and the row's AND-OR back into the request
flop. The tag read, broadcast drive and compare of the tag form are off it.

A consumer woken through its row takes no mask into its ready bits. Only one
part of the producer's mask can still matter. A producer granted in cycle g
was woken no later than g-1, so its mask holds bits of load broadcasts of g-1
and earlier. Bits of g-3 and earlier have retired before g, and a bit of g-2,
whose cancel comes in g, either masks the producer's own request or retires at
the end of g. What is
left are the bits of the load broadcast of g-1, whose cancel comes in g+1, the
first cycle in which the consumer can request. The column therefore also
carries, in the grant cycle, the producer's bits of g-1 for each load channel,
and the row ORs them for one cycle into the entry's exposed bits (below). For
example, a load broadcast in cycle b wakes A, A is granted
in b+1 with latency 1, and its consumer B would request in b+2. A cancel in
b+2 kills A in the read stage and masks B's request through the bit that B
inherited, and B waits for A again because A keeps its bit in B's row.

Three more details keep logic out of the loop. Each entry registers the
terms of its request other than the cancel (every source ready, no producer
waiting, valid, not in the read stage) from their next values, so the request
is that flop ANDed with the cancel term. A cancel in cycle t can only hit the
mask bits of the load broadcasts of t-2, so each entry also registers, for
each load channel, whether its next mask holds that bit (its exposed bits),
and the cancel reaches the request through one gate. And the request mask of
the reservation is chosen in each entry from the port's registers and the
entry's class, in parallel with the cancel term, so that no grant reaches it
in the same cycle. Each port registers that mask for every class from its
next state, so the choice starts straight at a flop.

The grant read takes from the granted entry its class, one-hot, and
whether this cycle's cancel hits its mask, both formed in the entry before
the grant arrives. The port then updates its reservation and occupancy and
decides whether a latency-1 broadcast stands without a decode after the
read, and the history takes the ports' broadcasts with the cancel already
applied. The entries' cancel register drives every entry, so the ports' kill
logic and the history each read a copy of their own.

Select takes, for each port, the oldest request among the entries bound to
it. Age comes from a matrix of ``ENTRIES`` x ``ENTRIES`` bits of which only the
lower triangle is stored (780 flops at 40 entries). A new entry is younger
than every valid one, and slot 1 is younger than slot 0. Each age bit is
ANDed with whether the two entries share a port, so one select of 40 rows
serves all four ports, and every entry's grant leaves it directly.

Every source compares against all six tag broadcasts (the four ports'
delayed ones and the two load channels), including the vector-length
sources. A length written by a load,
such as a first-fault load, must wake its users, so a length source needs the
load comparators too. Length tags are 4 bits, so this adds little.

Reservations and the guard
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port broadcasts at most one tag a cycle. It keeps a reservation of its
next four broadcast cycles: a grant of latency L takes the cycle L-1 after
the grant, and its tag comes from a small delay line. A request whose cycle is
taken is masked. An unpipelined micro-op is granted only with the reservation
empty, holds the port for its occupancy and broadcasts in the last cycle of
it. Masking can starve an older request behind a stream of younger ones, so
after four consecutive cycles with a masked request a registered guard lets
only the oldest request of the port through. The exact rules are in the
interface document.

Speculative load wakes
~~~~~~~~~~~~~~~~~~~~~~

A load wake is broadcast the cycle after it arrives and may be cancelled two
cycles after it arrived. Every ready bit, every granted micro-op and every
pending broadcast carries a six-bit mask: one bit for each load channel and
each of the three cycles of a wake's shadow. The bit of a load broadcast in
cycle b is bit (channel, b mod 3). It spreads through the broadcasts of
micro-ops granted on it, and it retires at the end of the cancel cycle, so the
three slots are reused in turn. A cancel clears the ready bits that carry its
bit, masks the requests that depend on it and kills dependent micro-ops in the
read stage, with their pending broadcasts and occupancy. A killed micro-op
keeps its entry and is selected again after the load's next wake.

Broadcast history and wake export
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rename keeps its own ready table, fed from the ``wake_`` outputs. A wake
appears there three cycles after its broadcast, once it is final, and rename
reflects it in micro-ops that it sends two cycles after that. A micro-op
allocated in the five cycles in between would miss the wake, so the queue
keeps the broadcasts of the last five cycles, with their masks and cancels,
and matches every allocated source against them as well as against the
current cycle's broadcasts.

Payload store
-------------

The 64-bit payloads live in eight ``fakeregfile_64x64`` macros (1R1W, 64 words
of 64 bits, 8.36 x 28 um, every pin on the west edge on M4), each behind the
wrapper ``cuesta_iq_payload_ram``. Each port has its own copy of two banks;
bank b holds the micro-ops that arrived in dispatch slot b, at the address of
their entry. Each macro therefore takes at most one write and one read a
cycle. The read and write clocks of each macro have their own clock gate,
opened only in a cycle with an access, and both enables are low otherwise.
Every write covers the whole word, so the write mask is tied high.

The kit gives this macro one typical Liberty view and no layout. Slack through
it rests on that view with a 10% derate and is an estimate, and LVS treats it
as a black box. The view's internal power figures are not the macro's; the
flow reads a run-time copy of the view without them, and each macro is counted
at 1.2 mW at full read and write rate.

Clocks, resets and modes
------------------------

``clk`` enters at the middle of the north edge and feeds three branches from a
free-running trunk:

* the dispatch input registers, through their own gate enabled straight from
  ``dispatch_valid``. A gate at the root would pay the whole insertion delay
  inside the 530 ps input budget;
* the root gate, which feeds everything else that is gated. Its enable is an
  OR of flop outputs only: registered dispatch valid, any valid entry,
  pipeline, history, delay-line or occupancy state, credits still owed, a
  valid load register, reset, BIST and a configuration transfer in progress;
* the free-running branch: the load input registers (a wake that arrives while
  the queue is empty must still reach the history), the dispatch valid flops,
  the synchronizers and the reset synchronizers.

Below the root gate, leaf gates serve each entry's fields (opened at
allocation), each entry's ready bits and masks (opened only while the entry
waits or carries a live mask), each age-matrix row, each pipeline stage, the
history and each port's schedule. A gate is clocked ahead of the flops it
feeds by the insertion delay below it (about 420 ps for the root gate and
240 ps for the history's at SS, run 015), so the root gate's enable takes a
registered OR of the entries' next valid bits, and the history's gate opens
on any standing request or delayed broadcast due, a superset of the ports'
broadcasts that does not wait for the grant. The clock tree balances the three branches
so that every port register lies within signoff's port-skew window (30 ps of
the mean on ASAP7).

The kit has no scan flop with an asynchronous reset, so every flop that holds
control state takes its domain's synchronized reset synchronously. Pure data
flops that a valid bit qualifies (dispatch data, history tags, issue payload)
have no reset. Only the two flops of each reset
synchronizer are asynchronous, and ``test_mode`` bypasses them. There are
three synchronizers: ``rst_n`` and ``ring_rst_n`` on ``clk`` (the second resets
the BIST controller) and ``ring_rst_n`` on ``ring_clk``.

The configuration ring is a 16-bit shift register on ``ring_clk``. Its
writable fields cross into ``clk`` by a four-phase request and acknowledge
that idles low at both ends, and every reset ends with one transfer, so the
two sides agree after a reset of either domain alone. BIST start and status
cross through two-flop synchronizers; the failing macro and address are held
stable while ``bist_done`` crosses.

The BIST controller runs March C- on all eight macros at once from
``clk``, through a registered interface just north of each macro pair. It is
reset from ``ring_rst_n`` and may start only while ``rst_n`` holds the queue
in reset. While it runs it holds the entries, allocation, credits, select and
issue in reset, but not the load input registers, the history and the
``wake_`` outputs, so load wakes that arrive after ``rst_n`` is released still
reach rename.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - conditions
   * - ``func``
     - ``clk`` at 1.176 ns and ``ring_clk`` at 5 ns, ``scan_en`` and
       ``test_mode`` at 0
   * - ``shift``
     - ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns
   * - ``mbist``
     - the BIST-active register at 1 by case analysis, so the BIST path into
       the macros is timed; ``clk`` at 1.176 ns

Test
----

Full scan uses the kit's SDFH flops, which have only an inverted output, so
the chains invert. The flow swaps them in with its own script, since the stock
scan replacement fails on ASAP7. There are eight chains, stitched by location
after placement, within 10 flops of each other. A chain that crosses from
``ring_clk`` to ``clk`` does so through a lockup latch. ``test_mode`` makes the
resets controllable from their ports, and ``scan_en`` holds every clock gate
open.

Floorplan
---------

The die is a 1.6:1 rectangle, wide side north and south. Utilization is the
synthesized standard-cell area plus the macro area, over the core area less the
keep-out, at 46%. With about 7,000 um2 of cells and 1,870 um2 of macros, the
core less the keep-out needs (7,000 + 1,870) / 0.46 = 19,280 um2; with the
keep-out's 484 um2 that is 19,770 um2, or about 178 x 111 um. The first
synthesis fixes the figure.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - region
     - contents
   * - south band
     - four macro pairs flush with the core edge, FMA0, FMA1, permute and
       integer-vector from west to east; each pair mirrored so that both pin
       edges face a shared channel with that port's read address, payload and
       issue registers, and the port's ``issue_`` pins right below
   * - north band
     - dispatch input registers, free list, credit and wake outputs, history,
       root gate at the ``clk`` pin
   * - middle
     - entries, age matrix and select; the grant, tag read and broadcast
       drivers beside the keep-out, since only M7 crosses it
   * - east
     - load input registers, which drive the load broadcasts west across the
       array
   * - west
     - ring, BIST controller (its per-pair interfaces just north of the macro
       band), scan ports
   * - keep-out
     - 22 x 22 um for the core's thermal sensor and process monitor, centred
       40% in from the west edge and 55% up; a hard placement blockage and a
       routing blockage on M1 to M6

The channel in each pair is about 20 to 24 um wide. It carries 2 x 143 macro
pins (64 data in, 64 data out, two addresses and the enables on each macro,
less the tied mask), the port's issue register (some 170 flops) and the hold
buffers that the macro inputs need (the pins want about 50 ps of hold at every
corner). Gaps under 14 um beside a macro get no tap and are blocked.

Only M7 crosses the keep-out, and M7 runs north and south, so every
horizontal wire that meets the keep-out's rows has to go round it. Global
placement therefore holds the cells in a 10 um ring around the keep-out to
40% and spreads the rest at a 55% target, which leaves tracks for that
detour. In run 010 the two together took a third off the global router's
overflow for about 55 ps of the loop.

Signals route on M1 to M7; M8 and M9 carry power alone. The grid has
followpin rails on M1 and M2, straps on M5 and M6 (broken at the keep-out,
ringed around it, and crossing the macros' M4 supply pins), thin straps on M7
and wide straps on M8 and M9, widened over the south band where the macros
draw. Supply bumps are assumed on a 50 um grid, the first 25 um in from the
die's lower-left corner, alternating VDD and VSS as a checkerboard, each
feeding the M9 straps under its 20 um pad.

The drop limit is 3% per rail at 1.25 times full-load power, which is 2.4%
at full-load power because static drop scales with current. We give 1.2% to
M8 and M9, 0.6% to M7 down to M5 and 0.6% to the rails.

Timing budget
-------------

At SS the 1.176 ns period leaves about 1.03 ns for the loop after 35 ps of
uncertainty, 5% derate on data and clock, 20 ps of skew and the scan flop's
24 ps setup. With the kit's LVT figures the tag form of the loop would take
76 ps clock-to-output, 60 ps request, 240 ps age select, 40 ps grant
buffering, 165 ps tag read, 200 ps broadcast drive, 110 ps match and 80 ps OR
and ready update, about 970 ps, and placed it took about 1.45 ns (run 013).
With producer rows the tag read, match, OR and ready update give way to one
AND-OR of 40 columns (about 100 ps) and the request flop's own gate (40 ps),
so the loop is about 760 ps before wires. The column
drive is wire-bound (each grant reaches all 40 rows across the array), so
placement decides it.

SLVT is limited to 25% of instances, about 12,500 cells. The select and
compare logic alone is some 28,000 cells, so the loop cannot be SLVT
throughout. The flow synthesizes with LVT and RVT and lets timing repair use
SLVT only on the cells of the worst paths; the RTL is restructured where the
placed timing asks for it.

Port budgets count from the mean clock arrival at the registers: 530 ps on
dispatch inputs and on the north outputs (``credit_``, ``wake_``), 590 ps on
``issue_`` outputs, 645 ps on ``load_`` inputs and 2.0 ns (40% of the ring
period) on the west ports. Every input is driven by ``BUFx4_ASAP7_75t_R`` and
every output loads 4 fF.

Power
-----

Power is judged at SS, 0.63 V and 100 C, where leakage is largest, and also
reported at the typical corner. Idle power is the clock trunk, the
free-running branch and leakage. At SS the leakage of an LVT-heavy mix would
use most of the idle allowance, so leakage is held under about 0.9 mW: cells
off the loop with slack are RVT, SLVT stays on the loop, and the flow swaps
cells with slack to RVT after routing. At a quarter of the full issue rate,
empty entries and idle stages don't clock at all, and only entries that hold
a waiting micro-op clock their ready bits and masks.

Size
----

The size counts placed standard cells other than fill, taps and decap. At 48
entries the plan estimates about 7,200 flops (4,600 in entries with their
masks, 1,100 in the age matrix, 1,500 in pipeline, history, ring and BIST),
17,000 cells of comparators, 11,000 of select, 4,000 of tag and payload
multiplexers, the rest in allocation, reservation, cancel and control, and
3,000 to 5,000 hold and scan-shift buffers.

The first synthesis at 48 entries gave 107,884 cells, of which 7,651 flops
(run 001 in runs/). Each entry cost about 1,550 cells, chiefly because every
entry repeated the allocation-time match, and about 10,000 inverters come
from the kit's flops, which have only an inverted output. At 40 entries, with
the allocation decode and mask retirement done once in the array, the design
synthesizes to 75,436 cells with 6,673 flops, and places as 81,959 (run 004).
That is still half again the estimate, with ``ENTRIES`` at its minimum.
The producer rows add 1,600 flops (a row of 40 bits in each entry) and the
allocation compare of every new source with the queued destinations, so
run 016 synthesizes to 91,560 cells with 8,674 flops and places as 102,372,
of which about 10,000 are the buffers of the loop's fanout trees.
