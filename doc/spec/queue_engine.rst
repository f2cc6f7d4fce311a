Queue engine
------------

The queue engine (``qm_queue_engine``) keeps the state of the 512 queues. The
state of every queue lives in two tables, and the queues in use are held in a
fully associative cache in front of them. Two pipelines work on the cache: the
append pipeline links new elements behind a queue's tail, and the dequeue
pipeline walks a queue from its head and hands out one descriptor per request.
A single miss handler moves queues between the cache and the tables, and it
also carries out the queue configuration operations.

Each cache entry has a head side and a tail side. The dequeue pipeline writes
the head side, the append pipeline the tail side. The two meet when a dequeue
takes the queue's last cell (the tail hand-over below), and when an append
reaches the walk states of requests in flight (the dequeue pipeline below).

.. list-table:: Module hierarchy
   :header-rows: 1
   :widths: 30 26 44

   * - instance
     - module
     - contents
   * - ``u_cache``
     - ``qm_qe_cache``
     - entries, four lookup keys, write ports, clock gates
   * - ``u_append``
     - ``qm_qe_append``
     - append pipeline, link write queue, scheduler notice
   * - ``u_dequeue``
     - ``qm_qe_dequeue``
     - request ring, dequeue stages 0 to 5, SEC-DED decoder ``u_decode``,
       follower pointer ``u_follow`` (``qm_qe_follow``)
   * - ``u_miss``
     - ``qm_qe_miss``
     - miss handler, table init, queue configuration
   * - ``u_tables``
     - ``qm_qe_tables``
     - ``u_head_table`` and ``u_tail_table``, each a ``qm_sram_256x64``
       whose macro is ``u_macro``

The types shared by these modules are in the package ``qm_qe_pkg``.

Ports
~~~~~

Besides the signals of the unit interfaces (bank access and appends and
dequeues), the engine has ``clk``, ``rst`` (active high, synchronous),
``scan_en`` (test enable of its clock gates) and ``online``. Requests on
``sch_deq_valid`` count only while ``online`` and ``queue_init_done`` are
both high. ``deq_rd_addr`` is a packed ``[3:0][10:0]`` array,
``deq_rd_code`` and ``deq_rd_forward`` are packed ``[3:0][38:0]`` arrays,
and ``deq_rd_forwarded`` has one bit per bank, all indexed by bank.

.. list-table:: Widths not given by the unit interfaces
   :header-rows: 1
   :widths: 34 10 56

   * - signal
     - width
     - use
   * - ``app_kind``, ``app_res_kind``
     - 1
     - 0 unicast, 1 copy
   * - ``app_cells``, ``sch_enq_cells``
     - 8
     - cells of the element, a copy counting its copy cell
   * - ``qcfg_op``
     - 4
     - configuration op code (4 ``limit_write``, 5 ``queue_read``,
       6 ``queue_flush``; any other is answered with the error flag)
   * - ``qcfg_data``, ``qcfg_resp_data``
     - 32
     - limit code in ``qcfg_data[5:0]``; response data as in the interface
       document
   * - ``miss_rd_resp_data``
     - 32
     - corrected link entry

``sch_enq_valid``, ``sch_enq_queue`` and ``sch_enq_cells`` come straight from
flip-flops, and so does the request on its way in: ``sch_deq_valid`` and
``sch_deq_queue`` are sampled by the stage 0 flops and by nothing else.

Tables
~~~~~~

Each table word holds two queues, queue ``q`` in word ``q[8:1]`` and in bits
31:0 for even ``q`` or 63:32 for odd ``q``. The macros have no write mask, so
every write of a half is a read-modify-write of the whole word. Only the miss
handler reads or writes the tables, which keeps two write-backs to one word
from ever overlapping.

.. list-table:: Table halves
   :header-rows: 1
   :widths: 18 14 68

   * - table
     - bits
     - field
   * - head
     - 12:0
     - head: the next cell of the queue (while in a copy, where the walk goes
       on after the payload)
   * -
     - 25:13
     - cursor: the next payload cell while in a copy
   * -
     - 26
     - in copy
   * -
     - 30:27
     - fanout of the copy being walked
   * -
     - 31
     - stopped
   * - tail
     - 12:0
     - tail cell; 0 when the tail has been taken, which is the empty mark
   * -
     - 25:13
     - occupancy in cells
   * -
     - 31:26
     - limit code; the limit is code times 128 cells

