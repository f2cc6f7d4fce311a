Run 018: split drivers held by the net that drives them, and repairs on the changed nets' estimate
==================================================================================================

Run 017 left the sign-off groups slack and electrical open and three
project checks failing (floorplan targets, clock tree report, clock layer
share). A reading of its final database (``final.odb`` with
``final.spef``, every pin over the slew limit at SS listed with its net,
driver and sinks; a script outside the flow) gave these causes:

- 813 of the 1,166 data pins over 60 ps at SS were on 218 nets that drive
  split drivers. The ECO stage had moved every split driver and its twins
  to the centres of their groups, so the net that drives them, which had
  reached them beside its driver, now reached them up to 96 um away. The
  worst, ``net218676``, read 37.4 ps at its worst sink on run 016's routed
  extraction and 129.9 ps after the ECO: a BUFx24 that drove three buffers
  beside it drove their twins too.
- The worst setup path (bank 2's SRAM read to bank 3's dequeue compare)
  lost about 40 ps in one such split, an INVx4 at (102.0, 97.5) um driving
  a twin at (198.0, 92.1) um through 25.4 fF, whose delay rose to 70.5 ps.
  The same path went through three buffers within 1 um of each other at
  (197, 37) um and five within 1.5 um at (150, 38) um, each driving 1.2 to
  1.7 fF, some 120 ps of repeaters where two would carry the wire.
- 54 ICGx1 outputs drove their buffer and its twin beside it, 9 um of net,
  at up to 76 ps at SS: the gate's drive, not the wire.
- The ECO's setup and hold repairs read the extraction alone, where the
  nets that the ECO made had no parasitics; hold at FF ended at -4.5 ps.
- The twins had their driver's cell, and their area took the final
  utilization to 55.2%, over the floorplan check's 52% within 3 points.

Two trials outside the flow, on run 016's routed database, decided how the
repairs can see the changed nets. With the extraction read,
``estimate_parasitics -placement`` and then the extraction read again, a
net that the script then changes keeps its stale extracted parasitics, and
``repair_design`` stopped with EST-0104 (inconsistent parasitics state);
reading a SPEF file without a net drops the estimate of that net too. The
estimate written as SPEF (``-spef_file``) reads back to the same slews
(25.56 ps against 25.56 ps on ``net218676``). So the stage merges the two
files (``flow/spef_merge.py``).

The stage (``flow/eco_fix.tcl``, specification section Repair on the routed
database) changed in five ways, each from a finding above: data twins at
half their driver's drive; split drivers pulled back towards their driver
while the scaled estimate of the net that drives them reads over 48 ps;
clock gates sized up for their output slew; setup and hold repairs on the
extraction with the changed nets' estimate merged in; and buffer removal in
the setup repair.

How it was run
--------------

As for run 017: a clean clone of e8307b7, with run 016's outputs up to the
detailed route and their extraction (``1_synth.v`` to ``9_route.odb`` and
``9_route.spef``, and the grade libraries) copied in and dated after the
sources, so that ``make signoff THREADS=8`` (empty HOME, eight cores
pinned) started at the ECO stage. The stages before it have the same inputs
as in run 016's clean build.

Two starts of the stage were stopped early. The first, at d9af21e, merged
the estimate under names that missed 534 changed nets whose names hold a
hierarchy dot, which the extraction escapes and the database does not; the
timer warned 1,000 times (STA-1651) that their stale sections named pins no
longer on them. The merge now compares names with their escapes removed,
and an old net that it can't find in the extraction stops it. The second
start, at 2fe1192, was stopped after its first figures, to add buffer
removal to the setup repair.

The run at e8307b7 then stopped in the final stage, when the disk of the
machine filled while the final extraction was written (``final.spef``
truncated, STA-1670 syntax error, ``make signoff`` exit 2 after 2,912 s).
With space freed, the final database's outputs were deleted and ``make
signoff`` ran again from the final stage on the same ECO and threshold
outputs.

.. image:: 018_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Stages
------

