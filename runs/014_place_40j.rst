Run 014: producer rows for latency-1 wakeup
===========================================

RTL of e6aed08 and the placement flow of the same commit, synthesized and
placed at eight threads. The clock tree and routing were not run on this
RTL. Picture: ``runs/images/place_40j.png``.

Cause
-----

Run 013's loop took about 1.45 ns placed. Its worst path ran from the
grant through the granted entry's tag read, the broadcast drive to 40
entries, the tag compare and the ready update, and the broadcast's trees
alone took about 370 ps.

Fix
---

A latency-1 producer now wakes its consumers through producer rows
(Goshima et al., "Instruction Issue Logic of the Dualflow Architecture",
section 4). At allocation each waiting source is compared with the
destinations of the queued latency-1 producers, and a hit sets the
producer's column in the entry's row. The grant's column then releases the
consumers in the next cycle without any tag. The loop runs from the request
flops through select and the columns into the rows. The ports' delayed
broadcasts and the load channels keep the tag form. The producer's mask
bits that can still be cancelled pass through the column into the
consumer's exposed bits, and the request mask of the reservation is decoded
in each entry from the port's registers. The bench gives the same figures
as before (1.996 issues a cycle, 11 stall cycles), and mutants and coverage
pass with the survivors 15, 18 and 110.

Variants
--------

Each was synthesized and placed with the flow's own scripts.

.. list-table::
   :header-rows: 1

   * - variant
     - synthesized cells
     - placed WNS at SS (ps)
     - cells placed
   * - run 013 (tag form)
     - 76,253
     - -335.9
     - 82,082
   * - 014a: first producer rows, blocked flop in each entry
     - 90,089
     - -378.5
     - 100,327
   * - 014b: blocked decoded from the port registers, one select (23c00a8)
     - 87,377
     - -192.7
     - 97,521
   * - 014b, a second repair_timing pass as a trial on its placed database
     - 87,377
     - -128.3 (-134.2 after legalization)
     - n/a
   * - 014 (committed): compare enables from source valid, second repair
       pass in the flow (e6aed08)
     - 91,526
     - -190.7
     - 101,294

014a's worst paths ran from the grant into each entry's blocked flop
through the reservation (-328 ps) and from the allocation compare into the
compare enables (-378.5 ps). 014b removed both. The second repair pass gave
64 ps on 014b's own database, but the full run on 014's RTL ended at
-190.7 ps, only 2 ps better than 014b. Its synthesis came out 4,149 cells
larger, and its first repair ended at -550.6 ps, so a trial on one placed
database predicts a full run only to within about 60 ps.

Placement
---------

From ``reports/place_summary.txt`` and the stage's log::

   SLVT round 1: 13777 cells on 3815 failing paths, WNS -442.3 ps
   SLVT round 6: 234 cells on 790 failing paths, WNS -243.4 ps
   SLVT round 8: 130 cells on 784 failing paths, WNS -243.4 ps
   RVT: 33291 cells with 200 ps of slack, WNS -188.4 ps
   WNS (SS, setup)  -190.7 ps
   TNS (SS, setup)  -87717.6 ps
   cells            101294
   SLVT share       19.9 %
   cell area        13813.1 um2 (taps aside)

The rounds stopped at the flow's 20% cap in round 6, and the second repair
took the worst slack from -243.4 to -189.2 ps. The fanout trees put 10,039
buffers on 1,204 nets. About 3,000 pins are over the 320 ps slew limit
after placement (``reports/place_electrical.txt``, worst 394 ps), on cells
that went to RVT with slack to spare.

The worst slack of each group of endpoints (a script on the placed
database) shows two loops of about 1.3 ns::

   -190.7   16  u_array.g_port[].u_schedule.occupied[]_reg/D
   -190.2   72  u_array.g_port[].u_schedule.slot_mask[]_reg/D
   -187.9   40  u_array.g_entry[].u_entry.standing_reg/D
   -186.4   80  u_array.g_entry[].u_entry.exposed[]_reg/D
   -177.5    4  u_history.held_valid[]_reg/D
   -107.8  170  u_array.g_entry[].u_entry.ready[]_reg/D

The port's schedule loop runs from its occupancy flops through the per-class
masks (201 ps), each entry's choice of its class and port (383 ps), the
candidate and select (670 ps), the grant read of 40 entries (1,098 ps) and
the decode of the granted class back into the occupancy (1,305 ps). The
entries' standing, exposed and ready paths start at the cancel register,
which drives every entry (247 ps before the first gate), and run through
the read stage's kill, the entry's leaving term and the allocation compare
of the queued producers into the new rows.

Not run
-------

The clock tree and routing of 014's RTL. 014b's clock tree, as a trial at
four threads, ended at -413.4 ps setup and +5.0 ps hold with 1,444 clock
buffers and 3,662 hold cells; its global route did not finish before the
machine stopped.

Conclusion
----------

Producer rows took 145 ps off the placed loop, and the design grew by
19,000 cells to 101,294 placed. Placed WNS is still three times the issue's
-59 ps. Both remaining loops have logic that can leave them: the schedule's
masks can be registered and the grant read can carry the class one-hot, and
the read stage's kill and the allocation compare can stop waiting for the
entries' cancel register.
