Run 015: release 1.0
====================

Run 014 routed clean, and its only DRC rule left was M6.W.2 (M6 shapes
taller than 0.64 um), 623 markers at the crossings of the M5 and M8 straps
over the whole die. pdngen stacked seven cuts from M5 to M8 under the 0.8 um
M8 straps, and the M6 landing of each stack was 0.738 um tall. Commit
50dcf76 limits those stacks to five cuts, for a 0.51 um landing. Nothing
else in the flow, the RTL or the constraints changed since run 014.

The run is ``make signoff THREADS=8`` from a clean clone of 50dcf76 with an
empty HOME, pinned to eight cores, in 7,832 s (2 h 11 min). While it was at
the clock tree stage, the clone was brought to commit 8524711, which adds
run 014's record, its review rows and the pending list that follows from
it, and changes no file that any stage reads (``git diff --stat 50dcf76
8524711``: ``doc/design_review.rst``, ``runs/``, ``signoff/pending``). The
sign-off run and the project's checks are therefore those of 8524711, the
release commit, on stages built from identical inputs.

.. image:: 015_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Stages
------

Setup at SS with the aging derate, with ``scan_en`` free as the flow leaves
it, and at global route also with ``scan_en`` held at 0 (the functional
figure). Up to the tree the run equals run 014 exactly (same area, slack
and 2,657 hold buffers), since the grid's M6 and M7 vias do not touch
placement. From global route on the two runs part, since the shorter stacks
leave more M6 and M7 to the router.

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - WNS, ps
     - TNS, ns
     - notes
   * - synthesis, floorplan, grid, scan
     - 58, 12, 86, 9
     -
     -
     - die 298.4 x 214.4 um, planned utilization 52.2%
   * - global placement
     - 570
     -
     -
     - density screen over the queue cache
   * - repair, detailed placement
     - 181, 43
     - +1.5
     - 0
     - 85,482 cells, 32,261 um2 with the macros (52%); densest 20 um bin 68%
   * - clock tree
     - 472
     - -14.3
     - -0.03
     - 2,657 hold buffers
   * - global route
     - 934
     - -18.8 (func)
     - -0.09
     - no overflow; 33,556 um2 (54%); densest bin 79%
   * - detailed route
     - 2,265
     -
     -
     - 43,087, 10,837, 8,647, 349, 62, 19, 18, 18 and 0 violations in nine
       passes; no antenna fault
   * - threshold-voltage swaps
     - 53, 241
     - -30.5 to -19.9
     - -0.11 to -0.03
     - 94 swaps for setup, 397 for slew; data pins over 60 ps at SS 2,283
       to 1,546; SLVT 3.6% to 4.1%
   * - final database, GDS, views
     - 178, 18, 495
     -
     -
     - every view of the hand-off list written

Sign-off
--------

``scripts/signoff_all.sh`` ran the whole ``signoff run`` (-j 8, 30 minutes)
and the project's checks. The verdict line was::

  SIGNOFF OPEN irsina_qm (not signed off): 25 passed; open: slack, clocks,
  electrical

Every open item has its row in ``signoff/pending``, and nothing failed
outside them. Routing, DRC and LVS pass. The DRC deck ran on 132 of the
die's 660 windows, as sign-off draws them, and found no M6.W.2 marker
there; its 63,511 other markers lie in 15 rules that stock blocks break too,
which it does not judge. LVS traced the GDS's metal and vias to the cells'
pins with the SRAMs as their LEF pins, since the kit has no LVS deck, and
extracted no device.

.. list-table::
   :header-rows: 1

   * - group or check
     - run 014
     - run 015
   * - setup, func, SS aged
     - -18.7 ps, 14 of 25,269 endpoints, -0.084 ns
     - -19.9 ps, 4 of 25,269 endpoints, -0.025 ns
   * - setup, func, TT and FF
     - +177.5 ps, +235.7 ps
     - +183.4 ps, +232.3 ps
   * - hold, SS, TT, FF (both modes)
     - +20.4, +15.4, +9.3 ps
     - +18.9, +15.5, +9.4 ps
   * - routing, DRC, LVS
     - pass, 623 markers of M6.W.2, pass
     - pass, pass, pass
   * - clock slew at TT
     - 60.7 ps, 122 pins
     - 54.4 ps, 111 pins
   * - data slew pins over 60 ps, SS, TT, FF
     - 1,610, 990, 1,048 (worst 96.2 ps)
     - 1,546, 1,015, 1,095 (worst 90.9 ps)
   * - equivalence, gate simulation, RTL, power, IR drop
     - pass, 41.14 mW, 0.61% and 0.47%
     - pass, 41.13 mW, 0.63% and 0.47%
   * - scan shift simulation, reset simulation
     - pass, pass
     - pass, pass
   * - floorplan targets (final database)
     - pass, 54.3%, 95,141 cells, 4.2% SLVT
     - pass, 54.3%, 95,114 cells, 4.1% SLVT
   * - clock layer share
     - 87.7%
     - 91.0%
   * - clock tree report, flop spread at SS
     - 73.0 ps (55.7 TT, 45.2 FF)
     - 72.4 ps (54.7 TT, 44.6 FF)
   * - timing model against the block
     - pass, within 4.41 ps
     - pass, within 4.32 ps at SS, 2.03 ps at FF

``make signoff`` ends with exit status 2, since the clock layer share and
the clock tree report fail.

Setup
-----

The worst path now starts at bank 2's SRAM read data (the macro's typical
view only, so sign-off calls the figure an estimate) and runs through the
same chain of eight repeaters across the spine as run 014's, into bank 0's
dequeue compare::

  u_store.u_bank2.u_sram.u_macro/rd_out[17]        716.0
  wire238505/Y (BUFx3_ASAP7_75t_SL)                762.4
  ...
  wire230541/Y (BUFx6f_ASAP7_75t_SL)               894.1
  u_store.u_bank0.data_deq_match[1]$_DFF_P_/D      slack -19.9

The eight repeaters take 152 ps for a wire from one side of the spine to
the other. They are the repair's long-wire repeaters (``wire*``), seven of
them driving 0.8 to 1.6 fF. Fewer, stronger repeaters on that net are the
next step; no run has tried it.

Clocks
------

With the shorter stacks, the clock wire below M5 above the leaf buffers
fell from 1,801 um (M4 1,073 um) to 1,320 um (M4
659 um): delay pads 366 um, cache gate trees 442 um, taps 158 um, ribs
80 um and the rest 274 um. The clock slew misses are still on the cache
entries' gated trees (54.4 ps at TT on a leaf of ``g_entry[12]``). On run
015's tree database, placement estimates see 12 clock pins named CLK (the
flops' and clock gates') over 40 ps at SS, 47.0 ps the worst, with the
clock wire on M5, and 15 (47.1 ps) with it on M3. On the extracted final
database the clock tree report counts 852 clock pins of every kind over
40 ps at SS, 59.2 ps the worst. The layer of the estimate therefore does not explain the gap,
and its cause has not been traced.

Views
-----

``build/irsina_qm/views`` holds ``irsina_qm.odb``, ``irsina_qm.gds``,
``irsina_qm.lef``, ``irsina_qm.v``, the SS and FF SPEF, the four SDC files
(``func`` and ``shift`` at SS and FF), the SS and FF models with their
``_min`` copies, and ``grade_setup.py``. ``make model-check`` passed on
them at both corners, and none of them is committed.
