Irsina-QM test plan
===================

The top-level testbench ``irsina_qm_tb`` drives the block at its ports only,
with one instance ``dut`` and no reference to anything inside it. It is written
from the interface document, and every expectation in it can be traced to a
section there. Three peers stand around the block, and a reference model
checks everything they see.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - file
     - contents
   * - ``tb/qm_ref_model.sv``
     - reference model: owner of every cell, expected cells of every queue,
       admission, groups and staging register, limits, stopped queues,
       expected notices and configuration responses, counters, latency
   * - ``tb/qm_tb_writer.sv``
     - writer: takes free cells, sends link writes and descriptors (unicast,
       multicast, configuration, malformed) in order
   * - ``tb/qm_tb_scheduler.sv``
     - scheduler: 16 credits at online, request counts from ``sch_enq``
       notices, requests per cell, per element or directed
   * - ``tb/qm_tb_reader.sv``
     - reader: random ready and stalls, releases after a random delay in
       random order, with the descriptor's fanout
   * - ``tb/irsina_qm_tb.sv``
     - clock from ``+period_ns``, reset, port checks and the twelve runs

The bench works at the falling edge of ``clk``. There it reads the outputs,
decides its own drives for the next rising edge, and from both knows which
transfers that edge will make. Since every output of the block comes from a
flip-flop, this is exact and free of races, on RTL and on netlists alike.
There is one clock domain, so there is no transfer between clocks to test.

The model predicts the outcome of every descriptor when the block accepts it,
so the runs keep admission deterministic: a queue near its limit is never
dequeued while it is filled. Every ``sch_enq`` notice must match the next
predicted append, in order. Every egress descriptor is matched to the oldest
open request of its queue and checked field by field against the next cell
the model holds for that queue. A copy cell is checked to be a cell that the
model holds free. Configuration responses are matched in order.

Checks in every run
-------------------

* Outputs are zero from the third rising edge that samples ``rst_n`` low (the
  first in test mode) until the online outputs rise, and the three online
  outputs agree. The online outputs must be low by that edge, and they never
  fall without a reset.
* While online is low, no handshake output is high and no descriptor, notice
  or credit appears.
* Init ends within 2,064 cycles of ``rst_n`` rising (2,060 plus the reset and
  online flops), and takes the same time after every reset.
* A cell offered on ``ing_cell_ptr`` is free in the model and never cell 0.
* Kind 0 descriptors: queue, cell, copy bit, end of packet, length, fanout,
  payload head (copy cells) and corrected flag; bits 13:0 are zero.
* Kind 2 only for a request to a queue with nothing notified before the
  request's cycle, kind 3 only on a queue stopped by a double error. Such a
  request may instead get the queue's next cell, of an element appended but
  not yet notified, and the scheduler then takes the cell from the count of
  the notice that follows. A kind 2 answer gives the count back.
* Each descriptor of kind 0, 2 or 3 taken by the reader gives exactly one
  ``sch_credit`` pulse, two cycles after the cycle of the take; no pulse comes
  without a take, and the scheduler never holds more than 16 credits.
* After the traffic, the writer returns the cells it holds, every queue is
  drained and every delivered cell released, and ``counter_read 6``
  (``free_cells``) must read 8191 (the free-list audit). The model also checks
  that every delivered cell was released exactly once, and each payload cell
  once for each admitted copy.
* A watchdog ends any run at 400,000 cycles, and every wait has its own limit.

Runs
----

