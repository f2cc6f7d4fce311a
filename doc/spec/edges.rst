Edge units
----------

The edge units sit between the pins and the two large units. The ingress and
the replication unit feed the queue engine's append port, the configuration
unit answers in-band requests, and the egress drives the reader's descriptor
port. They hold little state of their own, so most of what follows is about
order: which descriptor may go when, and which output wins the egress pins.

Reset and online
~~~~~~~~~~~~~~~~

``qm_reset`` passes ``rst_n`` through two flip-flops and drives the active
high ``rst`` of every unit. With ``scan_mode`` high, ``rst`` follows the pin
directly, so a capture cycle in test is not held up by the pipeline. With
``rst_n`` low for the minimum of four cycles, ``rst`` is high for four cycles.
The edge units clear at the first edge with ``rst`` high, gated registers
included, because ``rst`` opens their clock gates.

The top registers the AND of ``store_init_done``, ``queue_init_done`` and the
group table's init done into ``online``. One more flop per edge drives
``sch_online``, ``ing_online`` and ``egr_online``. The units take ``online``
itself, so a ready that depends on it (``ing_link_ready``, ``ing_desc_ready``)
rises at the same edge as the online pins.

Ingress
~~~~~~~

Link writes pass a two-entry buffer on their way to the cell store's
``ing_wr`` port. ``ing_link_ready`` is a flip-flop that is high while the
buffer will have room after the current edge, so a store that accepts one
write a cycle keeps the port at full rate. The entry written is a data cell
with the writer's ``next`` and length and end of packet clear.

Descriptors enter a register with one skid entry, and ``ing_desc_ready`` is a
flip-flop that is high only while the skid entry will be empty. Each
descriptor records how many link writes were buffered when it was accepted,
counting one accepted at the same edge, and leaves the register only when all
of them have been accepted by the store. A descriptor also waits while a
configuration request is in progress or while replication is still issuing
copies. Then it goes by kind:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - kind
     - action
   * - unicast
     - append of kind 0 on ``app_*``; at most eight unicast appends wait for a
       result or a discard
   * - multicast
     - handed to replication once it is idle
   * - configuration
     - handed to the configuration unit once replication is idle and every
       unicast append has its result
   * - malformed
     - dropped, one pulse to the ``malformed`` counter

``ing_desc_ready`` is low while ``online`` is low, while ``disc_hold`` is
high (one cycle later), while a multicast or configuration descriptor is held
or in progress, and while the skid entry is full.

Unicast appends and the copies of the replication unit pass a two-entry
buffer on their way to ``app_*``. Its ready is a flip-flop, so the engine's
``app_ready``, which comes late from the cache lookup, ends at the buffer and
reaches neither the descriptor register nor the copy-cell port. The buffer
adds one cycle to every append and keeps the rate at one a cycle.

A refused unicast append (``app_res_ok`` low on a kind 0 result) puts head and
tail into an eight-entry FIFO, which is sent to the discard engine with fanout
0. The ingress owns the ``disc_*`` port and gives the replication unit's
requests precedence over its own FIFO.

Replication
~~~~~~~~~~~

The group table is a ``qm_sram_256x128`` (instance ``u_group_table``). After
reset it is written with zeros, one word a cycle, and then the unit raises its
init done. A word holds:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 107:0
     - member queue of slot i in bits 9i+8:9i, zero above the count
   * - 111:108
     - member count, 0 to 12
   * - 123:112
     - even parity of each member, bit 112+i for slot i
   * - 124
     - even parity of the count
   * - 127:125
     - zero

A multicast descriptor is handled in this order:

#. The group is read, and its members and count are loaded into a shift
   register. A count above 12 in a corrupted word is taken as 12.
#. The payload tail's link entry (``next`` 0, end of packet, tail length) is
   written on ``aux_wr``. No copy is issued before that write is accepted.
