Cuesta-IQ interface
===================

Cuesta-IQ holds up to ``ENTRIES`` vector micro-ops (40 in this build) from
rename, wakes them from six result-tag broadcasts and issues up to four a
cycle, one on each port. This document gives everything that is visible at
the ports and in the configuration ring, cycle by cycle, so that the block can
be verified from it alone. Cycle numbers below count rising edges of ``clk``.
A value "on a port in cycle t" is sampled by the rising edge that ends cycle t,
and an output "in cycle t" is valid from shortly after the edge that starts
cycle t.

Ports
-----

Every port is synchronous to ``clk`` except the west-edge ring and test ports.
The ``issue_`` fields other than ``issue_valid`` are defined only in a cycle
with the port's ``issue_valid`` high, and ``wake_kind`` and ``wake_tag`` only
with their ``wake_valid`` bit high.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``dispatch_valid``
     - in
     - 2
     - slot b carries a micro-op
   * - ``dispatch_uop``
     - in
     - 254
     - slot b in bits ``[127*b+126 : 127*b]``, fields below
   * - ``credit_ready``
     - in
     - 1
     - rename is out of reset and counts credits
   * - ``credit_count``
     - out
     - 3
     - credits (free entries) returned this cycle, 0 to 7
   * - ``wake_valid``
     - out
     - 6
     - final broadcast i is valid
   * - ``wake_kind``
     - out
     - 12
     - kind of broadcast i in bits ``[2i+1:2i]``
   * - ``wake_tag``
     - out
     - 48
     - tag of broadcast i in bits ``[8i+7:8i]``
   * - ``issue_valid``
     - out
     - 4
     - port p issues a micro-op
   * - ``issue_seg_valid``
     - out
     - 12
     - segment source s of port p valid, bit ``3p+s``
   * - ``issue_seg_tag``
     - out
     - 96
     - segment source s of port p, bits ``[24p+8s+7 : 24p+8s]``
   * - ``issue_pred_valid``
     - out
     - 4
     - predicate source of port p valid
   * - ``issue_pred_tag``
     - out
     - 24
     - predicate source of port p, bits ``[6p+5:6p]``
   * - ``issue_vl_valid``
     - out
     - 4
     - vector-length source of port p valid
   * - ``issue_vl_tag``
     - out
     - 16
     - vector-length source of port p, bits ``[4p+3:4p]``
   * - ``issue_dest_valid``
     - out
     - 4
     - port p's micro-op writes a result
   * - ``issue_dest_kind``
     - out
     - 8
     - destination kind of port p, bits ``[2p+1:2p]``
   * - ``issue_dest_tag``
     - out
     - 32
     - destination tag of port p, bits ``[8p+7:8p]``
   * - ``issue_payload``
     - out
     - 256
     - payload of port p, bits ``[64p+63:64p]``
   * - ``load_wake_valid``
     - in
     - 2
     - load channel c returns a result
   * - ``load_wake_kind``
     - in
     - 4
     - kind on channel c, bits ``[2c+1:2c]``
   * - ``load_wake_tag``
     - in
     - 16
     - tag on channel c, bits ``[8c+7:8c]``
   * - ``load_cancel``
     - in
     - 2
     - the wake on channel c two cycles earlier missed
   * - ``ring_clk``
     - in
     - 1
     - configuration ring clock, 5 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, active low, asynchronous assertion
   * - ``ring_in``
     - in
     - 1
     - serial data into the ring
   * - ``ring_shift``
     - in
     - 1
     - shift the ring by one bit
   * - ``ring_update``
     - in
     - 1
     - apply the shifted fields and capture status
   * - ``ring_out``
     - out
     - 1
     - serial data out of the ring
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - resets from their ports, clock gates under ``scan_en``
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

Ports p are numbered 0 FMA0, 1 FMA1, 2 permute, 3 integer-vector. Broadcasts
i are numbered 0 to 3 for the ports in the same order, 4 for load channel 0
and 5 for load channel 1. Kinds are 0 vector segment, 1 predicate, 2 vector
length; kind 3 is never sent. A predicate tag uses bits 5:0 of an 8-bit tag
field and a length tag bits 3:0; the upper bits are sent as zero and are not
compared.

Micro-op fields
~~~~~~~~~~~~~~~