Each run is selected with ``+test=NAME``. ``+seed=N`` changes the random
choices (default 1), ``+trace`` prints every transfer, and ``+stretch=N`` sets
the length of the refusal stretch in the limits run (default 4,000 cycles).

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does and checks
     - covers
   * - ``workload``
     - One-cell packets to 32 queues, 20% multicast to 16 groups of fanout 2
       to 12, scheduler serving each element's cells together, reader always
       ready. Over a 3,000-cycle window it counts accepted packet
       descriptors, copy notices and requests and prints
       ``FIGURE ops_per_cycle`` (at least 1.25), then the cache miss count
       (``counter_read 7``).
     - sustained throughput, R6, R9
   * - ``latency``
     - Every queue of the run first takes and returns one cell, so that it
       is cached. Eight queues filled with unicast packets and copies, then
       bursts of one to eight requests to one queue with nothing else
       running. Then cases C10, C11 and C15, and four stretches of 1,000
       cycles in which the writer feeds one queue at full rate (packets of one
       to three cells, one to eight in the last, 20% copies in the third) and
       the scheduler requests each of its cells in the cycle of the notice. In
       the last three, requests to six other filled queues take the cycles in
       between. Cases C16 to C19 come last, on queues that they bring
       into the cache themselves, C16, C18 and C19 with the writer holding
       every cell it is offered. The reader is always ready and the miss counter
       must not move. No configuration response is pending, except in C17
       and C18, whose ``link_write`` response takes the egress port in the
       middle of a stream of requests. The requests of that stream made
       from the ``link_write`` on up to the gap that follows the response
       must be answered by t + 8 (section Scheduler of the interface
       document) and are counted apart. Every other request of the run must
       be answered by t + 7, counted from the request cycle to the first
       cycle the descriptor is valid. ``FIGURE deq_latency_cycles``, which
       the requirements bound at 7, is the worst of these, and ``FIGURE
       forwarded_flip_latency_cycles`` the worst of the requests of C17 and
       C18 from the gap on.
     - R6, R16, C10, C11, C15, C16, C17, C18, C19
   * - ``unicast``
     - Packets of 1 to 16 cells, a few of 40 to 255, on 24 queues with random
       requests, ready and releases; requests to queues that never held
       anything (kind 2, credit returned, ``empty_requests`` checked). Starts
       with case C1 on four queues. Then link bank access under same-queue
       requests: the empty queue 380 is requested in every cycle for 1,500
       cycles, then the empty queues 380 and 383 in turn, then queue 380 with
       3,000 cells until it is empty, while the writer sends packets of up to
       20 cells to queues 381 and 382. A link write must be taken, and a
       cell offered while more than 16 cells are free, within 64 cycles
       (``BANK_WAIT``). The run prints the worst link write wait and offer
       gap.
     - order within and across queues, C1, link bank access
   * - ``multicast``
     - Groups of fanout 1 to 12, one without members, one of 12; payloads of 1
       to 6 cells. Half the queues are not served for 900 cycles (slow
       copies), then all are. Releases come in random order.
     - reference counts, C3, zero-member group
   * - ``limits``
     - Limit code 0 refuses everything; queue 100 at code 1 takes exactly
       sixteen 8-cell packets and refuses the next (``queue_read`` shows 128
       cells); its limit then drops to 0, so it stays over its limit. A
       fanout-12 group with every member at limit 0 and a group with some
       members refused run for 4,000 cycles with traffic on other queues,
       which must keep flowing. Counters ``refused_packets`` and
       ``refused_copies`` are checked. Then packets and copies are refused
       by queues that are empty: one that never held anything, one whose
       limit of 128 cells is below the packet, and one drained just before
       (the refusal 0 to 5 cycles after its last request). Each such queue
       must answer kind 2, read empty with no cells, and then take and
       return a new element; the refused cells must come back to the free
       count. Free cells return to 8191 at the end. Last comes a burst of
       frees: the writer takes 960 cells and builds refused chains of 30 to
       60 cells over all four banks, multicasts to a group with three
       refused and three admitted members, and accepted packets, many of
       them made only of bank 2 cells. Their descriptors are held until
       every link write is in and then sent back to back, so that several
       discard walks, refused copies, releases and count completions free
       cells together while eight preloaded queues are dequeued. The free
       count must return to 8191, and the writer then takes every cell it is
       offered until 16 are left, none of them allocated. Then eight refused
       chains of 73 cells (584 cells) are sent back to back while every
       walker is idle, with sixteen one-cell unicasts behind them. Since a
       walk hands on at most one cell a cycle, more than 512 refused cells
       wait for some tens of cycles, and ``ing_desc_ready`` must stay low
       for at least 16 cycles in a row before the unicasts are taken. Seven
       of the chains hold only 511 cells, so this needs all eight walkers.
     - R7, R15 defaults, refused copies made up, refusals to empty queues,
       concurrent discard walks, free-list merging, discard hold
   * - ``evict``
     - 160 active queues (more than any cache size) with slow requests, so
       queues are evicted holding cells, then drained and appended to. R1
       with an eviction between the release and the next enqueue. Case C4 on
       queues 2 and 3 (one table word) with the append and the request
       offset by -1 to +1 cycles, on the two queues and on one. Case C5 with
       and without a ``queue_read`` before the append, request 0 to 2 cycles
       after it. Case C7 with the request swept over 13 cycles. At least
       160 cache misses must be counted.
     - R5, R1, C4, C5, C7
   * - ``handover``
     - R1 on one queue six times. C1 with the append of c in each of the
       cycles 2 to 6, c of one and of two cells. C6 eight times, four of them
       with an eviction before the empty-queue request. R2: one-cell
       element, the next append offset from -2 to +6 cycles around the tail
       dequeue; the same with a copy cell and a three-cell payload, released
       at once, so that R3 is covered. R4 patterns q,q / q,x,q / q,x,y,q back
       to back with requests running.
     - R1, R2, R3, R4, C1, C6
   * - ``config``
     - ``id``, unknown ops and ``queue_flush`` of a running queue (error
       flag), three malformed descriptors (``malformed`` = 3), ``group_read``.
       R12: one slot staged at a time with a multicast between each
       ``group_stage``, then ``group_commit``, alternating two groups twelve
       times; the model expects the old group until the commit. Limit writes
       read back, ``queue_read`` occupancy and empty flag, limit code 2
       admitting exactly 256 cells, counters before and after
       ``counter_clear``. For each queue 0 to 7, an append brings the queue
       into the cache, ``counter_read`` is issued with the queue's number as
       its address, and the request that follows must count no cache miss,
       since a counter read is no queue operation.
     - R12, configuration, counter reads without side effects
   * - ``ecc``
     - First a sweep of the store's own decoder: on two held cells of each
       link bank, ``link_write`` with each single flip (flip_a 1 to 39), ten
       random double flips and one flip value above 39, each followed by
       ``link_read``. A single flip must read back the written entry with
       the error flag clear, a double flip must set the error flag, and
       a value above 39 flips nothing. Half of the entries are random
       words, so that the low data bits are set too. The cells are written
       clean afterwards. Then six packets with a single-bit error written by
       ``link_write`` into a ``next`` field, read back corrected by
       ``link_read``, then dequeued in one burst: the corrected flag is set
       on that cell only and ``corrected`` counts 6. Then each of the seven
       check bits (flip_a 33 to 39) is flipped in turn in the head cell's
       entry of a two-cell packet, with the entry that cell must have. The
       dequeue must correct it and set the corrected flag, ``corrected``
       must count 13 and ``uncorrectable`` 0, and the queue must read
       running and empty after each packet. Case C9 follows ten times,
       case C12 eight times and case C13 at twelve offsets. A double error
       stops its queue: kind 3 with the cell, kind 3 for every later request,
       ``queue_read`` shows it stopped, ``queue_flush`` restarts it. Queues
       0 to 7 are then stopped the same way and ``counter_read`` is issued
       for addresses 0 to 7, whose responses are checked; every one of the
       eight queues must still answer kind 3 and read stopped until its own
       ``queue_flush``, and then run again. Four refused six-cell packets
       follow, each with a double error or a null ``next`` written into its
       second or third cell's entry. The walk must end at that cell, and the
       cells after it stay allocated, which the free count must show. The
       stopped queues' cells and these stay allocated until the reset that
       ends the run. Right after that reset every bank FIFO is full, and the
       writer takes 24 cells slowly: the banks of consecutive cells
       (ptr[1:0]) must follow each other in turn.
       The count is 8191 at the end.
     - R6 with corrected errors, double errors, decoder of the store,
       check-bit correction on dequeue, counter reads against stopped
       queues, discard walks ended by a broken entry, round-robin offers,
       C9, C12, C13
   * - ``holdoff``
     - Random traffic with the reader stalling for 50 to 400 cycles at a time
       and configuration requests mixed in, whose responses must wait for the
       egress port.
     - egress hold-off, credits
   * - ``reset``
     - Three resets of four cycles at random points of random traffic on 48
       queues, so that many cache entries are in use, with random peer
       settings. Just before each reset a ``link_read`` of a bank 2 cell is
       taken, and rst_n falls 0, 3 or 6 cycles later. While offline the
       peers keep a request, a descriptor, a random release and a cell
       ready up; all must be ignored. The request and the descriptor are
       still there in the first online cycle, where they must be served
       (kind 2, response). Then a ``link_write`` and ``link_read`` of a held
       cell of each bank (the first link reads after the reset) must read
       back the entry, and traffic on the same queues follows at once with
       no other configuration. Last, test mode: ``scan_mode`` is raised
       twice during traffic with ``scan_en`` low, and the block must run on
       with every check in place. With ``scan_mode`` still high, ``rst_n``
       is pulsed low for four cycles: the outputs must be at their reset
       values from the first edge that samples it low, and init must take
       two cycles less than after power-on. Traffic follows.
     - R8, R15, R11 (from the random start), test mode
   * - ``reserve``
     - The writer takes every cell it is offered and holds them while a
       fanout-12 multicast waits at the head of the ingress. Offers must stop
       with exactly 16 free cells, the multicast must complete, and two more
       multicasts whose copies stay queued must get at least 16 copy cells.
       Once these are served and offers have stopped again at 16 free cells,
       copies to a group of 12 and a group of 4 stay queued and use up all
       16, so ``free_cells`` must read 0. A refused 64-cell packet made of
       bank 0 and bank 2 cells then frees cells in those two banks only.
       When the count reads 64, the writer takes 24 cells slowly, and the
       offers must alternate between banks 0 and 2, since the turn skips
       the empty banks. With the writer still holding nearly every cell,
       case C8 then runs 80 times, and case C14 72 times. A reset ends the
       writer's hold.
     - case C2, round-robin offers with empty banks, C8, C14

