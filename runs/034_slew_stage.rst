Runs 034 to 036: a slew stage after the hold stage
==================================================

Run 033 signed off the RTL of 9a5d3a1 with 858 data pins over the 60 ps
limit at SS, against 140 for run 028 on the RTL before the change. The pins
sat on 300 nets of the final database (flow's extraction at SS), 202 of them
driven by BUFx24, with a median of 97 um of wire at 1.5 times their
half-perimeter, so the wire and not the driver set their slew::

  153.4  eco2_data_split_8     BUFx24  fanout 7  hpwl 81.9 um  wire 163.8 um
  146.7  eco2_data_split_38    BUFx24  fanout 6  hpwl 84.8 um  wire 139.8 um
  137.2  long_driver_2690...   BUFx24  fanout 1  hpwl 126.3 um wire 154.0 um

The second ECO pass sizes drivers and splits the largest in place, which
cannot shorten such a wire. A repeater halfway along it halves the wire to
the slow sinks and quarters its part of their slew. The slew stage
(``flow/eco_slew.tcl``) does that on the routed database after the hold
stage: on the extraction of the database before it, every data net with a
sink over 60 ps at SS, driven by a cell and more than a floor of setup slack
away from a miss, gets a BUFx12f halfway between its driver and the centroid
of its sinks over 48 ps, and those sinks move to it. Only the repeaters are
legalized, only their nets are routed again with the kept wires, and the
stage stops if that route leaves a violation. Clock nets and nets of ports
are left alone.

Runs
----

All three runs are ``make signoff THREADS=12`` on cores 0 to 11 of a clone
that took the outputs of the runs before it, dated in the order of their
stages, so that make rebuilt only what the new commit changed. The sources
that feed the stages up to ``9_hold.odb`` are those of run 033 (769a007, the
hold stage's printed figures aside).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - start
     - passes
   * - 034
     - e6df9d5
     - run 033's outputs up to ``9_hold.odb``
     - one pass, setup floor 20 ps: 280 nets over, 274 repeaters, 6 nets
       kept; its route went 8,437, 755, 380, 20, 11, 11 and 0 violations
       (18 minutes for the stage)
   * - 035
     - 4b8f6d2, its sign-off read the pending rows of f0c14d8
     - run 034's outputs up to ``9_hold.spef``
     - two passes, floor 25 ps: 268 repeaters (12 nets kept), then on the
       first pass's extraction 85 nets over, 66 repeaters (19 kept); both
       routes ended clean (8,065 to 0 and 2,481 to 0)
   * - 036
     - 8b35c98
     - run 035's outputs up to ``9_slew2.odb`` and ``9_slew.spef``
     - third pass on the second's extraction: 34 nets over, 14 repeaters,
       20 nets kept; route 507 to 0

In run 034 the single pass took the append pipeline's path from
``lookup_queue_q[1]`` to ``operand_count[1]`` through
``eco_slew_repeater_77`` to +1.5 ps at SS at sign-off; the floor was then
raised to 25 ps. Run 035's clone of 4b8f6d2 got f0c14d8's
``signoff/pending`` before its sign-off step, since sign-off stops when
``tb/pending`` and ``signoff/pending`` both exist. The comment at the head of
``flow/eco_slew.tcl`` changed in 8b35c98, so run 036's first two passes are
run 035's, made by the same code.

Results
-------

Sign-off figures, the data slew items in the func and the shift mode alike.

.. list-table::
   :header-rows: 1

   * - figure
     - run 028 (RTL before the change)
     - run 033
     - run 034
     - run 035
     - run 036
   * - data slew pins over 60 ps, SS / TT / FF
     - 140 / 100 / 102
     - 858 / 699 / 659
     - 247 / 174 / 158
     - 167 / 121 / 113
     - 140 / 109 / 102
   * - worst data slew, ps
     - 88.0
     - 153.4
     - 181.0
     - 135.1
     - 135.1
   * - setup at SS, ps
     - +10.8
     - +6.1
     - +1.5
     - +3.2
     - +3.6
   * - hold at FF, ps
     - +7.5
     - +5.3
     - +6.5
     - +6.0
     - +6.2
   * - final utilization
     - 55.0%
     - 56.2%
     - 56.4%
     - 56.4%
     - 56.4%
   * - clock pins over 40 ps at SS (project report), worst
     - 183, 80.0 ps
     - 247, 96.3 ps
     - 245, 96.3 ps
     - 245, 96.3 ps
     - 246, 96.3 ps
   * - flop spread at SS (project report)
     - 49.4 ps
     - 55.5 ps
     - 56.0 ps
     - 55.3 ps
     - 55.5 ps

Run 036's verdict was ``SIGNOFF OPEN irsina_qm (not signed off): 22
passed; open: bench, coverage, mutants, gatesim, electrical, goals``, as run
035's. The function items are the latency run's misses (case C16, 17 cycles;
see trial 034a), which also keep coverage and the mutant check from running;
run 034's sign-off still read the bench before C16. Routing, DRC, LVS,
setup and hold at every corner in both modes, the clock group, equivalence,
power (42.77 mW) and IR drop (0.65%) pass. Of the project's checks, the scan
shift simulation, the reset simulation and the timing model check of both
modes (within 4.45 ps, ``sch_enq_queue[0]`` clock-to-output at SS) pass, and
the clock tree report, the clock layer share (90.8%) and the floorplan
targets fail. ``runs/036_final_layout.png`` is ``make layout-image`` of run
036's final database.

.. image:: 036_final_layout.png

The three passes put in 268, 66 and 14 repeaters. Against run 028, the
data slew misses are now as many at SS (140) and at FF (102) and nine more
at TT (109); the worst pin reads 135.1 ps against 88.0.

What is left
------------

A reading of run 036's final database with its extraction outside the flow
mapped 119 of the pins over at SS to their nets. 61 of them sit on clock
nets above the leaves, which sign-off's data slew items count and the stage
leaves alone, since a repeater there adds a stage to one subtree, and the
flop spread has 7 ps left and hold at FF 6 ps: ``clknet_0_clock_tap_east_1_net_regs``
(19 pins at 96.3 ps, 176 um of wire), ``clknet_3_7_0_clock_rib_west_net``
(16 pins) and the nets of the buffers on the cache's clock gates. Most of
the others are on 20 nets within 25 ps of setup, among them the net of
``eco_slew_repeater_6`` (135.1 ps, 3.6 ps of slack), which the worst setup
path crosses.

A repeater does not speed up the paths through its net in this flow. A
reading outside the flow of the 55 nets that had a sink at 90 ps or more in
run 033 found the worst setup slack at their drivers 24 ps lower on average
in run 036 (4 of them higher), with the repeaters' own delay and new wires:
``eco2_data_split_28_net`` went from 40.5 to 3.6 ps and
``eco2_data_split_115_net`` from 50.0 to 9.6 ps. So the setup floor cannot
be lowered for the slowest nets, and 25 ps leaves little room.

Final utilization went from 56.2% to 56.4% with the 348 BUFx12f
repeaters, on top of the ECO's splits, and stays over the floorplan check's
bound of 55%. Neither
the clock pins over 40 ps nor the clock layer share (90.8%) changed.

The stops of the slew and hold stages on a route that leaves violations
were seen failing on run 036's build (``make eco-slew-fault`` and
``eco-hold-fault``, each with the detailed route ended at iteration 1)::

  FLOW FAIL: eco slew: the detailed route ended with 699 violations (9_slew_drc.rpt)
  FLOW FAIL: eco hold: the detailed route ended with 44 violations (9_hold_drc.rpt)

The hold stage's fault raises its target to 12 ps so that it repairs (225
buffers on run 032's threshold-stage database); with 30 ps the repair itself
stopped first (``hold repair stopped: RSZ-0060`` after 1,093 buffers).

Not checked: no run rebuilt the stages before the hold stage from the
sources of these commits.