Each dispatch slot carries 127 bits; with its valid bit that is 128 bits a
slot.

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - field
     - bits
     - meaning
   * - payload
     - 63:0
     - opcode, immediates and element size, kept in the payload store
   * - dest tag
     - 71:64
     - destination tag
   * - dest kind
     - 73:72
     - destination kind
   * - dest valid
     - 74
     - the micro-op writes a result that is broadcast
   * - vl tag
     - 78:75
     - vector-length source tag
   * - vl ready
     - 79
     - rename's ready bit for it
   * - vl valid
     - 80
     - the micro-op reads a vector length
   * - pred tag
     - 86:81
     - predicate source tag
   * - pred ready
     - 87
     - rename's ready bit
   * - pred valid
     - 88
     - the micro-op reads a predicate
   * - seg s tag
     - 96+10s:89+10s
     - segment source s (s = 0, 1, 2)
   * - seg s ready
     - 97+10s
     - rename's ready bit
   * - seg s valid
     - 98+10s
     - the micro-op reads segment source s
   * - latency
     - 120:119
     - result latency minus one (1 to 4 cycles)
   * - occupancy
     - 124:121
     - 0 for a pipelined micro-op, else the cycles it holds its port (1 to 15)
   * - class
     - 126:125
     - 0 FMA, 1 permute, 2 integer-vector; 3 is never sent

A source whose valid bit is 0 is treated as ready. The latency field is
ignored when occupancy is not zero.

Normal operation
----------------

Credits
~~~~~~~

Credits count free entries. The queue owes rename ``ENTRIES`` credits in
the first cycle out of reset, and one more for every entry freed after that.
In a cycle t out of reset, when ``credit_ready`` was high in cycle t-1 and
cycle t-1 was out of reset too, ``credit_count`` returns the smaller of the
credits owed at the start of cycle t and 7. Otherwise ``credit_count`` is 0
and the credits are held. The owed count at the start of cycle t+1 is that of
cycle t, less the credits returned in t, plus the entries freed in t. Rename must send no more micro-ops than it holds credits for; a
micro-op sent without a credit is a protocol error, and the outcome is
undefined. Rename may spend a credit in the cycle in which ``credit_count``
returns it. It may also hold ``credit_ready`` low out of reset, and the
credits then stay owed.

Rename drives ``credit_ready`` low while it is itself in reset and high from
its first cycle out of reset. Two synchronizers that release one reset can
resolve it a cycle apart, and this rule keeps the initial credits from being
sent before rename can count them.

Dispatch
~~~~~~~~

A micro-op on slot b in cycle t (C0) is captured at the north edge, is
prepared in cycle t+1 (C1), and in cycle t+2 (C2) it is allocated an entry
and bound to a port:

* class 1 to port 2 and class 2 to port 3;
* with the FMA binding mode at 0 (reset value), a single FMA micro-op goes to
  the FMA port with fewer micro-ops in the queue at the start of cycle t+2,
  FMA0 on a tie. With two FMA micro-ops in one cycle, slot 0 goes to that
  port and slot 1 to the other one;
* with the FMA binding mode at 1, an FMA micro-op in slot b goes to FMA port b.

The binding mode is the one in force in cycle t+1, when the port is chosen.

"In the queue" counts entries bound to the port from their allocation until
they are freed. When both slots are valid, slot 0 is older than slot 1. Either
slot may be valid alone.

Each source's ready bit at allocation is the OR of rename's ready bit and a
match against the broadcasts of cycles t+2 (the current cycle) back to t-4
(the broadcast history), under the cancel rules below.

Wakeup and select
~~~~~~~~~~~~~~~~~

An entry allocated in cycle a requests its port from cycle a+1 when every
valid source is ready and none of its ready bits depends on a load that is
cancelled in that cycle (see below). In each cycle, each port grants its oldest request that
is not masked (see reservations). A micro-op granted in cycle g is in the read
stage in g+1, in the payload stage in g+2 and on its ``issue_`` port in cycle
g+3, unless it is killed in the read stage. An entry does not request while
its micro-op is in the read stage, and it is freed at the end of the read
stage when not killed. A micro-op whose sources are ready at dispatch in cycle
t is granted in t+3 at the earliest and leaves in t+6.

