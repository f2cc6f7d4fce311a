Protocol models
---------------

Two Murphi models check the block's protocol before its RTL is written. The
first, ``model/qm_messages.m``, follows the messages between the packet
writer, the block, the scheduler and the packet reader. The second,
``model/qm_pipeline.m``, runs the queue engine's append and dequeue pipelines
one clock cycle per rule, with the cache, the head and tail tables, the
pending records and the miss handler. Both run at the smallest size at which
requests collide: two queues, fanout two, a few cells and, in the pipeline
model, two cache entries. ``make model`` builds every run with rumur (C
compiled with ``-O2 -mcx16``, four threads), checks that each plain run finds
no error and that each variant run fails with its stated error, and stops a
run after five minutes.

Idle fields (an empty pipeline stage, a free cell's link entry, the head and
tail of a taken queue, a handler's word copy) are undefined in both models.
Without that, the state count grows by more than an order of magnitude.

Message model
~~~~~~~~~~~~~

The block is modelled at the level of the interface document: a free list, the
link entries, one walk state per queue, reference counts, replication one copy
per step and a 2-entry egress queue. Each handshake is one atomic step of the
sender and the receiver together. Every receiver checks what it gets against
its own state, and a message that the state does not expect is an error:
a release of a free cell or one beyond the fanout, a credit while the
scheduler holds all of them, a request that finds the egress queue full, a
delivered descriptor that differs from what was enqueued, and an empty-queue
answer to a request that the scheduler had counted as notified.

.. list-table:: Message model size
   :header-rows: 1

   * - item
     - value
   * - cells
     - 4
   * - queues
     - 2, and one group with both as members (fanout 2)
   * - packets
     - 1 or 2 cells, unicast to either queue or multicast to the group
   * - credits
     - 2 (the egress queue has the same depth)
   * - writer
     - one packet being built and one finished descriptor waiting
   * - cells kept back for copies
     - 2 (``RESERVE``)
   * - resets of the block
     - 1, at any point while online

.. list-table:: What the message model checks
   :header-rows: 1
   :widths: 30 70

   * - property
     - form
   * - ownership
     - invariant: every cell is exactly one of free, held by the writer, or in
       use, and a cell in use is owed exactly its fanout (1 for data and copy
       cells) as deliveries still to come, cells in the egress queue, cells
       held by the reader and releases already counted
   * - data and order
     - the reader compares every descriptor (cell, copy flag, end of packet,
       fanout, payload head) with the queue's expected list, filled in
       append order from the writer's own packet
   * - credits
     - invariant: credits at the scheduler, in the egress queue and on their
       way back always add up to 2 while online
   * - deadlock
     - liveness: from every state, a state with every cell free and nothing in
       flight can be reached; the verifier also flags a state with no
       transition
   * - reset
     - the block resets in mid-traffic; each peer drops what it holds while
       online is low, the scheduler's credits return to 2, and every check
       above goes on after online rises

The scheduler may also request a queue whose count is zero, which exercises
the empty-queue answer. Such a request takes a credit and its empty answer
gives the count back.

The reserve
^^^^^^^^^^^

Without a reserve (``RESERVE`` = 0) the model deadlocks in eleven steps:

#. the writer takes cell 1 and sends a one-cell multicast packet, which is
   accepted and starts replication;
#. the writer takes cell 2 for a one-cell unicast packet and finishes it; its
   descriptor waits, because the ingress takes nothing while a multicast
   packet is replicated;
#. the writer takes cells 3 and 4 for a two-cell packet and writes its link;
#. replication now needs a copy cell, no cell is free, and nothing can be
   released because no copy has been appended yet.

With one cell kept back the model finds no deadlock: the first copy takes the
reserved cell, and the copy cell comes back to the free list when its
descriptor is released, so the next copy can go on. One cell is therefore
enough for progress, and the block's 16 cells (more than the 12 members of the
largest group) let a whole group replicate without waiting for any release.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model follows the queue engine section: an append takes lookup,
modify and link stages, a request takes stages 0 to 5, and the miss handler
serves one job at a time. Each rule is one clock cycle, and its parameters are
that cycle's inputs: a new element (queue 0, queue 1 or none), a request, a
release by the reader, and an eviction of an idle entry for a queue outside
the model. Inside a cycle the work is done in this order, which sets every
same-cycle bypass:

