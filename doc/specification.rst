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
most 3% per rail at 1.25 times full-load power. The full-load rate is 2.0
issues a cycle, judged on the testbench run ``workload`` (see Power).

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
     - prepare
     - bind the port, form the new entries' age rows and producer rows,
       match the sources against the older part of the history, pick the
       entries for the write, all into the prepare registers
   * - C2
     - allocate
     - write the entries picked in C1, match the sources against this
       cycle's broadcasts and the two newest cycles of the history, write
       the payload into the bound port's bank, clear the new entries'
       columns in the other rows
   * - C3
     - select
     - wakeup and select in one cycle
   * - C4
     - read
     - read the payload macro and the tags of the granted entry, apply load
       cancels, free the entry
   * - C5
     - payload
     - macro data and tags into the issue register beside the south edge
   * - C6
     - leave
     - the micro-op is on its ``issue_`` port

A micro-op whose sources are ready leaves six cycles after it arrives, which
is the statement of work's limit.

Allocation takes two cycles because one did not fit. On run 024's global
routes nearly every failing endpoint was an allocation write, about 22
cells deep at SS: the port binding into the age rows, the history match
into the ready bits and masks, the producer compare into the producer rows,
and the free list's pick into the select of every field of the written
entry. The prepare stage does this work a cycle early and registers it. What
the write cycle adds is cheap, and it makes the queue behave at its ports
exactly as if the allocation still ran in one cycle on a micro-op that waited
one cycle longer, with a history one cycle deeper:

* the port is bound in C1, so the write cycle forms the age rows from the
  registered port and the valid bits in two gates;
* the producer rows are formed in C1 from the entries valid in C1 and the
  pair written in C1, and the write cycle ANDs them with the valid bits to
  drop the entries freed at the end of C1 (an entry valid in C1 cannot be
  picked for C2, so a bit that survives names the same micro-op). Slot 1's
  bit for slot 0 is added in C2;
* each source registers whether the producer table found a producer and
  that producer's index, since a tag has one producer at a time, and the
  write cycle checks that the producer is still valid;
* the FMA binding uses the count at the start of the write cycle, which the
  prepare stage forms from its own count, the micro-ops written in C1 and
  the entries freed in C1;
* the history holds six cycles. The four oldest as they will be in the write
  cycle are matched in C1, after C1's own cancel, which is the last that can
  remove one of them (a load wake broadcast in cycle t-1 for a micro-op
  dispatched in t has its cancel in t+1). Their masks have retired by the
  write, so C1 registers one ready bit a source without a mask. The two
  newest, which a cancel of the write cycle can still remove, are matched
  in C2 with their masks;
* a core reset drops the micro-ops of the prepare stage as it drops the
  dispatch registers'.

Every entry being written compares its sources with the broadcasts of the
write cycle, so the prepare registers' valid bits, port and source tags
reach every entry's comparators and age row in the same cycle. From the
prepare registers under the north edge they reached the far columns too late
(run 027), so each group loads its own copy of those fields, from the same
inputs on the same clocks. An assertion in each group checks that its copy
equals the prepare registers. The payload, the destination and the other
fields, which the entries only store, still come from the prepare registers.

