Run 017: net splits on the extraction and a route of the changed nets
=====================================================================

Run 016 left two sign-off groups open (slack, electrical) and two project
checks failing (clock tree report, clock layer share). A reading of its
databases gave three causes:

- The ECO stage routed the whole block again from a new global route, so
  the wires that its setup repair had been timed on were gone. Before the
  threshold swaps, setup went from -30.5 ps on the extraction that the
  stage repaired on to -52.8 ps, and the data slew misses at SS from 2,283
  to 2,935.
- The data slew misses at SS on run 016's routed database (``9_route``,
  the ECO's input) are 2,283 pins on 543 nets. 537 of the 543 drivers are
  buffers (BUFx12f 176, BUFx12 157, BUFx10 74, BUFx24 73, BUFx16f 33 and
  smaller); the median net has 9 sinks over 51.8 um (half perimeter of its
  pins), and the drivers' own output slew is about 30 ps while the worst
  sinks read 75 to 91 ps. The wire, not the driver, sets the slew.
- The leaf splits gave the upper nets of the queue cache's gated trees
  seven or eight leaf buffers over about 60 um. One of them,
  ``clknet_0_u_queue.u_cache.g_entry[12].head_clk`` (a BUFx16f), read 37.7
  ps at its worst load before the splits and 83.7 ps after, with 27.5 fF of
  wire. The flow's timer checks these pins against the data limit (60 ps),
  not the clock limit: ``report_check_types`` on run 016's ``9_fix``
  extraction found no clock pin over 40 ps, and this pin among the data
  misses. So they were sign-off data slew misses as well as clock tree
  report misses (774 pins over 40 ps at SS in the final database).

The stage (``flow/eco_fix.tcl``, specification section Repair on the routed
database) now splits data nets and the upper clock nets as it split the
leaves, and routes again only the nets that it changed.

How it was run
--------------

Every run below started from run 016's routed database: a clean clone of
the commit named, with run 016's outputs up to the detailed route
(``1_synth.v`` to ``9_route.odb``, and the grade libraries) copied in and
dated after the sources, so that ``make signoff THREADS=8`` (empty HOME,
eight cores pinned) started at the ECO's extraction. The stages before it
have the same inputs as in run 016, whose own run of them was a clean
build; nothing before the ECO stage changed since. Run 017's ``make
signoff`` ended with exit status 2 after 6,146 s, since the floorplan
targets, the clock tree report and the clock layer share fail.

Four trials of the stage ran; each change came from a reading of the trial
before it.

