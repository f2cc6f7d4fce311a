Cell store
----------

The cell store (``qm_cell_store``) owns the four link banks and everything
that hands cells out and takes them back. Link writes of the other units are
encoded here and queued per bank, and every read of a bank is served from the
bank's write queue when it holds a newer word than the macro. Free cells live
in one list per bank, chained through the bank itself, with a small FIFO per
bank in front of the offer to the writer. Cells come back through releases,
refused copy cells and the discard engine, and multicast payload cells pass
through their reference counts first.

.. list-table:: Module hierarchy
   :header-rows: 1
   :widths: 30 26 44

   * - instance
     - module
     - contents
   * - ``u_bank0`` to ``u_bank3``
     - ``qm_cs_link_bank``
     - arbiter, retry register, 8-entry write queue, read forwarding,
       decoder for internal reads, the macro ``u_sram``
       (``qm_sram_2048x39``, macro ``u_macro``)
   * - ``g_free_list[b].u_free_list``
     - ``qm_cs_free_list``
     - list head, tail and count, pop engine, 8-entry cell FIFO
   * - ``u_offer``
     - ``qm_cs_cell_offer``
     - round-robin offer, copy-cell register, reserve, ``free_cells``
   * - ``u_refcount``
     - ``qm_cs_refcount``
     - ``u_sram0`` and ``u_sram1`` (``qm_sram_256x64``), read-modify-write
   * - ``u_release``
     - ``qm_cs_release``
     - release buffer, split by fanout
   * - ``u_discard``
     - ``qm_cs_discard``
     - eight chain walkers, backlog count and ``disc_hold``
   * - ``u_free_port``
     - ``qm_cs_fifo2``
     - buffer of refused copy cells

Ports
~~~~~

The store has the signals of the unit interfaces (bank access, free cells and
discards), the release pins, ``clk``, ``rst`` and ``scan_en``. The widths not
given there are these:

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - signal
     - width
     - use
   * - ``*_wr_cell``, ``*_rd_cell``, ``free_cell``, ``disc_head``,
       ``disc_tail``, ``ing_cell_ptr``, ``copy_cell_ptr``
     - 13
     - cell pointer
   * - ``*_wr_data``, ``miss_rd_resp_data``, ``aux_rd_resp_data``
     - 32
     - link entry, uncoded; read responses are corrected
   * - ``aux_wr_flip``
     - 39
     - code bits inverted after encoding
   * - ``deq_rd_valid``
     - 4
     - one dequeue read per bank
   * - ``deq_rd_addr0`` to ``deq_rd_addr3``
     - 11
     - word address ``ptr[12:2]`` in bank 0 to 3
   * - ``deq_rd_code0`` to ``deq_rd_code3``
     - 39
     - macro data of that read, one cycle later
   * - ``deq_rd_forward0`` to ``deq_rd_forward3``
     - 39
     - code word of the queued or held write that the read matches, zero
       without a match, one cycle later
   * - ``deq_rd_forwarded``
     - 4
     - that read matched a queued or held write
   * - ``disc_add``, ``disc_fanout``
     - 4
     - count added to each cell, fanout of the chain (0 frees)
   * - ``disc_cells``
     - 8
     - cells in the chain, for the backlog count
   * - ``free_cells``
     - 13
     - free cells in the lists, the FIFOs and the two offer registers; 8191
       when no cell is allocated
   * - ``aux_rd_resp_error``
     - 1
     - the entry read had a double-bit error

``ing_cell_valid``, ``ing_cell_ptr``, ``copy_cell_*``, ``egr_rel_ready``,
``free_ready``, ``disc_hold``, ``store_init_done`` and the read responses come
from flip-flops, and ``free_cells`` is a registered count plus the two offer
valids. ``egr_rel_ready`` is low during reset and rises two edges after
``store_init_done``, together with the online pins of the top, when the store
is the last unit to finish its init. The first free cell is offered to the
writer five edges after ``store_init_done``. The write readies, ``disc_ready``
and ``miss_rd_ready``/``aux_rd_ready`` are a few gates from flip-flops, and
``ing_wr_ready`` and ``app_wr_ready`` also depend on ``aux_wr_valid`` and
``miss_wr_valid`` (see the write lanes below). ``deq_rd_code*`` is the
macros' read data, and ``deq_rd_forward*`` and ``deq_rd_forwarded`` come
from the data-cycle compare of registered addresses (see the link banks
below).