The price is one cycle of latency and 430 flops (run 026's synthesis:
10,391 against run 024's 9,961), most of them prepare registers, which hold
the payload for the write as well, and 451 um2 of cell area with the sixth
history cycle and its 60 more tag compares. A micro-op also holds its
credit for one more cycle before it takes an entry, so at full load up to
two more credits are in flight and not in the queue.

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
source in slot 1 also with that of slot 0. The compare runs in the producer
table (section "Producer table"), not in the entries. A source that hits sets the
producer's bit in the row and is written ready with no mask, so only the row
decides when it wakes. A tag has one producer at a time (interface document,
section "Wake export"), so no other broadcast could wake such a source. Entry j drives one column to every row, which is low in
the cycle of j's grant. An entry requests in the next cycle only if every bit
of its row meets a low column or belongs to a producer that leaves the read
stage unkilled in this cycle, and a row drops such a bit. The allocation
compare includes producers in the read stage, and the new row drops one that
leaves unkilled in the allocation cycle at once. Such a source is still
written ready by the compare itself, because the producer's broadcast of the
cycle reaches the history only in the next cycle. A killed producer
keeps its bit in the rows, so its consumers wait for its next grant, just as
a cancel clears the ready bits that a cancelled broadcast had set. The row's
clock gate opens at allocation and, while the entry is valid, whenever the
row holds a bit, so an entry that waits on its row alone still sees its
producers' columns and drops their bits. The new row meets the columns
already in its allocation cycle, so a consumer allocated in the grant cycle
of its latency-1 producer requests in the next cycle, one cycle after the
producer's grant.

The loop then runs from the request flops across the array on the request
vector, through each entry's age row into its grant, back across the array on
the grant's column and through the row's AND-OR into the request flop. The
tag read, broadcast drive and compare of the tag form are off it.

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
applied. The cancel register is copied for every reader that sits apart:
each group of entries reads its own copy, as do the ports' kill logic and
the history, and an assertion checks that the groups' copies equal the
load channels' register.

Select takes, for each port, the oldest request among the entries bound to it,
and each entry forms its own grant. Every entry owns an age row of ``ENTRIES``
bits (``older``), whose bit j is set when entry j is older and bound to the
same port. The rows take about 1,600 flops at 40 entries. The array broadcasts
one request vector of ``ENTRIES`` bits to every entry. Bit j of it is entry
j's candidate bit, set when j requests and its port either does not block it
or is guarded. An entry is granted when it is a candidate, is not blocked and
finds no candidate among the set bits of its row. The grant vector is the
producer column vector of the loop, so a grant drives its column without
leaving the entry first. Because a row holds only entries of its own port, one
vector serves all four ports. Under the guard a blocked request stays a
candidate, so the port's oldest request holds back every younger one until it
can go itself.

A new entry is younger than every valid one, and the entry of slot 1 is
younger than that of slot 0. At allocation the new row is written from the
slot's older vector, whose bit j is set when entry j is valid and bound to
the slot's port. The vector is formed in the write cycle from the slot's
port, which the prepare registers hold, so it is two gates from flops. The free list picks only entries that are neither valid nor
being written in the cycle of the pick, so when both slots allocate in one
cycle the slot-0 row has the slot-1 entry's bit clear without a term of its
own, and the slot-1
row also gets the slot-0 entry's bit when both are bound to one port. Every
row that is not written in the cycle clears bit j when entry j is allocated
(the column clear), and the rows written in the cycle skip it, since it would
take the slot-0 bit out of the slot-1 row. A row's clock gate opens at its own
allocation and, while its entry is valid, at every allocation, because any
allocation clears a column. A gate that opened only for an allocated index at
or below the row would miss the clear when a lower entry is reused, and the
stale bit would leave both bits of a pair set. An assertion in the array
checks that of every pair of valid entries on one port exactly one of the two
row bits is set. Both set holds the pair back for good and deadlocks the port,
and both clear grants both, so the port's read would merge two entries.

The rows replace an age matrix that stored each pair once, as the lower
triangle (780 flops at 40). There every row read half of its age bits from
the rows of other entries, and the select wired every entry to every other
across the middle of the die. A full row in each entry stores each pair twice
and keeps the select inside the entry, and the rules above keep the two
copies consistent. The loop still crosses the array twice, on the request
vector to every entry and on the grant's producer column back to every row.

Every source compares against all six tag broadcasts (the four ports'
delayed ones and the two load channels), including the vector-length
sources. A length written by a load,
such as a first-fault load, must wake its users, so a length source needs the
load comparators too. Length tags are 4 bits, so this adds little.

Physical groups
~~~~~~~~~~~~~~~

The entries form four groups of ten by index (``GROUPS`` and
``GROUP_ENTRIES`` in the package), entries 0 to 9 in group 0 and 30 to 39 in
group 3. Each group is one ``cuesta_iq_group`` module
(``u_array.g_group[g].u_group``) and one column of the die, group 0 at the
west. A group holds its ten entries with their allocation decode and compare-tag
choice, and forms for each port the one-hot read of its
own entries:

* the grant fields: class one-hot, occupancy, cancel hit, broadcast-now,
  destination valid, kind and tag, and dependence mask;
* the read fields: bank, source valid bits, and segment, predicate and length
  tags;
* the encoded index of the granted entry;
* the OR of its grants, and the ORs of its standing and of its masked
  requests.

A port grants at most one entry in the whole array, so at most one group's
partial read is not zero, and the array ORs the four partials of each port
before the port schedule and the read stage. An entry's fields thus stop at
its group's OR, and only the partial reads cross to the ports. Synthesis
keeps each group as a module through mapping and names every cell after its
instance path, so that placement finds a group's cells by the prefix
``u_array.g_group[g].u_group``.

These signals still span the array:

* the request vector, and the producer columns with their mask bits and the
  vector of producers that leave the read stage unkilled;
* the cancel and mask-retire bits, and the valid bits to the free list and
  the root gate's enable;
* the producer table's producer vectors and fast-source bits, the entries'
  valid bits to the table, and the allocation's older vectors;
* the six broadcasts;
* the dispatch data, the allocation index and the entries' port codes;
* each port's masks, guard and kill bits;
* the groups' partial reads.

As an example, let entries 5 (group 0) and 21 (group 2) hold permute
micro-ops, and let two permute micro-ops be allocated in one cycle. The free
list gives slot 0 its lowest free entry and slot 1 its highest, so slot 0
takes entry 2 (group 0) and slot 1 entry 38 (group 3). Groups 0 and 2 set
bits 5 and 21 of both older vectors, and bits 2 and 38 stay clear because
those entries are not valid yet. The rows then change as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - row
     - in the allocation cycle
     - bits 2, 5, 21 and 38 afterwards
   * - 2 (slot 0)
     - written from slot 0's older vector, column clear skipped
     - 5 and 21 set
   * - 38 (slot 1)
     - written from slot 1's older vector with the slot-0 bit added, column
       clear skipped
     - 2, 5 and 21 set
   * - 5 and 21
     - columns 2 and 38 cleared
     - 2 and 38 clear

Entry 38 is the youngest, and every pair has exactly one bit set: (2, 5) and
(2, 21) in row 2, (2, 38), (5, 38) and (21, 38) in row 38. Had row 38 taken
the column clear of entry 2, the pair (2, 38) would have no bit set and both
entries could be granted together. The rows of valid entries on the other
ports clear columns 2 and 38 as well, since either entry may have left a bit
there from an earlier micro-op on their port, and that bit would now hold
them back behind a permute candidate.

Producer table
~~~~~~~~~~~~~~

The producer table (``u_array.u_producer_table``, module
``cuesta_iq_producer_table``) forms the allocation compare of each new
source with the queued latency-1 producers, in the prepare cycle. For every
entry it holds a copy of what that compare reads: whether the entry
broadcasts in its grant cycle, and its destination's kind and tag, 11 flops
behind one clock gate per entry. The copy is written by the same allocation
as the entry, and the entry's valid bit, which the table takes from the
groups, qualifies it, so the table needs no reset and no clear. The table
compares the two slots' sources with all 40 copies. The pair written in the
prepare cycle is not valid yet and its copies are being written, so the
sources are also compared with that pair's destinations, taken from the
prepare registers, and a hit goes to the pair's entry index. For example,
with a latency-1 producer P dispatched in cycle 9 and its consumer C in 10,
C is prepared in 11 while P is written, and only this forwarded compare
puts P's bit into C's row.

The table registers each slot's producer vector and, for each source,
whether it found a producer and that producer's index (a tag has one
producer at a time, and an assertion checks that a source hits at most
one). In the write cycle the vectors are ANDed with the entries' valid
bits, which drops a producer freed at the end of the prepare cycle, and a
source's fast-source bit is its hit where its producer is still valid.
Slot 1's vector also takes slot 0's entry when slot 0 is its producer. That
pair compare runs in the prepare stage on the dispatch registers. The
results are not qualified by the slot's valid bit, since only an allocating
entry takes them.