A granted micro-op with a destination broadcasts its destination (kind and
tag) on its port's broadcast in cycle g+L-1, where L is its latency, or in
cycle g+O when its occupancy O is not zero. A broadcast in cycle b sets the
matching ready bits at the end of cycle b, so a dependent micro-op requests in
b+1. A dependent of a single-cycle micro-op granted in g is therefore granted
in g+1 at the earliest and leaves the cycle after its producer.

Every source compares against all six broadcasts: kind and tag must both
match.

Reservations, occupancy and the guard
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port broadcasts at most one tag a cycle. In cycle t a request is masked
when:

* its port is occupied, that is t lies in ``g+1 .. g+O`` of an unpipelined
  micro-op granted on that port in g (its broadcast cycle g+O is included);
* it is pipelined with latency L, and an earlier grant on the port already
  broadcasts in cycle t+L-1;
* it is unpipelined, and any earlier grant on the port still has its
  broadcast to come in cycle t or later.

A grant without a destination still takes its broadcast cycle and its
occupancy.

Each port counts the consecutive cycles in which at least one of its
requests is masked and not granted; a cycle without one sets the count to 0.
A request masked by a cancel (see below) is no request, so the guard neither
counts nor picks it. When the count reaches four, the port's guard is set at
the end of that cycle. While the guard is set, the port picks the oldest ready
request whether it is masked or not, grants it only when it is not masked,
and grants nothing else. The guard and the count clear at the end of a cycle
with a grant on that port while the guard is set. Because no grant is made
while the guard waits, the reservation drains within four cycles and the
oldest request leaves.

Load wakes and cancels
~~~~~~~~~~~~~~~~~~~~~~

A load wake on channel c in cycle t is broadcast as broadcast 4+c in cycle
t+1. A ``load_cancel[c]`` in cycle t+2 says that the wake of cycle t missed.
Everything that the wake made ready in the meantime is undone in cycle t+3 (the
cancel cycle of the broadcast of t+1):

* every ready bit set by that broadcast, directly or through the broadcasts of
  micro-ops that were granted on it, is cleared at the end of t+3;
* a request that depends on it is masked in t+3;
* a micro-op that depends on it and is in the read stage in t+3 is killed: it
  does not issue, its entry stays valid and is not freed, and its pending
  broadcast and occupancy are removed;
* a pending broadcast that depends on it is removed, and one that was due in
  t+3 is not made.

Masks, reservations and occupancy in t+3 are those at the start of t+3. The
broadcast cycles and occupancy of removed micro-ops are free from t+4.

Dependence is tracked with a load-dependence mask on every ready bit, granted
micro-op and pending broadcast. A mask bit names a channel and the cycle of the
load broadcast. It retires at the end of the load's cancel cycle, so a micro-op
that reaches the read stage after that cycle can no longer be killed by it.

When a cancel and a set meet on one ready bit in one cycle, the clear wins
only over a set from a broadcast that itself depends on the cancelled load
(such a broadcast sets nothing). A set from any other broadcast, such as a
second wake of the same tag, wins and replaces the mask. When several
broadcasts of one cycle set one ready bit, its mask is the OR of theirs.

The match at allocation gives the ready bit that the source would have had if
the entry had been in the queue during the six cycles before: the mask is
that of the most recent cycle with a matching broadcast that was not removed
by a cancel, and the same-cycle and cancel rules above apply. A source that
rename marks ready is ready with no dependence.

A killed micro-op requests again once its sources are ready again, normally
after the load's next wake.

With load speculation disabled (ring field ``spec_disable``), a load wake on
channel c in cycle t is broadcast in cycle t+3 only if no cancel came in t+2,
and it carries no dependence. A channel broadcasts one wake a cycle, so when
``spec_disable`` returns to 0, a wake of cycle t is still held back when the
wake of cycle t-2 on its channel was held back, cancelled or not. Speculation
therefore resumes on a channel only at a wake with no held wake two cycles
before it.

Wake export
~~~~~~~~~~~

Every broadcast of cycle b that is not removed by a cancel appears on
``wake_valid``, ``wake_kind`` and ``wake_tag`` in cycle b+3, in the same
position i. A port's broadcast appears only if its micro-op left the read stage
unkilled; a load wake appears only if its cancel cycle passed without a
cancel. Rename updates its ready table from ``wake_`` and must reflect a wake of
cycle w in the ready bits of micro-ops that it sends in cycle w+2 or later.
The queue matches every allocated source against the broadcasts of the current
cycle and of the six cycles before it, so no wake is missed in between.