Directed cases
--------------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - case
     - situation and expected outcome
     - run
   * - C1
     - Queue holds a then b (tail). Requests in cycles 0 and 1, append of c in
       cycle 3 (in the handover run, each of the cycles 2 to 6, so that b's
       link write can still be in flight when the second request reaches
       b). The requests return a and b, and a later request returns c.
     - ``unicast``, ``handover``
   * - C2
     - The writer holds every cell it is offered and a multicast is at the
       head of the ingress. The block must still make progress.
     - ``reserve``
   * - C3
     - A copy's descriptor carries the payload head, the first payload cell.
     - ``multicast`` and every run with copies
   * - C4
     - Append miss and dequeue miss at the same time on queues 2 and 3, which
       share a table word, and both on the same evicted queue. Both updates
       survive.
     - ``evict``
   * - C5
     - A queue holding one cell b is evicted and refilled, then c is appended
       and a request follows right after. The requests return b, then c,
       never an empty queue.
     - ``evict``
   * - C6
     - The writer writes a stale entry (next set, no end of packet, length
       63, in half of the trials with a single-bit error) into a cell it
       holds by ``link_write`` and then sends the cell as the tail of a
       packet of one to three cells with another length. The tail, dequeued
       while it is still the queue's tail, must carry end of packet and the
       descriptor's tail length, with the corrected flag clear, since the
       block writes the tail's entry from the descriptor. The queue, evicted
       or not, must then answer kind 2 and read empty, and take a new
       element.
     - ``handover``
   * - C7
     - Queue 25 is at limit code 5 and not cached. Queue 24 is cached and
       takes sixteen one-cell packets back to back, and a request to queue 25
       follows 0 to 12 cycles after they are queued, so its refill is written
       while the modify stage holds an element of queue 24. The request gets
       kind 2, and ``queue_read`` must then give queue 24 limit code 63 and
       17 cells, and queue 25 limit code 5 and empty.
     - ``evict``
   * - C8
     - Queue 300 holds a two-cell packet whose head cell f is in bank 0,
       and f's entry is written with next f and two check bits inverted
       (flip_a 33, flip_b 34), so the first request stops the queue. Every
       later request to it gets kind 3 and reads f again, so requests to
       queue 300 in consecutive cycles read bank 0 in every cycle and hold
       all of its accesses. Bank 0's FIFO is full and its list is empty when
       such requests start. A ``link_write`` of a spare bank 0 cell comes
       first and takes the retry register. A ``link_write`` of a held cell
       c, whose next is the complement of a second held cell d, and
       refusals of c and then d as one-cell packets leave two writes of c's
       word queued: the ``link_write`` and the list entry that links c to
       d. Zero to three ``link_write`` of other bank 0 cells go ahead of the
       first and between the two. The writer then takes three cells of bank
       0, so the pop of c starts as soon as the requests stop. It must take
       the newer write: no held cell may be offered, and every free cell of
       bank 0 must be offered again.
     - ``reserve``
   * - C9
     - Queue 300 is stopped as in C8 and holds bank 0 while it is requested
       in consecutive cycles, and queue 92 is in the cache. After the
       requests start, a ``link_write`` of a spare bank 0 cell takes the
       retry register, and its response is awaited. The writer then sends
       the link write of a held cell c of bank 0 (next d, a held cell of
       bank 1, length 63), a ``link_write`` of the same entry with one of
       the length bits inverted (flip_a 12 to 17), and the descriptor of
       the packet c, d to queue 92. Once the packet is notified, two
       requests to queue 92 are put into the stream, so the dequeue read of
       c finds both writes of its word queued, the newer one on lane 0. It
       must take the ``link_write``: cell c with length 63 and the
       corrected flag set.
     - ``ecc``
   * - C12
     - As C9, but c's entry first gets a stale value (end of packet, length
       0) by ``link_write``, and no spare write is sent, so c's link write
       is the first write to reach bank 0 while queue 300 is requested. It
       waits in the retry register until the dequeue read of c, seven
       cycles later. In four trials nothing else is written to c, and the
       read must take the link write from the retry register: cell c with
       end of packet clear and length 63. In the other four the inverted
       ``link_write`` follows into the queue, and c must come with the
       corrected flag set, which it cannot if the retry register's copy is
       still taken as well. Ten more trials first hold bank 0 with requests
       to the stopped queues 301 to 304 in turn (each stopped as queue 300),
       which claim the bank in every cycle, so that both writes of c wait in
       its queue. The requests then turn to queue 300, -6 to 3 cycles after
       the ``link_write``'s descriptor is taken, and the older write moves
       to the retry register before, at or after the edge at which the
       newer one arrives. c must come corrected every time.
     - ``ecc``
   * - C13
     - Queue 94 is the only member of group 5 and holds one copy x, its
       tail, with payload cells p1, p2 and p3. p1's entry is written with
       its end-of-packet bit inverted (flip_a 18), so the request behind p1
       must take its pointer from the corrected end of packet. Requests in
       cycles 0 to 3 must return x, p1 with the corrected flag, p2 and p3,
       and the descriptor of a one-cell element c for queue 94 is taken in
       cycle -2 to 9. The third request is counted by the scheduler, so it
       must never get kind 2. c is requested after its notice, and the
       reader releases every cell as soon as it takes it.
     - ``ecc``
   * - C14
     - Queue 310 holds x, a bank 0 cell, as its tail. Requests to the
       stopped queue 300 hold bank 0 as in C8, and six ``link_write`` of
       spare bank 0 cells fill its retry register and five slots of its
       write queue, so that no write lane is ready. A one-cell element y is
       then appended to queue 310, and x's link write (next y) waits in the
       append pipeline. After y's notice, x is requested in the middle of
       the stream. The reader releases x 1 to 36 cycles after the take, and
       the requests to queue 300 stop 40 cycles after x's request. In the
       second sweep of 36, queue 312 holds w in the same way and gets its
       element first, so x's link write waits behind w's, and w is
       requested and released right after x. The release buffer is then
       full, and ``egr_rel_ready`` must be low in the last cycle of the
       requests whenever both releases were accepted two or more cycles
       before. From x's release on, the writer takes every cell it is
       offered. If x or w comes back while the requests run, it is sent at
       once as the first cell of a two-cell packet to queue 311, and the
       other cells taken are linked into one packet to queue 311 afterwards.
       y, w's successor and both packets must be dequeued intact, no held
       cell may be offered, and before each trial every free cell of bank 0
       must be offered again.
     - ``reserve``
   * - C10
     - Queue 77 holds m notified cells (m = 1, 2, 3, 5), the last a one-cell
       element, and the next packet (one or three cells) has its link writes
       in. The m cells are requested in cycles 0 to m - 1 and the packet's
       descriptor is taken in cycle -3 to 7, so that a request reaches the old
       tail while its link entry is being written. The new element is
       requested in the cycle of its notice, so it may get kind 2. Every
       request is answered by t + 7.
     - ``latency``
   * - C11
     - Queue 95 holds one notified cell and queue 96 eight. Queue 95 is
       requested in cycle 0 and queue 96 in cycles 1 to 6, and a one-cell
       packet for queue 95 is taken in cycle -3 to 6. The seven requests get
       queue 95's old cell and six cells of queue 96, each by t + 7.
     - ``latency``
   * - C15
     - Queue 81 holds one notified cell a, its tail, and queue 82 at least
       eight cells. Request P to queue 81 comes in cycle 0 and request F to
       it one, two or three cycles later, and queue 82 is requested in every
       other cycle up to 7. The descriptor of queue 81's next element c, of
       one or three cells, is taken in cycle -4 to 4. In a second sweep a
       one-cell element b goes ahead of c, its descriptor taken in cycle -4
       to 4 and c's in the next cycle. F is made before the first of these
       notices in 96 of the 108 trials, and may then get that element's
       first cell or kind 2.
       Every request must be answered by t + 7, and the descriptors must
       leave in request order across both queues. The rest of queue 81 is
       requested after F's answer.
     - ``latency``
   * - C16
     - Queue 97 holds a three-cell packet a0, a1, a2 and a one-cell packet b,
       and queue 98 holds some other cells. The entry of a1, or of a2 (end
       of packet, next b), is read by ``link_read`` and written again by
       ``link_write`` with one code bit inverted, each of the 39 in turn.
       Queue 97 is requested in cycles 0 to 3 and queue 98 in cycles 4 to 6.
       Queues 99 and 100, the members of group 4, are set up the same way
       with a copy of a three-cell payload p0, p1, p2, followed by a one-cell
       packet on each queue, and the error goes into p1 or into p2 (end of
       packet, next zero). Queue 99 is requested in cycles 0 to 4, queue 100
       in cycles 5 to 9 and queue 98 in cycles 10 and 11. In a third sweep
       the error goes into queue 99's copy cell, which is found by
       ``link_read`` of every free cell. The cell with the error must come
       with the corrected flag, and every request must be answered by t + 7.
     - ``latency``
   * - C17
     - Queue 101 holds a packet of 28 data cells, and queue 102, the only
       member of group 5, a copy of a 28-cell payload. All cells of a trial
       lie in one link bank, banks 0 to 3 in turn. The queue is requested in
       every cycle, which holds that bank. After four requests the writer
       sends a packet to queue 103 with one or two link writes into the same
       bank, then a ``link_write`` of cell 24 of the packet or payload with
       its own entry and one code bit inverted, each of bits 17 to 31 in
       turn. Once its response has been taken, the stream leaves out one
       cycle and then requests the rest of the queue. The cell with the
       error must come with the corrected flag, and every cell must match
       the model. The requests made from the ``link_write`` up to the gap
       must be answered by t + 8, and every other request by t + 7, the
       follower (the request behind the cell, whose pointer comes from the
       forwarded entry) and the requests behind it included. The case
       prints how many trials reached a forwarded read of the cell with a
       request in the next cycle, and fails if a sweep reached none.
     - ``latency``
   * - C18
     - Queue 104 holds a 28-cell packet on cells 8, 12, ... 116 of bank 0
       (9 to 117 in bank 1, and so on), linked in that order, whenever the
       writer holds them. It is requested in every cycle. After four
       requests the writer sends a packet to queue 105 with three link
       writes into the same bank, then a ``link_write`` of cell 104 (105,
       106, 107) with its own entry and code bit 19, 18 (the type bit) or 26
       inverted. Once its response has been taken, the stream leaves out
       one cycle and then requests the rest of the queue. With three link
       writes ahead the ``link_write`` waits in the bank's write queue when
       the cell is read. A second sweep sends one link write, so that the
       ``link_write`` is the access that a late dequeue read displaces into
       the retry register, and is read there. Each sweep runs every bit on
       every bank. Each cell must match the model, the rewritten one with
       the corrected flag, and every request must be answered by t + 7, but
       for those made from the ``link_write`` up to the gap (t + 8). Every
       trial must reach the forwarded read of the cell with a request in
       the next cycle.
     - ``latency``
   * - C19
     - Queue 106 holds a 28-cell packet in one link bank, banks 0 to 3 in
       turn. Its first cell gets a ``link_write`` with its own entry and one
       check bit inverted, which is answered and reaches the macro before the
       queue is requested in every cycle. After four requests the writer
       sends a four-cell packet x0 to x3 to queue 106 in the same bank, then
       a ``link_read`` of x0 (first sweep) or x1 (second sweep) whose data
       field is the inverse of that cell's entry. The link writes of the
       packet wait in the bank, x0 in the retry register and the others in
       the write queue, and the ``link_read`` waits behind them until the
       stream ends. The stream runs on into the packet, so the read of the
       cell is forwarded and the request in the next cycle takes its
       pointer from it. Every cell must match the model, the response must
       give the cell's entry, and every request must be answered by t + 7.
       Every trial must have the ``link_read`` taken before the cell's
       request, the requests in consecutive cycles and the cell without
       the corrected flag.
     - ``latency``

