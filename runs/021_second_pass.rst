Runs 021 and 022: a second ECO pass on the first pass's extraction, and the SDC read on the extraction
=======================================================================================================

Run 020 left 142 data pins over the slew limit at SS, two register clock
pins at 42.5 ps at TT (the clock group failed), hold at -2.2 ps at FF on a
scan input, and setup at -0.1 ps on the path from ``egr_desc_ready`` to an
egress clock gate's enable (runs/020). Its ECO stage decides on placement
estimates, which read the driving nets of its data splits a median 1.5
times low, and it has no hold repair after its own route.

Run 021 (commit 190812d) added a second pass of the same stage on the
first pass's database and that database's extraction (``9_fix`` to
``9_fix2``, cells named ``eco2_*``), selecting data nets over 58 ps, and
moved any unsplit buffer on a clock gate's output whose net read over 48 ps
to the centre of its loads; the pull-back of a gate's buffers now goes on
while the gate's net is further over its target than the buffers' nets are
over theirs. Its first start stopped at once: built as a prerequisite of
the second pass, the first pass took the second pass's target-specific
variables (ORD-0007, ``9_fix.odb`` does not exist), fixed in 190812d.

Run 021's threshold-voltage stage read, before the swaps, setup -6.3 ps at
SS and, after them, left the path from ``egr_desc_ready`` LVT again. Its
``make signoff`` was stopped in the views, since the cause was found there:
the port budgets count from the register clock pin nearest the mean clock
arrival (``at_mean_arrival`` in the SDC), chosen when the SDC is read, and
the flow's stages read the SDC before the extraction, on wireless clock
nets, while sign-off reads it after its own. Run 022 is run 021's ECO
outputs (``9_fix.odb`` to ``9_fix2.spef``, copied in and dated after the
sources) with the threshold-voltage stage of commit 50b4210, which reads
the SDC again on the extraction and the extraction after it; the ECO
script is the same at both commits.

How they were run
-----------------

Run 021: a clean clone of 190812d with run 016's outputs up to the detailed
route, as for runs 018 and 020, ``make signoff THREADS=7`` on seven pinned
cores beside run 020's sign-off. Run 022: a clean clone of 50b4210 with run
021's outputs up to ``9_fix2.spef``, ``make signoff THREADS=7`` from the
threshold-voltage stage.

.. image:: 022_final_layout.png

The picture is run 022's final database (``make layout-image``): macros
blue, standard cells green by density, clock nets above the leaf buffers
red.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - notes
   * - ECO, first pass (run 021)
     - 2,637
     - as run 020's, but for one gate's buffers, which went back to a
       quarter of the way (78 at half the way, 2 at a quarter); 148 hold
       buffers; 3,412 cells added, resized or moved; detailed route 51,536
       to 0 violations in eight passes
   * - extraction, ECO second pass (run 021)
     - 70, 1,712
     - before: setup -3.8 ps, hold -4.0 ps, 276 data pins over 60 ps and one
       clock pin over its limit at SS, worst leaf 41.0 ps; 8 leaf nets
       split, 19 gate buffers moved (15 back beside their gate by the
       pull-back), 110 data nets split with 114 buffers (73 driving nets
       with their split drivers back beside the driver); setup repair to
       +10.9 ps, 40 hold buffers; 209 cells added, resized or moved, 1,481
       nets routed again; detailed route 12,287 to 0 violations in five
       passes
   * - extraction, threshold-voltage stage (run 021)
     - 59, 237
     - before the swaps 304 data pins over 60 ps at SS, no clock-path pin
       over its limit, worst leaf 36.3 ps; after them setup -6.3 ps at SS
       (5 endpoints), 212 data pins over
   * - threshold-voltage stage with the SDC read on the extraction (run 022)
     - 306
     - the port budgets now count from a pin 480.2 ps late; setup -18.8 ps
       at SS before and after the swaps, on ``scan_en`` paths to the cache's
       clock gates (``scan_en`` is free in the flow, held at 0 by sign-off's
       functional mode and timed at 10 ns in the shift mode); 160 setup
       swaps kept, among them the seven cells of the ``egr_desc_ready``
       path; 212 data pins over at SS; 135 clock cells to SLVT took the
       late spread at SS from 80.0 to 57.4 ps; hold -1.5 ps at FF with
       ``scan_en`` free
   * - final database, GDS, views (run 022)
     - 177, 18, 538
     - every view of the hand-off list written

Sign-off (run 022)
------------------

``scripts/signoff_all.sh`` ran the whole ``signoff run`` (-j 8) and the
project's checks at 50b4210. ``make signoff`` ended with exit status 2
after 3,651 s. The verdict line was::

  SIGNOFF OPEN irsina_qm (not signed off): 26 passed; open: slack,
  electrical

.. list-table::
   :header-rows: 1

   * - group or check
     - run 020
     - run 022
   * - setup, func, SS aged
     - -0.1 ps, 1 endpoint (``egr_desc_ready``)
     - -6.3 ps, 2 of 25,269 endpoints (``u_queue.u_dequeue.s4_ptr[2]`` to
       bank 2's SRAM address, a dequeue path whose cells are SLVT already);
       the ``egr_desc_ready`` path passes
   * - setup, func, TT and FF
     - +185.8, +233.4 ps
     - +185.4, +234.6 ps
   * - hold, SS, TT, FF (both modes)
     - +19.9, +8.8, -2.2 ps
     - +21.9, +9.3, -0.8 ps (1 endpoint at FF, a scan input in cache entry
       4, ``head_q[46]`` to ``head_q[30]/SI``)
   * - routing, DRC, LVS
     - pass
     - pass
   * - clock slew at TT (register clock pins), port register skew
     - 42.5 ps (fail); 23.3 ps at SS
     - 31.5 ps (pass); 23.5 ps at SS
   * - data slew pins over 60 ps, SS, TT, FF
     - 142, 83, 68 (worst 89.5 ps)
     - 212, 99, 75 (worst 117.1 ps at ``_085790_/B``)
   * - power, IR drop
     - 41.92 mW, 0.57%
     - 41.93 mW, 0.57%
   * - floorplan targets (final database)
     - pass, 54.9%, 97,093 cells
     - pass, 54.9%, 97,254 cells, 4.0% SLVT
   * - clock layer share
     - 90.7%
     - 90.1%
   * - clock tree report at SS: flop spread; clock pins over 40 ps
     - 52.8 ps; 231, worst 65.1 ps
     - 52.7 ps; 298, worst 91.4 ps at ``eco_clock_split_69/A``
   * - timing model against the block
     - pass
     - pass (the check's 5.0 ps bound at SS and FF)

What it gained and what is left
-------------------------------

- The clock group passes again: the second pass split the eight leaf nets
  over 34 ps at SS on the first pass's extraction, and the worst register
  clock pin at TT is 31.5 ps (run 020: 42.5 ps).
- With the SDC read on the extraction, the threshold stage swaps the
  ``egr_desc_ready`` path, and that path passes at sign-off.
- The second pass's data splits made the data slew worse: 276 data pins
  over at SS before it and 304 after it in the flow's extraction, 212 at
  sign-off against run 020's 142. Its splits' driving nets are judged on
  placement estimates, as in the first pass. Commit 8836287 drops the
  second pass's data splits (run 023).
- Setup misses by 6.3 ps on a dequeue path into bank 2's SRAM address that
  runs through SLVT cells only; run 020 did not show it, and the second
  pass's route changed its wires.
- Hold at FF misses by 0.8 ps on one scan input: the ECO's hold repairs
  come before its routes, and its own route moves hold by a few ps.