#. For each member in slot order one copy cell is taken from ``copy_cell`` in
   the same cycle as the append buffer accepts its copy, a kind 1 append with
   cells equal to the payload cells plus one, the payload head and the member
   count as fanout. One copy can go each cycle, at most eight copies wait for
   their result, and the eight-entry FIFO of refused copy cells is counted
   against the same limit.
#. Every kind 1 result counts. A refused one puts its copy cell into that
   FIFO, which drains to ``free_*``.
#. When all results are back, a payload with r refused copies (r above 0) goes
   to the discard engine with ``add`` = r and ``fanout`` = count, and a group
   without members with fanout 0. The unit is then idle again.

The ingress holds the next descriptor until step 3 ends. A multicast or
configuration descriptor also waits for steps 4 and 5.

The configuration unit reaches the table and the ``aux_wr`` port through this
unit, and only while it is idle. The parity is generated here on every write
and checked on every configuration read. It is not checked for multicast
reads.

Configuration
~~~~~~~~~~~~~

The configuration unit takes one request at a time and holds its response in
one register until the egress takes it. Its sequence is accept, execute, wait
for a table, engine or link response if the operation has one, and respond.
A request is accepted at the earliest in the cycle after the previous
response leaves. Responses to operations without response data carry data 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - operation
     - implementation and error flag
   * - ``group_stage``
     - writes one 9-bit slot of the staging register; slot 12 to 15 sets the
       error flag and writes nothing
   * - ``group_commit``
     - one table write of the staged slots below the count and zeros above;
       a count above 12 sets the error flag and writes nothing
   * - ``group_read``
     - one table read; slot 12 to 15 sets the error flag without a read, and
       a parity mismatch in the word sets it with the data
   * - ``limit_write``, ``queue_read``, ``queue_flush``
     - sent on ``qcfg_*`` with the operation code; data and error flag come
       from ``qcfg_resp_*``
   * - ``counter_read``, ``counter_clear``
     - local; a clear in the same cycle as an event wins
   * - ``link_write``
     - one write on ``aux_wr`` with the flip mask set at bits flip_a - 1 and
       flip_b - 1 (values 40 to 63 flip nothing); with a bit set, no further
       request is taken until ``test_pending`` falls
   * - ``link_read``
     - one read on ``aux_rd``; the error flag is the store's uncorrectable flag

The staging register is reset to zero and keeps its slots across commits.
Its twelve slots each sit behind a clock gate, opened by a write to the slot
or by ``rst``.

The counters are 16-bit and saturate at 0xFFFF. Their events pass one flop
before they count, so a ``counter_read`` sees events up to two cycles before
it executes. The ingress issues a configuration request only after every
earlier descriptor's result is back, so a counter read always includes the
refusals and malformed descriptors that came before it.

Egress
~~~~~~

The queue engine decides a descriptor in dequeue stage 5, and the egress
registers ``deq_out`` as it arrives, at the end of that stage. In stage 6 the
arrival register goes into the output flops at the east pins when the FIFO is
empty and the output is free (empty, or taken by the reader at this edge).
Otherwise it is written into the 16-entry FIFO, which the output reads in
order. Each FIFO entry sits behind its own clock gate, opened by a write to
the entry or by ``rst``. The scheduler's sixteen credits bound the
descriptors that wait, so the FIFO never overflows and no descriptor is
dropped.

A request in cycle t reaches stage 5 in cycle t + 5, and its descriptor is on
the pins in cycle t + 7 when the FIFO is empty, the reader is ready and no
configuration response is waiting. That is the bound of the interface with no
cycle to spare, so nothing may be added to this path.

A configuration response takes the output when neither the FIFO nor the
arrival register has a descriptor, or in any cycle after it has waited one
cycle. A dequeue descriptor that arrives in the cycle a response takes the
output goes into the FIFO, and it and the descriptors behind it are one
cycle late.

A descriptor of kind 0, 2 or 3 taken by the reader at the edge that ends
cycle t returns its credit with a pulse on ``sch_credit`` in cycle t + 2. The
pulse passes one flop in the egress and one at the north pins.