Times in seconds at 8 threads. The ECO stage's own line in
``logs/times.txt`` was lost (the file was replaced while the stage ran);
its log gives 39.0 minutes for the stage's work, and the database and log
were written 2,447 s after the start. The stages up to the detailed route
are run 016's (runs/016).

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - notes
   * - ECO
     - 2,447
     - as in run 017: 468 leaf nets split, 107 upper clock nets split,
       1,266 data nets split with 1,269 twins at half drive; of the 1,062
       nets that drive split drivers, 547 kept their drivers at the group
       centres, 202 at half the way, 61 at a quarter and 252 beside the
       driver (502, 313 and 252 nets over their limit in the three rounds);
       90 clock gates sized up; 4,719 nets on the estimate in the merged
       parasitics (2,875 replace extracted sections, 1,844 new); after the
       splits on those parasitics setup -33.4 ps, hold -8.3 ps, 351 data
       pins over 60 ps at SS; setup repair removed 11 buffers, resized 44
       cells (18 threshold swaps) and swapped pins on 24, to +10.3 ps; 227
       hold buffers, hold +10.0 ps; 3,651 cells added, resized or moved,
       11 removed; 6,536 nets routed again (1,009 scan enable nets that
       the ECO did not change); no global route overflow; detailed route
       46,824, 4,166, 2,228, 50, 1, 1 and 0 violations in seven passes
   * - extraction and threshold-voltage stage
     - 71, 253
     - before the swaps: setup -7.8 ps at SS (2 failing endpoints), 395
       data pins over 60 ps at SS, hold +1.5 ps at FF with ``scan_en``
       free and +21.2 ps at SS; 195 clock cells to SLVT took the late
       arrival spread at SS from 100.2 to 60.8 ps (target 58 ps); 42 setup
       and 63 slew swaps kept: setup -1.7 ps (1 endpoint), 268 data pins
       over, hold +3.2 ps at FF
   * - final database, GDS, views
     - 216, 23, 621
     - the first final stage stopped on a full disk (130 s); this is the
       second

Sign-off
--------

``scripts/signoff_all.sh`` ran the whole ``signoff run`` (-j 8) and the
project's checks at e8307b7. ``make signoff`` ended with exit status 2
after 3,514 s of its second part, since the clock tree report and the clock
layer share fail. The verdict line was::

  SIGNOFF OPEN irsina_qm (not signed off): 26 passed; open: slack,
  electrical

.. list-table::
   :header-rows: 1

   * - group or check
     - run 017
     - run 018
   * - setup, func, SS aged
     - -27.3 ps, 9 of 25,269 endpoints, -0.144 ns
     - -1.2 ps, 1 of 25,269 endpoints (``egr_desc_ready`` to the enable
       of the clock gate ``u_egress.g_entry[6].u_gate.u_icg``)
   * - setup, func, TT and FF
     - +187.3, +235.6 ps
     - +185.6, +235.4 ps
   * - hold, SS, TT, FF (both modes)
     - +1.8, +2.6, -4.5 ps
     - +21.2, +13.7, +3.9 ps (passes)
   * - routing, DRC, LVS
     - pass
     - pass
   * - clock slew at TT (register clock pins), port register skew
     - 34.8 ps; 24.9 ps at SS, pass
     - 36.4 ps; 23.7 ps at SS, pass
   * - data slew pins over 60 ps, SS, TT, FF
     - 1,166, 700, 634 (worst 228.7 ps)
     - 268, 165, 158 (worst 133.3 ps at ``wire229295/A``)
   * - power, IR drop
     - 42.06 mW, 0.57% and 0.47%
     - 41.95 mW, 0.57% and 0.53%
   * - scan shift simulation, reset simulation
     - pass, pass
     - pass, pass
   * - floorplan targets (final database)
     - fail, 55.2%, 97,369 cells
     - pass, 54.9%, 97,174 cells, 3.9% SLVT
   * - clock layer share
     - 90.2% of 23,697 um
     - 90.4% of 24,048 um
   * - clock tree report at SS: flop spread; clock pins over 40 ps
     - 59.3 ps; 789, worst 90.6 ps
     - 55.7 ps; 688, worst 96.4 ps at
       ``clkbuf_2_2__f_u_queue.u_cache.g_entry[5].head_clk/A``
   * - timing model against the block
     - pass, within 4.35 ps
     - pass, within 4.37 ps at SS, 1.91 ps at FF

What it gained and what is left
-------------------------------

- Setup at SS went from -27.3 ps on 9 endpoints to -1.2 ps on 1. The
  dequeue compare paths across the banks pass. The one miss is an input
  port's path to a clock gate's enable. Its input delay counts from a
  cache flop's clock pin (the port budget's reference), whose clock path
  now runs through the ECO's clock twins, and its last 112 ps are four
  BUFx2 repeaters in a chain, each driving about 1.8 fF.
- Hold passes at every corner in both modes (run 017: -4.5 ps at FF). The
  repair now sees the new clock nets' wire on the estimate; it added 227
  hold buffers (run 017: 411).
- Data slew misses at SS fell from 1,166 to 268 (TT 700 to 165, FF 634 to
  158). A reading of ``9_eco.odb`` with the ECO's own extraction
  (``9_fix.spef``), outside the flow, finds 269 pins over at SS: 133 on
  clock nets of the cache's gated trees above the leaves (the clock
  gate's buffer and its twin, each driving four leaf buffers over about
  70 um of wire, mostly on M5 and M6, at up to 96 ps), 42 on twin nets
  (twins that stayed beside their driver with half its drive, own slew up
  to 56 ps), 48 on other nets driven by a BUFx24 (up to 133 ps) and 46 on
  other nets; 44 of them, on 14 nets, are twin inputs.
- The final utilization is 54.9% and the floorplan targets pass again.
- The clock tree report still fails (688 pins over 40 ps at SS) and the
  clock layer share is 90.4%. Neither was worked on in this run.