After ``rst`` the miss handler writes all 256 words of both tables, with every
head half zero and every tail half set to limit code 63, occupancy 0 and tail
0. That takes 256 cycles, after which ``queue_init_done`` rises. No lookup,
request or configuration operation is served before.

Cache entry
~~~~~~~~~~~

``ENTRIES`` sets the number of entries, 64 by default and legal from 40 to 96.

.. list-table:: Entry fields
   :header-rows: 1
   :widths: 14 20 8 58

   * - side
     - field
     - bits
     - meaning
   * -
     - valid, used
     - 1, 1
     - entry in use; used since the last sweep of the victim choice
   * -
     - tag
     - 9
     - queue number
   * - head
     - taken
     - 1
     - the tail has been taken: no element after the current walk
   * -
     - in copy, head, cursor, fanout
     - 1, 13, 13, 4
     - walk state, as in the head table
   * -
     - stopped
     - 1
     - a double-bit error stopped the queue
   * -
     - dequeued count
     - 15
     - cells dequeued since the refill, modulo 2\ :sup:`15`
   * - tail
     - tail
     - 13
     - last cell of the queue
   * -
     - pending record
     - 19
     - bits 18:0 of the tail cell's link entry, which is not yet in the bank
   * -
     - room
     - 15
     - limit x 128 minus the occupancy at refill minus the cells appended
       since, modulo 2\ :sup:`15`
   * -
     - limit
     - 6
     - limit code

Occupancy is room and dequeued count taken together: the free room of a queue
is ``room + dequeued count``, read as a signed 15-bit number. Each side keeps
its own counter, so neither pipeline writes a count that the other one writes.
A stale dequeued count only makes the room look smaller, so admission can be
stricter than the limit for a cycle or two, never looser. Both counters wrap,
which is harmless because the true occupancy always stays within 8,191 cells.

Whether a queue is empty is never read from the counts. A queue has a next cell
when it is in a copy or its tail is not taken.

The data fields of an entry sit behind two clock gates (``qm_clock_gate``),
one for each side, with ``rst`` ORed into each enable and ``scan_en`` as test
enable. The data fields have no reset. ``valid`` and ``used`` are plain flops
that reset to zero.

A gate's enable is checked at the gate's own clock pin, which sits ahead of
the flops it drives in the clock tree, so the enable has less of the cycle
than any data input of the entry. The exact write selects come late, from the
append modify loop (admission and the taken mark) and from the dequeue
decision. We therefore decode each gate's enable from registers alone, so
that it opens on every write that the pipelines can make to the entry in that
cycle, and let the late selects act on the data. A gate that opens without a
write reloads the old value.

.. list-table:: Entry clock gates
   :header-rows: 1
   :widths: 10 45 45

   * - side
     - the gate opens when
     - the data without a write
   * - head
     - stage 5 holds a request for the entry (``s5_valid`` and
       ``s5_index``), the modify stage holds the entry with its taken mark
       set, or a refill writes the entry
     - the entry's own head side, selected in the entry by the decision's
       write select and, for head and taken, by an append to a taken queue
   * - tail
     - the modify stage holds the entry and no refill writes in that
       cycle, or a refill writes the entry
     - the modify stage's operands (tail, pending record, room, limit),
       selected on the write port by the admitted write

The modify stage keeps a one-hot copy of its entry index
(``modify_select``), loaded with the lookup's hit vector, so the tail gate of
each entry is enabled straight from a flop. The tail side then loads in
every cycle that its entry spends in the modify stage. Without an admitted
write it loads the operands, which equal the entry, because nothing else
writes an entry's tail side while it is in the modify stage (the victim of a
refill is idle). For example, an element refused by admission clocks its
entry's tail side and leaves it as it was. A refill and the modify stage share
the write port, so the tail gate of the modify stage's entry stays closed in
the cycle in which a refill writes its own entry.

Append pipeline
~~~~~~~~~~~~~~~

An element enters on ``app_*`` and takes three stages.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - stage
     - work
   * - lookup
     - CAM compare of the registered queue number, one-hot read of the tail
       side, the dequeued count and the taken mark
   * - modify
     - admission, new tail, pending record and room; the tail side is written
       at the end of the cycle
   * - link
     - link write of the old tail on ``app_wr``, notice on ``sch_enq``, result
       on ``app_res``

