Run 039: a setup stage after the slew passes
=============================================

Run 038's final database, the layout of 62ba424 at a0da184, read setup
-23.45 ps at SS on the flow's report, and a sign-off of a0da184 from a
clean checkout read the same: ``irsina_qm:slack:setup/func/SS`` at
-0.023448 ns, from ``u_queue.u_append.lookup_queue_q[6]`` to
``u_queue.u_miss.victim_head[36]``, 7 of 25,865 endpoints missing by
0.08318 ns in all. No row of ``signoff/pending`` covered it.

Run
---

``make signoff THREADS=12`` (cores 0 to 11) of a clean clone of a0da184,
whose RTL, flow and settings up to the third slew pass are those of
62ba424. Before its ``final`` step the clone took ``flow/eco_setup.tcl``,
``flow/flow.mk`` and ``flow/finish.tcl`` of 2536c1c, so that its first make
stopped at ``finish`` (which now reads ``9_setup.odb``) and a second make
built the third pass's extraction, the setup stage, ``final``, the GDS and
the views from there; the sign-off step then ran
``scripts/signoff_all.sh``. Every stage up to ``9_slew3.odb`` gave run
038's figures again:

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - figure
   * - global placement, repair, detailed placement
     - 10, 3, 1
     - as run 038
   * - clock tree
     - 13
     - as run 038
   * - global route
     - 28
     - no overflow
   * - detailed route
     - 32
     - no violation
   * - ECO, first and second pass
     - 52, 35
     -
   * - threshold stage
     - 10
     - setup at SS -32.0 to -4.7 ps (1 endpoint under zero), hold at FF
       -9.4 to -1.7 ps, SLVT share 4.4% to 5.0%
   * - hold stage
     - 18
     - one cell; hold at FF +6.03 ps, setup at SS -4.67 ps
   * - slew passes
     - 20, 22, 19
     - 157, 24 and 2 repeaters (20, 21 and 20 nets kept within the 25 ps
       floor); setup at SS on each pass's input extraction: -4.67, -23.48,
       -23.70 ps

The cause
---------

The first slew pass took setup at SS from -4.67 ps to -23.48 ps. A timing
session on ``9_slew.odb`` and its extraction (a reading outside the flow,
cores 12 to 14) found 7 endpoints under zero, all from
``lookup_queue_q[6]``: ``victim_head[36]`` -23.48 ps, ``victim_head[35]``
-21.46, ``victim_head[2]`` -13.54, ``operand_count[2]`` -12.26,
``operand_room[1]`` -9.74, ``victim_head[33]`` -4.60, ``victim_head[43]``
-0.67. The worst path crosses four of the pass's repeaters
(``eco_slew_repeater_62``, ``_128``, ``_131`` and ``_109``, each a
BUFx12f_ASAP7_75t_L, 31 to 39 ps each at SS) and four LVT logic cells
(XOR2x2, OR4x1, OA222x2, AND5x1)::

     7   19.34   23.13   30.45  791.13 v eco_slew_repeater_62/Y (BUFx12f_ASAP7_75t_L)
     4   13.41   18.83   34.08 1250.64 v eco_slew_repeater_128/Y (BUFx12f_ASAP7_75t_L)
     6   17.70   22.65   31.27 1436.98 v eco_slew_repeater_131/Y (BUFx12f_ASAP7_75t_L)
     5   18.11   24.09   38.96 1512.74 v eco_slew_repeater_109/Y (BUFx12f_ASAP7_75t_L)
                 30.16    0.07 1633.27 ^ u_queue.u_miss.victim_head[36]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)
                               -23.48   slack (VIOLATED)

The slew stage judges each net against its 25 ps setup floor on its own,
on the extraction before the pass, so a path whose nets each had 25 ps took
four repeaters in one pass, and their delays add up on it. Nothing after
the third pass repaired setup.

The setup stage
---------------