The table reads the sources straight from the dispatch registers. Before
allocation took two cycles it read a copy of its own, because the main
registers' tags also ran to every entry's compare. The entries now take
their tags from the prepare registers, so the dispatch registers' nets stay
under the north edge. Left to itself, global placement puts most of the
table in the strip over the macro band (run 024: 4,607 of its 6,194 cells
below y = 45 um; run 026 the whole larger table), since its outputs to
every entry hold it as much as its inputs do, and there only M5 to M7 pass
over the macros. A region holds it to the north strip under the dispatch
registers (section "Floorplan"). In run 025 that region moved the
congestion from the band to the keep-out. With the ring round the keep-out
narrowed to 8 um and the request cancel copies in their columns (run 027),
the band lost about 1,000 congested gcells against run 026 and the
keep-out kept about run 024's share.

The compare was first formed in the groups, each entry against every
incoming source, so the source tags crossed the die to all four columns,
each group ORed its hits and the array ORed the groups before the result
crossed back to the entry being written. That was the worst path after
placement and after the tree in runs 019 to 021 (run 021 in the run
record of runs 020 and 021: -116.4 ps after the tree, the allocation
compare). In the table the compare and its OR lie together, and the
result crosses to the entries once. After placement in run 024 the worst
path is the select loop again (-47.1 ps), and none of the five worst paths
of the placement report starts at a dispatch register. The array checks the table with assertions: the copy equals
the entry's broadcast flag while the entry is valid (and its kind and tag
where the flag is set), and the table's producer vectors and fast-source
bits equal a compare formed from the entries' own fields. The behaviour at
the ports is unchanged cycle for cycle.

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
written into its entry in the six cycles after the broadcast was sent
before rename saw the wake, so the queue keeps the broadcasts of the last
six cycles, with their masks and cancels, and matches every allocated
source against them as well as against the current cycle's broadcasts. For
example, a broadcast in cycle 10 is on ``wake_`` in 13 and in rename's
ready bits for micro-ops sent in 15. A micro-op sent in 14 is written in 16,
when cycle 10 is the oldest of the six. The prepare stage matches the
four oldest of them, and the write cycle the two newest (section
"Pipeline").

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
* the root gate, which feeds everything else that is gated. Its enable is
  taken from flop outputs only. The terms of the gated units (any valid
  entry, the prepare stage and the other pipeline stages, history,
  delay-line or occupancy state, credits still owed), the resets and a running BIST are ORed into one register on the
  free-running clock, which opens the gate a cycle after them. The terms held
  on the free-running clock (registered dispatch valid, a valid load
  register, a BIST start and a configuration transfer in progress) enable it
  directly, because only they can end an idle spell: a clocked queue with
  none of the terms set stays idle. An assertion checks in every cycle
  outside reset that the gate is open whenever any term is set;