#. release of a cell;
#. stage 5 decision against the entry, and the walk state write-back;
#. append modify, which sees a take made in step 2;
#. stage 4 raw read, used only as the next request's prediction;
#. stage 3 pointer of a follower, from its predecessor's raw read or successor
   state, or from the entry if the predecessor has left;
#. stage 1 lookup and same-queue check against stages 2 to 4 (a request in
   stage 5 has already written back in step 2);
#. link write of the append's link stage, landing at the end of the cycle,
   and the scheduler notice;
#. one step of each miss handler;
#. the descriptor, or a replay that puts the request and every younger one
   back at the front of the ring;
#. the pipelines move on, and a miss starts on an entry with nothing in flight.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - value
   * - cells
     - 3, one per element
   * - queues
     - 2, sharing one word of each table
   * - cache entries
     - 2
   * - credits
     - 2
   * - evictions for queues outside the model
     - 1 per run (``EVICTIONS``)

.. list-table:: What the pipeline model checks
   :header-rows: 1
   :widths: 30 70

   * - property
     - form
   * - ownership
     - a link write by an append, a pending record written by an eviction and
       a tail entry read by a refill must not hit a free cell; a cell handed
       out must be queued, and its link entry must have been written
   * - data and order
     - every descriptor must be the oldest cell appended to its queue and not
       yet delivered; an empty answer to a notified request is an error
   * - cache
     - invariant: no queue is held by two entries; a lookup waits while its
       queue is being filled
   * - deadlock
     - liveness: from every state, the pipelines, the ring and the handlers
       can drain with every notified request answered

The scheduler requests a queue only while it holds a notified count for it,
and the reader may release a delivered cell in any later cycle, so a free cell
can be appended again at the earliest moment.

.. list-table:: Variant switches
   :header-rows: 1
   :widths: 26 74

   * - constant
     - effect
   * - ``STAGE1_TAKE``
     - the design's first form: a request takes the tail in stage 1, a follower
       with no pointer yet is taken not to be the tail, and stage 5 writes the
       raw ``next`` back as the head
   * - ``TWO_HANDLERS``
     - one miss handler per pipeline, so two jobs can run at once
   * - ``LINK_STAGE_REPLAY``
     - with false, the decision does not see an old tail whose link write is
       still in the append's link stage
   * - ``SCENARIO``
     - 1 drives the follower-at-the-tail case below, 2 the two write-backs to
       one table word, both with fixed inputs per cycle
   * - ``SCENARIO_APPEND``
     - cycle of the append in scenario 1, relative to the first request

Cases
~~~~~

Cycle numbers count from the first request (cycle 0). A request of cycle t is
in stage k in cycle t + k. An element offered in cycle t is looked up in cycle
t + 1, modified in t + 2 and linked in t + 3.

Follower at the tail
^^^^^^^^^^^^^^^^^^^^

Queue 0 holds cells a and b, b the tail. Requests for queue 0 come in cycles 0
and 1, an append of c in cycle 3, and a request for c in cycle 14.

With ``STAGE1_TAKE`` c is lost. The first request finds a as head in stage 1,
not the tail. The second is a follower with no pointer in stage 1, so it does
not take the tail. It gets the pointer b from the first request's raw read in
cycle 4, and its own read of b in cycle 5 returns the unwritten ``next`` as
zero. In the same cycle the append modifies the entry, finds the tail b not
taken, makes c the tail, and links b to c in cycle 6. The
second request's stage 5 writes head 0 in cycle 6, while the tail is c and not
taken. The request of cycle 14 gets an empty-queue answer although c was
notified. The same fault shows with free inputs as an eviction that writes the
pending record of a tail that was delivered and freed. With c appended in
cycles 2 to 6 the variant fails every time. With the decision at stage 5 all
seven offsets (0 to 6) deliver a, b and c.

Link write in the link stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same case, with c appended in cycle 3, also fails when the decision does
not see the link stage (``LINK_STAGE_REPLAY`` false). In cycle 5 the first
request is decided (a, head set to b) and then the append modifies the entry,
making c the tail. In cycle 6 the second request is decided: its pointer b is
the head and no longer the tail, so the decision wants b's link entry. That
entry is in the append's link stage in cycle 6 and reaches the bank, and the
link write queue, only at the end of that cycle. The decision must therefore
treat an old tail in the link stage like one in the link write queue and
replay the request. The model does so by default, and the second request is
then answered with b after its replay.

