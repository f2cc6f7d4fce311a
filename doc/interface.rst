Irsina-QM interface
===================

Irsina-QM owns the pointers of an 8192-cell packet buffer. The packet writer
takes free cells from it, links them into packets and hands it one descriptor
per packet. The block queues the packets on 512 queues, replicates multicast
packets onto up to twelve queues, and returns one egress descriptor to the
packet reader for every dequeue request from the scheduler. The reader gives
every cell back on the release port. The payload bytes never pass through the
block.

Every port is synchronous to the rising edge of ``clk``. A transfer on a
valid/ready pair happens at a rising edge where both are high. A sender keeps
valid and its data stable until the transfer. Every output of the block comes
straight from a flip-flop.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - edge
     - function
   * - ``clk``
     - in
     - north
     - core clock, 800 MHz (1.25 ns); scan clock in shift mode
   * - ``rst_n``
     - in
     - north
     - synchronous reset, active low
   * - ``sch_deq_valid``
     - in
     - north
     - dequeue request; no ready, the scheduler holds credits
   * - ``sch_deq_queue[8:0]``
     - in
     - north
     - queue of the request
   * - ``sch_enq_valid``
     - out
     - north
     - one-cycle notice of an element appended to a queue
   * - ``sch_enq_queue[8:0]``
     - out
     - north
     - queue of the element
   * - ``sch_enq_cells[7:0]``
     - out
     - north
     - dequeue requests that the element takes (see below)
   * - ``sch_credit``
     - out
     - north
     - one-cycle pulse, one credit returned
   * - ``sch_online``
     - out
     - north
     - high once init has ended
   * - ``ing_cell_valid``
     - out
     - west
     - a free cell is offered to the writer
   * - ``ing_cell_ptr[12:0]``
     - out
     - west
     - the free cell
   * - ``ing_cell_ready``
     - in
     - west
     - the writer takes the cell
   * - ``ing_link_valid``
     - in
     - west
     - link write for a cell that is not the last of its packet
   * - ``ing_link_cell[12:0]``
     - in
     - west
     - the cell
   * - ``ing_link_next[12:0]``
     - in
     - west
     - the next cell of the packet
   * - ``ing_link_len[5:0]``
     - in
     - west
     - bytes in the cell minus one
   * - ``ing_link_ready``
     - out
     - west
     - link write accepted
   * - ``ing_desc_valid``
     - in
     - west
     - packet or configuration descriptor
   * - ``ing_desc_data[63:0]``
     - in
     - west
     - the descriptor
   * - ``ing_desc_ready``
     - out
     - west
     - descriptor accepted
   * - ``ing_online``
     - out
     - west
     - high once init has ended
   * - ``egr_desc_valid``
     - out
     - east
     - egress descriptor for the reader
   * - ``egr_desc_data[63:0]``
     - out
     - east
     - the descriptor
   * - ``egr_desc_ready``
     - in
     - east
     - the reader takes it
   * - ``egr_rel_valid``
     - in
     - east
     - a cell given back by the reader
   * - ``egr_rel_ptr[12:0]``
     - in
     - east
     - the cell
   * - ``egr_rel_fanout[3:0]``
     - in
     - east
     - fanout from the cell's descriptor (0 for unicast and copy cells)
   * - ``egr_rel_ready``
     - out
     - east
     - release accepted
   * - ``egr_online``
     - out
     - east
     - high once init has ended
   * - ``scan_in[15:0]``
     - in
     - west
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - east
     - scan chain outputs (low in the RTL, connected at scan insertion)
   * - ``scan_en``
     - in
     - north
     - scan shift enable
   * - ``scan_mode``
     - in
     - north
     - test mode; low in functional operation

Reset and online
----------------

``rst_n`` is synchronous and active low. It must stay low for at least four
clock cycles (the minimum reset length). It passes two flip-flops inside the
block before it reaches the logic, so every output holds its reset value from
the third rising edge at which ``rst_n`` is sampled low until init has ended.
The reset values are zero on every output.

After ``rst_n`` rises the block initialises its memories: it builds the four
free lists (2047 cells in bank 0, 2048 in each other bank, since cell 0 is never
allocated), clears every reference count, every group and every counter, and
sets every queue empty with limit code 63. This takes 2,060 cycles at most. Then
``sch_online``, ``ing_online`` and ``egr_online`` rise together, and stay high
until the next reset. Init takes exactly the same time after every reset.

