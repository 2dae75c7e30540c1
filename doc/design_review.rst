Design review
=============

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan, and later once more from the same two
documents. The change of the wakeup loop to producer rows had a third review,
from the statement of work, the specification, the interface document and
the array's RTL. Each case below was worked through the plan by hand. The plan and
the specification carry every fix. The last column names the bench run
(``+test=NAME``), model or flow report that covers the case; a run that does
not exist yet is marked as planned.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - After reset with the queue empty nothing opens the root gate, so the
       initial credits never leave; a load wake into an empty queue never
       reaches the history; a ring update while idle never crosses
     - serious
     - root enable from flops only, including credits owed, a valid load
       register, history, delay-line and occupancy state and a transfer in
       progress; load registers and synchronizers free-running
     - ``reset_core`` (idle cycles, then dispatch), ``history`` (wake into an
       empty queue), ``ring`` (update while idle)
   * - DR-2
     - Dispatch valid into a root gate pays the whole insertion delay inside
       the 530 ps input budget
     - serious
     - the dispatch input registers have their own gate on the trunk, enabled
       straight from ``dispatch_valid``
     - placed and post-tree timing of the enable path at SS in ``func``
       (planned runs/ record)
   * - DR-3
     - A consumer allocated six cycles after a load wake misses it with a
       four-cycle history
     - serious
     - every wake reaches ``wake_`` three cycles after its broadcast, rename
       turns it around in two, and the history holds five cycles
     - message model; ``history``
   * - DR-4
     - An unpipelined grant and an earlier latency-4 grant broadcast on one
       port in one cycle
     - serious
     - an unpipelined request is granted only with the reservation empty
     - pipeline model; ``unpipelined``; one broadcast per port per cycle in
       every run
   * - DR-5
     - A killed latency-4 grant still broadcasts from the delay line
     - serious
     - delay-line slots and occupancy carry the mask; a cancel clears them
       and frees their cycles; mask bits retire after the shadow
     - pipeline model; ``cancel``
   * - DR-6
     - A cancel and the refill of the same tag in one cycle lose the refill
       and deadlock the consumer
     - serious
     - the clear wins only over a set from the cancelled broadcast; any other
       set wins and replaces the mask, at allocation too
     - pipeline model; ``cancel``
   * - DR-7
     - BIST may run only under ``rst_n``, yet its controller was reset by it
     - serious
     - BIST is reset from ``ring_rst_n`` on ``clk``, holds the queue in reset
       while it runs, and a ring reset aborts it
     - ``bist`` (also on the final netlist, planned)
   * - DR-8
     - A toggle handshake disagrees after a reset of one side alone,
       depending on the parity of earlier updates
     - serious
     - four-phase request and acknowledge idling low, one transfer after
       every reset
     - ``reset_core`` and ``reset_ring`` after one and after two updates
   * - DR-9
     - SS leakage of an LVT-heavy mix eats the idle and quarter-rate
       allowances
     - serious
     - power judged at SS, leakage held under about 0.9 mW with RVT off the
       loop and a Vt swap by slack after routing
     - project power script at idle, quarter and full load (planned, with
       the routed design)
   * - DR-10
     - Free-running port registers arrive 200 ps before the mean and fail
       the 30 ps port-skew window
     - serious
     - the clock script balances the free-running, dispatch and root
       branches
     - signoff clocks check after the tree (planned)
   * - DR-11
     - Macro power counted twice (Liberty internal power plus 1.2 mW) and a
       pair far from a VDD bump raise the drop to 2.8%
     - serious
     - run-time Liberty copy without internal power, separate gates on
       ``rclk`` and ``wclk``, wider M8 and M9 over the south band
     - signoff ir check and its runs/ record (planned)
   * - DR-12
     - Four initial credits a cycle plus four frees overflow the 3-bit
       ``credit_count``
     - minor
     - one owed count, returned at most seven a cycle
     - every run checks ``credit_count`` against the model
   * - DR-13
     - Slot masking starves an older short operation behind younger
       latency-4 ones
     - minor
     - registered guard after four masked cycles
     - ``unpipelined`` (bounded wait)
   * - DR-14
     - Binding by queued count sends both FMA micro-ops of one cycle to one
       port
     - minor
     - split them across the two FMA ports
     - ``workload`` and ``ring`` (both binding modes)
   * - DR-15
     - The kit has no scan flop with an asynchronous reset
     - minor
     - synchronous resets everywhere but the reset synchronizers, which
       ``test_mode`` bypasses
     - the floorplan and scan check (every flop but those is a scan flop)
   * - DR-16
     - The loop budget used optimistic stage delays
     - minor
     - kit figures, grant and broadcast drivers beside the keep-out, RTL
       changes until placed timing is within 5% of the period
     - placed timing at SS (runs/)
   * - DR-17
     - A 15 um channel cannot hold the issue registers, the BIST interface
       and the hold buffers
     - minor
     - write mask tied high, BIST interface north of the band, channel width
       from pin count and halo
     - global-route congestion and hold at FF (planned)
   * - DR-18
     - The size estimate left out the masks and the hold and scan buffers
     - minor
     - counted, and ``ENTRIES`` confirmed at the first placement
     - cell counts at synthesis and placement (runs/)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - BIST holds the whole queue in reset after ``rst_n`` is released; a
       load wake in that time is dropped, never reaches ``wake_``, and its
       consumer waits forever
     - serious
     - BIST holds the entries, allocation, credits, select and issue in
       reset, but the load registers, history and ``wake_`` export follow
       ``rst_n`` alone
     - ``bist`` (load wake during BIST and a consumer after it)
   * - R2-2
     - Length sources compare only against the integer-vector port, so a
       length written by a load never wakes its users
     - serious
     - every source, length sources included, compares against all six
       broadcasts
     - ``cancel`` and ``random`` (length-kind load wakes)
   * - R2-3
     - SLVT on the whole select, tag read and match is about twice the 25%
       allowance
     - serious
     - synthesis with LVT and RVT; SLVT only where repair needs it; the loop
       restructured in RTL where placed timing asks for it
     - SLVT share of instances from the placed and routed design (project
       script, planned)
   * - R2-4
     - Initial credits sent while rename is still in reset are lost for good
     - serious
     - credits are held until rename raises ``credit_ready``; the owed count
       keeps them
     - ``reset_core`` (``credit_ready`` held low after reset)