Case C7 is there for the ``~fill_we`` term of the tail gate enable (section
Cache entry of the queue engine specification). With the term dropped
in a copy of the RTL, and the twelve runs built with the Verilator options
that the sign-off bench check logs, only the ``evict`` run fails, first with
``response op 5 address 24 data 00014311, expected 000fc011 under mask
003fffff`` (limit code 5 and 785 cells), and it then runs into the watchdog.
Without C7 all twelve runs passed on that copy. The wrong limit reaches the
entry through the operand register of the element behind the held one, so in
a stream without gaps it passes to every second element. Only five of the
thirteen trials (odd offsets 1 to 9) end with the wrong code, which is why the
request is swept. A copy of the RTL that prints each refill made while the
modify stage is valid shows the multicast run reaching that cycle six times
as well, with nothing to see because every queue there has limit code 63.

Case C8 is there for the latest mark on the internal reads' forwarding
(hazards "read of a word whose write is still queued" and "two queued writes
of one word" in section Hazards of the cell store specification). A
free-list pop is the only internal read that can find a queued write whose
outcome the ports fix. Refill, configuration and discard reads come after
the oldest queued write in the arbiter's order, so a bank grants them only
with an empty write queue, and one that waits in the retry register can meet
only a write that the interface leaves unordered with it (a link write taken
after a ``link_read``). Each trial adds an odd number of bank 0 writes, so
the 80 trials put the older write in each of the eight queue slots for each
of the ten ways of placing the other writes.

C8, C9 and C12 need a bank whose writes stay queued, and the link banks no
longer give one for requests to an empty queue: such requests read no bank.
A bank stops its own accesses only in the cycles in which a dequeue read
lands on it, so the bench holds bank 0 with requests to a stopped queue
whose failed cell is in bank 0 and points at itself. The raw next of each
read gives the request behind the same cell, so every request reads bank 0,
no cell is taken and nothing is released. Requests to a stopped queue are
legal at the ports, and each gets kind 3.

The reached states were counted with a copy of the RTL kept outside the
repository, in which the link bank prints every internal read whose word has
a write in its bank's write queue, every dequeue read whose word has two
writes in it, every dequeue read served from the retry register and every
write loaded into the retry register, the dequeue pipeline prints every
request that read no cell and then got a pointer from an append, and the
release port prints every fanout-0 release that it holds, with the cycles it
held it and the entry of the append pipeline's link write queue that it
matched when the hold began. For C15, the dequeue pipeline of a second copy
prints every request whose stage 4 reads the entry's tail while an append
writes that entry at the end of the cycle, with the requests to the same
queue that are one, two and three behind it. The twelve
runs were built from these copies with the Verilator options that the sign-off
bench check logs, on seed 1 unless said otherwise.

.. list-table:: Reached states when each case was added, seed 1
   :header-rows: 1
   :widths: 46 27 27

   * - event
     - bench without the case
     - bench with it
   * - internal read finding a queued write of its word (C8)
     - none in the twelve runs
     - 80 pops in ``reserve``, none elsewhere
   * - dequeue read finding two queued writes of its word (C9)
     - none in the twelve runs
     - 10 in ``ecc``, none elsewhere
   * - dequeue read served from a write held in the retry register
     - 10 (``workload`` 4, ``latency``, ``limits`` and ``handover`` 2 each)
     - the same, and 4 in ``ecc`` (C12)
   * - dequeue read of a word whose older write is in the retry register
       and whose newer write is queued (C12)
     - none in the twelve runs
     - 14 in ``ecc``, none elsewhere
   * - retry register loaded with a write whose newer write arrives at
       the same edge (C12)
     - none in the twelve runs
     - 1 in ``ecc``
   * - request that read no cell and met an append afterwards (C13)
     - none in the twelve runs
     - 2 in ``ecc`` (offsets 1 and 2 on seeds 1, 5 and 10)
   * - fanout-0 release held while the append pipeline holds a link write
       of its cell (C14)
     - none in the twelve runs
     - 65 in ``reserve`` (1,089 cycles in all), none elsewhere
   * - tail read in stage 4 whose entry an append writes at the same edge,
       with a request on the same queue two or three behind (C15)
     - 8 (``config`` and ``limits`` 3 each, ``ecc`` and ``handover`` 1
       each), none in ``latency``
     - the same, and 8 in ``latency``

With C8 as it was built before, on requests to the empty queue 300, no run
printed any internal read that found a queued write, so C8 checked nothing.
Now each of the 80 pops of bank 0 finds exactly two writes of its word, and
for each of the ten ways of placing the other writes the older write is in
every one of the eight slots once. The 80 pops differ in the slots of the two
writes and the queue head. Seeds 1 to 10 give the same. C8 takes 12,912 of
the 27,737 cycles of the ``reserve`` run on seed 1 (27,005 before).

Case C9 is there for the latest mark on the dequeue read's forwarding when
the newer of two queued writes of a word comes on lane 0. Such traffic is
legal at the ports. The ``ecc`` run sends the same link write, ``link_write``
and descriptor for a held cell in every trial of its corrected bursts, and a
descriptor leaves the ingress only after every link write before it, so the
link write is always the older of the two. The bit inverted by the
``link_write`` is a one in the link write's word, so the OR of the two code
words that a read matching both entries would take is that clean word, and
the corrected flag shows it. The spare write's response is awaited because
the link write has its own port and would otherwise reach bank 0 first and
take the retry register itself. The ten dequeue reads find the older write
in slots 6, 1, 4, 0, 3, 7, 2, 6, 1 and 5. A trial adds three or four writes
to bank 0 (four when c's release ends in the free list), so nine trials
leave slot 5 out. Seeds 1 to 10 give the same slots. With the earlier set-up
the ``ecc`` run printed no dequeue read that found two queued writes, and
none served from the retry register.

Case C12 is there for the retry register's latest mark (section Link banks
of the cell store specification). Outside C12 a write is served from the
retry register at most one cycle after it was loaded, and only in banks 1
to 3, so a mark that is lost after its first cycle, or one in bank 0, never
shows. In C12 the write has waited seven cycles in bank 0's retry register
when c is read. In the trials with claims, offsets -6 to -4 load the older
write before the newer one arrives, offset -3 loads it at the edge at which
the newer one enters the queue, and offsets -2 to 3 load it with the newer
one already queued. Seeds 1 to 10 give the same.

Case C13 was written for the decision's rule that a request that read no
cell and met an append afterwards gets kind 2 only when the appended element
is the cell that the entry expects next (section Decision of the queue engine
specification). On the RTL before 6da1726, where the follower's pointer came
from the raw word, offsets 1 and 2 made the third request read no cell and
then take c's first cell from the merge, while the entry expected p2, so the
request had to be replayed. With the dequeue decision as it was before commit
3d8d2e5 (kind 2 for every such request), put into a copy of that RTL, only
the ``ecc`` run failed, first with ``queue 94: descriptor kind 2, expected
kind 0 cell 63``.

At 6da1726 the follower's pointer is corrected in its cycle, so the third
request reads p2 and C13 no longer reaches that state. A copy of the RTL of
6da1726 that prints every replay and every request decided without a cell
but with a pointer in its walk state, built with the sign-off bench check's
Verilator command, shows neither in the ``ecc`` run on seeds 1, 5 and 10,
and no replay in any of the twelve runs on seed 1 (the 24 such requests in
the ``latency`` run are C15 requests answered kind 2). The decision as it
was before 3d8d2e5, put into a copy of the RTL of 6da1726, passes all twelve
runs. What C13 still checks is the follower's correction of
end of packet in a copy walk that ends at the queue's tail. With the third
fault of C16 below, the ``ecc`` run fails at offsets 1 to 9, first with
``queue 94: descriptor kind 2, expected kind 0 cell 63``, and
``empty_requests`` later reads 11 where 2 are expected. The request behind
p1 then takes the end of the copy from the raw word, finds the queue taken
and reads no cell, while the walk state that it carries comes from the
corrected word and points at p2, the cell that the entry expects, so the
decision answers it as a late request.

On seed 1 the ``ecc`` run took 14,124 cycles when C13 was added (12,384
before), and it takes 14,136 at 6da1726. Of the 14,124, C9 took 547, C12 971
and C13 603, measured with a scratch copy of the bench in which each case can
be left out.

Case C14 is there for the hold of a fanout-0 release whose cell's link write
still waits in the append pipeline (section Releases of the interface
document, hazard "freed cell written by a late port write" in section
Hazards of the cell store specification). The append pipeline hands its
link write on in every cycle in which the write lanes are ready, and their
ready is one flag for all four banks, which falls while any bank's queue
holds more than four writes. C14 therefore fills bank 0's queue while the
requests to queue 300 hold it. x's own request reads bank 0 as well, so the
bank drains nothing for it and stays full. x is a bank 0 cell, and bank 0's
FIFO and list are emptied before each trial, because a released cell goes
to its bank's FIFO only while the FIFO has room. Otherwise it goes to the
list, whose write waits for the same bank and cannot pass the link write.
A cell freed too early does harm only when it is used again before the
stale write lands, which is why the writer sends x at once as the first cell
of a new packet if it is offered.

In the copy of the RTL described above, the release port held 65 releases
in the ``reserve`` run, all of them x, and none in the other eleven runs.
Without w, x was held in the trials with delays 1 to 32, for 1 to 32 cycles,
the longer the earlier the release. With w, x was held in the trials with
delays 1 to 33, for 1 to 33 cycles. In all of these but the last it matched the second entry of the
append pipeline's queue when the hold began, and in the last only its own
write was left. w was never held, since its write leaves first, and at the
later delays x was released after its write had gone. ``egr_rel_ready`` was
checked low with x and w waiting in 24 trials (delays 1 to 24 with w).
Seeds 1 to 10 give the same.

With the hold removed in a copy of the RTL (``head_linking`` tied to
0 in the release port), only the ``reserve`` run fails, on seeds 1 to 10. The
first error on seed 1 is ``queue 311 cell 3388 eop 1 length 15, expected eop
0 length 63``. x was freed at once, offered again while the requests ran and
sent as the first cell of a packet to queue 311. Its old link write entered
the bank's queue no earlier than the writer's, so x came back with next y
and the end of packet and length of its first use, and the request after it
got y. With only the compare against the second entry removed, the
``reserve`` run fails on seeds 1 to 10 in the first trial with w, first with
``release behind a link write, delay 1: egr_rel_ready high with x and w
waiting`` and then with ``queue 311 cell 3532 eop 1 length 57, expected eop
0 length 63``. Run one trial at a time, on seed 1 with a scratch copy of the
bench, the trials with delays 1 to 21 without w and 1 to 24 with w fail when
the hold is removed, and the trials with delays 1 to 24 with w when only the
second compare is removed. At later delays x comes back too late for the
writer's link write to reach the bank ahead of the stale one, and the buffer
is no longer checked. The unchanged RTL passes every trial alone as well.
The ``reserve`` run now takes 41,859 cycles on seed 1 (27,737 before).

Case C15 is there for the clearing of the tail flag that stage 4 registers for
stage 5 when an append lands on the request's entry at that edge (section
Dequeue pipeline of the queue engine specification). It follows the pipeline
model's counterexample for a flag that is not cleared (section Speculative
request behind the tail of the protocol models). In the second copy above, a
descriptor taken in cycle d has its append modified in cycle d + 4 and
notified in cycle d + 5, so the offsets -4 to 4 put c's modify stage in P's
cycles 0 to 8, and offset 0 puts it in P's stage 4. With the flag left set,
P's stage 5 successor is taken although the append has moved the tail past a.
F takes that successor in its stage 3 (two behind) or stage 2 (three behind),
reads no cell and is replayed, because the entry's head is c by then. In the
second sweep the entry's head is b when F is decided. F two behind reads no
cell and gains c by the merge, and F three behind merges c into the taken
state and reads c, so both are replayed. F one behind takes P's stage 4
successor instead, and the merge gives it the first new element either way.