While the online outputs are low, ``ing_cell_valid``, ``ing_link_ready``,
``ing_desc_ready``, ``egr_rel_ready``, ``egr_desc_valid``, ``sch_enq_valid`` and
``sch_credit`` are low, and ``sch_deq_valid`` is ignored. Each peer drops what
it holds when the online outputs fall: the scheduler its queue counts (its
credits return to the initial count), the writer its cells and packets in
progress, the reader its undelivered cells. A reset of the block alone is
therefore a reset of the slice's buffer state. A peer may start a transfer in
the first cycle in which online is high, and the block accepts it.

Test mode
---------

``scan_mode`` and ``scan_en`` are low in functional operation. With
``scan_mode`` high and ``scan_en`` low the block runs as in functional
operation, except that ``rst_n`` reaches the logic without the two flip-flops:
the outputs take their reset values at the first rising edge at which
``rst_n`` is sampled low, and the logic leaves reset at the first edge at which
it is sampled high. With ``scan_en`` high every flip-flop shifts, and no output
is defined.

Free cells (``ing_cell_*``)
---------------------------

The block offers free cells one at a time, taking them round-robin from four
8-entry FIFOs, one per link bank. A cell offered on ``ing_cell_ptr`` belongs
to the writer once it is taken. Sixteen free cells are kept back for copy
cells, so multicast replication can always go on. A cell is offered only while
the block holds at least sixteen other free cells, the copy-cell register
included, and an offered cell stays offered until the writer takes it. The
writer may hold any number of cells for packets in progress. The first cell is
offered three cycles after the online outputs rise.

Link writes (``ing_link_*``)
----------------------------

The writer sends a link write for every cell of a packet but the last, with
the packet's next cell and the cell's length. The block writes the cell's link
entry. A descriptor sent after a link write always sees it. The writer must
hold the cells that it names.

Dequeue requests hold link writes and cell offers only briefly, whichever
queues the scheduler names. With more than sixteen cells free, a link write
is accepted and a cell is offered within 64 cycles. The exception is a stream
of requests in consecutive cycles that all read cells of one link bank (equal
``cell[1:0]``), as to a queue whose cells all lie in one bank. Such a stream
holds that bank, and with it every link write, for as long as it reads there.

Descriptors (``ing_desc_*``)
----------------------------

A descriptor follows the link writes of its packet. The block processes
descriptors in the order in which they are accepted. ``ing_desc_ready`` is low
while more than 512 refused cells wait for the discard engine, while a
multicast descriptor is being replicated, and while a configuration response
waits for the egress port.

.. list-table:: Packet descriptor fields
   :header-rows: 1
   :widths: 12 44 44

   * - bits
     - unicast (kind 0)
     - multicast (kind 1)
   * - 63:62
     - kind = 0
     - kind = 1
   * - 61:53
     - queue
     - 61:54 group, 53 zero
   * - 52:40
     - head cell
     - head cell
   * - 39:27
     - tail cell
     - tail cell
   * - 26:19
     - cells, 1 to 255
     - cells, 1 to 254
   * - 18:13
     - tail length
     - tail length
   * - 12:0
     - zero
     - zero

A configuration descriptor (kind 2) has op in 61:58, address in 57:45, flip_a in
44:39, flip_b in 38:33, bit 32 zero, data in 31:0.

A descriptor of kind 3, a unicast or multicast one with zero cells, or a
multicast one with 255 cells is malformed. It is dropped, its cells are not
freed, and the counter ``malformed`` counts it.

Unicast
~~~~~~~

The packet's cells run from head to tail by the link writes. The tail cell's
link entry is written by the block from the descriptor (next zero, end of
packet, tail length). Admission compares the queue's occupancy plus the
packet's cells with the queue's limit (code times 128 cells). An admitted
packet is appended to the queue and notified on ``sch_enq_*`` with
``sch_enq_cells`` equal to its cells. A refused packet is walked by the discard
engine and its cells are freed. If the walk finds a double-bit error or a null
``next`` in a cell's link entry, that cell is freed, and the cells after it
stay allocated until the next reset. The counter ``refused_packets`` counts it.

Multicast
~~~~~~~~~

The descriptor names a group of the group table, with 0 to 12 member queues.
The packet's cells are its payload, which all copies share. For each member in
slot order the block takes a free cell as a copy cell and appends it to the
member's queue as an element of its own, admitted when the occupancy plus
cells plus one fits the limit, and notified with ``sch_enq_cells`` equal to
cells plus one. A copy cell carries no bytes. The packet's first payload cell
carries the header that every copy shares, and the reader fetches the header
there. The fanout of the packet is the group's member count. Each payload cell
is freed when it has been released once for every member. A refused copy frees
its copy cell at once and counts in ``refused_copies``, and the payload's
reference counts are made up by the discard engine. A group with no members
frees the whole payload.

