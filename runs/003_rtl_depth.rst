Run 003: shorter logic paths, and a repair stage that stalls
============================================================

Run 002 showed the dequeue stage 1, the raw-pointer bypass into the link
banks, and the banks' access choice far over one cycle. The RTL of the queue
engine and of the cell store was restructured (commit f1de784) and timed
again without placement: the whole top synthesized with the flow's script,
then OpenSTA at SS, aged, with the functional constraints. Without placement
nothing is buffered, so high-fanout nets make the slacks pessimistic; the
figures compare structure, not final timing.

.. list-table::
   :header-rows: 1

   * - path group (unplaced, SS aged)
     - before
     - after
   * - dequeue stage 1, ``pending_q`` to ``ring_head_q``
     - 20 levels, -353 ps
     - 12 to 15 levels, +252 ps
   * - raw bypass, ``s4_index`` to the bank forwarding compare
     - 24 levels, -1,764 ps
     - path gone; worst stage 4 path 13 levels, +245 ps
   * - append lookup to ``operand_taken``
     - 16 levels, -466 ps
     - 14 levels, -122 ps
   * - worst path inside the queue engine
     - -1,626 ps
     - -635 ps (``skid_valid`` fanout, 5 levels)
   * - late dequeue address into the bank match register
     - 9 levels
     - 5 to 6 levels
   * - worst path inside the cell store
     - -1,233 ps
     - -563 ps (``init_running`` fanout)

The changes: both candidate keys of stage 1 are compared from their flops
and the hit is registered one-hot, so the walk state is read in stage 2; the
bank select of the bypass is a registered one-hot in two copies, with no 4:1
mux of code words; admission only enables the tail write; the banks register
the late address compare, register the discard requests and form the syndrome
a cycle earlier. All twelve bench runs pass on seeds 1 to 4, with
ops_per_cycle 1.682 and deq_latency_cycles 7. The netlist grew to 61,988
cells with 12,199 flops (about 400 flops for the one-hot selects and copies).

What remains long: the stage 5 decision into the entry copies (12 to 18
levels), the forwarded word into the dequeue loop (14 to 15), the free-cell
offer and count (13 to 14). ABC at ``-D 1250`` folds short arithmetic back
into chains, and a tighter target gave the same netlist.

The repair stage stalls
-----------------------

On every netlist built after the first one, ``repair_design`` prints its
first progress line and no other: after 20 to 40 minutes it was still at::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     71688

with the main thread in ``GraphDelayCalc::findDelays`` under
``RepairDesign::repairNet``. It stalls the same way at 40 and at 64 entries,
with one corner loaded or two, with and without the incremental placement
after the scan enable tree, and with placed trees on every net of more than
128 sinks. ``check_setup -loops`` finds no loop. The first netlist repaired in 22 minutes (run 002). It came from RTL
that was never committed; the RTL of commit 1ca79d6 at 64 entries stalls as
well, and that of d1924e8 does not synthesize, so the change that brought the
stall has not been isolated. The cause is not found yet, so
no placed timing exists for the restructured RTL. The flow in CI stops at
global placement, which this does not affect.