The element is admitted when ``app_cells <= room + dequeued count``. Its
pending record is built from the element: for a unicast element a data cell
with end of packet and the tail length, for a copy a copy cell with the
payload head and fanout. ``next`` is always left at zero. When the old tail is
not taken, the old tail's complete entry, its pending record with ``next`` set
to the element's head, goes to a two-entry link write queue that drives
``app_wr``. When the tail is taken, the element's head is written into the
head side instead and the taken mark is cleared, and no link entry is written,
since the old tail cell may already be free.

The lookup reads the entry before the modify stage has written it. When the
lookup holds the same queue as the modify stage, the operands come from the
modify stage's own result instead, so appends to one queue at one per cycle
never stall, and a queue in the pattern q, x, q or q, x, y, q reads an entry
that has already been written. The modify loop (room and cells, a 15-bit
three-input sum, the sign as admission, the new room selected back into the
operand register) is kept free of the CAM and the entry read.

An element refused by admission changes nothing in the entry: the write port
then carries the operands, which hold the entry's own fields. The modify stage
waits while the link write queue is full, and the lookup waits for the modify
stage and for misses. An element that arrives while the lookup waits is kept
in a one-entry skid register, so ``app_ready`` comes from a flip-flop and is
low only while that register is full.

Dequeue pipeline
~~~~~~~~~~~~~~~~

A request of cycle t is sampled at the end of cycle t. Stage k takes place in
cycle t + k, and the descriptor leaves on ``deq_out_*`` in stage 5, so the
egress unit has it on the pins in cycle t + 7.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - request flops; the request also enters the ring
   * - 1
     - CAM lookup, issue, same-queue check against stages 2 to 4
   * - 2
     - one-hot walk state read from the registered hit; a request three
       behind its predecessor takes the predecessor's stage 5 state
   * - 3
     - pointer and bank select, ``deq_rd_valid`` and ``deq_rd_addr``, late in
       the cycle; one-hot entry read for stages 4 and 5
   * - 4
     - ``deq_rd_code``, ``deq_rd_forward`` and ``deq_rd_forwarded``, SEC-DED
       decode and correction, tail compare, link queue compare, bank pointer
       of the request one behind
   * - 5
     - decision, walk state write-back, descriptor on ``deq_out_*``

Every request carries a predicted walk state, from which its pointer follows:
the cursor while in a copy, the head otherwise. In stage 2 it comes from the
entry. If a request on the same queue is still in flight, the state comes from
the nearest one instead, as that request's successor state:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - predecessor in stage
     - state taken from
   * - 2 (one cycle ahead)
     - its read data in its stage 4, which gives this request's address in
       its stage 3 (see the follower pointer below)
   * - 3 or 4
     - its successor state computed in its stage 5 from corrected data, taken
       in this request's stage 3 or 2
   * - 5
     - the entry, read in this request's stage 2 after that decision has been
       written

The successor of a walk state after a cell is: for a data cell, ``head`` set
to the cell's ``next``; for a copy cell, ``in copy`` set with the payload head
as cursor and the fanout, and ``head`` set to the copy cell's ``next``; for a
payload cell, the cursor moves to ``next``, or the copy ends at end of packet.
A cell that is the queue's tail leaves the queue taken. A cell whose entry is
not in the bank yet (the tail, an old tail whose link write is still queued,
or one whose write the bank accepted too late for the read) is read from the
pending record, the link write queue or the last accepted write instead. A
request behind one that read no cell takes that request's walk state as it
is, appends included. A request three behind its predecessor takes the
predecessor's stage 5 state in its own stage 2, so for the bank claim its
pointer counts as one from the entry.

An append can land while requests to its queue are in flight. It is merged
into their walk states as it is into the entry: at each stage register, a walk
state with the taken mark takes the element's first cell as ``head`` and loses
the mark. The requests behind it then predict the new element. The tail flag
that stage 4 registers for stage 5 is cleared when an append lands on the
request's entry at that edge, so the successor that stage 5 passes back agrees
with its decision.

So requests to one queue can follow one per cycle, and each keeps the
seven-cycle bound, single-bit correction included.

Follower pointer
~~~~~~~~~~~~~~~~

A request one behind its predecessor reads its bank in stage 3 with a pointer
formed in the same cycle from the predecessor's stage 4 read. The bank of
that read sends its macro data, its forwarded entry and the match flag apart
(section Link banks of the cell store), and the registered bank one-hot of
stage 4 picks each of them (``s4_macro_code``, ``s4_forward_code``,
``s4_forwarded``). The decoder ``u_decode`` takes the flag's choice of the
two words and feeds stage 5 alone. The follower's pointer is formed from
both words side by side, and the flag picks one of the two pointers at the
end.

