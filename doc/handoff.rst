Irsina-QM hand-off note
=======================

Irsina-QM is handed over as one flat hard block, ``irsina_qm``, release 1.0,
commit 8524711. ``make views`` writes its views into
``build/irsina_qm/views/`` from the final database of ``make signoff``: the
routed database, the GDS, the abstract LEF, the sign-off netlist, SPEF for
each corner, SDC for each mode and corner, Liberty models of the func and
shift modes for each corner (``irsina_qm_SS.lib`` and
``irsina_qm_shift_SS.lib``, each with its ``_min`` copy for hold) and the
long-life grade set-up script. The integration notes say how the chip uses
them.

The figures below are those of run 015, the release run: ``make signoff``
from a clean clone with an empty HOME, views and sign-off included
(runs/015). The block is **not signed off**. What is missing is listed at
the end.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 22 32

   * - figure
     - target
     - run 015
   * - setup slack, func, SS 0.63 V 100 C, aged
     - not negative
     - -19.9 ps (4 endpoints)
   * - setup slack, func, TT
     - not negative
     - +183.4 ps
   * - setup slack, func, FF, unaged
     - not negative
     - +232.3 ps
   * - hold slack, SS
     - not negative
     - +18.9 ps
   * - hold slack, TT
     - not negative
     - +15.5 ps
   * - hold slack, FF
     - not negative
     - +9.4 ps
   * - clock wire above the leaf buffers on M5 to M7
     - at least 95%
     - 91.0%
   * - dequeue latency, cached queue, no contention (bench ``test=latency``)
     - at most 7 cycles
     - 7 cycles
   * - sustained operations per cycle (bench ``test=workload``)
     - at least 1.25
     - 1.684
   * - utilization of the final database, tree and hold buffers included
     - 52% placed
     - 54.3% (52% placed)
   * - standard cells in the final database
     - about 50,000
     - 95,114
   * - power, workload at TT
     - 
     - 41.13 mW
   * - static IR drop, VDD and VSS
     - at most 2.5%
     - 0.63%, 0.47%

Slacks are sign-off's, on its own extraction, with the aging derate at SS
and 5% OCV at every corner. The shift mode has the same hold figures. The
bench figures are measured on the RTL, and sign-off's gate simulation
repeats the runs on the final netlist.

Timing models
-------------

``make model-check`` reads each mode's models at each corner back with the
LEF in OpenROAD (the main model with ``read_liberty -max``, the ``_min``
model with ``-min``), in a wrapper that drives and loads the ports as the
port budgets do. It compares every port's setup, hold and clock-to-output
figure, late and early, with the flat block in the same mode at the same
corner (final database, its SPEF and the mode's SDC). It fails on a
difference over 5 ps, on a figure that one side has and the other lacks, and
on a figure that no mode times, unless the port is held by case analysis
(``scan_mode``). Each model and each SDC is written in a session of its own,
with one corner loaded and without the SDC's drivers, so the fast model
carries fast delays and no driver is counted into the arcs.

On the views of run 015, which had no shift models yet, the check of the
func models passes at both corners:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - largest difference, model against flat block
     - SS
     - FF
   * - input setup
     - 1.85 ps (``egr_rel_valid``)
     - 0.34 ps (``egr_desc_ready``)
   * - input hold
     - 2.06 ps (``sch_deq_queue[7]``)
     - 0.89 ps (``ing_desc_data[30]``)
   * - late clock-to-output
     - 4.32 ps (``sch_credit``)
     - 2.03 ps (``ing_desc_ready``)
   * - early clock-to-output
     - 4.20 ps (``egr_desc_data[37]``)
     - 1.84 ps (``egr_desc_data[56]``)
   * - clock-to-output, ``scan_out``
     - 4.28 ps (``scan_out[6]``)
     - 1.95 ps (``scan_out[3]``)

The models give every output a clock-to-output a few picoseconds below the
flat figure. Each scan output's buffer stands at its pin, like every
functional output's, so no port carries wire behind its driver that a
Liberty arc could not hold (review row E13).

OpenSTA's model writer leaves out the SDC's derates and gives each output
only its late clock-to-output, which lay up to 150 ps above the early figure
at SS and would have hidden hold misses at the chip. The derated copies and
the ``_min`` model are there for that reason. ``make model-check-fault``
scales the ``sch_credit`` clock-to-output tables by 5% in a copy of the SS
func model, and leaves every ``scan_en`` arc out of copies of the SS shift
models, and the check must fail on each.

Not signed off
--------------

Sign-off's verdict was SIGNOFF OPEN, with every open item in
``signoff/pending``.

- Setup at SS, -19.9 ps on 4 endpoints (TNS -0.025 ns), on the dequeue loop
  from bank 2's SRAM read data through a chain of eight repeaters across the
  spine to bank 0's dequeue compare. The SRAM's delay rests on its
  typical-only view.
- Clock slew, 54.4 ps at TT against 40 ps on 111 register clock pins, and
  the flop spread, 72.4 ps at SS against 62.5 ps, both below the cache
  entries' clock gates.
- Data slew, 1,546 pins over 60 ps at SS (worst 90.9 ps).
- The clock layer share, 91.0% against 95%.
- DRC ran on the windows that sign-off draws (132 of 660), and LVS traced
  metal to the cells' pins without a device deck, which the kit lacks.
- IR drop was fed over every M9 pin shape. Real bump places will raise it.
- The SRAM figures rest on the kit's abstract, typical-only fakeram models
  and are estimates.