* the free-running branch: the load input registers (a wake that arrives while
  the queue is empty must still reach the history), the dispatch valid flops,
  the synchronizers and the reset synchronizers.

Below the root gate, leaf gates serve each entry's fields (opened at
allocation), each entry's ready bits and masks (opened only while the entry
waits or carries a live mask), each entry's age row, each pipeline stage, the
history and each port's schedule. A gate is clocked ahead of the flops it
feeds by the insertion delay below it (about 420 ps for the root gate and
240 ps for the history's at SS, run 015), so the root gate's enable comes
from the one register beside it and the few free-running terms, and the history's gate opens
on any standing request or delayed broadcast due, a superset of the ports'
broadcasts that does not wait for the grant. The clock tree balances the three branches
so that every port register lies within signoff's port-skew window (30 ps of
the mean on ASAP7).

The clock tree is built from ``clk`` to every register, clock gate and
payload macro pin with BUFx12f buffers, with clock wires estimated on M5.
The tree builder's own delay buffers, which balanced the gated branches from
its estimate and left some leaf gates 40 to 80 ps late (run 016), are then
taken out. The flow instead measures every branch at SS and pads it in
front of its highest buffer or clock gate until its latest register reaches
the latest register arrival of the whole tree, so a gate and its flops move
together and no gate is clocked early against flops other than its own. The
pads (BUFx4f and BUFx12f) scale from SS to FF as the tree's buffers do, so a
branch balanced at SS stays balanced at FF. The free-running branch, the
dispatch gate's branch and the root gate's branch meet the same target.
Before the padding, a register whose clock pin sees more than 45 ps of slew
at SS (the builder sometimes leaves one 100 um from its leaf buffer) gets a
tree buffer of its own beside it, and the other registers of that leaf move
behind one buffer at their centre, so that every branch of the leaf can be
padded.