In a copy of the RTL kept outside the repository with the flag not cleared
(``s5_tail <= s4_tail;`` in the dequeue pipeline), built with the Verilator
options that the sign-off bench check logs, only the ``latency`` run fails on
seed 1, first with ``queue 81: descriptor kind 0 cell 392 for the request of
cycle 9795 valid in cycle 9807, latency 12, expected at most 7``. Eight trials
replay, those at offset 0 with F two or three behind, in both sweeps and with
both sizes of c, and 44 requests come five cycles late (F and the requests to
queue 82 behind it). This agrees with the model, which replays only at that
offset with the request two or three behind. Seeds 1 to 10 give the same. With
the bench before C15, the same copy passes all twelve runs. That bench
reached the edge with a request two or three behind in the ``config``,
``limits``, ``ecc`` and ``handover`` runs, and the copy makes one replay in
``config`` and five in ``limits``, but latency is bounded only in the
``latency`` run. The unchanged RTL passes all twelve runs
with C15, and F gets kind 2 in 48 trials and a cell in the other 60. With
C15 the ``latency`` run took 20,566 cycles on seed 1 (14,433 before). Two
runs of the sign-off bench check on the bench of that time gave 3.0 s and
4.3 s of RTL simulation for the twelve runs together, 0.3 s and 0.4 s of it
for the ``latency`` run.

Case C16 is there for the bound of t + 7 with single-bit correction
included. A request that follows one on the same queue in the next cycle
forms its bank pointer in stage 3 from the stage 4 read of the request ahead,
which ``qm_qe_follow`` corrects in the same cycle (section Follower pointer
of the queue engine specification). The pointer depends on next (31:19) and
the type bit (18) of a data cell or copy cell read outside a copy walk, on
the payload head (17:5) of a copy cell, and on end of packet (17) and next of
a payload cell read in a copy walk. Every one of these bits gets an error in
at least one sweep, and so do the other data bits and the seven check bits,
on which the pointer must not depend. Both the cell with the error and the
cell after it are requested one behind another request. A wrong pointer
would be replayed with every younger request, so the requests to the other
queue would show it as well. The block takes copy cells from the sixteen
free cells that it keeps back and writes their entries itself, so a copy
cell can be named only after its copy has been appended. The writer
therefore holds every other cell during C16, and the copy cell sweep reads
16 to 18 free cells per trial on seed 1 to find the one whose entry is a
copy cell with payload head p0 and next the packet behind the copy. The
model expects the corrected flag on every cell whose entry has a single-bit
error, copy cells included, and ``corrected`` must match its count.

