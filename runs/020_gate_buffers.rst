Run 020: the clock gates' buffers at their loads, and the driving nets scaled by at least 1.5
=============================================================================================

Run 018 left the sign-off groups slack and electrical open. A reading of its
final database (``9_eco.odb`` with the flow's extraction ``9_fix.spef``,
every pin over the slew limit at SS with its net, driver and sinks, and the
wire of those nets by layer; scripts outside the flow) gave these causes:

- 133 of the 269 pins over 60 ps at SS were on 49 clock nets of the queue
  cache's gated trees above the leaves. Each clock gate's buffer and the
  ECO's twin of it stood beside the gate, and each drove four leaf buffers
  over about 110 um of wire, mostly on M5 to M7 (for example
  ``eco_clock_parent_470_net``: 112 um, 96.4 ps at the far leaf). The
  flops of one cache entry's head field spread over about 95 um in x,
  with the gate in the middle.
- 85 pins were on 34 data nets that drive split drivers, and 42 on twin
  nets. On that database the extraction of the 52 data nets over the limit
  read a median 1.50 times their placement estimate, up to 3.3 times
  (``net218617``: 133.4 ps against 40.5 ps; 26.1 ps before the ECO, and
  its own ratio then 1.15). The ECO's pull-back had judged these nets on
  their own ratio and left them at 46 to 48 ps on the scaled estimate.
  The same reading gave the clock nets above the leaves a median ratio of
  0.84 over 187 nets: the estimate reads those high.
- The one setup miss (``egr_desc_ready`` to the enable of
  ``u_egress.g_entry[6].u_gate.u_icg``, -1.2 ps) ran through seven LVT
  cells, which the threshold-voltage stage never swapped, since it worked
  on failing endpoints only.

Changes (commit 53b87f3, specification section Repair on the routed
database): both drivers of a split net on a clock gate's output go to the
centres of their groups; the gate is sized for the longer net and, where
the largest gate still reads over 34 ps, the drivers go back towards it;
a driving net is scaled by at least 1.5; the threshold stage's setup swaps
work on every endpoint under 10 ps. A trial of the gate step on run 016's
routed database (estimate only, outside the flow) left 79 gates with their
drivers half-way to their groups, gate outputs at most 35.5 ps and the
drivers' nets at most 69.2 ps on the scaled estimate. A trial of the
threshold stage with a 5 ps margin on run 018's database left the seven
cells LVT, so the margin was set to the ECO's 10 ps.

How it was run
--------------

As for run 018: a clean clone of 53b87f3, with run 016's outputs up to the
detailed route and their extraction copied in and dated after the
sources, so that ``make signoff THREADS=8`` (empty HOME, eight cores
pinned) started at the ECO stage.

.. image:: 020_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Stages
------

