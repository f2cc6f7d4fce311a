Irsina-QM specification
=======================

Irsina-QM is the multicast packet queue manager of one quarter of the line
ports of a carrier router's traffic manager. It owns the cell pointers of an
8192-cell packet buffer, links cells into packets and packets into 512 queues,
replicates multicast packets onto up to twelve queues and returns one cell
descriptor to the packet reader for every dequeue request of the scheduler.
The payload never passes through the block. What is seen at the ports is given
in the interface document; this document says how the block is built.

The block is one flat level, ``irsina_qm``, on one clock of 800 MHz (``clk``)
in ASAP7, with nine SRAM macros and about 50,000 placed cells.

Cells, chains and queues
------------------------

A cell pointer is 13 bits. Cell 0 is never allocated, so pointer 0 is the null
pointer. Link bank ``ptr[1:0]`` holds the cell's link entry at address
``ptr[12:2]``, so consecutive cells of a packet usually fall in different
banks.

A unicast packet is a chain of data cells. Its cells are concatenated into the
queue, so the last cell's ``next`` points at the first cell of the following
element. A multicast packet keeps one payload chain. Each copy is one copy
cell, a fresh cell that marks the copy in its queue and links into it like a
one-cell element. The copy cell carries no bytes: the packet's first payload
cell carries the header that all copies share. When the dequeue walk reaches a
copy cell it returns it, walks the payload chain to its end of packet, and then
goes on at the copy cell's ``next``.

The entry of a queue's tail cell is not written when the element is appended,
because its ``next`` is not known yet. The queue cache keeps it as the tail's
pending record and writes the whole word once, when the next element is
appended or when the queue is evicted (with ``next`` = 0). A refill reads the
tail's entry back into the pending record before the cache entry can be used,
so a cached queue that is not empty always has a valid pending record. Every
link read is checked against the bank's queued writes and forwarded from them.

The payload tail of a multicast packet is written once, by replication, with
``next`` = 0 and end of packet set. The payload is never appended to.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - job
   * - reset
     - ``qm_reset``
     - two-flop pipeline of ``rst_n``; in scan mode the internal reset follows the pin
   * - queue engine
     - ``qm_queue_engine``
     - queue cache, append pipeline, dequeue pipeline, miss handler, head and tail tables, queue configuration
   * - cell store
     - ``qm_cell_store``
     - four link banks with arbiters, write queues and forwarding, free lists and cell offer, reference counts, release, discard engine, link init
   * - ingress
     - ``qm_ingress``
     - link writes, descriptor decode, unicast appends, hold-off
   * - replication
     - ``qm_replicate``
     - group table, copy cells, copies into the append pipeline, refusal accounting, payload tail word
   * - configuration
     - ``qm_config``
     - operations, group staging register, counters, responses
   * - egress
     - ``qm_egress``
     - descriptor FIFO, output flops, credit return, configuration responses

Each unit's own section follows. The numbers that size the design:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - queues
     - 512
   * - cells
     - 8192 in four banks of 2048
   * - queue cache entries
     - 40, the nearest to the planned cell count within 40 to 96 (first synthesis, run 001)
   * - scheduler credits
     - 16
   * - egress FIFO
     - 16 descriptors, so a request with a credit always finds room
   * - free-cell FIFOs
     - 8 cells per bank
   * - cells kept back for copies
     - 16
   * - discard hold-off
     - more than 512 refused cells waiting
   * - minimum reset length
     - 4 cycles
   * - init
     - 2,060 cycles at most

Unit interfaces
---------------

Every signal between units is synchronous to ``clk``. A ready/valid pair moves
one item at an edge where both are high. The internal reset ``rst`` is active
high and synchronous.

Bank access (cell store)
~~~~~~~~~~~~~~~~~~~~~~~~

