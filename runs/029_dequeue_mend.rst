Run 029: a clean build of the dequeue mend
==========================================

Commits 39e08ac to 9a5d3a1 change the RTL of the dequeue pipeline, the link
banks and the release port (review rows E31, E32 and E34). Run 029 builds
that RTL from a clean clone, the first clean build since run 016, with the
flow of run 028 unchanged: ``make signoff THREADS=8`` from a clean clone with
an empty HOME, pinned to cores 0 to 7, beside testbench, model and flow runs on
the other cores.

Placement of the first form
---------------------------

The clone of 3d8d2e5 (run 029a) placed with the dequeue loop missing by
141 ps after repair (``6_repair.rpt``), against +1.5 ps in run 015::

  worst slack max -140.85
  Startpoint: u_store.u_bank2.u_sram.u_macro
  Endpoint: u_store.u_bank3.data_deq_retry$_DFF_P_

All 39 failing endpoints were the banks' forwarding flops and macro
address pins, from bank 2's read data through the raw bypass. That form let
the late dequeue read reach the retry register's valid flag and the internal
reads' data strobes of every bank, and forwarded a write drained in the
address cycle through an eight-way select after the compare. Commit 9a5d3a1
registers the dequeue read once in each bank, derives the retry flag and the
strobes from that flip-flop, and forwards the drained write from its queue
slot, which the lanes cannot load again in that cycle. The run was stopped
and started again at 9a5d3a1.

Stages
------

Times in seconds at 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - WNS, ps
     - TNS, ns
     - notes
   * - synthesis, floorplan, grid, scan
     - 79, 15, 111, 16
     -
     -
     - 26,945 um2 synthesized; die 298.4 x 214.4 um, 63,960 um2, planned utilization 52.8%
   * - global placement, repair, detailed placement
     - 869, 205, 85
     - -0.05
     - 0
     - 88,573 cells (run 015: 85,482), 796 SLVT
   * - clock tree
     - 1,115
     - -78.3
     - -0.80
     - 2,573 hold buffers; 40 endpoints, worst at bank 3's macro address (run 015: -14.3 ps)
   * - global route
     - 1,449
     - -54.7
     - -2.06
     - no overflow; 282 endpoints after the repair on the router's parasitics (run 015: -18.8 ps)
   * - detailed route
     - 3,922
     -
     -
     - 45,094, 11,605, 9,304, 621, 98, 10, 9, 9 and 0 violations in nine passes
   * - extraction for the ECO
     - 88
     - -51.7
     -
     - hold +5.4 ps; 2,754 data and 1,057 clock pins over their limits at SS, worst leaf clock slew 72.9 ps (run 016: setup -30.5 ps, 2,283 and 751 pins)

The stages from the clock tree on took longer than in run 015 (clock tree
1,115 s against 472 s, detailed route 3,922 s against 2,265 s), with the
other seven cores busy with the testbench, the models and a CI dry run.

From the clock tree on, the dequeue loop reads 60 to 80 ps slower than in run
015 at the same stages. After the tree the worst path starts at the append
pipeline's link write queue, goes through the stage 4 link compare, the raw
bypass and the pointer select, and ends at bank 3's macro address; its
launching flop's clock arrives 88 ps after the macro's (``7_cts.rpt``)::

  worst slack max -79.70
  Startpoint: u_queue.u_append.queue_cell[5]$_DFFE_PP_
  Endpoint: u_store.u_bank3.u_sram.u_macro

First ECO pass
--------------

The pass split 1,385 data nets and 490 leaf clock nets, sized 96 clock
gates, and its setup repair reached +10.3 ps on the session's parasitics
(the changed nets estimated, ``logs/9_fix.log``)::

  eco before: setup -51.7 ps, hold 5.4 ps, 2754 data and 1057 clock pins over their slew limit at SS, worst leaf clock slew 72.9 ps at SS
  eco after the splits (changed nets on the estimate): setup -51.7 ps, hold -18.1 ps, 247 data and 0 clock pins over their slew limit at SS, worst leaf clock slew 34.9 ps at SS
      final |      38 |     117 |        0 |      0 |    80 |    -0.0% |   10.337 |    -1075.6 |        0.0 |      0 | u_queue.u_cache.g_entry\[0\].u_head_gate.u_icg/ENA

It routed 7,055 nets again (1,006 of them scan enable nets that it had not
changed, routed again since run 027), with the wires of 4,889 cleared. The
first detailed route went from 58,456 to 5,381 violations and stopped with
DRT-1231 on two pins of the link write queue and the dequeue's stage 5; the
stage cleared those wires and routed again, as it is written to. The second
route went 62,439, 9,419, 6,960 and then stayed at 4,016 violations, and the
stage stopped on its own route check after 5,877 s::

  FLOW FAIL: eco: the detailed route ended with 4016 violations (9_fix_drc.rpt)

Of the 4,016 markers, 2,393 are on M2 and 693 on M3 (1,851 end-of-line
keep-outs, 988 shorts, 497 spacing), 3,127 lie in the north-west between
x = 30 and 150 um and y = 130 and 210 um, where the queue cache and its gated
trees are, and 1,430 name a net that the ECO made. Run 023's first pass,
which split 1,266 data nets of run 016's placement (85,482 cells), routed to
0 in six passes from 51,417. Run 029 placed 3,091 cells more at a planned
utilization of 52.8% (run 015: 52.2%), since the die is held at its
64,000 um2 limit, and the pass split 1,385 data nets and 490 leaf clock nets
into that denser region.

.. image:: 029_route_layout.png

The picture is the routed database before the ECO (``9_route.odb``, ``make
layout-image``): macros blue, standard cells green by density, clock nets
above the leaf buffers red.

The run ends here. Nothing after the first ECO pass was run, so run 029 has
no final database, no sign-off verdict and none of the project's checks on a
final database. Setup, slew and the clock figures above are those of the
routed database before the ECO and of the ECO session's own estimate.

Commit c382f3b leaves the data nets driven from inside the cache square to
the second pass. Run 030 took run 029's routed database and extraction
through ``make signoff THREADS=12`` with it, pinned to cores 0 to 11. The
pass split 665 data nets (720 left to the second pass) and the same 490 leaf
clock nets, and routed 5,201 nets again with the wires of 3,757 cleared. Its
route went 42,215 and 3,170, stopped with DRT-1231 on the same two pins as
run 029's (``u_queue.u_append.queue_word[0]`` SI and
``u_queue.u_dequeue.s5_link_word[2]`` D), and the second attempt went
44,503, 5,428, 4,076, 2,363, 2,286 and then stayed at 2,282 for 25 passes::

  FLOW FAIL: eco: the detailed route ended with 2282 violations (9_fix_drc.rpt)

Of the 2,282 markers, 1,349 are on M2 (882 end-of-line keep-outs, 616
shorts), 1,397 lie in the cache region and 698 name a net that the ECO made.
Leaving those splits out took the markers from 4,016 to 2,282. The rest has
not been traced: the leaf clock splits on the gated trees' bands and the
denser placement itself are the candidates, and the two pins that DRT-1231
names in both runs are the first to read.

What comes next:

- Space in the cache region for the ECO's cells: the retry register holds a
  drained write's 39-bit code in each bank, which a retry that keeps the
  write in its queue would not need, and the ECO can leave data nets in that
  region to sizing alone, as its second pass does.
- The dequeue loop after the clock tree: its launching flops in the append
  pipeline get their clock 88 ps after the link banks' macros.