Each leaf gate keeps the lead that its own subtree gives it, about 90 to
145 ps at SS, and the root gate about 400 ps. Run 019 showed what that lead
costs: the enable, formed from flops across the die and from the core reset
behind the queue reset's buffer tree, missed setup at the gate by 238 ps
after the clock tree, which is why its wide terms are registered. The payload macros'
clock pins are clocked 10 ps after the registers, so their inputs take
their hold from the registers that feed them. The loop's registers (the
entries' standing and exposed flops and producer rows, and the port
schedules' registers) are allowed 20 ps of skew, the timing budget's
figure, which ``scripts/clock_skew.tcl`` measures. A hold miss left after
balancing gets delay cells only where the path keeps at least 50 ps of
setup slack at SS.

The kit has no scan flop with an asynchronous reset, so every flop that holds
control state takes its domain's synchronized reset synchronously. Pure data
flops that a valid bit qualifies (dispatch data, history tags, issue payload)
have no reset, and neither do the entries' age rows and fields, nor the
producer table's copies, which the entry's valid bit qualifies and
allocation writes whole. Scan shift loads all of these with the chain's
data, so a core reset must follow a scan test before dispatch resumes. Only the two flops of each reset
synchronizer are asynchronous, and ``test_mode`` bypasses them. There are
three synchronizers: ``rst_n`` on ``clk``, ``ring_rst_n`` on ``ring_clk``, and
the ring's synchronized reset once more on ``clk``, which resets the BIST
controller and the core's end of the configuration handshake. The clk side
leaves reset after the ring side, because the ring clears ``bist_start`` only
on a ``ring_clk`` edge, and a controller released first would take the old
value as a new start. The gated flops take
a reset from the second clock edge after it is asserted, once the root gate's
register has opened the gate. Every synchronizer holds its reset for at least
two edges after release, so even a reset pulse shorter than a cycle reaches
them.

The configuration ring is a 16-bit shift register on ``ring_clk``. Its
writable fields cross into ``clk`` by a four-phase request and acknowledge
that idles low at both ends, and every reset ends with one transfer, so the
two sides agree after a reset of either domain alone. The core's end of the
handshake takes the ring's reset and keeps running through a core reset.
When a core reset ends, the core raises a fetch request, a level that it
holds until it takes a transfer, and the ring starts a transfer whenever the
synchronized request is high and no transfer is running. A toggle would not
do here, because two core resets less than a ``ring_clk`` period apart
would flip it twice between two samples. The core takes only a transfer
whose request it first sees in the fourth cycle out of reset or later. The
request's first synchronizer flop may resolve a cycle late, so such a
request was raised after the reset ended (by at least one ``clk`` cycle)
and its fields include every update made during the reset. An earlier
request is acknowledged and dropped, and the fetch request, still high,
brings the next transfer. The request falls with the acknowledge of the
transfer that the core takes, so the ring sees it low before the
acknowledge returns low and sends no second transfer.