Copies of one packet are appended at most one per cycle, in slot order. The
next descriptor is taken once the last copy has been issued.

Egress descriptors (``egr_desc_*``)
-----------------------------------

Each dequeue request gets one egress descriptor, which returns its credit.
Configuration responses share the port and take no credit. The block holds
descriptors while ``egr_desc_ready`` is low, in order, and never drops one.

.. list-table:: Egress descriptor fields
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 63:62
     - kind: 0 cell, 1 configuration response, 2 empty queue, 3 queue error
   * - 61:53
     - queue (kinds 0, 2, 3)
   * - 52:40
     - cell (kinds 0 and 3)
   * - 39
     - copy: the cell is a copy cell, with no bytes (kind 0)
   * - 38
     - end of packet (kind 0, data and payload cells)
   * - 37:32
     - length: bytes in the cell minus one (kind 0, data and payload cells)
   * - 31:28
     - fanout: 0 for a unicast cell; the packet's fanout for a copy cell and for each of its payload cells
   * - 27:15
     - payload head: the first payload cell, which carries the header (copy cells only)
   * - 14
     - corrected: a single-bit error was corrected in the cell's link entry
   * - 13:0
     - zero

A configuration response (kind 1) carries op in 61:58, address in 57:45, an
error flag in bit 44 and data in 31:0. A field that the descriptor's kind does
not use is zero, as are a copy cell's end of packet and length and bits 43:32
of a response.

A queue returns its elements in the order in which they were appended. A data
element returns its cells from head to tail, the last marked end of packet. A
copy returns its copy cell, then the payload cells from the first to the last,
the last marked end of packet.

The reader releases every cell of kind 0 exactly once: a unicast cell and a
copy cell with fanout 0, a payload cell with the fanout of its descriptor.
Descriptors of kinds 1 to 3 are not released.

Scheduler (``sch_*``)
---------------------

The scheduler starts with 16 credits when the online outputs rise. A request
takes one credit. Each egress descriptor of kinds 0, 2 and 3 returns one credit
by a pulse on ``sch_credit`` two cycles after the cycle in which the reader
takes it. Requests
may name any queue, the same one in consecutive cycles too.

A request of cycle t for a cached queue, with no miss, the reader ready and no
configuration response waiting for the egress port, has its descriptor valid
on ``egr_desc_*`` in cycle t + 7 at the latest, single-bit correction included.
This holds for an entry that ``link_write`` wrote with flips as well, whether
it is read from its link bank's memory or while the write still waits in the
bank. A configuration response that
takes the egress port delays the descriptors behind it by one cycle. A cache
miss or a configuration operation, of any queue, holds every request behind
it for the cycles that it needs. A request
to a queue whose element has not been notified by the cycle before the
request may find the queue empty: it then gets a kind 2 descriptor, and the
counter ``empty_requests`` counts it.

An element is notified once on ``sch_enq_*`` when it is appended. The scheduler
may request a queue for each notified request count. A scheduler that keeps,
for each queue, the notified request counts minus its requests, plus one for
each kind 2 answer, never sees a kind 2 answer while that figure is positive.
A request made while the figure is zero may still get a cell of an element that
has been appended but not yet notified, and that element's notice then follows.

A link entry read with a double-bit error stops its queue. The request gets a
kind 3 descriptor with that cell, and every later request to the queue gets a
kind 3 descriptor until the queue is flushed by configuration. An element
appended to a stopped queue is admitted and notified as usual, its requests get
kind 3, and the flush leaves its cells allocated with the queue's others.

Releases (``egr_rel_*``)
------------------------

A release with fanout 0 frees the cell at once. A release with fanout f (1 to
12) adds one to the cell's reference count; the release that makes the count
equal f frees the cell and clears the count. Releases of one payload cell can
come in any order and at any time after delivery.