``flow/eco_setup.tcl`` (2536c1c) runs on the third pass's result and its
extraction: LVT cells on the paths of every endpoint under 10 ps at SS go to
their SLVT twins, worst endpoint first, kept where the slack at the cell's
output rises by more than the slack at its drivers falls, and undone on a
path under the hold margin at FF or SS, as in the threshold stage. A twin
keeps the footprint and pins, so no cell moves and no wire changes. The
repeaters themselves are LVT, so they can swap too.

Sizing was tried for the stage on run 039's ``9_route.odb`` and its
extraction (cores 12 to 14) and left out:

* ``repair_timing -setup -sequence sizeup,swap`` stopped OpenROAD with
  signal 11 in ``GlobalRouter::addDirtyNet``, called from a pin swap,
  before it printed its first iteration; with ``sizeup`` alone it stopped
  there from a resize (``dbInst::swapMaster``), in three probes: with the
  routing layers set ahead of it and a placement estimate with the
  extraction read again; with the routing layers, the layer adjustments
  and fill removal; and with all of these.
* A sizing loop of the stage's own (each logic cell on the path trying the
  larger cells of its family and threshold voltage with ``replace_cell``)
  had not finished its first cell after ten minutes, and was stopped.

The threshold swaps alone, on the same ``9_route.odb`` trial: 666 of 667
swaps kept, 11 undone for hold, setup at SS -77.35 to -70.34 ps and TNS
-3.33 to -1.32 ns (a trial on the detailed route, before the ECO passes, to
see the stage run; not a figure of the flow).

Results
-------

Figures of run 039 after the third slew pass, each from the named report:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - setup at SS before the stage
     - -23.45 ps, TNS -0.083 ns, 7 endpoints under zero, 17 under 10 ps
     - ``logs/9_setup.log`` (the stage's own reading of the third pass's
       extraction, SDC read on it)
   * - threshold swaps
     - 32 kept of 32 tried, none undone for hold; SLVT share 5.0% before
       and after (limit 25%); 2.1 minutes
     - ``logs/9_setup.log``
   * - setup at SS after the stage
     - -4.84 ps, 1 endpoint (``victim_head[33]``, every cell on its path
       SLVT); hold at FF +6.17 ps, at SS +17.91 ps; 139 data pins over 60 ps
       at SS, as before the stage
     - ``logs/9_setup.log``
   * - setup at SS, sign-off
     - -4.835 ps, 1 of 25,865 endpoints, ``lookup_queue_q[6]`` to
       ``victim_head[33]``; hold +7.09 ps; 35 of 36 items of the slack
       group passed
     - ``signoff run signoff/irsina_qm.toml --only slack`` on the final
       database (3 cores)
   * - the flow's report on the final database
     - -15.74 ps, from the input ``ing_cell_ready``; design area 34,876
       um2 (56%)
     - ``final.rpt``

The flow's final report reads the SDC before the extraction, so its port
budgets count from a clock pin chosen on wireless clock nets (see
``flow/eco_vt.tcl``); sign-off, which reads the SDC after its own
extraction, passes those port paths. The final report was not changed.

What is open
------------

The setup miss of -4.835 ps stands in ``signoff/pending`` with its figure.
Closing it needs either a slew stage that budgets its floor along a path
(so that one pass puts no more than one repeater's delay on a path within
the floor), or sizing in the setup stage, which needs a resize that does
not stop OpenROAD on a routed database. Neither was run here. The setup stage's own stops (an SLVT share over the
limit, a twin of another size) have no fault input and have not been seen
failing.

The whole sign-off run of this database (``scripts/signoff_all.sh``, 8
cores, with the pending list of a0da184) read ``SIGNOFF FAIL irsina_qm (not
signed off): 25 passed; failed: slack; open: electrical, goals``; gate
simulation 24 of 24; data slew 139, 111 and 109 pins over at SS, TT and FF,
worst 97.4 ps; the project's clock tree report failed on a flop spread of
71.8 ps at SS and 224 clock pins over 40 ps; clock layer share 90.9%; final
utilization 56.5%; scan shift and four-state reset passed; the timing
model check passed. ``runs/signoff.csv``
holds that run's recorded figures.