On the RTL of fae6d36 C16 gives 7 cycles with no request late in each of its
three sweeps (sign-off function group), as at 05b436c (sign-off bench group
at commit 5f911c2) and fdab00a. The
``latency`` run took 53,914 cycles on seed 1 when C16 was added (20,566
before), most of the added ones for taking and returning the held cells. At
fdab00a, before C17, the sign-off bench group gave 2.5 s of RTL simulation for
the twelve runs together, 0.49 s of it for the ``latency`` run. On the RTL of
9a5d3a1, where the pointer came from the raw word, the ``latency`` run failed
with 17 cycles and 518 requests late on seed 1 (run record "Trial 034a:
correcting the follower's bank pointer in the cycle").

Three faults were put into ``rtl/qm_qe_follow.sv`` by ``sed`` in clones of
commit 5f911c2 (the RTL of 05b436c) kept outside the repository, and the
design and bench groups of the sign-off command were run on each clone. At
05b436c the module has one instance, on the macro data. The pointer from a
forwarded entry does not pass through it, so C17 gives on each clone exactly
what it gives on the unchanged RTL, whose ``latency`` run fails only in C17's
copy walk trial on bit 17 (see below). In the ``latency`` run every fault
makes requests late in C16, and the run fails first on a request to queue 99
answered in 12 cycles (with the first fault ``queue 99: descriptor kind 0
cell 1928 for the request of cycle 31357 valid in cycle 31369, latency 12,
expected at most 7``). C16 gives the same sweeps, counts and latencies as on
the RTL of 6da1726 and of fdab00a. With the third fault the ``ecc`` run also
fails, in case C13, as described above. The last column is the run's
``FIGURE deq_latency_cycles``.

.. list-table:: Faults in the follower pointer at 05b436c, seed 1
   :header-rows: 1
   :widths: 34 14 36 16

   * - fault
     - runs failing
     - C16 sweep and code bits with late requests
     - worst latency
   * - flips of next also applied to the pointer read from a copy cell
       (field flip from bits 31:19 instead of 17:5)
     - ``latency``
     - copy cells, bits 5 to 17 and 19 to 31 (286 requests late)
     - 12 cycles
   * - next of a payload cell in a copy walk not corrected
     - ``latency``
     - copy walks, bits 19 to 31 of p1 (117 late)
     - 17 cycles
   * - end of packet of a payload cell not corrected (select flip in a
       copy walk ignoring bit 17)
     - ``latency``, ``ecc``
     - copy walks, bit 17 of p1 and of p2 (17 late)
     - 17 cycles

Cases C17 and C18 are there for the follower's pointer when the read ahead is
forwarded by its link bank. A bank sends its macro data, the entry that it
forwards from its write queue or retry register, and the match flag to the
queue engine apart. An error in a forwarded entry can only come from the
flips of a ``link_write`` whose write still waits in its bank. The
requirement of at most seven cycles holds for it as for an error read from
the macro, so every request behind the gap, the follower and the requests
behind it included, is held to t + 7. C16 waits for each ``link_write``'s
response before its requests, so its errors have reached the macro. The
``ecc`` run forwards errors to a request one behind in C9 and C12, but in
length bits, which no pointer depends on, and with no latency bound.

A stream of requests that reads one bank in every cycle holds every access of
that bank (section Link writes of the interface document), so both cases
build their element from cells of one bank. The follower's read arrives
late, without a claim. The first write to reach the bank after the stream
starts is granted and then moved to the retry register by the dequeue read
that lands in the same cycle, and later writes wait in the queue. The
``link_write``'s response takes the egress port while the stream's
descriptors leave one per cycle, so every later descriptor is one cycle late
until a cycle without one. The stream therefore leaves out one request once
the response has been taken. In that cycle the bank does the access in its
retry register, the packet's first link write. The next write is then
displaced into the retry register by the next read. With one link write
ahead that is the ``link_write`` itself, which the cell's read then finds in
the retry register. With two or more ahead it finds it in the write queue.
C17 takes one and two link writes in turns of four, and C18 runs a sweep
with three and a sweep with one.

Which code bits the follower's pointer depends on follows from the link entry
format (section Link entry of the interface document): next (31:19) and the
type bit (18) of a data cell outside a copy walk, and next and end of packet
(17) of a payload cell in a copy walk. C18 takes two bits of next and the
type bit. Every trial reads the cell with the error with the follower one
cycle behind, and C17 also sweeps bits that no pointer depends on.

The bench cannot see where an entry comes from. It counts a trial as reached
when the requests up to the one behind the cell came in consecutive cycles
but for the gap, the gap came before the cell's request, and the cell came
with the corrected flag. C17 fails when a sweep reaches no trial, and C18
when any trial is not reached. Which place served the read is shown by
``tb/probes/qm_tb_forward_probe.sv``, which is not part of the bench. It is
bound into every link bank and counts, for each trial, the dequeue reads of
the rewritten cell that the bank forwarded from its retry register and from
its write queue, as the bench names the trial in its package. It prints a
line for each sweep and stops with an error when a C18 trial was not served
from the place that its sweep sets, or when the ``latency`` run has no C18
read from the retry register or from the write queue. It names signals of
the link bank, so it must follow the RTL. It is built with the bench files
of the design file followed by the probe, with the Verilator options that
the sign-off bench check logs (``--timing --timescale 1ns/1ps --cc --main
--exe --top-module irsina_qm_tb --x-initial unique --x-assign unique``).

.. list-table:: Forward probe, ``latency`` run, seed 1
   :header-rows: 1
   :widths: 40 20 20 20

   * - sweep
     - trials
     - retry register
     - write queue
   * - C17, data cells
     - 15
     - 8
     - 7
   * - C17, copy walks
     - 15
     - 8
     - 7
   * - C18, write queue
     - 12
     - 0
     - 12
   * - C18, retry register
     - 12
     - 12
     - 0
   * - C19, retry register
     - 4
     - 4
     - 0
   * - C19, write queue
     - 4
     - 0
     - 4

With the C18 sweep meant for the retry register sending three link writes
instead of one, the probe reports ``forward probe, case C18, retry register:
12 trials without a read forwarded from the expected place`` and ``forward
probe: case C18 forwarded no read of its rewritten cell from the retry
register``.

On the RTL of abbd5bb the follower's pointer from a forwarded entry is the
plain successor of the raw word, and the follower is replayed with the
requests behind it. The ``latency`` run fails with 157 errors and ``FIGURE
deq_latency_cycles 12`` (``FIGURE forwarded_flip_latency_cycles 12``). All
54 trials reach their state. Each trial on a bit that the pointer depends
on makes its last three requests late, in 12 cycles (42 in each C17 sweep,
36 in each C18 sweep), and the C17 trials on bit 17 of a data cell and bit
18 of a payload cell stay within t + 7. The first errors are
``queue 101: descriptor kind 0 cell 3233 for the request of cycle 45942 valid
in cycle 45954, latency 12, expected at most 7`` in C17, ``queue 104:
descriptor kind 0 cell 108 for the request of cycle 53681 valid in cycle
53693, latency 12, expected at most 7`` in the write queue sweep of C18
(bank 0, bit 19, the follower of cell 104), and the same cell 108 for the
request of cycle 58745, valid in cycle 58757, in its retry register sweep.
The bench prints its first 40 errors, all in C17, so the C18 lines come from
a copy with that limit raised. Every other request of the run, the 686 made while a
response was due included, is within its bound. The run takes 72,021
cycles on seed 1.

On the RTL of ec1f42c, where such a read takes the configuration request's
clean data word for the follower, the ``latency`` run passes with ``FIGURE
deq_latency_cycles 7`` and ``FIGURE forwarded_flip_latency_cycles 7``, and
the probe build gives the same counts as the table above (Verilator, seed 1).

Scan shift simulation
---------------------

Shift is checked on the gate netlist, with cell models from the kit's Liberty
and the bench models of the clock gate and SRAMs. Each ``scan_in`` port starts
a chain, and every scan flip-flop must be on one. With ``rst_n``, ``scan_mode``
and ``scan_en`` high, each ``scan_out`` must give its ``scan_in`` stream
delayed by the chain's flip-flop count, inverted when it is odd. A chain that
skips a flip-flop and a flip-flop with SE tied low must both fail.

Not checked
-----------

* ``sch_enq`` notices are compared with the model in order, but the number of
  cycles from a descriptor to its notice is not bounded.
* Latency is bounded only in the latency run. Elsewhere it is printed.
* Link write waits and offer gaps are bounded only in the link bank part of
  the unicast run.
* The copy cell's end-of-packet and length fields, which the interface sets
  to zero, are not checked. Nor is the response data of ``group_stage``,
  ``group_commit``, ``limit_write``, ``counter_clear`` and ``link_write``,
  which the interface gives no value.
* Occupancy from ``queue_read`` is checked only with no dequeue in flight.
* ``uncorrectable`` is only checked to be non-zero after a double error and
  at least eight after eight stopped queues, not to equal the number of
  stopped queues.
* ``scan_en`` and ``scan_in`` are held at zero, so shift is not exercised,
  and ``scan_out`` is not checked. ``scan_mode`` is raised only in the
  reset run.
* Copy cells come from the free lists, so a copy cell's tail case with a
  stale entry (C6) cannot be set up from the ports; copy tails are covered
  only by the hand-over sweeps.
* The refusal stretch runs 4,000 cycles by default; ``+stretch=50000`` runs
  the length used in the design review.
* Whether a queue hit or missed the cache is seen only through the miss
  counter.
* How soon a refused chain is freed is not bounded. The discard engine is
  timed only by the hold of ``ing_desc_ready`` in the limits run.
* A broken entry is tested only in refused unicast chains, not in the walks
  that make up the counts of refused copies.
* The link bank rule that every internal read gives one result two cycles
  after its address cycle (section Link banks of the cell store
  specification) is not checked. No port shows a stray configuration read
  result in the cycles after a reset, and the bench may not reach inside the
  design.
* The hold of a released cell whose link write still waits in the append
  pipeline is reached only in C14, and only with unicast cells. A copy
  cell, also released with fanout 0, is held in no run. In C13 the copy
  cell is released at once, but the append's link write of it always
  leaves the pipeline first.
* C13 no longer reaches the decision's rule that it was written for. On the
  RTL of abbd5bb only C17 and C18 replay requests, each time a follower one
  behind with two requests behind it, so no replay meets an append, a miss
  or a request to another queue.
* In C14 the reader has no third cell to release while the release buffer
  is full, so a release that waits on a low ``egr_rel_ready`` is not
  exercised there.
* In C16 every trial has one cell with an error, and only the copy cell of
  the first member of the group gets one. The errors are single-bit errors.
  A queue's tail cell is read from the cache entry, not from its bank, and
  the block writes its entry from the descriptor, so it gets no error.
* In C17 and C18 the forwarded entry with the error is always cell 24 of a
  data packet or of a payload, with an error in bits 17 to 31. No forwarded
  copy cell gets one, and neither do the payload head or the check bits of
  a forwarded entry. Whether the entry waits in the write queue or the
  retry register is set only by the number of link writes ahead of it,
  which the ports do not show, and only the forward probe outside the
  bench checks it. The requests made from the ``link_write`` up to the gap
  are bounded at t + 8, not t + 7. The stream ends three requests behind
  the cell.
* Requests to an empty queue read no link bank, so the link bank part of
  the unicast run, whose first two stretches request empty queues, bounds
  link write waits and offer gaps under such requests only in its third
  stretch (queue 380 with 3,000 cells).
* In C15 no request to queue 81 follows F before F is answered. The bench's
  scheduler counts a request made at a count of zero only when its answer
  comes, so it would take such a request as backed by c's notice, which the
  interface does not promise.
* ``+test=smoke`` is a short bring-up check outside the twelve runs.

Four-state reset simulation
---------------------------

Icarus cannot elaborate the queue engine RTL, so
``scripts/four_state_reset.sh NETLIST OUT`` runs the reset check on a gate
netlist (the synthesized one, and the final one at sign-off) with the kit's RVT
cell models renamed to the netlist's threshold flavours and the models of
``tb/models``, whose SRAMs start unknown. Every input is held at a known idle
value, ``rst_n`` is held low for the minimum reset length after eight cycles of
unknown state, and the run ends 16 cycles after the online outputs rise. From
the third edge that samples ``rst_n`` low, no valid, ready, online or credit
output may be X or Z in any cycle, nor a data bus while its valid is high. The
fault run (``tests/faults/unreset_flop.tcl``) keeps the flop behind
``egr_desc_valid`` out of reset and must end in ``RESET X FAIL``.

Mutant survivors
----------------

Six mutants have survived in earlier draws. Five are caught since the bench
gained the discard hold, the two-bank offers and cases C8, C12 and C19. The
sixth, mutant 92, still survives, in every draw so far.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - mutant
     - effect
     - test now
   * - 9, ``qm_cs_discard.sv:158``, ``read_grant[b] && request_first[b][s]``
       inverted (``granted``, bank 0, walker 4)
     - walker 4 takes a grant that was never given and waits for a result
       that never comes, so one walker fewer is left
     - ``limits``, discard hold
   * - 20, ``qm_cs_cell_offer.sv:50``, bit 0 of ``turn + 2'(k)`` stuck at 1
       (``pick``, k = 1)
     - the pick tests the wrong bank after the turn, which shows only while
       a bank FIFO is empty
     - ``reserve``, two-bank offers
   * - 2 at commit b31cc78, ``qm_cs_link_bank.sv:363``, bit 2 of ``age[i]``
       stuck at 1 in ``age[j] > age[i]`` (``newest_chosen``, bank 0, entry 7
       against entry 1)
     - with writes of the read word in entries 7 and 1, none in entry 0 and
       the queue head at entry 4 to 7, entry 7 stays in the pick, and the
       read gets the OR of the two code words
     - ``reserve``, C8 (the compare is gone since commit a022b3a)
   * - 105 at commit ad3ae9b, ``qm_cs_link_bank.sv:337``,
       ``retry_superseded`` inverted as the condition of
       ``retry_latest <= 1'b0`` (bank 0)
     - a write held in the retry register loses its latest mark at the
       first edge after it was loaded, so a later dequeue read of its word
       takes the stale macro word
     - ``ecc``, C12
   * - 4 at commit ed38b5c, ``qm_cell_store.sv:281``, the clear of
       ``test_current`` stuck at 1 where the test write's bank has gone
       idle
     - the test flag stays set after the write has reached its macro, so a
       forwarded read of the next configuration request's address takes
       that request's data field as its entry
     - ``latency``, C19
   * - 92, ``qm_cs_link_bank.sv:435`` (433 before fdab00a),
       reset value of ``data_aux`` inverted (bank 2)
     - one configuration read result without a grant, right after reset
     - none

Each mutant was put into a copy of the RTL, as the sign-off
mutant check places it (one bank and walker for 9, one k for 20, bank 0
for 105, bank 2 for 92), and the twelve runs were built from it with the
sign-off bench check's Verilator command. The unchanged RTL passes all
twelve. Mutant 9 fails only the ``limits`` run, with ``discard hold:
ing_desc_ready low for only 0 cycles in a row with 584 refused cells
waiting``. Mutant 20 fails only the ``reserve`` run, with 23 errors of the
form ``offer order: cell 18 of bank 2 offered after cell 14 of bank 2``. The
sign-off mutant check gives the same runs (9 caught by ``test=limits``, 20
by ``test=reserve``).

Mutant 2 survived the draw at commit b31cc78, where each read took the
newest of its matching entries by age from the queue head. No run then made
an internal read find a queued write, so the internal reads' pick was never
used. Yosys shared the compare with the dequeue pick, and no dequeue read
found two queued writes of one word either. On b31cc78 with C8 added, the
mutant put in the same way (bank 0, entry 7 against entry 1)
fails only the ``reserve`` run, first with ``cell 8188 offered while
allocated (state 1)`` at cycle 13750 and then with ``2 free cells of bank 0
are not offered``. The pop took the OR of the two words, whose next is all
ones, so bank 0's list went on at the held cell 8188 and d was never offered
again. Seeds 2 to 9 fail the same way, and the sign-off mutant check gave
mutant 2 as caught by ``test=reserve``, with the same first error. A copy of
that RTL in which any single bit of either input of each of bank 0's 56 age
compares can be held at 0 or 1 from a plusarg (672 faults) failed the
``reserve`` run on each of the 176 faults that change the pick for some queue
head and set of matching entries, and passed on the other 496.

Commit a022b3a replaced the pick by age with the latest mark, so the compare
is gone. The latest mark had the same gap, and after commit 39e08ac, in which
requests to an empty queue stopped holding the banks, C8 and C9 no longer
reached their states at all. With their present set-up, these faults were
put into bank 0 of a copy of the RTL at ad3ae9b, each selected by
a plusarg: the internal reads' compare ignoring the mark (of every entry, or
of one of the eight), a push that leaves the mark of an older write of its
word, and an entry whose mark no newer write clears (one of the eight). The
twelve runs without C8, C9 and C12 pass on each of the 18. With them, the
``reserve`` run fails on all 18, first with ``cell 8188 offered while
allocated (state 1)``, and the ``ecc`` run also fails on the eight entries
that keep their marks. A lane 0 write that leaves the mark of an older write
of its word passes every run without C9 and C12, C8 included. An internal
read cannot see it, because the newest write of a free cell's word is always
its list entry, which is a push, so only a dequeue read can. With the lane 0
term dropped from the compare that clears older marks, in bank 0 or in
every bank, the ``ecc`` run fails on seeds 1 to 10 with 16 errors (one in
each C9 trial and six in the C12 trials with claims), the first on seed 1
being ``queue 92 cell 60 corrected flag 0, expected 1``. The other eleven
runs pass. With the fault in any one of bank 0's eight entries, the ``ecc``
run fails too, at the trial whose older write sits in that entry.