The pointer from the macro data comes from ``qm_qe_follow``. The correction
comes too late to go ahead of the successor logic in that cycle, so the
module starts from the raw word and corrects last:

#. The successor is formed twice from the raw word, once as read and once
   with the bit that selects the pointer's field inverted (the type bit 18
   outside a copy walk, end of packet 17 in one).
#. The word's syndrome (``qm_qe_syndrome`` of the package) is formed beside
   them and enters the module as an input. Every data column of the code
   has weight three, so a single-bit error in data bit i sets exactly the
   three syndrome bits of its column, and one AND of those three gives the
   flip of bit i.
#. A flip of the select bit picks the second form. Otherwise the flips of
   the field that the first form took its pointer from (``next`` 31:19, or
   the payload head 17:5 of a copy cell) are applied to that pointer.

For every walk state, word read from the macro and single-bit error, the
pointer and its valid flag equal those of the successor of the corrected
word. A word from the pending record or from a link write in flight is taken
as it is. A double-bit error may give a wrong pointer, but the predecessor
then decides kind 3 and stops the queue, so the follower gets kind 3 as well
and the cell that it read is never handed out. The walk state that the
follower carries into stage 4 follows the word that its read took: the
macro data with the module's own flips (``fixed_word``), or the forwarded
entry as it is. The proof below covers ``fixed_word`` too.

``make follow-proof`` proves the equality, and that with a cell read
``fixed_word`` equals the decoder's corrected word, with a Yosys SAT run on
``qm_qe_follow`` and the stage 4 word choice, over every walk state and
stored word, with the word from the pending record, a link write or the
macro, and every single flip of the 39 code bits or none.
``make follow-proof-fault`` runs it on a copy whose field flip ignores the
type bit, and the proof must fail.

The pointer from the forwarded entry is the plain successor of its word,
without correction. The entry reaches the queue engine about 170 ps after
the macro data, and a syndrome behind it does not fit in the cycle. A
forwarded entry has not been stored in the macro yet, so it has an error
only when a configuration ``link_write`` wrote it with flips. While such a
write is its cell's newest (``test_current`` of the cell store, sampled in
the read's stage 3 as the bank samples its own forwarding state), a stage 4
read of that cell takes the request's clean data word from the configuration
registers (``test_word``) in place of the forwarded word, for the successor
and the walk state. The compare of ``s4_ptr`` with the cell runs from flops,
so only the word select meets the late flag. The decoder still takes the
forwarded code word, so the descriptor and its corrected and uncorrectable
flags are those of the flipped entry.

Decision
~~~~~~~~

A prediction has to allow for a predecessor that was the tail and for
appends that land in between. Stage 5 therefore decides every request again,
in request order, against the entry itself. The entry is read in stage 3 and
carried in registers through stages 4 and 5, with the decision and the append
of each cycle merged in, so
stage 5 sees the entry as it is after every earlier decision and every append
committed before it.

.. list-table:: Decision, in order of priority
   :header-rows: 1
   :widths: 40 60

   * - condition
     - result
   * - queue stopped
     - kind 3 with the expected cell, no change
   * - no next cell (not in a copy, tail taken)
     - kind 2, no change, ``cnt_empty``
   * - request read no cell in stage 3, and an append reached its walk
       state afterwards with the cell that the entry expects next
     - kind 2, no change, ``cnt_empty``
   * - request's pointer differs from the expected cell, or it had none
     - replay
   * - expected cell is the tail
     - kind 0 from the pending record; the tail is taken
   * - expected cell's entry is still in the append's link write queue, or
       was accepted by its bank too late for the read
     - kind 0 from that entry
   * - otherwise
     - kind 0 from the corrected bank data; a double-bit error gives kind 3
       and sets stopped

A kind 0 decision writes the successor state back into the head side and
counts the cell in the dequeued count. A replay flushes the request and every
younger one from stages 1 to 5, and issue starts again at the replayed
request, from the ring.

A request that read no cell and then met an append was made before the
element's notice, because the append reached it at the end of its cycle t + 3
or later and the notice leaves a cycle after the append. The interface allows
kind 2 for such a request.

The ring holds every request from stage 0 until it leaves stage 5, 16 slots
deep, which the scheduler's 16 credits never exceed. It keeps descriptors in
request order across queues, and it also buffers requests while stage 1 waits
for a miss. A replayed request finds the entry settled, and appends reach it
through the merge, so it is decided correctly the second time.