Link banks
~~~~~~~~~~

Bank ``ptr[1:0]`` holds the entry of a cell at address ``ptr[12:2]``. Each
bank does one access a cycle. At the start of the cycle the arbiter picks one
access from registered state, in this order:

1. the access in the retry register,
2. free-list pop read,
3. oldest queued write,
4. refill read (``miss_rd``),
5. configuration read (``aux_rd``),
6. discard read.

The bank grants the picked access in every cycle that the dequeue pipeline
does not claim. The dequeue read arrives late in the cycle and always takes the
macro. A request whose pointer comes from its cache entry claims exactly the
bank of that pointer (``deq_rd_claim``, formed from the stage 3 registers),
and a claimed bank grants nothing in that cycle. A request that takes its
pointer from the one ahead on the same queue claims no bank, because its bank
is known only late. When such a read lands on a bank that has granted an
access in the same cycle, the granted access moves to the bank's one-entry
retry register and is done in a later cycle, ahead of any new grant.

A bank therefore gives up only the cycles in which a dequeue read actually
reads it. A stream of requests to one queue reads one bank a cycle, so every
bank keeps the cycles that the stream does not read it in, and a granted access
waits only while dequeue reads land on its bank in consecutive cycles. The
late ``deq_rd_valid`` and ``deq_rd_addr`` reach only the macro pins and
flip-flops. One flip-flop registers the dequeue read, and the retry
register's valid flag and the internal reads' data strobes follow from it a
cycle later. Each bank registers its own macro address for the forwarding
compare, which it makes in the data cycle so that no compare follows the
late address. Every bank gets the same dequeue address, and flops on that
net alone would be merged by synthesis into one set for all four banks,
whose wire to the other banks' compares does not fit in the dequeue loop. The grants, the drain and the
queue count, head and valid bits are formed from registers and the claim,
and the write ready ignores the dequeue read (see the write lanes below).

Writes wait in an 8-entry circular queue per bank and reach the macro in
order. Every read compares its address with the valid entries of the queue.
The address of the picked or retried read (pop, refill, configuration or
discard; a drain needs no compare, so the queue head's address is not among
the inputs) is compared in the address cycle, and its match vector is
registered. The dequeue address is only registered, as the macro address
(``data_deq_addr``), which is the dequeue address in every cycle with a
dequeue read. The entries that it may match are registered with it: the
valid and latest flags of the queue entries (``data_deq_live``) and of a
write in the retry register (``data_retry_live``). Its compare is made in
the data cycle, from these flops and the entries' addresses, beside the
macro's access time. In the data cycle each read has its own forwarding
network. For a dequeue read the bank selects nothing. It sends the macro
data (``deq_rd_code``), the matching queued or held write, as an AND-OR
over the entries (``deq_rd_forward``), and the match flag
(``deq_rd_forwarded``) apart, and the queue engine picks between them. The internal reads' word is the
matching entry of the other read or the macro data. A write held in the
retry register is still forwarded to a dequeue read of its word until it
reaches the macro. It is older than every queued write, so it
is taken only when no queued write of the word matches.

Only the newest queued write of each word can match. Every entry has a latest
mark, set when the entry is loaded and cleared when a newer write of the same
word enters the queue (of the writes entering in one cycle, lane 0 is the
oldest and the push the newest). A read therefore matches at most one entry,
and the data cycle picks nothing by age.