Times in seconds at 8 threads (``logs/times.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - notes
   * - ECO
     - 2,418
     - 468 leaf nets, 107 upper clock nets and 1,266 data nets split as in
       run 018; of the 1,062 driving nets, 311 kept their drivers at the
       group centres, 194 at half the way, 101 at a quarter and 456
       beside the driver (run 018: 547, 202, 61, 252); 93 clock gates
       sized up, and behind the 80 gates with split drivers, 79 drivers'
       pairs at half the way and one at a quarter; after the splits on the
       merged parasitics setup -33.4 ps, hold -7.7 ps, 78 data pins over 60
       ps at SS (run 018: 351); setup repair removed 12 buffers, resized 44
       cells (18 threshold swaps) and swapped pins on 24, to +10.4 ps; 147
       hold buffers (run 018: 227), hold +10.0 ps; 3,411 cells added,
       resized or moved, 12 removed; 6,385 nets routed again; no global
       route overflow; detailed route 51,397 to 0 violations in eight
       passes
   * - extraction and threshold-voltage stage
     - 65, 265
     - before the swaps: setup -2.7 ps at SS (1 failing endpoint), 266 data
       pins over 60 ps at SS, 3 clock-path pins over their limit, worst leaf
       46.7 ps, hold -3.2 ps at FF with ``scan_en`` free; 138 clock cells
       to SLVT took the late arrival spread at SS from 79.6 to 57.3 ps; 76
       setup and 65 slew swaps kept: setup met, 142 data pins over
   * - final database, GDS, views
     - 223, 21, 609
     - every view of the hand-off list written

Sign-off
--------

``scripts/signoff_all.sh`` ran the whole ``signoff run`` (-j 8) and the
project's checks at 53b87f3. ``make signoff`` ended with exit status 2
after 6,048 s. The verdict line was::

  SIGNOFF FAIL irsina_qm (not signed off): 25 passed; failed: clocks;
  open: slack, electrical

.. list-table::
   :header-rows: 1

   * - group or check
     - run 018
     - run 020
   * - setup, func, SS aged
     - -1.2 ps, 1 of 25,269 endpoints
     - -0.1 ps, 1 of 25,269 endpoints (the same path; its input now counts
       from a bank 3 flop's clock pin at 477.9 ps)
   * - setup, func, TT and FF
     - +185.6, +235.4 ps
     - +185.8, +233.4 ps
   * - hold, SS, TT, FF (both modes)
     - +21.2, +13.7, +3.9 ps
     - +19.9, +8.8, -2.2 ps (1 endpoint at FF, a scan input in bank 2,
       ``queue_code[4][28]`` to ``queue_addr[6][9]/SI``)
   * - routing, DRC, LVS
     - pass
     - pass
   * - clock slew at TT (register clock pins), port register skew
     - 36.4 ps; 23.7 ps at SS, pass
     - 42.5 ps at ``u_queue.u_cache.g_entry[16].head_q[42]/CLK``, 2 of
       12,256 pins over 40 ps (fail); 23.3 ps at SS, pass
   * - data slew pins over 60 ps, SS, TT, FF
     - 268, 165, 158 (worst 133.3 ps)
     - 142, 83, 68 (worst 89.5 ps at ``_075079_/C1``)
   * - power, IR drop
     - 41.95 mW, 0.57%
     - 41.92 mW, 0.57%
   * - floorplan targets (final database)
     - pass, 54.9%, 97,174 cells, 3.9% SLVT
     - pass, 54.9%, 97,093 cells, 3.9% SLVT
   * - clock layer share
     - 90.4% of 24,048 um
     - 90.7% of 23,452 um
   * - clock tree report at SS: flop spread; clock pins over 40 ps
     - 55.7 ps; 688, worst 96.4 ps
     - 52.8 ps; 231, worst 65.1 ps at ``eco_clock_split_56/A``
   * - timing model against the block
     - pass, within 4.37 ps
     - pass (the check's 5.0 ps bound at SS and FF)

What it gained and what is left
-------------------------------

- Data slew misses at SS fell from 268 to 142 (TT 165 to 83, FF 158 to
  68), and the worst from 133.3 to 89.5 ps. A reading of ``9_eco.odb``
  with ``9_fix.spef`` (outside the flow) finds 145 pins over at SS: 11 on
  five clock nets above the leaves (run 018: 133 on 49), 71 on 23 driving
  nets, 46 on 22 twin nets, 10 on split originals and 17 on other nets.
- The clock tree report's pins over 40 ps at SS fell from 688 to 231.
- Two register clock pins of the cache read 42.5 ps at TT: the leaf nets
  below the moved buffers were not split again, and the threshold stage's
  leaf swaps took the worst leaf at SS only from 46.7 to 45.7 ps. The
  clocks group fails on them.
- Hold at FF fell to -2.2 ps on one scan input; the flow's view read
  -3.2 ps at FF after the route, and the ECO has no hold repair after its
  route.
- The setup miss stays on the same path at -0.1 ps: the threshold stage
  still left its seven cells LVT with a 10 ps margin. Sign-off counts that
  input from the register clock pin nearest the mean arrival, chosen when
  it reads the SDC after its extraction; the flow's stages read the SDC
  before the extraction, and so chose the pin on wireless clock nets (run
  022 and commit 50b4210).