Rename may give a tag to a new producer only once the previous producer's
wake has left ``wake_`` two cycles before, that is five cycles after its last
broadcast. A consumer of the new producer sent earlier could match the old
broadcast in the history and issue too soon. Every micro-op that reads the
old value must also have left its ``issue_`` port by then, as it has when
rename frees a register at the commit of the micro-op that overwrites it.
The queue wakes the consumers of a latency-1 producer through stored
dependences rather than through its tag, so it relies on one producer of a
tag in the queue at a time.

A micro-op that is killed again and again keeps its age, so it wins its port
on each replay, and a younger ready micro-op on that port waits up to two
cycles for each consecutive miss. The guard does not count these cycles; the
wait is bounded by the load unit's misses.

Payload store
~~~~~~~~~~~~~

The 64-bit payload is written in the allocation cycle into the bound port's
copy, bank b for dispatch slot b, at the entry's address, and read in the
read stage. Both macro enables of a bank are low in every cycle without a
write or a read of that bank.

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two micro-ops in one cycle
     - slot 0 is older; each takes its own entry and its own bank
   * - two FMA micro-ops in one cycle
     - always bound to different FMA ports
   * - dispatch and free of one entry in one cycle
     - cannot happen: a freed entry is picked by the free list one cycle
       later and allocated one cycle after that
   * - several requests on one port
     - the oldest unmasked one wins
   * - two grants that would broadcast on one port in one cycle
     - the younger request is masked; the guard bounds its wait
   * - a wake and a cancel of one tag in one cycle, from different
       broadcasts
     - the wake sets the ready bit and replaces its mask
   * - a cancel and the refill of the same tag in one cycle
     - the refill wins
   * - a source that matches a broadcast of the last six cycles
     - ready at allocation, with the broadcast's mask if its shadow is open
   * - a source that matches a broadcast cancelled in the allocation cycle
     - not ready
   * - a source that matches both a cancelled broadcast and another one
     - ready, with the other broadcast's mask
   * - frees of up to four entries and the initial credits in one cycle
     - all are owed; at most 7 are returned a cycle
   * - BIST and functional access to a macro
     - cannot meet: BIST runs only while the queue is held in reset

Configuration ring
------------------

The ring is a 16-bit shift register on ``ring_clk``. In a cycle with
``ring_shift`` high, bit 15 takes ``ring_in``, every bit k takes bit k+1, and
``ring_out`` shows bit 0 before the shift. ``ring_out`` is always bit 0. In a
cycle with ``ring_update`` high (and ``ring_shift`` low), the writable fields
are copied from the shift register into the configuration, and the status
fields are copied from the BIST controller into the shift register, so the
next shifts read them out. ``ring_shift`` and ``ring_update`` are never high
together; the outcome of both is that of a shift alone.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - ``spec_disable``
     - 0
     - write: broadcast load wakes only once they are final
   * - 1
     - ``fma_bind``
     - 0
     - write: FMA binding mode
   * - 2
     - ``bist_start``
     - 0
     - write: a rise starts BIST
   * - 3
     - ``bist_done``
     - 0
     - status: the last BIST run finished
   * - 4
     - ``bist_fail``
     - 0
     - status: the last BIST run found a fault
   * - 5
     - ``bist_refused``
     - 0
     - status: the last start came while the queue was out of reset
   * - 8:6
     - ``bist_macro``
     - 0
     - status: first failing macro, 2p+b for port p and bank b, and 0 while
       ``bist_fail`` is 0
   * - 14:9
     - ``bist_addr``
     - 0
     - status: first failing address in that macro, and 0 while
       ``bist_fail`` is 0
   * - 15
     - ``bist_busy``
     - 0
     - status: BIST runs

Written fields read back the values last applied. ``spec_disable`` and
``fma_bind`` cross into the core clock by a four-phase request and
acknowledge that idles low at both ends. A transfer starts after every
update, after the end of a ring reset (with the reset values) and after the
end of a core reset, when the queue fetches the fields that the ring holds
by then. The queue asks for that fetch with a level that it holds until a
transfer arrives, so core resets that come close together still end with
one. A new field value takes effect in the core within about six
``ring_clk`` cycles plus four ``clk`` cycles of the update, and the fetch
after a core reset completes within the same bound, counted from the first
cycle out of reset. An update during a transfer is sent once that transfer
ends, and the bound then counts from that end.