.. list-table::
   :header-rows: 1

   * - trial
     - commit
     - what it showed
   * - A
     - 6fb0300
     - Splits as below, but a twin of an upper clock net stood at its
       group's centre, and one-sink nets got a repeater half-way. The route
       of the changed nets converged to 3,905 violations in two passes,
       then stopped at the third with DRT-1231 on
       ``u_queue.u_cache.g_entry[18].head_q[16]/SE``, a scan enable pin
       whose net had kept its wire (the same pin as on run 015's database).
       With that net cleared, the second attempt stopped at its third pass
       on ``g_entry[0].head_q[15]/SE``. Stopped in the third attempt.
   * - B
     - 2cacf6f
     - The scan enable nets (1,030 that the ECO had not changed) are routed
       again too. The route ended with 0 violations after seven passes; the
       stage took 35.0 minutes (run 016: 44.6). After the extraction: late
       clock arrival spread at SS 222.6 ps, hold -103.6 ps at SS and -51.3
       ps at FF. 81 ICGx1 outputs drove a twin at the far group's centre,
       with up to 359 ps of slew at SS. Stopped in sign-off, to free memory for
       trial C's route.
   * - C
     - 1147c6b
     - A twin on a clock gate's output stays beside its driver. Route 0
       violations in six passes, 41.6 minutes. Before the threshold swaps:
       spread 108.4 ps, hold -9.5 ps at FF (``scan_en`` free) and +6.3 ps
       at SS, setup -51.4 ps, 1,395 data pins over 60 ps at SS (run 016:
       2,935). The worst setup path crossed ``eco_data_split_1304``, a
       BUFx24 repeater on a one-sink net of bank 2's dequeue compare, which
       added 42.1 ps that the setup repair could not see.
   * - 017
     - 8e2d2fe
     - One-sink nets are not split. This is run 017; its figures follow.

.. image:: 017_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Stages
------

Times in seconds at 8 threads, from ``logs/times.txt`` of run 017. The
stages up to the detailed route are run 016's (runs/016).

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - notes
   * - extraction for the ECO
     - 57
     - setup -30.5 ps at SS, 2,283 data and 751 clock pins over their
       limits at SS, worst leaf clock slew 59.2 ps (as run 016)
   * - ECO
     - 2,272
     - 468 leaf nets split; 107 of the 135 clock nets above them split; of
       1,394 data nets with a sink over 54 ps at SS, 1,266 split with 1,269
       buffers (not split: 61 with one sink, 61 driven by scan flops, 6
       by logic, 1 clock net); setup repair resized 51 cells (35 threshold
       swaps) and swapped pins on 16, to +0.8 ps on the session's
       parasitics; 411 hold buffers; 4,063 cells added, resized or moved;
       6,713 nets routed again (1,031 of them scan enable nets that the ECO
       did not change), 4,458 wires cleared; global route of those nets
       with no overflow; detailed route 46,012, 4,023, 2,050, 56 and 0
       violations in five passes; 36.1 minutes in all
   * - extraction and threshold-voltage stage
     - 75, 288
     - before the swaps: setup -29.4 ps at SS (46 failing endpoints),
       1,451 data pins over 60 ps at SS, hold -10.0 ps at FF with
       ``scan_en`` free and +1.8 ps at SS; 297 clock cells to SLVT took the
       late arrival spread at SS from 108.4 to 65.7 ps (target 58 ps; the
       latest path had no LVT clock cell left); 83 setup and 153 slew swaps
       kept: setup -27.3 ps (24 endpoints), 1,166 data pins over
   * - final database, GDS, views
     - 200, 21, 605
     - every view of the hand-off list written

Sign-off
--------

``scripts/signoff_all.sh`` ran the whole ``signoff run`` (-j 8) and the
project's checks at 8e2d2fe. The verdict line was::

  SIGNOFF OPEN irsina_qm (not signed off): 26 passed; open: slack,
  electrical

.. list-table::
   :header-rows: 1

   * - group or check
     - run 016
     - trial C
     - run 017
   * - setup, func, SS aged
     - -27.9 ps, 8 endpoints, -0.056 ns
     - -51.1 ps, 15 endpoints
     - -27.3 ps, 9 of 25,269 endpoints, -0.144 ns
   * - setup, func, TT and FF
     - +189.1, +241.8 ps
     - +185.7, +237.4 ps
     - +187.3, +235.6 ps
   * - hold, SS, TT, FF (both modes)
     - +11.4, +11.5, +3.5 ps
     - +6.4, +6.9, -0.5 ps
     - +1.8, +2.6, -4.5 ps (1 endpoint at FF)
   * - routing, DRC, LVS
     - pass
     - pass
     - pass
   * - clock slew at TT (register clock pins), port register skew
     - 29.5 ps, none over; pass
     - 38.3 ps, none over; pass
     - 34.8 ps, none over; 24.9 ps at SS, pass
   * - data slew pins over 60 ps, SS, TT, FF
     - 2,077, 1,109, 1,116 (worst 115.6 ps)
     - 1,133, 711, 632 (worst 228.2 ps, a data twin's input)
     - 1,166, 700, 634 (worst 228.7 ps, a data twin's input)
   * - power, IR drop
     - 41.71 mW, 0.48% and 0.47%
     - 42.08 mW, 0.57%
     - 42.06 mW, 0.57% and 0.47%
   * - scan shift simulation, reset simulation
     - pass, pass
     - pass, pass
     - pass, pass
   * - floorplan targets (final database)
     - pass, 54.6%, 96,058 cells
     - fail, 55.2%, 97,407 cells
     - fail, 55.2%, 97,369 cells, 4.2% SLVT
   * - clock layer share
     - 91.0% of 21,551 um
     - 90.0%
     - 90.2% of 23,697 um
   * - clock tree report at SS: flop spread; clock pins over 40 ps
     - 53.6 ps; 774, worst 80.4 ps
     - 59.4 ps; 794, worst 111.5 ps
     - 59.3 ps; 789, worst 90.6 ps at a leaf twin's input
   * - timing model against the block
     - pass, within 4.45 ps
     - pass
     - pass, within 4.35 ps at SS, 1.90 ps at FF

Trial C's figures come from its own ``make signoff`` at 1147c6b, which
ended after every check.

What it gained and what it cost
-------------------------------

- The route of the changed nets keeps what the stage repaired: setup before
  the threshold swaps is -29.4 ps against -30.5 ps on the extraction that
  the stage read (run 016: -52.8 ps after its route of the whole block),
  the detailed route ends clean in five passes, and routing, DRC and LVS
  pass. The stage takes 36.1 minutes (run 016: 44.6).
- Data slew misses at SS fell from 2,077 to 1,166 (TT 1,109 to 700, FF
  1,116 to 634). The worst scan enable pins of run 016 are no longer among
  the worst.
- New misses come from the splits themselves. A twin at its group's centre
  lengthens its driver's input net, and 250 of the 1,166 pins are twin
  inputs, the worst at 228.7 ps. The added buffers take the final
  utilization to 55.2%, past the floorplan check's 3 points over 52%, which
  passed in run 016 (54.6%).
- Hold at FF misses by 4.5 ps on one endpoint (u_miss.fill_record[30] to
  the tail field of cache entry 8, captured below its clock gate). The
  ECO's hold repair times the new clock nets without parasitics, and its
  10 ps margin did not cover the change in the gated trees' arrivals.
- The clock tree report still fails: 789 clock pins over 40 ps at SS
  (run 016: 774), worst 90.6 ps at a leaf twin's input. The flop spread
  passes (59.3 ps at SS) and the port registers stay within 24.9 ps of the
  mean.
- Setup stays at -27.3 ps on the cross-bank dequeue compare (bank 2's SRAM
  read data to bank 3's data_deq_match), 1.15 ns of logic and repeaters
  that the ECO's in-place moves cannot shorten.

Twin inputs over the limit
--------------------------

A reading of run 017's final database and extraction at SS (a session
outside the flow) lists 221 nets whose loads include a data twin's input
over 60 ps. Their drivers are BUFx24 (96), BUFx12f (30), BUFx12 (23),
BUFx10 (13), and weak logic or small buffers for the rest (INVx1 9, BUFx2
9, scan flops 10, NAND2x1 4 and others); the median net has 8 loads over
79.9 um. The worst are ``long_driver_net_*`` nets: before the ECO an INVx1
or OAI21x1 drove a single BUFx24 beside it, which repair had put at the
start of a long net. The split moved that buffer's twin 45 to 68 um away,
and the weak gate now drives the wire to it, at up to 226 ps at its own
output and 228.7 ps at the twin. A twin whose driver's input comes from a
small cell has to stay beside the driver, as the clock twins on clock gates
do.

Next steps that follow from these figures: twins of half the driver's
drive, so that a split adds no area and no input load; a twin beside its
driver where the driver's input comes from a small cell, and otherwise
between its driver and its group rather than at the group's centre; the
ECO's hold repair run again on the routed database's own extraction, as a
stage after the route of the changed nets; and, for the cross-bank compare,
a reading of the path against the floorplan.