A rise of ``bist_start`` flips a start toggle, which the BIST controller
synchronizes and returns through a second synchronizer. BIST status crosses
through two-flop synchronizers, while the failing macro and address cross
without one. The controller clears those fields when it takes a start, so
the ring reports no result from its own rise of ``bist_start`` until the
returned toggle has arrived and passed one more flop, by which time every
status synchronizer shows the edge on which the start was taken.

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
after placement, within 10 flops of each other. Each chain takes a horizontal
strip of the die and visits its flops one clock gate at a time, because a hop
between two gates' branches shares no clock path below the root, and the
derate on both branches then costs hold at FF (2,017 of run 019's 3,544 such
hops failed, against 14 of 5,883 hops under one gate). Within a strip the
nearest gate's flops come next, and a hop longer than 10 um is driven by a
buffer beside the flop before it, so that the scan wire does not load that
flop's functional output. A chain that crosses from
``ring_clk`` to ``clk`` does so through a lockup latch. ``test_mode`` makes the
resets controllable from their ports, and ``scan_en`` holds every clock gate
open.

Floorplan
---------

The die is a 1.6:1 rectangle, wide side north and south, and the core lies
a margin m of eight rows (2.16 um) inside every edge. Utilization is the
synthesized standard-cell area plus the macro area, over the core area less
the keep-out, at 46%. The core area and the die height H are therefore::

   A_core = (A_cells + A_macros) / 0.46 + A_keepout
   (1.6 H - 2 m) (H - 2 m) = A_core

and the core is then rounded to whole rows and sites. The floorplan script
sums A_cells over the netlist it reads, so every synthesis sets its own
outline. Run 016's netlist has 11,724.3 um2 of cells (its
``reports/floorplan.txt``), the eight macros take 1,872.6 um2 and the
keep-out 484 um2, so its core needs 30,042 um2 and its die is 224.86 x
140.67 um (1.598:1, 31,630 um2) at 45.96%. The revised array synthesizes to
12,220.1 um2 of cells (run 019), so its die is 228.74 x 143.10 um (1.598:1,
32,733 um2) at 45.96%. The die limit of 33,000 um2 allows about
12,350 um2 of synthesized cells by the same formula. Runs 022 to 024 kept
the largest die under that limit and ran at a higher utilization (run 024:
12,479.9 um2 of cells, 230.15 x 143.37 um, 32,996 um2 at 46.42%). The
two-cycle allocation brings the cells to 12,931.2 um2 (run 026), which
would start at 48% on that die, so the outline follows 46% again: 234.25 x
146.34 um (34,281 um2, 1.601:1) at 46.02%. The groups' copies of the
prepare fields and the mask cancel bring the cells to 13,097.5 um2 (run
028) and the die to 235.49 x 147.15 um (34,653 um2, 1.600:1) at 46.01%.
The die area over the limit is a listed miss.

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
     - dispatch input registers, producer table, free list, credit and wake
       outputs, history, root gate at the ``clk`` pin
   * - middle
     - the entries, as four group columns (below); the drivers of the
       broadcasts and partial reads beside the keep-out, since only M7
       crosses it
   * - east
     - load input registers, which drive the load broadcasts west across the
       array
   * - west
     - ring, BIST controller (its per-pair interfaces just north of the macro
       band), scan ports
   * - keep-out
     - 22 x 22 um for the core's thermal sensor and process monitor, centred
       40% of the die width in from the die's west edge and 55% of the die
       height up from its south edge, not measured from the core's corner; a
       hard placement blockage and a routing blockage on M1 to M6