The retry register got the same treatment, in bank 0 of the same copy. The
twelve runs without C8, C9 and C12 pass on each of these faults, and the
``ecc`` run with them fails on each, the other runs passing:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fault
     - first error of the ``ecc`` run, seed 1
   * - mutant 105 (mark cleared at every edge without a newer write)
     - ``queue 92 cell 36 eop 1 length 0, expected eop 0 length 63``
   * - a held write's read not forwarded from the retry register
     - the same
   * - mark not cleared by a newer write of the word
     - ``queue 92 cell 40 corrected flag 0, expected 1``
   * - forwarding from the retry register ignoring the mark
     - the same
   * - mark loaded without the newer write of the same edge
     - ``queue 92 cell 16 corrected flag 0, expected 1`` (offset -3 only)
   * - mark loaded without the queue head's own mark
     - ``queue 92 cell 72 corrected flag 0, expected 1``

Dropping the forwarding of a write drained in the cycle of a dequeue read
fails the ``latency``, ``unicast``, ``limits`` and ``handover`` runs with or
without these cases. Mutant 105 as placed in the copy fails the ``ecc`` run on
seeds 1 to 10. The unchanged RTL passes all twelve runs, and the ``reserve``
and ``ecc`` runs on seeds 1 to 10. The sign-off mutant check, run on the
bench with C12 (the same draw as at ad3ae9b), gives mutant 105 as caught by
``test=ecc``, and 30 of 30 mutants over all modules and 19 of 20 in control
logic caught, against 18 of 20 before. Its bench check gives 2.9 s of RTL
simulation for the twelve runs together.

