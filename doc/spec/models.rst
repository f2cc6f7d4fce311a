Protocol models
---------------

Two Murphi models check the block's protocol. The first,
``model/qm_messages.m``, follows the messages between the packet writer, the
block, the scheduler and the packet reader. The second,
``model/qm_pipeline.m``, runs the queue engine's append and dequeue pipelines
one clock cycle per rule, with the cache, the head and tail tables, the
pending records, the link write queue and the miss handler. Both run at the
smallest size at which requests collide: two queues, fanout two, a few cells
and, in the pipeline model, two cache entries. Some pipeline runs drop to one
queue and one entry, so that they fit the time limit. ``make model`` builds
every run with rumur (C compiled with ``-O2 -mcx16``, two threads,
``MODEL_THREADS``), checks that each plain run finds no error and that each
variant run fails with its stated error, and stops a run after five minutes.

Idle fields (an empty pipeline stage, a free cell's link entry, the head of a
taken queue, a handler's word copy) are undefined in both models.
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

The scheduler may also request a queue whose figure is zero, which exercises
the empty-queue answer. Such a request takes a credit and its empty answer
gives the figure back.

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

The pipeline model follows the queue engine section: an append takes the
lookup and modify stages and leaves its link write in the two-entry link write
queue, a request takes stages 0 to 5, and the miss handler serves one job at a
time. Each rule is one clock cycle, and its parameters are that cycle's
inputs: a new element (queue 0, queue 1 or none), a request, a release by the
reader, whether the bank takes the oldest queued link write, and an eviction
of an idle entry for a queue outside the model.

The dequeue stages carry the registers that decide where a request's pointer
comes from: the walk state (a head, or taken), the same-queue code of stage 1,
the pointer read in stage 3 and the tail flag of stage 4. A request behind
another one on the same queue takes its predecessor's successor state, from
stage 4 (tail flag against the entry's tail of that cycle, else the cell's
link entry) or from stage 5 (the tail flag registered at the end of stage 4,
else the cell's link entry). That registered flag is cleared when an append
writes the request's entry at the same edge, because the append moves the
tail past the cell. A leader reads the entry in stage 2. The link entry of a
cell, for a read and for the decision alike, is its queued link write if
there is one, else the bank.

A walk state is loaded at the ends of stages 2, 3 and 4, and each load takes
in the append of that cycle: a taken walk on the appended entry gets the
element's first cell. A request that read no cell in stage 3 and whose walk
gained a cell later is answered kind 2 when that cell is the one the entry
expects next, and its walk still serves the requests behind it. Any other
request without a pointer is replayed, and so is a request whose pointer
differs from the entry's head. The decision takes the link entry of a cell
from the link write queue when the bank has not taken it yet.

Inside a cycle the work is done in this order, which sets every same-cycle
bypass:

#. release of a cell;
#. the successor states of stages 4 and 5 and the stage 2 entry read, all
   from the registers at the start of the cycle;
#. stage 5 decision against the entry, and the walk state write-back;
#. append modify, which sees a take made in step 3, writes the entry and
   queues its link write;
#. stage 1 lookup and same-queue check against stages 2 to 4;
#. the bank takes the oldest queued link write, if it does in this cycle,
   and the modify stage's write joins the queue;
#. the scheduler notice of the element modified in the cycle before;
#. one step of each miss handler;
#. the descriptor, or a replay that puts the request and every younger one
   back at the front of the ring;
#. the pipelines move on, each walk load taking in the append of step 4,
   which also clears the tail flag registered for a request on its entry,
   and a miss starts on an entry with nothing in flight.

The scheduler keeps a figure per queue: notices minus requests, plus one for
every kind 2 answer. It requests a queue while the figure is positive and,
with ``SPECULATE``, also at zero, and such a request is marked speculative.
The reader may release a delivered cell in any later cycle, but with
``RELEASE_HOLD`` not while the link write queue holds a write of that cell.
With ``LINK_WAIT`` the bank may leave a queued link write waiting for any
number of cycles. Without it the write lands in the cycle after its modify.

.. list-table:: Pipeline model size
   :header-rows: 1

   * - item
     - value
   * - cells
     - 3, one per element
   * - queues
     - 2, sharing one word of each table (1 in the runs marked one queue)
   * - cache entries
     - 2 (1 in the runs marked one queue)
   * - credits
     - 2
   * - link write queue
     - 2 entries, and the modify stage waits while it is full
   * - evictions for queues outside the model
     - 0 to 2 per run (``EVICTIONS``)

.. list-table:: What the pipeline model checks
   :header-rows: 1
   :widths: 30 70

   * - property
     - form
   * - ownership
     - A link write reaching the bank, a pending record written by an
       eviction and a tail entry read by a refill must not hit a free cell. A
       cell handed out must be queued, and the link entry that the decision
       uses must exist in the link write queue or the bank.
   * - data and order
     - Every descriptor must be the oldest cell appended to its queue and not
       yet delivered.
   * - empty answers
     - Kind 2 goes only to a speculative request, which was made before the
       notice of any element that it could get. A late kind 2 answer to any
       other request has its own error.
   * - replays
     - Every replay is an error (``REPLAY_CHECK``, set in every run), because
       without SEC-DED errors no prediction should be wrong. With the check
       off, a replay must still start at a speculative request.
   * - cache
     - Invariant: no queue is held by two entries. A lookup waits while its
       queue is being filled.
   * - deadlock
     - Liveness: from every state, the pipelines, the link write queue, the
       ring and the handlers can drain with every figure back at zero.

.. list-table:: Variant switches
   :header-rows: 1
   :widths: 26 74

   * - constant
     - effect
   * - ``SPECULATE``
     - the scheduler may request a queue at a figure of zero
   * - ``LINK_WAIT``
     - the bank may keep a queued link write waiting
   * - ``REPLAY_CHECK``
     - a replay is an error
   * - ``RELEASE_HOLD``
     - with false, the reader may release a cell whose link write is still
       queued
   * - ``STALE_TAIL``
     - the tail flag registered for stage 5 keeps its stage 4 value when an
       append writes the request's entry at that edge
   * - ``STAGE1_TAKE``
     - a request takes the tail in stage 1, a follower with no pointer yet is
       taken not to be the tail, and stage 5 writes the raw ``next`` back as
       the head
   * - ``TWO_HANDLERS``
     - one miss handler per pipeline, so two jobs can run at once
   * - ``SCENARIO``
     - 1 drives the follower-at-the-tail case below, 2 the two write-backs to
       one table word, 3 a speculative request behind the tail. Each fixes the
       elements, requests and evictions by cycle and leaves the releases and
       the bank free.
   * - ``SCENARIO_APPEND``
     - cycle of the last append in scenarios 1 and 3, relative to the first
       request
   * - ``SCENARIO_BEHIND``
     - cycles from the first request to the speculative one in scenario 3

Cases
~~~~~

Cycle numbers count from the first request (cycle 0). A request of cycle t is
in stage k in cycle t + k. An element offered in cycle t is looked up in cycle
t + 1 and modified in t + 2. Its link write is queued from t + 3, and its
notice reaches the scheduler in t + 3.

Follower at the tail
^^^^^^^^^^^^^^^^^^^^

Queue 0 holds cells a and b, b the tail. Requests for queue 0 come in cycles 0
and 1, an append of c in cycle 3, and a request for c in cycle 14.

With ``STAGE1_TAKE`` c is lost. The first request finds a as head in stage 1,
not the tail. The second is a follower with no pointer in stage 1, so it does
not take the tail. It gets the pointer b from the first request's raw read in
cycle 4, and its own read of b in cycle 5 returns the unwritten ``next`` as
zero. In the same cycle the append modifies the entry, finds the tail b not
taken, makes c the tail, and queues the link from b to c. The second request's
stage 5 writes head 0 in cycle 6, while the tail is c and not taken. The
request of cycle 14 gets an empty-queue answer although c was notified.

Run with ``SCENARIO_APPEND`` from 0 to 6 (outside ``make model``), the
variant fails for c appended in cycles 3 to 6, in cycles 5 and 6 as a link
write to a freed cell. With the decision at stage 5 all seven offsets deliver
a, b and c, with every release and bank timing.

In the default case the second request reaches its decision in cycle 6 with
pointer b, which is the head and no longer the tail. Its link entry is the
queued write from b to c, which the decision takes without waiting for the
bank.

Release while the link write waits
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The same case fails with ``RELEASE_HOLD`` false. The link from a to b is
queued in cycle -4 and the bank keeps it waiting. The first request is decided
in cycle 5, taking b from the queued write, and a is delivered. The reader
releases a in cycle 6, and in the same cycle the bank takes the write, which
lands in the entry of a free cell (``append writes a freed cell``). In the
RTL, the free-list write of the released cell would reach the bank ahead of
the link write, which would then overwrite the free list's link. The hold on
the release port closes this, and the free-input run without the hold fails
the same way.

Speculative request behind the tail
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Queue 0 holds one cell a, its tail. A request for queue 0 comes in cycle 0, a
speculative request for queue 0 follows, and c is appended in cycle 2, so that
it is modified in cycle 4, the first request's stage 4.

With the speculative request in cycle 1 (``pipeline_late_case``), it takes
the first request's stage 4 successor in cycle 4, which is taken because a is
still the tail then. The load at the end of cycle 4 merges c into its walk.
The first request's decision in cycle 5 hands out a and writes head c. The
speculative request read no cell and its walk holds c, the cell that the
entry expects, so it is answered kind 2 in cycle 6. The request of cycle 14
gets c.

With the speculative request in cycle 2 (``pipeline_behind_tail_case``), it
finds the first request in stage 3 in cycle 3, so it takes that request's
stage 5 successor in its own stage 3:

#. cycle 4: the first request's stage 4 finds a equal to the entry's tail.
   The append makes c the tail and queues the link from a to c, and the tail
   flag registered for stage 5 is cleared by it.
#. cycle 5: the first request's decision hands out a and writes head c from
   the queued link. Its successor state is built from the same link entry, so
   the speculative request loads c and reads it.
#. cycle 7: the entry's head is c, also its tail, and the speculative request
   takes it.

With the request in cycle 3 (``pipeline_behind_tail_case_three``), c enters
its stage 2 load in cycle 5, and c is handed out in cycle 8.

With ``STALE_TAIL`` the flag stays set at the end of cycle 4, and the first
request's stage 5 successor in cycle 5 is taken. The speculative request
loads it in stage 3, reads no cell, and no append in cycle 5 merges into it.
In cycle 7 the entry's head is c, the request has no pointer and its walk is
still taken, so it is neither late nor empty. It is replayed (``replay
without a wrong bypass``, ``pipeline_stale_tail_case``). With the request in
cycle 3 the taken state enters its stage 2 load in cycle 5, and the request
is replayed in cycle 8 (``pipeline_stale_tail_case_three``). The free-input
run with one queue (``pipeline_stale_tail``) finds a second form: b is
modified in the first request's stage 4 and c in its stage 5. A request three
behind loads the taken state in cycle 5 and merges c into it while the
entry's head is b, so it reads c and is replayed.

With ``STALE_TAIL`` and the replay check off, no order or ownership check
fails and every replay starts at a speculative request, with one queue or
two. The replay still breaks the seven-cycle bound of that request and of
every younger one. Run outside ``make model`` with ``SCENARIO_APPEND`` from 0 to 6 and the
request one, two or three behind, the default rules give no error at any
offset. ``STALE_TAIL`` replays for c appended in cycle 2 with the request two
or three behind, and at no other offset.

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
With free inputs and two evictions the two-handler variant also fails.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 32 12 8 18

   * - run
     - configuration
     - states
     - time
     - result
   * - ``messages``
     - default
     - 1,193,694
     - 52 s
     - no error
   * - ``messages_reserve_one``
     - one cell kept back, no reset, no speculative request
     - 4,505,239
     - 181 s
     - no error
   * - ``messages_no_reserve``
     - no cell kept back, no reset, no speculative request
     - under 10,000
     - 0 s
     - deadlock, as expected
   * - ``pipeline``
     - two queues, notified requests only, bank waits, no eviction
     - 82,147
     - 15 s
     - no error
   * - ``pipeline_eviction``
     - two queues, notified requests only, one eviction
     - 683,111
     - 137 s
     - no error
   * - ``pipeline_speculate``
     - two queues, speculative requests, no eviction
     - 391,191
     - 82 s
     - no error
   * - ``pipeline_speculate_one``
     - one queue, speculative requests, bank waits, two evictions
     - 457,677
     - 49 s
     - no error
   * - ``pipeline_stale_tail``
     - as ``pipeline_speculate_one``, ``STALE_TAIL``
     - under 20,000
     - 0 s
     - replay, as expected
   * - ``pipeline_no_release_hold``
     - as ``pipeline``, releases not held
     - under 1,000
     - 0 s
     - append writes a freed cell, as expected
   * - ``pipeline_stage1``
     - as ``pipeline``, ``STAGE1_TAKE``
     - under 5,000
     - 0 s
     - fails, as expected (empty-queue answer to a notified request)
   * - ``pipeline_two_handlers``
     - two queues, notified requests only, two evictions, ``TWO_HANDLERS``
     - under 50,000
     - 2 s
     - fails, as expected (a cell delivered out of order)
   * - ``pipeline_tail_case``
     - scenario 1
     - 201
     - 0 s
     - no error
   * - ``pipeline_tail_case_stage1``
     - scenario 1, ``STAGE1_TAKE``
     - 177
     - 0 s
     - empty-queue answer to a notified request, as expected
   * - ``pipeline_tail_case_no_release_hold``
     - scenario 1, releases not held
     - 31
     - 0 s
     - append writes a freed cell, as expected
   * - ``pipeline_word_case``
     - scenario 2
     - 39
     - 0 s
     - no error
   * - ``pipeline_word_case_two``
     - scenario 2, ``TWO_HANDLERS``
     - 38
     - 0 s
     - empty-queue answer to a notified request, as expected
   * - ``pipeline_late_case``
     - scenario 3, request one behind
     - 80
     - 0 s
     - no error (late kind 2 answer)
   * - ``pipeline_behind_tail_case``
     - scenario 3, request two behind
     - 124
     - 0 s
     - no error
   * - ``pipeline_behind_tail_case_three``
     - scenario 3, request three behind
     - 120
     - 0 s
     - no error
   * - ``pipeline_stale_tail_case``
     - scenario 3, request two behind, ``STALE_TAIL``
     - 24
     - 0 s
     - replay, as expected
   * - ``pipeline_stale_tail_case_three``
     - scenario 3, request three behind, ``STALE_TAIL``
     - 28
     - 0 s
     - replay, as expected

Times are wall clock for ``make model`` with two threads on two cores,
liveness included. The bank waits only in the runs that say so and in the
directed cases, which use the defaults otherwise (speculative requests, replay
check). With two threads a failing run stops at a state count that differs
from run to run, so the table gives a bound, and a variant with free inputs
may report a different first error. ``make model`` therefore only requires
``pipeline_stage1`` and ``pipeline_two_handlers`` to fail.

Choices made for the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The peers are taken to notice online falling and drop their state well
  within init (2,060 cycles), so online rises only after every peer has
  dropped. A peer that could miss the whole low phase is outside the models.
* The scheduler's figure for a queue is notified cells minus requests, plus
  one for every empty answer. A request made at a figure of zero may be
  answered with a cell if the element was appended but not yet notified, and
  the figure then comes right when the notice arrives.
* A cell that the reader releases may be offered and appended again in the
  very next cycle, which is earlier than the real path through the free-cell
  FIFO and the writer allows.
* In the pipeline model an element is one cell and admission always passes.
  The bank takes queued link writes in order, one per cycle, and a write that
  it has taken is seen by every later read.
* The decision and the stage 4 tail compare read the entry itself. The RTL
  reads copies of the entry carried in stages 4 and 5 with every decision and
  append merged in, which hold the same values.
* A taken entry keeps its last tail, as in the RTL, because the stage 4 tail
  compare still sees it.
* The stage 5 successor state and the decision see the link write that the
  modify stage queued at the edge before, like every other queued write. The
  RTL forwards that write from the modify stage's candidate register
  (``candidate_word`` with ``linked_last``), and the model takes this
  forwarding as complete.
* A read of a link entry that the model has not written gives a pointer to no
  cell, which never matches the head. The RTL reads old bank contents, which
  could match by chance, so the model may replay where the RTL does not.
* The victim of a miss is any idle entry, which covers least and not recently
  used alike. A lookup that finds its queue being filled waits and looks up
  again.
* A replay restarts the request from the front of the ring with no extra
  delay.
* The ingress holds an element in lookup while it misses or while the modify
  stage waits, and the writer keeps offering it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Admission, queue limits, refused packets and copies, and the discard engine.
* Copy cells, payload walks and reference counts in the pipeline model (the
  message model has them, at the level of the interface).
* Packets of more than one cell in the pipeline model, and packets of more
  than two cells or groups other than one of fanout two in the message model.
* SEC-DED errors and stopped queues. The RTL corrects a follower's pointer
  from the macro data in its own cycle, and takes the clean data word of a
  ``link_write`` with flips for a read that its bank forwards that write to,
  so a single-bit error causes no replay there.
* Configuration operations, including the eviction that each one makes.
* Bank arbitration other than the wait of a link write: the dequeue reads
  never wait, and the retry register of a bank, the free-list pop engines,
  refill and discard reads are not modelled.
* Two queues with speculative requests, bank waits and an eviction in one
  run. With two threads that configuration reaches 4.4 million states, with
  440,000 still queued, when the 300 s limit stops it. Every pair of them is
  covered by one of the runs above.
* A case in which the pointer compare of the late answer decides. With the
  RTL's tail flag, every request that read no cell and gains one by a merge
  gains the cell that the entry expects next. Without the compare (in a copy of the model),
  ``pipeline_speculate`` and ``pipeline_speculate_one`` explore the same
  states. Only with ``STALE_TAIL`` does the compare turn a late answer into a
  replay.
* More than two queues, cells or credits than listed, and more than one reset
  or two evictions per run. A reset in the pipeline model.
* Latency: the models check order and data, and count a replay as an error,
  but they do not time the dequeue bound.