A single-bit error in an entry does not make a prediction wrong. The
follower's pointer from the macro data is corrected in its own cycle, and a
forwarded test write is replaced by its clean data word. The stage 4 tail compare and the merges
follow the tail and the appends in between, and the pipeline model, at its
size, finds no replay from them (section Pipeline model of the protocol
models).

In the example of a queue with cells a and b (b the tail), requests in cycles
0 and 1 and an append of c in cycle 3: the first request returns a and writes
``head = b``; the second request reads b with the pointer from the first
request's stage 4 read and returns b from the pending record, or, if the
append linked b before its decision, from the link write. A third request
returns c if it was made after c's notice, and c or kind 2 if it was made
before.

Tail hand-over
~~~~~~~~~~~~~~

Taking the tail is decided at stage 5 alone, by comparing the request's
registered pointer with the entry's tail. In a cycle in which both happen, the
decision comes first and the append second: the decision's take goes straight
to the modify stage, which then sees the tail taken, writes the head side with
its element's first cell and writes no link entry. The head and taken fields
of the head side are written by the append in that case, the rest of the head
side by the decision. Nothing else writes the head of a queue, so a late
write-back can never overwrite the head that an append has set.

A copy cell is read once, when it is dequeued. Its ``next`` goes into the walk
state, or the queue is marked taken if it was the tail, so the copy cell may be
freed while the payload walk goes on, and an append during the walk only sets
``head``.

Miss handler
~~~~~~~~~~~~

The miss handler serves one job at a time, chosen round-robin among a lookup
miss of the append pipeline, a lookup miss of stage 1 and a configuration
request. The two misses are registered first and sampled only while the
handler is idle, so a job starts one cycle after its miss. It looks the queue up again before it starts, so a queue that the
other pipeline has just brought in is not filled twice.

For a miss, the victim is a free entry, else the first entry that is valid,
not used since the last sweep and not in flight (in the modify stage or in
dequeue stages 2 to 5). When no such entry exists, the used bits are cleared
and the choice repeats. The victim waits in EVICT, with both lookups held,
until it is idle. That check is registered, so EVICT lasts two cycles at
least. The victim is then captured through the append pipeline's operand read
port and marked invalid. Then:

#. both table words are read, the victim's halves merged in and written back
   (occupancy computed from the counts, tail 0 if taken);
#. if the tail is not taken, its pending record is written to the tail cell on
   ``miss_wr`` with ``next`` = 0;
#. both table words of the new queue are read;
#. if the tail is not null, its link entry is read on ``miss_rd`` into the
   pending record;
#. the entry is written through the two pipeline write ports, in a cycle in
   which the modify stage and stage 1 hold and stage 5 is empty, and becomes
   valid with its tag.

A refilled queue starts with dequeued count 0 and room limit x 128 minus its
occupancy. Step 4 makes sure that a cached queue that is not empty always has
a valid pending record. ``cnt_miss`` pulses once per refill.

Configuration
~~~~~~~~~~~~~

A configuration operation on a cached queue first evicts the queue, so every
operation works on the tables alone, after all requests and appends in flight
on that queue have left. ``limit_write`` writes the limit code, ``queue_read``
answers occupancy, limit, empty and stopped, and ``queue_flush`` of a stopped
queue writes an empty, running queue (head half zero, tail and occupancy
zero) and answers an error for a running queue. The next lookup of the queue
refills it.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - hazard
     - covered by
   * - appends to one queue back to back, or with one or two other queues
       between
     - modify stage bypass into its operands; entry written at the end of
       the modify stage
   * - requests to one queue in consecutive cycles
     - follower pointer from the stage 4 read, corrected in the cycle, and
       stage 5 successor state; stage 5 decision
   * - request after the tail, append arriving around it
     - decision against the entry, decision before append in one cycle,
       append merged into the walk states in flight, kind 2 for a request
       that read no cell before the append
   * - read of a cell whose entry is pending or still queued
     - pending record, link write queue compare in stages 4 and 5
   * - release of a cell whose link write still waits in the append pipeline
     - release port holds the cell until the write has entered its bank
   * - requests to one queue in every cycle, next to bank traffic
     - bank claim only for a pointer from the entry; an access displaced by
       a late dequeue read waits in the bank's retry register
   * - freed tail cell written by a late append or eviction
     - taken mark; no link write or ``miss_wr`` for a taken tail
   * - copy cell freed during its payload walk
     - copy cell read once, its ``next`` kept in the walk state
   * - victim in use
     - victim only among idle entries, captured while both lookups hold
   * - refill while the modify stage holds an element of another queue
     - tail gate of the modify stage's entry closed in the refill's cycle,
       since the refill drives the tail write port
   * - one queue cached twice
     - single miss handler, lookup repeated before each job
   * - two write-backs to one table word
     - single miss handler, one job at a time
   * - single-bit error in a read that a follower's pointer comes from
     - flips from the syndrome correct the pointer from the macro data in
       its cycle (``qm_qe_follow``); a forwarded test write gives way to its
       clean data word
   * - double-bit error
     - kind 3, queue stopped until ``queue_flush``