Mutant 92 passes all twelve runs. It makes the configuration-read flag of
bank 2's data stage reset high, so the bank hands one configuration read
result to the store in the second cycle after the reset ends. The
configuration unit leaves reset at the same edge and is idle, so it ignores
the result, and it cannot start a ``link_read`` before online rises about
2,050 cycles later. The response register that the stray result loads is
loaded again by the next real response before it is used. The mutant breaks
the rule that a bank gives no result without a grant (section Link banks of
the cell store specification), and no port shows it.

A checker bound into every link bank, which compares the bank's results
with its grants of two cycles before, failed all twelve runs on this mutant
just after the first reset ends, and passed them on the unchanged RTL.
It is not part of the bench. The sign-off design check refuses it
(``bench/inside``, the ``bind`` reaches inside the design), and the mutant
check simulates a flattened netlist of the top without the link bank
module, so with the checker in place mutant 92 still survived. We know of no
test that the sign-off rules allow and that catches this mutant.

The sign-off function group (lock, design, bench, mutant and coverage
checks) passes at commit fae6d36. The bench check passes the twelve runs
(``FIGURE deq_latency_cycles 7``, ``FIGURE forwarded_flip_latency_cycles
12``), and the mutant check catches all 30 of its draw over all modules. Of
the control draw, 19 are caught, one (103, ``admit`` stuck at 1 in the
append pipeline's cache head write) is proved equivalent, and mutant 92
survives, so the control bar (14 of 20) is met with 19. The coverage check
gives 99.1% of lines and 98.1% of branches, against 98.8% and 97.7% at
fdab00a. It lists no line or branch of ``qm_qe_dequeue.sv`` as unreached,
where at fdab00a it listed the flush branches. The other 15 entries of its
list are in the configuration unit, the miss engine and the replication
engine. At 5f911c2 (the RTL of 05b436c) the same group failed, since the
bench check failed the ``latency`` run in C17's copy walk trial on bit 17 and
the mutant and coverage checks need every run to pass.

At 62ba424, where the walk state of stage 4 follows the word that the read
took, the group passes again with the same bench figures, the same control
draw (19 caught, 103 equivalent, 92 survives) and the same coverage (99.1%
of lines, 98.1% of branches). Its draw over all modules differs from the one
at fae6d36, and 29 of its 30 are caught. Mutant 8 survives: bit 9 of
``s4_walk_word`` stuck at 1. Bits 17 to 5 of that word set the cursor of the
walk state only after a copy cell, as the payload head. The request that
carries that walk state reads the payload head with the pointer of
``qm_qe_follow``, which does not use this word, and the cursor is replaced
by the next of the payload cell, or the copy ends, before anything reads it
again: the pointer of the request behind comes from ``next`` or ``head``,
the decision compares the read pointer with the entry, and stage 5 uses the
cursor only for a request that read no cell, which a request inside a copy
walk never is. We know of no run that can tell this mutant apart, and we
read it as equivalent, which the mutant check does not prove.

Case C19 is there for mutant 4 of the draw at ed38b5c (the RTL of ec1f42c),
the clear of ``test_current`` at ``qm_cell_store.sv:281`` stuck at 1 where the
test write's bank has gone idle. The flag then stays set after the write has
reached its macro, until a write of the cell in the configuration address
register. The next configuration request replaces that address and the
data word, so the mutant shows only on a forwarded read of that request's
address, with the request's data field unlike the cell's entry. No run made
such a read before, and the mutant passed all twelve runs. C19 reads the cell
of its ``link_read`` forwarded and sends the inverse of the entry as the data
field. The ``link_read`` must follow the cell's link write, because a write
of the cell in the address register clears the flag in the mutant as well.

The mutant was put into a copy of the RTL in two forms, the clear removed and
the clear replaced by a set, and the bench was built with the sign-off bench
check's Verilator options and the forward probe. Both fail only in C19, in
all 8 trials, with the same 20 requests late (the follower and two requests
behind it in each retry register trial, the follower and one behind it in
each write queue trial), ``FIGURE deq_latency_cycles 13`` and ``BENCH FAIL
21 errors`` on seed 1. The first error is ``queue 106: descriptor kind 0 cell
4256 for the request of cycle 63746 valid in cycle 63758, latency 12,
expected at most 7`` (bank 0, the follower of cell 4252). On the unchanged
RTL every C19 trial is reached, every request is within t + 7, and the
``latency`` run passes in 74,967 cycles on seed 1 (71,913 before C19).
