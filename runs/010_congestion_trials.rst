Run 010: placement trials against routing congestion
=====================================================

Trials from run 007's scan database (commit ccbf1a2, the same netlist as
the frozen RTL gives today), each in a build folder of its own at three or
four threads: a global placement variant, the placement stage of the flow,
then one global-route pass without overflow iterations on the placed
database, as in runs 007 and 009. Trial *e* is what ``flow/global_place.tcl``
now does. Run 011, which also keeps the eight buffers in front of
``scan_out``, placed at -578.8 ps with 87,018 cells.

Cause
-----

Run 007's synthesized netlist holds 8,351 buffers that ABC inserted for
delay (6,735 of them BUFx2) before anything was placed. Their trees follow
the netlist, not the floorplan, so the placer pulled each tree's loads
together around its buffers, and the wide nets of the entry array were
drawn across the die twice. With them removed ahead of global placement,
the placement stage's own buffer trees (clustered by location) and repair
rebuild the buffering: 10,318 tree buffers on 1,141 nets instead of 3,289
on 216. The placed cell count hardly changes, but the overflow halves and
the loop gets 20 ps faster.

What is left sits around the keep-out. Summed over 10 um tiles, trial *a*
has most of its overflow between 60 and 110 um from the west edge and 60
and 90 um up, where horizontal wires must leave M2 to M6 to pass the
keep-out (73.2 to 95.2 um across, 60.8 to 82.8 um up). A lower density
target spreads the array, and a ring of 10 um around the keep-out, held to
40% during global placement and lifted before legalization, leaves tracks
for the detour. Both cost setup slack.

.. list-table:: Placed databases, global route without overflow iterations
   :header-rows: 1

   * - trial
     - change against run 007's flow
     - WNS at SS (ps)
     - total overflow
     - M2
     - M4
     - M6
     - placed cells
   * - 007
     - none
     - -524.6
     - 211,341
     - 106,120
     - 60,406
     - 30,065
     - 86,372
   * - a
     - synthesis buffers removed
     - -504.5
     - 102,753
     - 45,315
     - 33,602
     - 16,162
     - 86,576
   * - b
     - a, routability-driven
     - -504.3
     - 101,392
     - 47,177
     - 33,263
     - 15,873
     - 86,559
   * - c
     - a, density 0.55
     - -519.5
     - 84,444
     - 35,353
     - 29,039
     - 13,798
     - 86,711
   * - d
     - a, ring around the keep-out
     - -553.0
     - 87,554
     - 38,712
     - 32,312
     - 14,730
     - 86,814
   * - e
     - c and d together (the flow)
     - -575.1
     - 69,390
     - 30,791
     - 24,844
     - 12,341
     - 86,961
   * - f
     - e at density 0.50
     - -597.9
     - 65,566
     - 27,985
     - 24,303
     - 11,875
     - 86,988
   * - g
     - e placed for wirelength only
     - -555.5
     - 70,264
     - 30,332
     - 26,179
     - 12,180
     - 86,939

The flow takes trial *e*: a third of run 007's overflow for 50 ps of the
loop, which misses by some 500 ps in every trial anyway. Density 0.50 gains
5% more overflow for another 23 ps. Routability-driven placement gains
nothing once the buffers are gone, and wirelength-only placement is as
routable as the timing-driven one and 20 ps faster, which says that the
net weights no longer steer the loop.

Overflow iterations
-------------------

On trial *a*, twenty overflow iterations took an hour and ended at 69,449,
two thirds of the first pass, by moving demand onto the vertical layers
(M3 from 53% to 72% used)::

   Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2        661399   480968     72.72%      11 /  2 / 15780
   M3        867202   622938     71.83%       4 / 15 /  8576
   M4        667179   460608     69.04%      12 /  2 / 19140
   M5        658285   409109     62.15%       2 / 11 /  6521
   M6        439933   249754     56.77%      12 /  2 / 14791
   M7        475097   183040     38.53%       3 /  8 /  4641
   Total    3769095  2406417     63.85%      44 / 40 / 69449

So placement settings alone leave the design with tens of thousands of
overflowing tracks. The flow now routes with ten iterations and carries
what is left into detailed routing (run 011). Partitioning the array's
buses (fewer tag bits crossing the keep-out's rows) remains the lasting
fix.

Not checked: the trials stopped at global route, with no clock tree; trial
*e*'s settings went through the full back end in run 011.