The cell store takes writes and reads by cell number and routes them to bank
``cell[1:0]``. Writes carry 32 data bits, which the store encodes, and a 39-bit
mask that inverts code bits after encoding (zero except for the configuration
test write). A write accepted at an edge is seen by every read whose address
reaches the bank after that edge. Writes on one port keep their order.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - signals
     - from
     - use
   * - ``ing_wr_{valid,ready,cell,data}``
     - ingress
     - link writes of the writer
   * - ``app_wr_{valid,ready,cell,data}``
     - queue engine
     - completed tail entries of the append pipeline
   * - ``miss_wr_{valid,ready,cell,data}``
     - queue engine
     - pending records of evicted queues
   * - ``aux_wr_{valid,ready,cell,data,flip}``
     - replication, configuration
     - payload tail entries; configuration test writes
   * - ``miss_rd_{valid,ready,cell}``, ``miss_rd_resp_{valid,data}``
     - queue engine
     - refill of a tail's entry; corrected data, responses in order
   * - ``aux_rd_{valid,ready,cell}``, ``aux_rd_resp_{valid,data,error}``
     - configuration
     - ``link_read``
   * - ``app_link_pending[1:0]``, ``app_link_cell`` (two 13-bit cells)
     - queue engine
     - link writes still waiting in the append pipeline, by cell; the release port holds a freed cell that matches
   * - ``deq_rd_claim[3:0]``
     - queue engine
     - early claim from dequeue stage 3 registers, the bank of a pointer taken from the cache entry
   * - ``deq_rd_valid[3:0]``, ``deq_rd_addr[3:0][10:0]``
     - queue engine
     - dequeue read, presented late in dequeue stage 3 and always served in that cycle
   * - ``deq_rd_code[3:0][38:0]``
     - cell store
     - the macro data of that read in stage 4
   * - ``deq_rd_forward[3:0][38:0]``, ``deq_rd_forwarded[3:0]``
     - cell store
     - the queued or held write that the read matches, and the match flag, in stage 4

The queue engine drives the dequeue reads as packed arrays, and the cell store
takes them as four buses per bank (``deq_rd_addr0`` to ``deq_rd_addr3``,
``deq_rd_code0`` to ``deq_rd_code3``, ``deq_rd_forward0`` to
``deq_rd_forward3``); the top joins the two. The cell store
also takes ``disc_cells``, the cell count of each discarded chain, which it
needs for the hold-off figure.

The dequeue read has the first claim on its bank. The store chooses the bank's
other access from registered state at the start of the cycle, grants nothing
else on a claimed bank, and keeps a granted access in the bank's retry
register for a later cycle when an unclaimed dequeue read of the same bank
arrives. The order of the other accesses is the retried access, free-list pop
reads, queued writes, refill and configuration reads, and discard reads.

Free cells and discards (cell store)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - signals
     - from
     - use
   * - ``ing_cell_{valid,ready,ptr}``
     - cell store
     - the port of the same name; a cell is loaded only while at least 16 other free cells remain, the copy-cell register included, and stays offered until taken
   * - ``copy_cell_{valid,ready,ptr}``
     - cell store
     - copy cells for replication, served ahead of the writer
   * - ``free_{valid,ready,cell}``
     - replication
     - refused copy cells, freed at once
   * - ``disc_{valid,ready,head,tail,add,fanout}``
     - replication, ingress
     - a chain from head to tail to walk; with fanout 0 every cell is freed, otherwise ``add`` is added to each cell's count and the cell is freed when the count reaches ``fanout``
   * - ``disc_hold``
     - cell store
     - more than 512 refused cells wait
   * - ``egr_rel_*``
     - egress pins
     - releases, straight to the store
   * - ``free_cells[12:0]``
     - cell store
     - free cells in the lists, the FIFOs and the two offer registers; 8191 when no cell is allocated
   * - ``store_init_done``
     - cell store
     - free lists built and counts cleared

Appends and dequeues (queue engine)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - signals
     - from
     - use
   * - ``app_{valid,ready,kind,queue,head,tail,cells,tail_len,payload,fanout}``
     - ingress, replication
     - one element a cycle: kind 0 unicast (head, tail, cells, tail length), kind 1 copy (copy cell in head and tail, cells = payload cells + 1, payload head, fanout)
   * - ``app_res_{valid,ok,kind,queue,head,tail}``
     - queue engine
     - one result per element, in order: appended or refused
   * - ``sch_deq_*``, ``sch_enq_*``
     - pins
     - the scheduler ports, flopped at the north pins inside the engine
   * - ``deq_out_{valid,data}``
     - queue engine
     - one egress descriptor per request, in request order, in dequeue stage 5
   * - ``qcfg_{valid,ready,op,queue,data}``, ``qcfg_resp_{valid,data,error}``
     - configuration
     - ``limit_write``, ``queue_read``, ``queue_flush``
   * - ``cnt_{corrected,uncorrectable,empty,miss}``
     - queue engine
     - one-cycle event pulses for the counters
   * - ``queue_init_done``
     - queue engine
     - head and tail tables set