A release with fanout 0 whose cell's link entry is still being written by an
append (the cell was a queue's tail when the next element was appended) waits
in the two-entry release buffer until that write has entered its bank.
Releases behind it wait too, and ``egr_rel_ready`` falls once the buffer is
full. The wait lasts as long as the link write waits for its bank.

Configuration
-------------

Configuration descriptors are processed in arrival order with all other
descriptors, and each gets one response on the egress port, in order.

.. list-table:: Configuration operations
   :header-rows: 1
   :widths: 6 18 76

   * - op
     - name
     - function and response data
   * - 0
     - ``id``
     - data = 0x49514D01
   * - 1
     - ``group_stage``
     - address[3:0] = slot 0 to 11, data[8:0] = member queue: written to the staging register
   * - 2
     - ``group_commit``
     - address[7:0] = group, data[3:0] = member count 0 to 12: the staged slots 0 to count-1 are written to the group in one access
   * - 3
     - ``group_read``
     - address[7:0] = group, data[3:0] = slot: response data[8:0] = member queue, data[15:12] = member count
   * - 4
     - ``limit_write``
     - address[8:0] = queue, data[5:0] = limit code (the limit is code times 128 cells; 0 refuses every element)
   * - 5
     - ``queue_read``
     - address[8:0] = queue: data[13:0] = occupancy in cells, data[19:14] = limit code, data[20] = empty (set exactly when the occupancy is 0), data[21] = stopped. For a stopped queue the occupancy counts the cells not yet dequeued, the failed cell included, and empty is 0
   * - 6
     - ``queue_flush``
     - address[8:0] = queue: a stopped queue is set empty and runs again; its cells stay allocated until the next reset. On a running queue: error, no effect
   * - 7
     - ``counter_read``
     - address[2:0] = counter, data = its value (see below)
   * - 8
     - ``counter_clear``
     - every counter but ``free_cells`` to zero
   * - 9
     - ``link_write``
     - address = cell, data = link entry; code bits flip_a - 1 and flip_b - 1 are inverted after encoding (0 inverts none)
   * - 10
     - ``link_read``
     - address = cell: data = the corrected link entry

Any other op gets a response with the error flag set. ``link_write`` and
``link_read`` are for tests of the error correction; ``link_write`` on a cell
that is in use corrupts it. A ``link_write`` that inverts a code bit holds
the next configuration request until its write has reached its link bank's
memory, which a stream of dequeue requests to that bank delays.

.. list-table:: Counters (16 bits, saturating)
   :header-rows: 1

   * - address
     - counter
   * - 0
     - ``corrected``: single-bit errors corrected on dequeue reads
   * - 1
     - ``uncorrectable``: one for each queue that a double-bit error stops; the later kind 3 answers of a stopped queue do not count
   * - 2
     - ``refused_packets``
   * - 3
     - ``refused_copies``
   * - 4
     - ``empty_requests``
   * - 5
     - ``malformed``
   * - 6
     - ``free_cells``: free cells now, in the lists, the FIFOs and the two offer registers (13 bits); 8191 when no cell is allocated
   * - 7
     - ``cache_misses``

Link entry
----------

A link entry is 32 data bits under a (39,32) SEC-DED code, code bits 31:0 the
data and 38:32 the check bits.

.. list-table::
   :header-rows: 1

   * - bits
     - data cell (type 0)
     - copy cell (type 1)
   * - 31:19
     - next
     - next
   * - 18
     - type = 0
     - type = 1
   * - 17
     - end of packet
     - 17:5 payload head
   * - 16:11
     - length
     -
   * - 10:0
     - zero
     - 4:1 fanout, 0 zero

A cell inside its bank's free list, other than the list's last, has a data cell
entry with end of packet and length zero, whose ``next`` is the following cell
of the list. Check bit j (0 to 6) is the XOR of the data bits whose
column has bit j set. The columns of data bits 0 to 31 are the first 32 seven-bit
values of weight three in ascending order (0x07, 0x0B, 0x0D, 0x0E, 0x13, ...),
and check bit j has the column with only bit j set. A syndrome equal to a column
is corrected; any other non-zero syndrome is uncorrectable.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - meeting
     - outcome
   * - two descriptors for one queue
     - appended in arrival order; copies of one packet in slot order
   * - append and request on one queue in one cycle
     - order free: a request made before the element's notice that finds no older cell gets the element's first cell or kind 2
   * - requests to one queue in consecutive cycles
     - served in request order, each within the latency bound above
   * - request that reaches the tail while an element is appended
     - returns the tail cell; the next request gets the new element's first cell if it was made after the element's notice, and that cell or kind 2 if it was made before
   * - ``group_commit`` and a multicast descriptor for that group
     - in arrival order: the descriptor sees the whole old or the whole new group, never a mix
   * - ``limit_write`` and descriptors for that queue
     - in arrival order
   * - ``queue_read`` and traffic
     - occupancy as seen when the request is processed; order free with dequeues in flight
   * - ``queue_flush`` and requests to that queue
     - order free: a request answered after the flush gets kind 2 or a cell of an element appended after it
   * - releases of one payload cell
     - order free; the one that completes the count frees the cell
   * - a cell freed and offered again
     - a freed cell may be offered in the cycle after it is freed; a cell is never offered while allocated
   * - link write and descriptor for one cell
     - the descriptor sees every link write accepted before it
   * - requests to one link bank in one cycle
     - arbitrated inside; seen only as latency, never at a dequeue of a cached queue without a miss