Decisions
~~~~~~~~~

* Replay flushes every younger request, not only those of the same queue, so
  descriptors stay in request order. The cost falls on every queue.
* A cell whose link write still waits in the link write queue is handed out
  with the forwarded entry, and its release waits at the release port
  instead. The freed cell's later writes (the free-list write of its list, and
  the writer's link writes once it is offered again) could otherwise reach the
  bank before the old link write, and a replay would delay every younger
  request.
* The victim choice is not-recently-used, a one-bit approximation of least
  recently used.
* Configuration operations always go through an eviction, which keeps them out
  of the pipelines at the price of a refill afterwards.

Area and timing
~~~~~~~~~~~~~~~

A trial synthesis of the engine alone (Yosys, ASAP7 RVT cells, macros and
clock gates as black boxes, no scan) gives about 35,400 cells at 64 entries,
8,600 of them flip-flops, and about 25,300 at 40 entries. These are estimates
before placement and buffering.

Every register-to-register path of the engine is meant to stay within about
12 gate levels of ASAP7 logic (about 700 ps at SS, aged, with fanout and
wire). The structures below exist for that budget.

.. list-table:: Timing structures
   :header-rows: 1
   :widths: 30 70

   * - path
     - structure
   * - stage 1 lookup and issue
     - The cache compares both candidate keys (``ring_head_q`` and the
       stage 0 request) straight from their flops, and the pending flag
       selects the hit vectors, hit flags and encoded indices afterwards. The
       key select has its own inverted copy of the pending flag. The ring is
       read by decoded slot selects, and without issue ``ring_head_q`` takes
       the lookup key, so the issue decision is a single select in front of
       the ring registers.
   * - stage 1 walk state
     - The hit vector is registered as a one-hot select, and the walk state
       is read in stage 2. Stage 1 only compares queue numbers.
   * - stage 3 address from the stage 4 read
     - Stage 4 starts from flops: the tail cell, pending record and head side
       are read one-hot in stage 3 (with that cycle's decision and append
       merged in), and the bank of the stage 4 read is a registered one-hot
       select with two copies, one for the macro word's syndrome and
       decoder, the forwarded entry and the flag, and one for the raw macro
       word. No 4:1 mux of whole code words, and no entry index of high
       fanout, lies on the way from ``deq_rd_code`` to ``deq_rd_addr``. The
       follower pointer forms both successors beside the syndrome, and each
       flip is one AND of three syndrome bits, so the correction adds only a
       select and an XOR on 13 bits at the end. The forwarded entry, which
       arrives later, goes only through its plain successor and the flag's
       select at the end. The link banks register their own macro address
       and make their forwarding compare in the data cycle, beside the
       macro's access time, so the loop ends at the macro pins and the
       banks' address flops.
   * - stage 5 decision into the entry copies
     - The dequeued count and its successor are both carried from stage 3,
       so a decision only selects between them. The increment is written
       bitwise, because synthesis would otherwise fold the select into the
       adder's carry in.
   * - append lookup
     - The modify registers load whenever the modify stage frees, hit or
       not, so their wide enable does not wait for the CAM.
   * - append admission
     - The sign of the sum selects the tail side's write data, between the
       new fields and the operands, and the bypass into the operand
       registers. It reaches no clock gate.
   * - cache clock gates
     - The gate enables of the entries come from registers (the modify
       stage's one-hot entry and taken mark, the stage 5 index, the refill).
       Admission, ``taken_now`` and the decision's ``dec_we`` reach only
       data inputs, whose setup is checked at the flops, later in the clock
       tree than the gate.
   * - miss handler
     - Misses are registered before arbitration, and the victim's idle check
       is registered before the capture. A refill registers the tail half as
       read from the table (occupancy and limit) and forms the room from
       those flops.
