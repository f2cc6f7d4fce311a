Run 040: the follower behind a test write, and the slew stage's setup check
=========================================================================

Two faults of 62ba424 and its layout are mended here. A request that
followed one whose link entry a configuration ``link_write`` with flips
still held in its bank was replayed and answered in 12 cycles, and the
first slew pass of run 039 took setup at SS from -4.67 ps to -23.48 ps.

The RTL
-------

The bank forwards such an entry about 170 ps after the macro data, too late
for a syndrome in the dequeue loop, so the follower's pointer from it is the
plain successor of the raw word. Three forms were synthesized, and only the
last fits the floorplan. The flow stops when the planned utilization passes
53%, and 62ba424 planned 53.0% with 10,392 um2 of synthesized cells.

.. list-table::
   :header-rows: 1

   * - commit
     - form
     - synthesized cells, um2
     - planned utilization
   * - 1eff3dd
     - every write-queue entry and retry register keeps the clean code word,
       the two flip positions and their error class; flips applied at the
       macro and for internal reads
     - 10,949
     - 54.3%, stopped by the floorplan
   * - b8e7dad
     - one test write in the banks at a time, a mark bit in every entry and
       retry register, the clean data word in the cell store
     - 10,425
     - 53.1%, stopped by the floorplan
   * - ec1f42c
     - the test write holds the next configuration request until its bank
       has no queued or retried write, so the configuration registers keep
       its cell and clean data word; one flag says it is still its cell's
       newest write
     - 10,382
     - 53.0%

In ec1f42c the dequeue pipeline compares ``s4_ptr`` with the test cell from
flops and lets the clean data word stand in for the forwarded one in the
successor and the walk state. The decoder still takes the forwarded code
word, so the descriptor and its flags are those of the flipped entry. The
replay mark for a follower behind a forwarded error (``s4_unsure``) is gone.
With it gone the dequeue unit read 974.0 um2 against 984.8 um2 on 62ba424
(``make unit-cells`` of b8e7dad), which pays for the new flags and selects.

The bench's case C17 now holds every request behind its gap to t + 7, and
case C18 runs the 28-cell chain of one bank with the rewritten cell in the
write queue and in the retry register. On abbd5bb's RTL the ``latency`` run
fails with 157 errors and ``FIGURE deq_latency_cycles 12``. On ec1f42c it
passes with 7, and the forward probe shows every C18 trial served from the
place its sweep intends. The sign-off function group at ec1f42c (4 cores):

::

    PASS  coverage     3 of 3 items passed, 100 s
    PASS  bench        15 of 15 items passed, 104 s
    PASS  mutants      2 of 2 items passed, 380 s
            note: survivor 4 (all): rtl/qm_cell_store.sv:281: the value after
            'test_current <= 1'b0;' stuck at 1 in 'end else if (test_accept) begin'
            note: survivor 9 (all): rtl/qm_qe_dequeue.sv:520:
            u_queue.u_dequeue.s4_walk_word[9] stuck at 1
            note: survivor 92 (control): rtl/qm_cs_link_bank.sv:439: ...
    figures: bench_ops_per_cycle=1.691 bench_deq_latency_cycles=7
             bench_forwarded_flip_latency_cycles=7

Survivors 9 and 92 are those of earlier draws (test plan, section Mutant
survivors). Survivor 4 was new. It leaves the test flag set after the write
has reached its macro, so that the next configuration request's address and
data stand in for a later forwarded read of that address, and no case made
that read. Case C19 (bce3a7a) makes it, with a ``link_read`` of a cell whose
own link write still waits behind a stream of requests. On two mutated
copies (the clear removed, and turned into a set) the ``latency`` run fails
in all 8 trials of C19, 20 requests at 12 or 13 cycles (``FIGURE
deq_latency_cycles 13``), and it passes on ec1f42c. The function group at
79eab97 (bench, coverage and mutants, one core) then catches 29 of 30 over
all modules, with survivors 9 and 92 as before, 98.8% of lines and 97.8% of
branches. The goals group of the first run stopped on the die area, which a
run without a layout does not measure.

The slew stage's setup check
----------------------------

The slew stage chooses its nets by a 25 ps setup floor, net by net, so the
repeaters of one pass can add up on a path. Each pass now estimates the
repeaters' nets, merges them into the extraction (``flow/spef_merge.py``, as
the ECO does) and takes repeaters out again, worst endpoint first, while an
endpoint whose path they touch reads under 5 ps, or under its own slack
before the pass plus 5 ps where that was negative.

The estimate uses the platform's wire values times 1.8 in resistance and
1.5 in capacitance. On run 039's first pass the extraction gave the
repeaters' 314 nets a median 1.37 times the plain estimate's resistance and
1.33 times its capacitance (1.60 and 1.49 at the upper quartile), and a
plain estimate read endpoints up to 50 ps too good. With the scaled values,
99% of the 1,483 endpoints whose timing changed read within 5.65 ps of the
extraction. The worst still read 12.2 ps too good (``victim_head[36]``,
four repeaters on its path), so the margin is not proven for a path that
keeps several repeaters.

Trial on run 039's ``9_hold.odb`` and its extraction (3 threads, cores 10
to 12, first pass only; the second pass was stopped in its detailed route):