The ring starts a transfer on the first ``ring_clk`` edge after the update
that needs it, or after the queue's fetch request has passed the ring's
synchronizer, once no other transfer is running. The core drops a transfer
that started before its reset ended, so it never takes a field value that
an update during the reset replaced. Because the transfer's request crosses
through a synchronizer, one that starts in the first ``clk`` cycle out of
reset cannot always be told from an earlier one and can be dropped as
well. The fetch still completes within the bound counted from the first
cycle out of reset.

``bist_start`` reaches the BIST controller through a two-flop synchronizer
that a core reset does not clear, so a ``bist_start`` left at 1 starts
nothing after a core reset. From the update that applies a rise of
``bist_start`` until the controller has taken the start, about five
``ring_clk`` cycles, the status shows ``bist_done``, ``bist_fail``,
``bist_refused``, ``bist_macro`` and ``bist_addr`` as 0. Every read after
that update therefore shows the new run as not finished until it ends, or
``bist_refused`` for a start outside reset. A rise while an earlier start is
still on its way to the controller joins that start.

Memory BIST
-----------

A rise of ``bist_start`` starts March C- on all eight macros at once: up 
write 0; up read 0, write 1; up read 1, write 0; down read 0, write 1; down
read 1, write 0; up read 0, over the 64 words, with all-zero and all-one
words. It starts only while ``rst_n`` holds the queue in reset; a start
outside reset sets ``bist_refused`` and does nothing else. While BIST runs it
holds the queue in reset, so if ``rst_n`` is released during BIST, credits
start only when BIST ends. A run takes 10 operations a word, about 700
``clk`` cycles; the bench allows 2,000. At its end
``bist_done`` is set, with ``bist_fail`` and the first failing macro and
address. A ring reset aborts a run and drops every macro enable that BIST
drives.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer on the clock of their domain. When ``rst_n`` is high at the
rising edges that end cycles t and t+1 (and was low before), cycle t+2 is the
first cycle out of reset; ``ring_rst_n`` is released alike on ``ring_clk``.
The ring reset reaches the BIST controller and the core's end of the
configuration handshake through a second synchronizer on ``clk``, which
follows the ring's own synchronized reset, so they leave reset two ``clk``
edges after the ring. With ``test_mode`` high the synchronizers are bypassed
and the resets follow their ports. A reset pulse that no rising edge of its
clock sees low resets its domain as a longer one does.

While the core reset is asserted the queue accepts nothing: from the first
rising edge of ``clk`` with ``rst_n`` low, ``dispatch_``, ``load_`` and
``credit_ready`` are ignored, and from the second, ``credit_count`` is 0 and
no ``issue_valid`` or ``wake_valid`` is high. The gated output registers
take the reset only once the root clock gate has opened, so after power-up
they can show their power-up values until the second edge. The outputs are
free in the cycle in which ``rst_n`` falls. A core reset alone empties the
queue, drops every pending broadcast and every history entry, and returns all
``ENTRIES`` credits once it ends (and once any BIST run ends). Rename, on the
same reset, must start with no credits. The ring keeps its fields, and the
queue fetches them once the reset ends; until the transfer completes the core
uses the reset values.

BIST holds the entries, allocation, credits, select and issue in reset, but
not the load input registers, the broadcast history and the ``wake_`` outputs.
A load wake that arrives while BIST runs and ``rst_n`` is released is
therefore still exported on ``wake_``, so rename's ready table stays true.

A ring reset alone sets the ring's fields to their reset values and sends
them to the core, aborts BIST, and leaves the queue's traffic alone. Since
the ring clears ``bist_start`` before the controller leaves reset, a ring
reset of any length starts no run and sets no ``bist_refused``.

In the first cycle out of either reset, every port of that domain accepts a
transfer: a load wake in the first cycle out of the core reset is broadcast
and exported, and a ring shift or update in the first ``ring_clk`` cycle out
of the ring reset takes effect. Dispatch needs credits, which come from the
second cycle out of reset at the earliest.
