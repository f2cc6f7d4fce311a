Runs 031 and 032: the first ECO pass routes every net on the guides
===================================================================

Runs 029 and 030 (runs/029) stopped in the first ECO pass on the RTL of
9a5d3a1: its detailed route, which kept the wires of the nets that the pass
left alone, fell to 4,016 and 2,282 violations by its fifth pass and stayed
there to its thirtieth. Run 029's own detailed route of every net on its
guides, before the ECO, had ended clean in nine passes. Commit 3494799
makes the first pass clear every wire after its global route, so that the
detailed router routes the whole block on the guides (the first global
route's for the nets that the ECO left alone, the ECO's for the others).
The second pass routes with the kept wires for eight passes and falls back
to the same whole-block route if violations are left.

Run 031
-------

``make signoff THREADS=12`` of 3494799 in the clone of run 029, from run
029's outputs up to ``9_route.spef`` (the RTL of 9a5d3a1, whose inputs are
unchanged since run 029), empty HOME, pinned to cores 0 to 11, beside a CI
dry run on cores 12 to 14; from the views on, pinned to cores 0 to 7 beside
run 032. The first pass still leaves the data nets driven from inside the
cache square to the second pass (c382f3b).

Times in seconds at 12 threads (``logs/times.txt``).

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - notes
   * - ECO, first pass
     - 2,537
     - 665 data nets split (720 in the cache square left to the second
       pass), 490 leaf clock nets split, 96 clock gates sized; setup repair
       to +10.3 ps on the session's parasitics, 170 hold buffers; 2,663
       cells added, resized or moved; the wires of all 94,564 nets cleared;
       detailed route 42,131, 9,917, 7,833, 241, 28, 5, 5 and 0 violations
       in eight passes (24 minutes 44 seconds)
   * - extraction, ECO second pass
     - 59, 1,554
     - before: setup -4.3 ps, hold -13.4 ps, 1,722 data pins and 3 clock
       pins over their limits at SS, worst leaf clock slew 47.4 ps; 875
       data drivers sized up, 659 of 919 nets still over 48 ps on the
       scaled estimate, 148 split in place, 12 leaf clock nets split; setup
       repair to +11.2 ps, 44 hold buffers; 3,248 nets routed again with
       kept wires, 35,190, 3,118, 1,422, 30 and 0 violations in five passes
   * - extraction, threshold-voltage stage
     - 58, 324
     - setup -8.1 to 0.0 ps at SS (83 swaps), data pins over 60 ps at SS
       1,370 to 1,161 (126 swaps); the clock swaps were undone, since the
       worst hold at FF (-0.1 ps) fell below the margin
   * - final database, GDS, views
     - 177, 19, 826
     - 99,823 cells; both modes' models at SS and FF, one session each

.. image:: 031_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

Sign-off of run 031
~~~~~~~~~~~~~~~~~~~

``scripts/signoff_all.sh`` (``signoff run -j 8``) on the final database::

  SIGNOFF FAIL irsina_qm (not signed off): 27 passed; failed: electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - group or check
     - run 031
   * - setup, func, SS aged; TT; FF
     - +9.7 ps; +162.6 ps; +213.0 ps (pass)
   * - hold, func and shift, SS; TT; FF
     - +19.5 ps; +10.0 ps; +0.6 ps (pass)
   * - port register skew, func SS
     - 19.7 ps (pass)
   * - clock slew at the registers, TT
     - 27.6 ps (pass)
   * - data slew, func and shift, SS; TT; FF
     - 1,161; 948; 916 pins over 60 ps, worst 116.3 ps at ``wire245922/A``
       (fail)
   * - routing, DRC, LVS, equivalence, gate simulation, mutants, IR drop
     - pass; IR drop 0.53% on VDD, 0.65% on VSS
   * - power, workload at TT
     - 42.68 mW
   * - project: scan shift and four-state reset simulations
     - pass
   * - project: timing model check, func and shift, SS and FF
     - pass, every figure within 5 ps
   * - project: floorplan targets
     - fail: final utilization 56.1%, 3 points from the plan's 52% at most
   * - project: clock tree report at SS
     - fail: flop spread 98.7 ps against 62.5; 350 clock pins over 40 ps
       (151 at TT, 115 at FF), worst 94.1 ps at ``eco_clock_split_122/A``
   * - project: clock layer share
     - fail: 91.1% on M5 to M7, against 95%

The electrical group fails rather than stays open because the shift mode's
slew items had no pending row; slew does not depend on the mode, and the
shift figures equal the func figures.