Two write-backs to one table word
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Queue 0 holds one cell in entry 0 and queue 1 one cell in entry 1, and both
queues are in table word 0, which still reads empty for both. With
``TWO_HANDLERS``, an eviction of entry 1 starts in cycle 0 and one of entry 0
in cycle 1. The first handler reads the word in cycle 1 and writes queue 1's
half in cycle 2. The second handler reads the word in cycle 2, before that
write lands, and writes it back in cycle 3 with queue 0's half and the old,
empty half of queue 1. The refill of queue 1 then reads an empty queue, and
the notified request for it gets an empty-queue answer. With one handler the
second eviction waits for the first to end, and both queues come back intact.
With free inputs and two evictions the two-handler variant also fails, as a
refill that reads a freed tail cell or as an empty-queue answer.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 16 10 40

   * - run
     - states
     - time
     - result
   * - ``messages``
     - 1,193,694
     - 33 s
     - no error
   * - ``messages_reserve_one``
     - 4,505,239
     - 127 s
     - no error (one cell kept back, no reset, no speculative request)
   * - ``messages_no_reserve``
     - about 10,000
     - 0 s
     - deadlock, as expected
   * - ``pipeline``
     - 426,201
     - 36 s
     - no error
   * - ``pipeline_tail_case``
     - 33
     - 0 s
     - no error
   * - ``pipeline_tail_case_stage1``
     - 32
     - 0 s
     - empty-queue answer to a notified request, as expected
   * - ``pipeline_tail_case_no_link_replay``
     - 19
     - 0 s
     - link entry used before it was written, as expected
   * - ``pipeline_stage1``
     - under 2,000
     - 0 s
     - fails, as expected (eviction writes a freed cell)
   * - ``pipeline_word_case``
     - 33
     - 0 s
     - no error
   * - ``pipeline_word_case_two``
     - 35
     - 0 s
     - empty-queue answer to a notified request, as expected
   * - ``pipeline_two_handlers``
     - under 100,000
     - 1 s
     - fails, as expected (a refill reads a freed cell, or an empty-queue
       answer to a notified request)

Times are wall clock with four threads, liveness included. With four threads
a variant with free inputs may report a different first error from run to run,
so ``make model`` only requires those runs to fail.

Choices made for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The peers are taken to notice online falling and drop their state well
  within init (2,060 cycles), so online rises only after every peer has
  dropped. A peer that could miss the whole low phase is outside the models.
* The scheduler's count for a queue is notified cells minus requests, plus one
  for every empty answer. A request made at a count of zero may be answered
  with a cell if the element was appended but not yet notified, and the count
  then comes right when the notice arrives.
* A cell that the reader releases may be offered and appended again in the
  very next cycle, which is earlier than the real path through the free-cell
  FIFO and the writer allows.
* In the pipeline model an element is one cell, admission always passes, and
  link writes land in the bank at the end of the append's link stage, with no
  bank conflict. The link write queue is folded into that stage, so the replay
  for a queued link write is the replay for the link stage.
* The victim of a miss is any idle entry, which covers least and not recently
  used alike. A lookup that finds its queue being filled waits and looks up
  again.
* A replay restarts the request from the front of the ring with no extra
  delay, and the model does not check the seven-cycle bound.
* The ingress holds an element in lookup while it misses, and the writer keeps
  offering it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Admission, queue limits, refused packets and copies, and the discard engine.
* Copy cells, payload walks and reference counts in the pipeline model (the
  message model has them, at the level of the interface).
* Packets of more than one cell in the pipeline model, and packets of more
  than two cells or groups other than one of fanout two in the message model.
* SEC-DED errors, the replay after a correction, and stopped queues.
* Configuration operations, including the eviction that each one makes.
* Bank arbitration, the free-list pop engines and the discard reads.
* More than two queues, cells or credits than listed, and more than one reset
  or eviction per run. A reset in the pipeline model.
* Latency: the models check order and data, not the dequeue bound.