The data cycle of a dequeue read is the start of the dequeue loop (section
Dequeue pipeline of the queue engine), and the loop ends at every bank's
macro pins and flip-flops. The dequeue compare and the AND-OR of the
matching entries run while the macro reads, and no logic lies between the
macro's read data and ``deq_rd_code``. The forwarded entry and its flag
still reach the queue engine about 170 ps after the macro data, because the
compare waits for the data cycle and each entry's match fans out over its
39 code bits, so the queue engine keeps them out of the follower pointer's
correction (section Follower pointer of the queue engine). An internal read
whose macro cycle a dequeue read takes goes to the retry register, so the
internal word is used only after a cycle in which an internal read had the
macro, and the dequeue words only after a cycle with a dequeue read. We keep the two networks apart and pick nothing by age
because either would put a select into the loop. One network behind a select
on which read took the macro put that select's flop and its fanout tree into
156 ps of the worst path at SS (global route of run 011's placement), and a
pick by age from the queue head made the worst path after the clock tree of
run 012 start at the queue head and miss by 89 ps.

The address cycle of an internal read drains nothing, so the entries that it
matched are still in place in its data cycle. A write drained in the address
cycle of a dequeue read keeps its queue slot through the data cycle, since the
lanes load only while the queue holds four entries or fewer and a push alone
loads the tail slot, so the read takes it from there. The dequeue compare in
the data cycle therefore finds what a compare in the address cycle would
have found. An entry valid in the address cycle keeps its address and
code through the data cycle, and the retry register is loaded only while no
retry waits, so its write stays in place as well. Because a write accepted
at an edge is in the queue from that edge on, every read whose address
reaches the bank after the edge sees it, in the queue or in the retry
register.

The macro data and the forwarded entry of a dequeue read leave the bank
uncorrected, so the queue engine does the correction. Internal reads (pop,
refill, configuration, discard) are registered once more together with their syndrome, which is formed in the
data cycle from the multiplexed word. The decode cycle then only matches the
registered syndrome against the columns of the code and flips the data bit.

.. list-table:: Internal read timing
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - work
   * - address
     - the read has the macro (its grant, or a later cycle from the retry
       register), macro address, forwarding compare
   * - data
     - macro data or newest queued word and its syndrome, registered
   * - decode
     - column match and correction; the pop engine, the read responses and
       the discard engine take the result (the discard engine registers it
       first)

Every internal read gives exactly one result of its own kind in the decode
cycle, two cycles after its address cycle, and a bank gives no result without
a grant. An edge at which ``rst`` is high clears the retry register and the
data and decode stages, so the reads then in flight give no result.

Write lanes
~~~~~~~~~~~

The four write ports share two lanes. Lane 0 carries ``aux_wr`` or, when it
is idle, ``ing_wr``. Lane 1 carries ``miss_wr`` or ``app_wr``. Each port has
its own encoder, so the valid of the rare port selects between finished code
words, and each bank decodes the cell's bank bits per port. The rare ports go first because evictions and configuration
writes hold up a whole pipeline, while the writer and the append pipeline
are buffered. ``aux_wr_flip`` is applied after encoding on lane 0 only.

A configuration test write with flips is tracked by two flags. ``test_pending``
is set when the write is accepted and cleared once its bank has no write
queued or held for a retry (``wr_idle``), so the write has reached the macro.
Configuration takes no new request while it is set, so the write's cell and
clean data word stay in the configuration registers. ``test_current`` is
cleared earlier, by any later write of the same cell on either lane or from
a free list, and marks the test write as the cell's newest write, the one that
a dequeue read of the cell is forwarded (section Follower pointer of the queue
engine). Only one such write is in the banks at a time, so one pair of flags
covers the four banks.
The three queue slots of an edge (tail, tail + 1, tail + 2) are decoded from
the registered tail, so the write valids only steer a one-hot load select per
entry.

Each bank takes up to three entries an edge: lane 0, lane 1 and its own
free-list write, in that order, which is also their order in the queue. The
four write readies are one registered flag per bank, high while the bank's
queue would hold four entries or fewer after the edge even without the drain
of this cycle, ANDed over the banks and with ``store_init_done``. Leaving the
drain out keeps the late dequeue valid off the ready, and only drops the
ready one cycle early now and then. A queue with four entries still has room for two
lane writes and two free-list writes (one registered earlier, one new), so
no write is ever refused after it has been accepted.

Writes of one port keep their order because they use one lane. A free-list
write goes into the same queue as the port writes, so a port write accepted
before a cell is freed always lands before that cell's list entry.

Free lists
~~~~~~~~~~

Each bank keeps its free cells in a list with a head, a tail and a count. A
free cell's entry is a data-cell entry whose ``next`` is the cell after it in
the list. Pushing a cell writes the old tail's entry with the new cell as
``next``, and the new cell becomes the tail; its own entry is written only
when the next cell is pushed. Popping reads the head's entry and makes its
``next`` the new head. A list with one cell is popped without a read.

A freed cell goes straight into the bank's 8-entry FIFO while the FIFO,
counting a pop in flight, has room. Otherwise it is pushed onto the list. The
pop engine reads the list while the FIFO holds five cells or fewer. One pop
is in flight at a time, and it adds its cell to the FIFO three cycles after
its read has the macro. Pops and pushes cannot corrupt the list because:

* a pop starts only with two or more cells in the list, so the entry that it
  reads is never the tail entry that a push writes,
* the list write of a push is registered for one cycle before it reaches the
  write queue, and no pop starts while it waits there,
* a push to an empty list (or in the cycle in which a one-cell list is taken
  without a read) writes nothing.

Each bank takes one freed cell a cycle. The sources are served in this order:
the two freed-cell buffers of the reference counts, the discard engine
(fanout 0), releases with fanout 0 and the free port. The counts go first
because their pipeline only starts a read while its own buffer has room. The
picked cell is registered per bank before it reaches the free list, so a cell
is pushed one edge after its source hands it over. The list count is kept
with registered flags for zero, one and two or more cells, and both the
count and the FIFO level are formed for every outcome from registers, so the
push and the take only select.

Cell offer
~~~~~~~~~~

The offer moves at most one cell a cycle from the bank FIFOs, round-robin from
the bank after the last one served. The copy-cell register is refilled first,
whenever it is empty or being taken. The writer's register is loaded only
while at least sixteen other free cells remain, the copy-cell register
included, so sixteen cells stay back for copies. An offered cell stays in the
writer's register until the writer takes it. The copy-cell register is always
full when the writer's register is loaded, so the rule is a compare of the
list and FIFO count, before the take, with 15. Without this reserve the writer
could hold every cell, a multicast packet at the head of the ingress would
never get its copy cells, and no cell could be released again. The copy port
is not held to the reserve.

``free_cells`` counts every cell that is not allocated, so it reads 8191
whenever no cell is allocated. It is the count of the lists and the FIFOs plus
the two offer valids. The list and FIFO count is loaded with 8191 at the end
of init and then follows every push (up to four an edge, counted one edge late
from a register) and every cell moved to an offer register. The writer's ready
arrives late, so it only selects between the two sums, with and without the
cell taken.

Reference counts
~~~~~~~~~~~~~~~~

A payload cell's count is the nibble ``ptr[4:1]`` of word ``ptr[12:5]`` in
macro ``ptr[0]``. Releases with a non-zero fanout add one, discard walks add
``disc_add``. An update reads the word, adds to the nibble and writes the
word back from a write register. When the sum equals the fanout the nibble is
written as zero and the cell goes to a two-entry buffer on its way to the free
lists. The add and compare are done on all sixteen nibbles at once and the
selected one is kept, so no wide select follows the macro data.

Each macro has a waiting operation, a count stage and the write register. The
write register goes to the macro in the cycle after it is loaded, ahead of any
read, so a read is only issued while the register is empty. A read issued in
the cycle in which the register is loaded finds the word there in its count
stage and takes it instead of the macro data. This choice is registered at
issue, so the count stage sees a single select after the macro. A count that
completes sets a flag that pushes the cell into its buffer one edge later,
and the write register, which is full in that cycle, keeps a new read from
being issued, so the room is still counted correctly at issue. Two updates of one word in a
row are therefore both counted. A macro does one update every two cycles at
best (read, write).

Releases
~~~~~~~~

Releases enter a two-entry buffer whose ready is a flip-flop. Fanout 0 frees
the cell at once (unicast and copy cells). Any other fanout is an update of
the cell's count with add 1. The release that completes the count frees the
cell and leaves the count at zero, so the next packet that uses the cell
starts from zero.

A fanout-0 release waits while the append pipeline's link write queue still
holds a write of its cell, which happens when the cell was a queue's tail and
the next element has just been appended. The order of the write lanes covers
only writes that a port has accepted, and the append pipeline keeps up to two
link writes before its port. Holding the release until that write has entered
the bank's write queue puts the cell's list entry after it. ``egr_rel_ready``
can stay low while the write waits.

Discard engine
~~~~~~~~~~~~~~

A chain to discard is taken by one of eight walkers when one is idle
(``disc_ready``). A walker reads the entry of its current cell through the
cell's bank, using only the discard slot of the arbiter, and gets the ``next``
pointer three cycles after its read has the macro. It then parks the current
cell and goes on with ``next``. The tail is given, so its entry is never read.
A parked cell is handed on, one cell a cycle from all walkers, either to the
free lists (fanout 0) or to the counts with the chain's add. Since a cell is
handed on only after its entry has been read, a freed cell is never read by
the walk again.

The read request of each bank (the lowest walker in READ) is registered, and
a grant clears it for the next cycle because it was formed before the
granted walker left READ. The grant reaches the walker through a one-hot
AND-OR and is the last select of its state. The walker that hands on a cell
is also selected one-hot.

A double-bit error or a null ``next`` ends the walk at the current cell. The
current cell is freed (or, in a walk with a fanout, given the chain's add), and
the cells after it stay allocated until the next reset.

Every cell discarded costs two bank accesses when the FIFOs are full, the
read and the list write, so with the 1.75 spare slots a cycle of the
sustained load the bound is near 0.85 cells a cycle. Chains of one cell need
no read at all and go at one cell a cycle.

The backlog counter adds ``disc_cells`` for each chain taken and subtracts one
for every cell handed on, stopping at zero. The four possible next values and
their hold flags are formed from the register and ``disc_cells``, and the
take and the hand-on only select. ``disc_hold`` is a flip-flop that
is high while the backlog after the edge is above 512. Chains not yet taken
are not counted, but they wait on ``disc_ready``.

Init
~~~~

``rst`` is synchronous and active high. While it is high every control flop
takes its reset value, the lists take their final init values (head, tail and
count), and the write queues, FIFOs and walkers are empty. The first word is
written in the first cycle in which ``rst`` is low, and then one word a cycle
into every bank, from address 0 to 2047: word ``a`` of bank ``b`` holds
``next`` = cell ``{a + 1, b}``, and word 2047 holds ``next`` = 0. Bank 0's
list starts at address 1, since cell 0 is never allocated, so the lists hold
2047, 2048, 2048 and 2048 cells. The first 256 of these cycles also clear both
count macros. The chain word is encoded from a next-address register and a last-word flag
that run alongside the init address. ``store_init_done`` rises at the 2048th edge at which ``rst`` is
sampled low, and ``free_cells`` reads 8191 from then on until the first cell is
taken. Init takes the same time after every reset, whatever the state at the
reset.

Clock gating and reset
~~~~~~~~~~~~~~~~~~~~~~

The write-queue storage of each bank (50 bits by 8), the FIFO storage of each
free list and the write register of each count macro sit behind a
``qm_clock_gate``. The enable is known early in the cycle (a lane or push
valid, a FIFO write, a count stage in use), it is ORed with ``rst``, and the
test enable is ``scan_en``. Only control state has a synchronous reset. The
data registers (queue words, FIFO cells, walker pointers, count words) are
never read before their valid bit is set.

Hazards
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - hazard
     - how it is covered
   * - read of a word whose write is still queued
     - compare of the dequeue address and of the picked read address with
       every valid queue entry with the latest mark. The internal read's
       match is taken in the data cycle by its own forwarding multiplexer,
       and the dequeue read's match goes to the queue engine beside the
       macro data.
   * - two queued writes of one word
     - only the newest carries the latest mark, so a read matches one entry
   * - dequeue read and internal access in one cycle
     - a claimed bank grants nothing; an access granted in a cycle whose macro
       a late dequeue read takes waits in the retry register and goes ahead
       of any new grant
   * - dequeue read of a word whose write waits in the retry register
     - the retry register is forwarded to the dequeue read when no newer
       queued write of the word matches
   * - pop reading an entry that a push is writing
     - pops only with two or more cells in the list, and none while a list
       write waits in its register
   * - freed cell written by a late port write
     - port writes and list writes share the bank queue in acceptance order,
       and a fanout-0 release waits while the append pipeline still holds a
       link write of its cell
   * - write queue overflow
     - registered ready with room for a full edge of lanes and pushes
   * - two updates of one count word in a row
     - write register ahead of reads, and forwarding from it in the count
       stage
   * - freed cell read again by a walk
     - next pointer read before the cell is handed on
   * - writer holding every free cell
     - 16-cell reserve on the writer's offer, copy port served first
   * - discard backlog draining the free lists
     - ``disc_hold`` above 512 waiting cells; walkers only in spare slots