::

    eco slew before: setup WNS at SS -4.67 ps, TNS -0.005 ns, 1 endpoints under zero
    eco slew with the repeaters (their nets on the estimate): setup WNS at SS -17.91 ps, TNS -0.108 ns, 13 endpoints under zero
    eco slew: round 1, u_queue.u_miss.victim_head[2]$_DFFE_PP_/D at -17.91 ps (floor 5.00 ps): eco_slew_repeater_140
    eco slew: round 2, u_queue.u_miss.victim_head[36]$_DFFE_PP_/D at -0.58 ps (floor 5.00 ps): eco_slew_repeater_101
    eco slew: 157 repeaters placed, 8 taken out in 2 rounds, 149 kept; 2 endpoints under the margin that no repeater touches
    eco slew after the setup check (repeaters' nets on the estimate): setup WNS at SS -4.67 ps, TNS -0.005 ns

.. list-table::
   :header-rows: 1

   * - after the first pass, extracted
     - run 039
     - trial
   * - setup at SS
     - -23.48 ps, 7 endpoints
     - -4.23 ps, 1 endpoint (``victim_head[33]``, -4.67 ps before)
   * - hold at FF
     - +5.96 ps
     - +5.93 ps
   * - repeaters kept
     - 157
     - 149
   * - data pins over 60 ps at SS
     - 199
     - 194
   * - detailed route
     - clean
     - clean, no antenna violation

The pass took 69 minutes on 3 threads and its detailed route peaked at
24.3 GB. The repeater removal has no fault input and has not been seen
failing. Passes 2 and 3 and the setup stage were not run in the trial.

The flop spread of run 039
--------------------------

A reading of run 039's databases at SS outside the flow (OpenSTA on one
thread, each database with its own extraction, the SDC read after it; the
midpoint of early and late arrival of every flop, as the project's clock
tree report takes it) gives the spread by stage. On the final database it
repeats the report's 71.8 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - earliest, ps
     - latest, ps
     - spread, ps
   * - ``7_cts``
     - placement estimate
     - 423.1
     - 493.6
     - 70.4
   * - ``9_route``
     - extraction
     - 409.9
     - 484.6
     - 74.8
   * - ``9_fix``
     - extraction
     - 412.9
     - 494.1
     - 81.2
   * - ``9_fix2``
     - extraction
     - 412.7
     - 524.6
     - 111.9
   * - ``9_eco`` to ``final``
     - extraction
     - 406.9
     - 478.8
     - 71.8

The tree stage already leaves 70.4 ps. Its balance pads whole 25 ps steps
and balances the mean arrival of each gate, while the large bank queue gates
spread by about 20 ps inside themselves. The second ECO pass moves the
buffers on the cache's clock gates towards their loads and takes the head
gate of cache entry 14 from 474 to 524.6 ps. The threshold stage's clock
swaps bring the late side back, but it stopped at that entry's flops, whose
path had no LVT cell left, and its slew swap of the bank 2 queue gate's
buffer made the earliest flops 5.8 ps earlier.

Both threshold-stage points were tried on run 039's ``9_fix2.odb`` (one
core, not committed): going on past a flop whose path has no LVT cell left,
and leaving the slew swap off branches whose earliest flop clocks before the
mean. The late arrival spread went from 103.4 ps to 79.2 ps, as before (79.3
ps), with 500 clock swaps where the stage made 168, and 263 clock pins over
40 ps where it left 226, so the change was dropped.

The tree's balance was tried on run 039's ``placed.odb`` (two cores, not
committed) with the pad count of each gate rounded to the nearest step
instead of down. It added 794 delay buffers where the stage adds 601, and
its third pass still read gate means from 521.8 ps to 551.9 ps, 30.1 ps
apart, against 496.0 ps to 527.8 ps in run 039, so insertion grew by 25 ps
for no gain, and the trial was stopped in the stage's timing repair. The
spread has to be mended in the balance itself (earliest and latest flops
rather than gate means) and in the second ECO pass's buffer moves, which no
run has tried yet.

Run 040
-------

``make signoff THREADS=10`` (cores 0 to 9) of a clean clone of ed38b5c,
which holds ec1f42c's RTL and the slew stage's setup check. It was in the
second ECO pass when this record was written; every later stage, the
sign-off run and the project's checks are still to come. Figures from each stage's
report, against run 039 (the layout of 62ba424):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - run 040
     - run 039
   * - synthesis, floorplan
     - 2, 0.3
     - 10,382 um2 of cells, 53.0% planned
     - 10,392 um2, 53.0%
   * - global placement, repair, detailed placement
     - 14, 7, 1
     - +1.79 ps, 32,909 um2 (53%)
     - -0.80 ps, 32,954 um2
   * - clock tree
     - 19
     - -71.22 ps, 33,538 um2 (54%)
     - -60.43 ps, 33,589 um2
   * - global route
     - 29
     - -60.17 ps, TNS -2.64 ns, no overflow, 34,272 um2 (55%)
     - -59.58 ps, TNS -2.35 ns, no overflow, 34,297 um2
   * - detailed route, extraction
     - 48, 1
     - no violation; setup -74.8 ps, hold +1.1 ps at SS on the extraction
       (the ECO's first reading)
     - no violation; -77.4 ps, +2.4 ps
   * - first ECO pass, extraction
     - 52, 1
     - no violation after its route; setup -19.0 ps, hold +1.2 ps, 812 data
       and 0 clock pins over their limits at SS (the second pass's first
       reading); 34,653 um2 (56%)
     - no violation; -37.9 ps, +4.7 ps, 862 data and 16 clock pins; 34,675
       um2

.. image:: 040_route_layout.png

The picture is run 040's ``9_route.odb``: macros blue, standard cells green
by density and the clock nets above the leaf buffers red.