Review of the producer rows
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - Rename gives tag T to a new latency-1 producer A five cycles after
       T's last broadcast, while a micro-op C that read the old T still waits
       for a load. A is granted on a speculative wake and killed by its
       cancel. With tag compare, A's broadcast re-sets C's ready bit with A's
       mask and the cancel clears it, so C waits for A. With producer rows,
       A's grant never reaches C, and C issues three cycles earlier
     - medium
     - the interface now also requires every reader of the old value to have
       left before a tag is given to a new producer, which a rename that
       frees a register when its overwriting micro-op commits meets; under
       that rule a tag has one producer in the queue and the rows are exact
     - every bench run (the bench's rename frees a tag only once no micro-op
       reads it)
   * - R3-2
     - The specification said that only waiting sources are compared with
       the queued destinations, while the array also compares a source made
       ready by the history with a live mask
     - minor
     - wording: every source that is not ready with an empty mask
     - the specification's section on the loop
   * - R3-3
     - The array said that a source held by its row is out of reach of any
       broadcast, while its comparators stay enabled after allocation
     - minor
     - comment corrected; under the rule of R3-1 no broadcast of its tag can
       come while the row holds it
     - the array's RTL
   * - R3-4
     - Not a fault of the function: the grant's latency and occupancy are
       still read through the one-hot grant into the port's reservation,
       whose next value every entry registers, so that path stays one cycle
       long
     - minor
     - none in the RTL; placed timing is checked on it as well as on the loop
     - run 014's placed paths

Review of the schedule and clock-gate changes
---------------------------------------------

The changes of runs 015 and 016 were reviewed by reasoning and by
simulation copies of the bench with monitors, which are not part of the
project.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - Before run 015, a reset of one edge (``test_mode`` high) that falls
       on an allocation writes the new entry's producer row but clears its
       valid bit, so the stale bit can hold the entry back after its next
       allocation
     - minor
     - fixed by run 015's change: the new row is ANDed with the keep term,
       which includes reset
     - the entry's assertion that a row is clear at allocation (``reset_core``
       with seeds 1 and 3 in the review's copy; the bench's own seed does not
       reach it)
   * - R4-2
     - Not a fault: the cancel-hit bit that the grant read carries is never
       set on a granted entry, because the same cancel masks its request, so
       the port's latency-1 broadcast never loses its valid bit through it
     - minor
     - none; the term keeps the history exact if the request's cancel gate
       ever changes
     - no test can reach it; listed in the README
   * - R4-3
     - A producer killed in the read stage while its consumer is allocated
       in the same cycle is the case that the allocation compare must still
       give a row bit; the bench reaches it about 5 times in 36 runs
     - minor
     - none in the RTL
     - ``cancel`` and ``random`` runs; thin, listed in the README
   * - R4-4
     - Built without the design's timescale, so that the two clocks take
       another ratio, the ``random`` run with seeds 2 and 4 fails on the
       credit count, before and after these changes alike. After a core
       reset the bench's directed queue fill sent load wakes before the core
       had fetched the ring's ``spec_disable`` again, while the model already
       assumed the ring's value
     - minor (testbench)
     - the fill waits, like the random traffic, until the core holds the
       ring's fields after a reset
     - ``random`` seeds 1 to 8 in signoff's build, and seeds 2 and 4 in the
       build without the timescale