Of the 1,144 distinct pins over the slew limit at SS, 1,056 lie in the
cache region (x = 0 to 160 um, y = 120 to 240 um), and 940 are on nets
driven by BUFx24 (``max_slew.rpt`` of sign-off's func SS session, read
against ``final.odb``). These are the data nets driven from inside the
cache square that the first pass left to the second, whose sizing stops at
the largest buffer. The cache square was left out only for the route with
kept wires; with the whole-block route, commit 9fba482 splits those nets in
the first pass again.

The flop spread failed because the threshold-voltage stage's clock swaps
were undone: they took the late arrival spread at SS from 87.4 to 62.3 ps
and the worst hold at FF from -0.10 to +0.10 ps, and the stage's hold floor
of 1.0 ps undid them although they had made hold better. Commit 88d556f
lets the floor undo them only where they also make hold worse.

Run 032
-------

``make signoff THREADS=12`` of 9fba482 (the cache square's data nets split
in the first pass again) in a clone with run 029's outputs up to
``9_route.spef`` copied in and dated after the sources, empty HOME; pinned
to cores 12 to 14 for its first session, then 8 to 14 and 0 to 11 as run
031 ended. The clone took 88d556f and 9fa7ac7 (the clock swaps' hold floor,
and run 031's record) before its threshold-voltage stage started, so every
stage ran the flow of 9fa7ac7.

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
     - notes
   * - ECO, first pass
     - 3,686
     - 1,385 data nets split with 1,397 drivers, 490 leaf clock nets split,
       96 clock gates sized; pull-back left 474 of 1,176 driving nets with
       their split drivers beside the driver; setup repair to +10.3 ps on
       the session's parasitics, 170 hold buffers; 3,780 cells added,
       resized or moved; 7,055 nets to route again, then the wires of all
       93,434 nets cleared; detailed route 41,487, 9,539, 7,272, 258, 14,
       3, 3 and 0 violations in eight passes (on three to seven cores)
   * - extraction, ECO second pass
     - 62, 1,480
     - before: setup -12.5 ps, hold -12.0 ps, 1,096 data pins over at SS
       (run 031: 1,722), worst leaf clock slew 37.3 ps; 546 data drivers to
       size, 237 of them BUFx24 with no larger cell; setup repair to -6.3
       ps, 45 hold buffers; kept-wire route 28,549, 2,239, 905, 28, 5, 5
       and 0 violations in seven passes
   * - extraction, threshold-voltage stage
     - 56, 374
     - setup -19.7 to 0.0 ps at SS (158 swaps), data pins over 60 ps at
       SS 1,010 to 858 (83 swaps); 171 clock swaps took the late arrival
       spread at SS from 85.9 to 61.3 ps and the worst hold at FF from
       -8.8 to -2.1 ps, and stood
   * - final database, GDS, views
     - 177, 17, about 830
     - 100,610 cells

Sign-off of run 032::

  SIGNOFF FAIL irsina_qm (not signed off): 26 passed; failed: slack,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
  record

.. list-table::
   :header-rows: 1

   * - group or check
     - run 031
     - run 032
   * - setup, func, SS aged; TT; FF
     - +9.7; +162.6; +213.0 ps
     - +6.1; +149.1; +205.6 ps
   * - hold, func and shift, SS; TT; FF
     - +19.5; +10.0; +0.6 ps
     - +15.6; +12.4; -1.4 ps (fail: one endpoint,
       ``u_queue.u_cache.g_entry[34].head_q[47]`` QN to ``head_q[37]`` SI)
   * - data slew, func and shift, SS; TT; FF
     - 1,161; 948; 916, worst 116.3 ps
     - 858; 699; 659, worst 153.4 ps at ``eco_data_split_863/A``
   * - port register skew, func SS; clock slew at the registers, TT
     - 19.7 ps; 27.6 ps
     - 25.8 ps; 30.4 ps
   * - project: clock tree report at SS
     - flop spread 98.7 ps (fail); 350 clock pins over 40 ps
     - flop spread 55.5 ps (pass); 247 clock pins over 40 ps (142 at TT,
       122 at FF), worst 96.3 ps
   * - project: clock layer share; final utilization
     - 91.1%; 56.1%
     - 90.8%; 56.2%
   * - routing, DRC, LVS, equivalence, gate simulation, IR drop
     - pass
     - pass; IR drop 0.56% on VDD, 0.65% on VSS

Of the 836 distinct pins over the slew limit at SS, 748 lie in the cache
region and 582 are on nets driven by BUFx24. The worst, 153.4 ps, is on the
net of a second-pass in-place split driver (``eco2_data_split_8``, BUFx24)
that drives seven first-pass split drivers over a 56.5 by 26.5 um box: the
nets that drive split drivers, whose placement estimates read low against
the extraction, as in runs 017 and 018.

The hold miss is the one path that run 032's threshold stage left under
its margin, at -2.1 ps at FF on the flow's extraction; the second pass had
repaired hold to its 10 ps margin on the estimate of the nets that it
changed, and its route read -8.8 ps. Commit 769a007 adds a hold stage on
the routed database after the threshold stage (``flow/eco_hold.tcl``).

Run 033
-------

``make signoff THREADS=12`` of 769a007 in a clone with run 032's outputs up
to ``9_eco.odb`` and ``9_fix2.spef`` copied in and dated after the sources,
empty HOME; pinned to cores 12 to 14, then 4 to 14 once run 032's sign-off
ended. The hold stage (``flow/eco_hold.tcl``) read::

  eco hold before: hold at FF -2.13 ps, at SS 15.63 ps, setup at SS 6.07 ps
  eco hold: FF -2.13 ps at u_queue.u_cache.g_entry[34].head_q[37]$_DFFE_PP_/SI from u_queue.u_cache.g_entry[34].head_q[47]$_SDFFE_PP0P_/QN
  eco hold after the repair: hold at FF 4.64 ps, at SS 15.63 ps, setup at SS 6.07 ps
  eco hold: 3 cells added, resized or moved; 6 nets to route again
  eco hold: 40.4 minutes

(its figures as printed were scaled by 1e12 in error, since the timer's
slack was already in ps; f145776 prints them in ps, and the decision to
repair is the same). Its detailed route ended clean; most of its 2,594 s
went to pin access and the global route of the whole block on three cores.
Final database, GDS and views followed (100,613 cells).

The clone took the commits up to 1e08484 (the run 032 record, the floorplan
section and the pending rows from run 032) before its sign-off step, so the
sign-off read those pending rows. They also brought f145776's
``flow/eco_hold.tcl``, newer than ``9_hold.odb``, and the first of the
project's checks that names the final database (``make scan-sim``) started
the hold stage again at 4 threads; a ``make layout-image`` started in the
same clone did the same. Both were stopped before they wrote a database
(``9_hold.odb`` and ``final.odb`` kept their times of 19:07 and 19:08), the
clone's copy of ``flow/eco_hold.tcl`` was dated back before ``9_hold.odb``,
and the scan shift simulation was run again on the final database. The
rebuild overwrote the hold stage's log, so the lines above are those read
from it while the run was going.

Sign-off of run 033 (sign-off command at 1e08484, on the database of
769a007)::

  SIGNOFF OPEN irsina_qm (not signed off): 27 passed; open: electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: 033_final_layout.png

The picture is the final database (``make layout-image``): macros blue,
standard cells green by density, clock nets above the leaf buffers red.

.. list-table::
   :header-rows: 1

   * - group or check
     - run 033
   * - setup, func, SS aged; TT; FF
     - +6.1; +149.1; +205.6 ps (pass)
   * - hold, func and shift, SS; TT; FF
     - +15.6; +14.8; +5.3 ps (pass)
   * - data slew, func and shift, SS; TT; FF
     - 858; 699; 659 pins over 60 ps, worst 153.4 ps (open, pending rows)
   * - port register skew, func SS; clock slew at the registers, TT
     - 25.8 ps; 30.4 ps (pass)
   * - routing, DRC, LVS, equivalence, gate simulation, mutants, IR drop,
       power
     - pass; IR drop 0.56% on VDD, 0.65% on VSS; 42.75 mW at TT
   * - project: scan shift simulation (run again), four-state reset
     - pass
   * - project: timing model check, func and shift, SS and FF
     - pass, every figure within 5 ps; worst 4.41 ps (sch_enq_queue[0] clock-to-output at SS)
   * - project: clock tree report at SS
     - fail: 247 clock pins over 40 ps (142 at TT, 122 at FF), worst 96.3
       ps; flop spread 55.5 ps (56.6 TT, 58.0 FF) passes
   * - project: clock layer share; floorplan targets
     - fail: 90.8%; fail: final utilization 56.2%

What is left: the data slew misses lie mostly in the queue cache region,
on the nets of BUFx24 drivers and on the nets that drive split drivers (the
distribution read on run 032's final database; run 033 changed three cells,
and its slew counts are the same); the RTL of 9a5d3a1 placed 3,091
cells more than run 015 into the same die. Where in the die those cells
went was not measured. The clock pins over 40 ps are on the nets of the
buffers on the cache's clock gates, as in run 028.