The channel in each pair is about 20 to 24 um wide. It carries 2 x 143 macro
pins (64 data in, 64 data out, two addresses and the enables on each macro,
less the tied mask), the port's issue register (some 170 flops) and the hold
buffers that the macro inputs need (the pins want about 50 ps of hold at every
corner). Gaps under 14 um beside a macro get no tap and are blocked.

Only M7 crosses the keep-out, and M7 runs north and south, so every
horizontal wire that meets the keep-out's rows has to go round it. Global
placement therefore holds the cells in an 8 um ring around the keep-out to
40% and spreads the rest at a 60% target, which leaves tracks for that
detour. The ring was 10 um until run 026. The placer charges the ring's
whole area to every region as fixed area, and with the two-cycle
allocation's cells the columns and the table's strip no longer fit beside
a 10 um ring. In run 010 the two together, at a 55% target, took a third off the
global router's overflow for about 55 ps of the loop.

During global placement each group's cells are held by a region to its
column of the middle, group 0 at the west. The columns span the middle from
a strip over the macro band to a strip under the north edge, and their
widths are set so that each column's free area follows its group's cell
area, with the keep-out and its low-density ring counted against the column
that holds them. The global placer keeps cells of no region out of every
region, so the rest of the logic (the port schedules, history, load
registers, ring, allocation and dispatch registers) goes into the two strips
and the macro band's channels. The request cancel copies, each serving a
few entries of one group, and the mask cancel copies, one for each group,
join that group's region (found by following their outputs to the group's
cells), since in the north strip they sat up to 94 um from their entries
(run 026). Over a macro only M6 runs east and west, so
the logic that serves every pair must not sit in the band. Run 019's strips
of 4 um each left the history and the port schedules in the band's gaps,
where the nets that cross the two middle macros overflowed by 1,250. The
strip over the band is therefore 8 um.
A 12 um strip, which halved those crossings in a trial, stalled global
placement with the pins in data-flow order. The strip under the north edge
is 4 um deeper than the producer table's cell area needs at the 60%
target across the core's width. With 4 um alone (run 022) the table went to
the strip over the band, 110 um from the dispatch registers whose tags it
compares. With the deeper strip it went there again, both with the tags
taken from the main dispatch registers (run 023) and with its own source
registers (run 024), and run 026's larger table filled the strip over the
band. Since run 027 the table has a region of its own under the 4 um. The
global placer charges every blockage to every region (below), so the strip
takes the ring's area on top of the table's at 60% and is 14.6 um deep,
and the global placer steps at a bound of 1.0 (``-max_phi_coef``), without
which this placement diverged.
In run 020 the groups take 2,639 to 2,642 um2 each and the rest 1,788 um2,
and the columns are 53.9, 63.1 (with the keep-out), 53.9 and 53.7 um wide
and 98.6 um tall. Note that the global placer charges every blockage to
every region's fixed area, so the ring and the band's gap blockages raise
each column's own target above the 60% set for the die. The
regions are lifted before legalization, as the ring is, so the placement
stage's buffers and the clock tree are placed where their nets lie.

Signals route on M1 to M7; M8 and M9 carry power alone. The global router
takes the worst tenth of the nets by slack first and gives them layers by
their resistance, since the request vector and the grant columns span the
die and lose hundreds of picoseconds on M2 and M3 (run 017). The grid has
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

SLVT is limited to 25% of instances, about 25,000 cells at the placed size.
The compare and producer-row logic alone is some 28,000 cells, so the loop
cannot be SLVT throughout. The flow synthesizes with LVT and RVT and lets timing repair use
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

