Run 012: the dequeue loop without the forwarding select
========================================================

Run 011 failed setup by 173 ps, and every failing endpoint was on the dequeue
loop. On the global route of run 011's placement with the fixed tree stage,
the worst path (-125 ps) started at a link bank's ``data_deq`` flop, which
selected one of the two registered match vectors ahead of the newest-entry
pick. That flop and its fanout tree took 156 ps before the first gate of the
pick. Commit b31cc78 gave each read its own pick and forwarding multiplexer
(review row E10), one tie cell to each constant load (row E11), and a 20%
slew margin to the repair on the router's parasitics.

The run is ``make signoff THREADS=8`` from a clean clone with an empty HOME,
pinned to eight cores. At b31cc78 the floorplan stage stopped: the new RTL
synthesizes to 64,649 cells and 9,925 um2 with scan flops, and a core sized
with 45% growth gave a 64,134 um2 die, above the 64,000 um2 limit. Run 011
had placed 14,055 um2 of standard cells from 9,749 um2, a growth of 44%, and
commit 43b4dd7 sizes the core with that. The run was then started again at
43b4dd7.

.. image:: 012_placed_map.png

The picture is the placed database (``scripts/placement_map.py``): cells by
unit, macros grey, the queue cache red.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - WNS, ps
     - TNS, ns
     - notes
   * - synthesis (64,649 cells)
     - 60
     -
     -
     -
   * - global placement
     - 598
     -
     -
     -
   * - repair, detailed placement
     - 192, 57
     - +2.6
     - 0
     - 84,593 cells, 1.3% SLVT, 32,003 um2 with the macros (52%); three tie
       cells placed
   * - clock tree
     - 559
     - -89.1
     - -2.2
     - 3,000 hold buffers, hold met with the 10 ps margin
   * - global route
     - stopped
     - -74.9
     - -4.3
     - no overflow; figures on the router's parasitics before its repair

Setup is met at placement for the first time (run 011: -111 ps). After the
tree the worst path starts at a bank's queue head::

  u_store.u_bank2.queue_head[1]$_SDFFE_PP0P_/QN    613.34
  gain213311/Y (BUFx24_ASAP7_75t_L)                666.93
  _067868_/Y (AND2x4_ASAP7_75t_SL)                 907.13
  _068743_/Y (AO222x2_ASAP7_75t_L)                 963.73
  ...
  u_store.u_bank0.data_deq_match[2]$_DFF_P_/D     1726.97   slack -89.06

The queue head sets each entry's age, and the pick by age sat between the
registered match and ``deq_rd_code``. Commit a022b3a removes the pick: only
the newest queued write of a word carries a latest mark, so a read matches
one entry (row E10). The run was stopped during the repair on the router's
parasitics, so that run 013 could build that RTL on the same cores. Nothing
after global route was run, and no sign-off group was judged.

The latest mark adds 32 flops and the compare of each incoming write with
the queue, and the synthesized area reaches 10,045 um2. A core at 52% would
then give a 64,307 um2 die. Commit b115f71 lets the die limit bind first: the
core shrinks at the same aspect until the die fits (63,972 um2), which plans
for 52.2%, and the stage stops if that is more than a point over 52%.

Crowding at the queue cache
---------------------------

Cell area in 20 um bins (standard cells only, over the bin's 400 um2):

.. list-table::
   :header-rows: 1

   * - database
     - worst bin
     - next
   * - run 011 placed
     - 82% (x 60-80, y 160-180)
     - 74%
   * - run 011 final
     - 86% (same bin)
     - 83%
   * - run 012 placed
     - 77% (x 40-60, y 160-180)
     - 71%

Two changes were tried on run 012's repaired placement at two threads and
are not in the flow:

* Incremental global placement after repair, with the repair buffers
  unplaced. The placer spread the whole design to at most 40% in every bin,
  and setup fell to -4.38 ns.
* Timing-driven global placement that keeps the last virtual repair
  (``-keep_resize_below_overflow 0.3``). The worst bin fell to 67% and the
  placement met setup (+4.1 ps), but the kept repair added 14,545 cells
  (99,138 placed, 53%), which with the tree and hold buffers would pass the
  100,000 cell ceiling.