The ingress and replication share the append port: the ingress drives it for
unicast descriptors, replication for copies, and only one of them at a time,
since the ingress takes no descriptor while a multicast one is replicated.

Online
~~~~~~

The top ANDs ``store_init_done``, ``queue_init_done`` and the group table's
init done into one registered ``online``, which drives the three online pins
through a flop at each edge.

.. include:: spec/queue_engine.rst
.. include:: spec/cell_store.rst
.. include:: spec/edges.rst
.. include:: spec/models.rst
.. include:: spec/floorplan.rst

RTL freeze
----------

The RTL was first frozen at commit 9d81b08. Four changes of ``rtl/`` have
followed, each worked through the review table and passed through the bench,
coverage and the mutants before the freeze was declared again: the dequeue
bank claim and the cache gate enables (review rows E1 and E2, after run 009
placed the bank grants late), the link banks' forwarding networks (row E10,
after runs 011 and 012), the dequeue decision against appends in flight,
the release hold and the banks' retry register (rows E31, E32 and E34), and
the follower's bank pointer corrected in its own cycle, with the banks'
dequeue forwarding compare in the data cycle (row E34, commit 6da1726), and
62ba424, which reworks that dequeue loop for placement. The RTL is frozen at
commit ec1f42c. Each bank compares from its own registered macro address and
sends the forwarded entry beside the macro data. A follower's pointer from a
forwarded entry is its plain successor, and for a configuration
``link_write`` with flips, which holds the next configuration request until
it reaches its macro, the request's clean data word stands in (row E34). Its
bench passes with its coverage and mutants in the sign-off function group
(test plan). A later change of function comes as an ECO
(``eco/``), as a patch applied to a copy of ``rtl/`` with its own sign-off
configuration.

Dequeue bank claim
~~~~~~~~~~~~~~~~~~

A dequeue read whose pointer comes from the request ahead on the same queue
reaches its bank late in stage 3, because the pointer is formed in that cycle
from the read or the successor state of the request ahead. The bank's own
accesses (pop, write drain, refill, configuration and discard reads) must not
wait for it. Placed at 800 MHz with the grants gated by the late read valid,
the paths through the discard engine, the refill and configuration read state
and the pop engines missed by up to 346 ps (run 009).

The dequeue pipeline therefore forms a claim ``deq_rd_claim[3:0]`` from its
stage 3 registers, only for a request whose pointer comes from the cache
entry. It claims exactly the bank of that pointer, and that bank grants
nothing else in the cycle. A request that takes its pointer from the one
ahead (``s3_follow`` not zero) claims no bank. Every unclaimed bank grants its
picked access from registers. When a late dequeue read lands on it, the read
still takes the macro, since the address and enable multiplexers and the
write enable follow ``deq_rd_valid``. The access granted in that cycle then
moves into the bank's one-entry retry register, which goes ahead of any new
grant in a later cycle. A write held there is forwarded to dequeue reads like
a queued one. The requesters only wait longer for their results, and no grant
depends on the late read.

A bank thus stops its own accesses only in the cycles in which a dequeue read
lands on it. A queue requested in every cycle reads one bank a cycle, so cell
offers, refills, configuration reads and discard walks go on in the other
banks. An access waits only while dequeue reads land on its bank in
consecutive cycles. The offers take cells from the banks round-robin, so a
packet's cells are spread over the banks and such runs are short. They are
long only when the requests of consecutive cycles all read cells of one bank,
as when a writer builds a queue's packets from cells of one bank that it
holds. A queue of such cells requested in every cycle then holds that bank
for as many cycles as it has cells there (2,048 at most). Its write queue
fills with the free-list writes of the released cells, and since the write
ports take the readies of all four banks together, every link write of the
block waits until the stream moves to another bank or pauses.