The six broadcast tag buses reach the comparators of every entry, so two
rules keep them still. A tag bus holds its last value while its channel or
port is idle, and only the kind bits say that nothing is broadcast, so a
lone broadcast toggles each bus bit once instead of twice. Each group also
holds its copy of the tags and kinds at zero while none of its entries can
take a wake. The group is awake while one of its entries waits or carries a
mask, while it is allocated into (a registered term from the free list's
picks and the dispatch valid bits, since the root gate may be closed the
cycle before), and for 32 cycles after the last of these, so that the held
tags do not toggle on every short idle spell. At a quarter of the full rate
the free list fills the outer groups first, and the two middle groups
sleep for nearly the whole run (2,512 of 2,547 cycles in ``quarter`` on the
RTL). The isolation is one AND gate on the tag path to the comparators.

In the full-load run ``workload``, rename offers a micro-op in each dispatch
slot in every cycle in which it holds a credit. Half the micro-ops are FMA,
20% permute and 30% integer. An FMA takes 4 cycles in 60% of cases and
otherwise 2 or 3, a permute 1 to 3, and an integer micro-op 1 (70%) or 2, and
2% of all micro-ops take any latency from 1 to 4. One micro-op in 100 is
unpipelined, with an occupancy of 1 to 12 cycles. A micro-op has a
destination in 85% of cases and its three segment sources in 90%, 65% and
40%, a predicate in 35% and a vector-length source in 25%. A source reads
one of the 12 most recent destinations of its kind with a chance of 35% (the
dependence setting) and any live tag otherwise. The load unit starts a load
in 40% of cycles, whose wake comes 1 to 10 cycles later and misses in 5% of
cases. The refill then wakes 4 to 16 cycles after the missed wake and misses
again in 8% of cases. Rename's ready table takes a wake two cycles after it
leaves ``wake_``. The run warms up for 300 cycles and measures the rate over
the next 3,000, extended until the queue holds no more micro-ops than at the
start of the window.

The quarter-rate workload is the testbench run ``quarter_mix``. Rename offers
a micro-op in each dispatch slot in 25% of cycles, with the dependence (35%)
and miss (5%) settings of the full-load run ``workload``, and the load unit
draws a load with a chance of 56 in 1,000 for each micro-op that rename
generates. A core that issues at a quarter of its rate also issues about a
quarter of its loads, so the loads have to follow the micro-ops and not the
cycles. The older run ``quarter`` draws a load in 15% of cycles whatever the
dispatch rate, which gives six to seven times the full-load share of loads per
micro-op, and every load broadcast reaches the comparators of every entry.
``quarter`` stays as a load-heavy case and its ratio is reported beside that
of ``quarter_mix``, but the 45% limit applies to ``quarter_mix``.

The testbench prints the rates of each of these runs over its measurement
window, which for the quarter-rate runs is the 2,000 cycles after a 300-cycle
warm-up, as in the power runs. Run one at a time on the RTL with seed 1 they
are:

===============  ==============  =======================  =======================
Run              Issues a cycle  Load wakes per micro-op  Load broadcasts a cycle
===============  ==============  =======================  =======================
``workload``     1.996           0.048                    0.095
``quarter``      0.503           0.326                    0.165
``quarter_mix``  0.499           0.050                    0.025
===============  ==============  =======================  =======================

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

The plan expected the age rows, with their output inverters and next-state
gates, to cost about 3,000 cells more than the triangle. The revised array
synthesizes to 97,658 cells with 9,442 flops (run 019), 6,098 cells and 768
flops more than run 016, for 4% more cell area. The groups hold 81,067 of
those cells after the synthesis buffers are removed.
The producer table adds 440 flops of copies, 40 clock gates and 78 flops
of source registers, and takes the comparators from the groups, so run 024
synthesizes to 99,016 cells with 9,961 flops and 12,479.9 um2 of cells,
247 um2 more than run 020. The two-cycle allocation's prepare registers,
the sixth history cycle and its compares bring run 026 to 102,788 cells
with 10,391 flops and 12,931.2 um2 of cells, after the table's source copy
was dropped again. The groups' copies of the prepare fields (84 flops a group) and the
four mask cancel copies bring run 028 to 103,394 cells with 10,751 flops
and 13,097.5 um2.
