Irsina-QM hand-off note
=======================

Irsina-QM is handed over as one flat hard block, ``irsina_qm``, with the
views that ``make views`` writes into ``build/irsina_qm/views/`` from the
final database of ``make signoff``: the routed database, the GDS, the
abstract LEF, the sign-off netlist, SPEF and SDC for each corner, a Liberty
model for each corner and the long-life grade set-up script. The integration
notes say how the chip uses them.

The block is **not signed off**, and release 1.0 has not been built. The
figures below are those of run 013, the latest whole ``make signoff``
(runs/013 gives the commit of each stage). A release run from a clean
checkout will replace them once the open items below are closed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - figure
     - target
     - run 013
   * - setup slack, func, SS 0.63 V 100 C, aged
     - not negative
     - -21.0 ps (10 endpoints)
   * - setup slack, func, TT
     - not negative
     - +161.6 ps
   * - setup slack, func, FF, unaged
     - not negative
     - +219.9 ps
   * - hold slack, SS
     - not negative
     - +16.2 ps
   * - hold slack, TT
     - not negative
     - +15.1 ps
   * - hold slack, FF
     - not negative
     - +9.3 ps
   * - clock wire above the leaf buffers on M5 to M7
     - at least 95%
     - 89.4%
   * - dequeue latency, cached queue, no contention (bench ``test=latency``)
     - at most 7 cycles
     - 7 cycles
   * - sustained operations per cycle (bench ``test=workload``)
     - at least 1.25
     - 1.684
   * - utilization of the final database, tree and hold buffers included
     - 52% placed
     - 54.0% (52% placed)
   * - standard cells in the final database
     - about 50,000
     - 93,995
   * - power, workload at TT
     - 
     - 41.08 mW
   * - static IR drop, VDD and VSS
     - at most 2.5%
     - 0.62%, 0.41%

Slacks are sign-off's, on its own extraction, with the aging derate at SS
and 5% OCV at every corner. The shift mode has the same hold figures. The
bench figures are measured on the RTL, and sign-off's gate simulation
repeats the runs on the final netlist.

Timing models
-------------

``make model-check`` reads each corner's models back with the LEF in
OpenROAD (the main model with ``read_liberty -max``, the ``_min`` model with
``-min``), in a wrapper that drives and loads the ports as the port budgets
do. It compares every port's setup, hold and clock-to-output figure, late
and early, with the flat block at the same corner (final database, its SPEF
and the func SDC), and fails on a difference over 5 ps. Each model and each
SDC is written in a session of its own, with one corner loaded and without
the SDC's drivers, so the fast model carries fast delays and no driver is
counted into the arcs.

On the views of run 013's final database the check fails on the 16 scan
outputs and passes on every other port:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - largest difference, model against flat block
     - SS
     - FF
   * - input setup
     - 1.92 ps (``ing_link_valid``)
     - 0.35 ps (``ing_desc_valid``)
   * - input hold
     - 1.93 ps (``ing_desc_data[55]``)
     - 0.69 ps (``scan_in[13]``)
   * - late clock-to-output, functional ports
     - 4.24 ps (``ing_cell_ptr[8]``)
     - 1.88 ps (``ing_cell_ptr[8]``)
   * - early clock-to-output, functional ports
     - 4.35 ps (``egr_desc_data[60]``)
     - 1.83 ps (``egr_desc_data[60]``)
   * - clock-to-output, ``scan_out``
     - 14.28 ps (``scan_out[0]``)
     - 13.19 ps (``scan_out[0]``)

The models give every output a clock-to-output below the flat figure. For
the functional ports that is under 4.4 ps. For the scan outputs, which got
buffers of their own at the clock tree stage after run 011, it is up to
14.3 ps, and the cause has not been traced.

OpenSTA's model writer leaves out the SDC's derates and gives each output
only its late clock-to-output, which lay up to 150 ps above the early figure
at SS and would have hidden hold misses at the chip. The derated copies and
the ``_min`` model are there for that reason. ``make model-check-fault``
scales the ``sch_credit`` clock-to-output tables by 5% in a copy of the SS
model, and the check fails on it as it must.

Not signed off
--------------

- Setup at SS, -21.0 ps on 10 endpoints of the dequeue loop (through the
  stage 4 compare with the link write queue).
- Detailed routing, DRC and LVS: 324 router violations, 643 markers in three
  rules (M6.W.2 622, M4.S.2 20, V4.S.1-2-3 1) and 45 shorts, all at the
  queue cache east of the head table, where cells fill up to 86% of the
  area.
- Clock slew (57.7 ps at TT against 40 ps, 127 register clock pins), flop
  spread (67.0 ps at SS against 62.5 ps) and data slew (1,475 pins over
  60 ps at SS).
- The clock layer share (89.4% against 95%).
- The timing model's scan outputs (above).
- IR drop was fed over every M9 pin shape. Real bump places will raise it.
- The SRAM figures rest on the kit's abstract, typical-only fakeram models
  and are estimates.
