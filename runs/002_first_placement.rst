Run 002: first placement with repair, 64 cache entries
======================================================

The first netlist (64 cache entries, 70,412 cells) went through floorplan,
power grid, scan swap and chains, and global placement, and was then held up
in repair. The early sign-off on the unrepaired placement passed its five
checks (lock, taps, sdc, constrained, exceptions).

Cause of the stall
------------------

``repair_design`` ran for over 14 minutes without leaving its first
iteration. Its progress lines stopped at the same net in every try::

    51000 |     +9.6% |    3580 |   31491 |          4359 |     19094

The net was ``scan_en``, which drives the SE pin of all 14,471 flops and
every clock gate (14,623 sinks; its estimated slew at the pins was 102 ns).
The resizer's own buffering of one net that large did not finish. Global
placement now builds a placed buffer tree for it (groups of 24 sinks by
halving the longer side at the median, BUFx4 at each group's centre, three
levels), and ``repair_design`` then ran to the end:

.. code-block:: text

    [INFO RSZ-0034] Found 9680 slew violations.
    [INFO RSZ-0039] Resized 8341 instances.
    [INFO RSZ-0038] Inserted 40583 buffers in 9293 nets.
    1354299405 microseconds per iteration
    after: slew 11882 cap 0
    worst slack max -2158.13

The 11,882 slew misses left over are the scan enable tree and SE pins
(9,990 of them): in the functional mode ``scan_en`` is held at 0, so the
resizer leaves its nets alone. The repair stage now runs a second pass with
``scan_en`` free.

Timing after repair (SS, aged, ideal clocks, placement parasitics)
------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup slack
     - -2,158 ps
   * - total negative slack
     - -2,880 ns
   * - cells (taps included, macros not)
     - 120,250, of which 41,771 buffers
   * - cell area
     - 15,097 um2
   * - utilization of the 285.0 x 203.6 um core
     - 56.6 % (repair buffers not yet legalized)

The worst endpoints are the forwarding compare registers of the link banks
(``u_store.u_bankN.data_match``), the bank macro address pins and the
request ring of the dequeue pipeline (``u_queue.u_dequeue.ring_head_q``).
The worst path starts at ``u_queue.u_dequeue.s4_index[0]`` and reaches the
first logic gate only after 18 repeaters of about 33 ps each::

     75.53    75.53  u_queue.u_dequeue.s4_index[0]$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
     31.45   106.98  load_slew38313/Y (BUFx3_ASAP7_75t_L)
    ...
     33.92   569.49  wire38294/Y (BUFx3_ASAP7_75t_L)
     15.20   584.69  _070407_/Y (INVx4_ASAP7_75t_L)
    ...
     71.32   934.30  _071112_/Y (OR3x4_ASAP7_75t_L)

Two causes stand out. The raw-pointer bypass of the dequeue pipeline runs
from the bank read data at the south end of the link macros, through the
dequeue logic, which the placer put in the west region beside the cache,
back to the address pins at the north end of the next bank. At the 60 ps
transition limit and the placement wire estimate (32 ohm and 0.17 fF per um)
the resizer puts a repeater every few microns on such a net. And the
dequeue stage 1 and the bank access choice are too deep for one cycle on
their own.

What followed
-------------

* The RTL of the dequeue pipeline and of the link banks is being
  restructured for depth: registered one-hot selects, per-bank copies of the
  high-fanout selects, and the late address path cut to a 2:1 choice at the
  macro pins.
* The dequeue stages 3 and 4 belong in the pin channels of the spine, as the
  plan's floorplan says; they need a placement region there.
* 41,771 buffers are far above the estimate of 6,000. Much of it is the wire
  estimate, which is taken for M2 and M3 although long nets will route on M4
  to M7; it needs a layer-weighted estimate before the count can be judged.

Not checked in this run: hold, the shift mode, legal placement of the repair
buffers, and the power grid check, which fails at the M4 to M5 vias (the pdn
stage writes its report and goes on).
