Gumiho-ANN interface
====================

Gumiho-ANN (``gumiho_ann``) returns the 16 database descriptors nearest to a
query descriptor. A query arrives on the query stream, the block walks a
two-level 16-way k-means tree held in its centroid store, reads the chosen
leaf buckets from the chip's descriptor memory over an AXI4 read port, and
sends the 16 best matches on the result stream. Software loads the tree and
sets the search through the register port.

Everything a user of the block can observe is given here. The search order,
the number formats and the result of every request that meets another on one
address or resource are stated so that the block can be verified from this
document and the reference model (``model/gumiho_model.py``) alone.

Ports
-----

All ports except the register port and ``cfg_rst_n`` are synchronous to
``core_clk``. Every input is sampled by a register inside the block and every
output comes from one, gated as described under Resets.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - south (middle)
     - 
     - core clock, 850 MHz (1176 ps)
   * - ``core_rst_n``
     - in
     - 1
     - south
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - west
     - 
     - register port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - west
     - async
     - register port reset, active low
   * - ``s_query_tdata``
     - in
     - 128
     - west
     - core
     - query beat
   * - ``s_query_tvalid``
     - in
     - 1
     - west
     - core
     - query beat valid
   * - ``s_query_tlast``
     - in
     - 1
     - west
     - core
     - last beat of a query packet
   * - ``s_query_tready``
     - out
     - 1
     - west
     - core
     - query beat accepted when high with ``s_query_tvalid``
   * - ``m_axi_araddr``
     - out
     - 32
     - north
     - core
     - burst byte address
   * - ``m_axi_arlen``
     - out
     - 8
     - north
     - core
     - burst length minus one (0 to 15)
   * - ``m_axi_arvalid``
     - out
     - 1
     - north
     - core
     - address valid
   * - ``m_axi_arready``
     - in
     - 1
     - north
     - core
     - address accepted
   * - ``m_axi_rdata``
     - in
     - 512
     - north
     - core
     - one descriptor per beat, dimension ``d`` in bits ``8d + 7 : 8d``
   * - ``m_axi_rresp``
     - in
     - 2
     - north
     - core
     - beat response, 0 is OKAY
   * - ``m_axi_rlast``
     - in
     - 1
     - north
     - core
     - last beat of a burst
   * - ``m_axi_rvalid``
     - in
     - 1
     - north
     - core
     - beat valid
   * - ``m_axi_rready``
     - out
     - 1
     - north
     - core
     - beat accepted
   * - ``m_result_tdata``
     - out
     - 128
     - east
     - core
     - result beat
   * - ``m_result_tvalid``
     - out
     - 1
     - east
     - core
     - result beat valid
   * - ``m_result_tlast``
     - out
     - 1
     - east
     - core
     - last (eighth) beat of a result packet
   * - ``m_result_tready``
     - in
     - 1
     - east
     - core
     - result beat accepted
   * - ``reg_req``
     - in
     - 1
     - west
     - cfg
     - access request, held until acknowledged
   * - ``reg_we``
     - in
     - 1
     - west
     - cfg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 12
     - west
     - cfg
     - byte offset
   * - ``reg_wdata``
     - in
     - 32
     - west
     - cfg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - west
     - cfg
     - high for one ``cfg_clk`` cycle when the access is complete
   * - ``reg_rdata``
     - out
     - 32
     - west
     - cfg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - 
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - 
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 9
     - south
     - 
     - chain inputs, 0 to 7 on ``core_clk``, 8 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 9
     - south
     - 
     - chain outputs

``scan_en`` and ``scan_mode`` must be 0 in functional mode. The scan chains
are stitched after placement. In the RTL ``scan_out`` is driven low.

The ``m_axi_`` port carries only the AR and R channels. ``ARSIZE`` (64 bytes),
``ARBURST`` (INCR), ``ARID`` (0) and the cache and protection fields are
constants that the chip ties off.

Number formats
--------------

A descriptor has 64 dimensions of FP8 E4M3: sign, four exponent bits with
bias 7, three mantissa bits. Exponent 0 is subnormal. There are no
infinities. ``S.1111.111`` (0x7F and 0xFF) is NaN and the largest magnitude
is 448.

Every dimension is decoded to a signed fixed-point value in units of 2^-9, so
that a difference of two dimensions is exact in 20 bits and its square in 38
bits. The 64 squared differences are summed exactly in 44 bits, and the sum
is rounded once to FP32 with round to nearest, ties to even. Positive and
negative zero are equal. A NaN in either vector makes the distance +Inf
(0x7F800000). Otherwise the distance is finite, since the largest sum is
64 x 896^2, below 2^26.

Distances are never negative, so every comparison of distances is an
unsigned comparison of the FP32 bit patterns.

Query stream
------------

A query is one packet of exactly 4 beats. Dimension ``d`` is in bits
``8(d mod 16)+7 : 8(d mod 16)`` of beat ``d/16``, and ``s_query_tlast`` is high
on the fourth beat only.

The query buffer has two halves: one holds the query being searched while
the other receives the next. A half is free again once its query's search has
ended, which can be before its result packet is sent.
``s_query_tready`` is high while a packet is being received, and while
``CTRL.ENABLE`` is 1 and a buffer half is free. So the first beat of a packet
is accepted only while ``CTRL.ENABLE`` is 1. Once the first beat is accepted,
the rest of that packet is accepted whatever ``CTRL.ENABLE`` does, and the
query is searched. No packet starts after the acknowledge of the write that
clears ``CTRL.ENABLE``.

A packet whose ``s_query_tlast`` comes on beat 0, 1 or 2, or not on beat 3, is
dropped. Every beat up to and including the beat with ``s_query_tlast`` is
accepted and discarded, no search and no result follow, and
``STATUS.QUERY_ERR`` is set. The next beat starts a new packet.

Queries are searched and answered in the order in which their packets were
completed.

Search
------

Tree layout
~~~~~~~~~~~

Node codes are 9 bits. The root's children, the level-1 nodes, have codes 0 to
15. Leaf bucket ``j`` (0 to 255) is the level-2 node with code ``256 + j``.

Centroids are stored in groups of 16 siblings. Group 0 holds the centroids of
the 16 level-1 nodes, member ``m`` being node ``m``. Group ``1 + i`` holds the
centroids of the children of level-1 node ``i``, member ``m`` being bucket
``16i + m``. The store has room for 24 groups. The search uses groups 0 to 16.

The bucket table has one 64-bit entry for each bucket: the index of its first
descriptor in bits 23:0 and its descriptor count in bits 39:24. Bits 63:40 are
stored and ignored. Descriptor ``k`` of the database is read from byte
address ``DESC_BASE + 64k`` (modulo 2^32), and its ID is ``k`` modulo 2^24.

Walk
~~~~

A query first captures ``BUDGET`` and ``DESC_BASE``. Only the captured values
are used until the query ends, so registers written during a search affect
only later queries. The branch heap is then emptied.

With ``BUDGET`` 0 the query reads nothing and returns an empty result (every
entry unfilled). Otherwise:

1. Group 0 is evaluated: the distance from the query to each of its 16
   centroids. The member with the smallest distance is chosen, the lower
   member index winning a tie. The other 15 members are pushed to the heap
   with their distance as key.
2. Group ``1 + i`` of the chosen level-1 node ``i`` is evaluated the same way.
   The chosen member ``m`` gives bucket ``16i + m``. The other 15 are pushed
   as bucket nodes.
3. The chosen bucket is scanned: its table entry is read, and its descriptors
   are read in index order, at most as many as the budget has left. A bucket
   of count 0 is skipped.
4. When every read of the current bucket has been issued, the budget has not
   been used up, and every push of the latest evaluated group has entered the
   heap, the heap is popped. If it is empty the query ends. A popped bucket
   is scanned as in step 3. A popped level-1 node ``i`` has group ``1 + i``
   evaluated as in step 2, and the chosen bucket is scanned.
5. The query ends once ``BUDGET`` descriptors have been requested, or the heap
   was empty at a pop, and every requested descriptor has been scanned.

The budget counts descriptors requested. No read is issued beyond it, so a
bucket may be cut short and no burst is abandoned. A beat whose ``RRESP`` is
not OKAY counts toward the budget, its descriptor is not considered, and
``STATUS.READ_ERR`` is set.

Branch heap
~~~~~~~~~~~

The heap holds up to 32 entries of {key, node code}. Entries are ordered by
the 41-bit value {key, node code}: a pop returns the entry with the smallest
key, and among equal keys the smallest node code. A push to a full heap keeps
the 32 smallest of the 33 entries and drops the largest, which may be the new
one. The order in which pushes arrive therefore never changes the walk.

k-best list
~~~~~~~~~~~

The list holds the 16 best {distance, ID} of a query in ascending distance.
Descriptors are considered in scan order: bucket by bucket in the order of
the walk, by index within a bucket. A distance enters the list if it is
smaller than the 16th entry, and goes behind every entry of equal distance.
An unfilled entry has distance +Inf, so a descriptor whose distance is +Inf
never enters the list. The same descriptor read twice (two buckets whose
ranges overlap) is considered twice.

The list is emptied on a core reset and when the last beat of a result
packet is accepted. A query's first descriptor is considered only after the
previous query's result packet has been sent.

Descriptor reads
~~~~~~~~~~~~~~~~

A bucket's reads are issued as INCR bursts of 64-byte beats in index order.
Each burst is as long as it can be: the smallest of 16 beats, the beats left
before the next 4 KB address boundary, the descriptors left in the bucket and
the reads left in the budget. ``m_axi_arlen`` is the beat count minus
one. Bursts are issued in walk order, and their beats must be returned in
that order, as AXI4 requires for one ID. Reads for the next bucket can be
issued while the current bucket is still being scanned. The number of
outstanding bursts is limited by the block, and the fabric may take any time
to accept an address or return a beat.

``m_axi_rlast`` is not checked. A burst returns exactly ``ARLEN + 1`` beats.

Result stream
-------------

Each query that was not dropped gives one result packet of 8 beats, with
``m_result_tlast`` on the eighth. Beat ``b`` holds entry ``2b`` in bits 63:0 and
entry ``2b + 1`` in bits 127:64. An entry is {valid, read error, 6 zero bits,
ID[23:0], distance[31:0]}, from bit 63 down. An unfilled entry is {0, read
error, 0, 0xFFFFFF, 0x7F800000}. The packet of a query starts after its last
descriptor has been considered. ``m_result_tdata`` and ``m_result_tlast`` hold
while ``m_result_tvalid`` is high and ``m_result_tready`` is low.

Read error
~~~~~~~~~~

The read error bit (bit 62 of an entry, so bits 62 and 126 of every beat) is
new in release 1.3. In release 1.2 it is 0, as are bits 61:56 in both
releases.

The bit is 1 in every entry of a query's packet, filled or not, when at least
one descriptor beat of that query returned ``RRESP`` other than OKAY (SLVERR,
DECERR or EXOKAY), and 0 otherwise. A query that reads nothing (``BUDGET`` 0,
buckets of count 0 only) gives 0. The bit holds from the packet's first beat
to its last handshake, like the rest of ``m_result_tdata``.

Each descriptor beat gives one slot at the k-best list input. The distance
of an OKAY beat is then considered by the rules of the k-best list, and the
slot of a beat that was not OKAY is never considered. The block keeps one
read error register, which drives bits 62 and 126 directly. It is set when a
slot of a beat that was not OKAY passes the list input, and cleared when the
last beat of a packet is accepted and by a core reset. Every slot of a query,
a bad beat's included, passes the list input only after the previous query's
packet has been sent, and a packet starts only after its query's last slot
has passed. No slot therefore passes while a packet is being sent, so a set
and a clear never fall in one cycle (the register would keep the set), and
the bit in a packet always belongs to that packet's query.

``STATUS.READ_ERR`` is set by the same beats as in release 1.2 and is
independent of the result bit: clearing it changes no packet, and a packet's
last beat does not clear it. The budget count, the walk and the throughput
are those of release 1.2.

Register port
-------------

An access is a four-phase handshake on ``cfg_clk``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` is high for one cycle. It then lowers ``reg_req``. A new
access starts only after ``reg_req`` has been seen low since the last
acknowledge, so a request held high after its acknowledge is not repeated.
``reg_rdata`` is valid in the cycle in which ``reg_ack`` is high, and reads 0
after a write.

The access crosses to ``core_clk`` and is performed there exactly once. A
performed read of LOAD_DATA_LOW, which reads a table word, completes in
``core_clk`` 4 cycles later than any other access. A refused read of
LOAD_DATA_LOW and every read of LOAD_DATA_HIGH take the time of any other
access.

At the specified clock periods ``reg_ack`` rises at the third ``cfg_clk``
edge after the edge that samples the request. The 4 extra ``core_clk``
cycles of a table read-back usually end before the ``cfg_clk`` edge that
samples the acknowledge, so the ``reg_ack`` of a read-back rises at the same
edge as that of any other access, or one cycle later. After a ``cfg_clk``
reset the first request is sampled at the fifth ``cfg_clk`` edge after
``cfg_rst_n`` rises, at the earliest. An access pending while the core is in
reset is acknowledged at the third or fourth ``cfg_clk`` edge after
``core_rst_n`` rises, and a table read-back at the fourth or fifth.

Registers
~~~~~~~~~

Offsets are byte addresses. Bits not listed read 0 and ignore writes. An
offset not listed reads 0 and ignores writes, and is acknowledged as usual.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x000
     - CTRL
     - 0 ENABLE
     - RW
     - 0
     - new query packets are accepted while 1
   * - 0x004
     - STATUS
     - 0 BUSY
     - RO
     - 0
     - a query is held, searched or answered
   * - 
     - 
     - 1 QUERY_ERR
     - W1C
     - 0
     - a query packet was dropped
   * - 
     - 
     - 2 READ_ERR
     - W1C
     - 0
     - a descriptor beat had ``RRESP`` other than OKAY
   * - 
     - 
     - 3 LOAD_ERR
     - W1C
     - 0
     - a load access was refused
   * - 0x008
     - BUDGET
     - 15:0
     - RW
     - 512
     - descriptors requested per query at most
   * - 0x00C
     - DESC_BASE
     - 31:6
     - RW
     - 0
     - byte address of descriptor 0 (bits 5:0 read 0)
   * - 0x010
     - LOAD_SELECT
     - 11:0 INDEX
     - RW
     - 0
     - word index of the next load access
   * - 
     - 
     - 16 TARGET
     - RW
     - 0
     - 0 centroid store, 1 bucket table
   * - 0x014
     - LOAD_DATA_LOW
     - 31:0
     - RW
     - 0
     - bits 31:0 of a load word
   * - 0x018
     - LOAD_DATA_HIGH
     - 31:0
     - RW
     - 0
     - bits 63:32 of a load word
   * - 0x01C
     - QUERY_COUNT
     - 31:0
     - RO
     - 0
     - result packets completed, modulo 2^32

STATUS.BUSY is 1 from the acceptance of a packet's first beat until the last
beat of that query's result packet is accepted, or until the packet is
dropped, and while any later query is held. A W1C bit is cleared by writing
1 to it. A bit that is set in the same cycle as a write clears it stays set.
QUERY_COUNT counts up when the last beat of a result packet is accepted.

Table loads
~~~~~~~~~~~

The centroid store is loaded a word at a time. Word ``8s + w`` of the store
holds dimensions ``8w`` to ``8w + 7`` of centroid slot ``s = 16 * group + member``
(dimension ``8w + k`` in bits ``8k + 7 : 8k``), so the centroid store has words
0 to 3071. The bucket table has words 0 to 255.

A write of LOAD_DATA_LOW holds bits 31:0. A write of LOAD_DATA_HIGH stores
{written data, held bits 31:0} at INDEX of the TARGET table and advances INDEX
by 1. A read of LOAD_DATA_LOW reads the word at INDEX, returns its bits 31:0
and holds bits 63:32. A performed read of LOAD_DATA_LOW is acknowledged later
than other accesses (see Register port). A read of LOAD_DATA_HIGH returns the
held bits and advances INDEX by 1. INDEX wraps from 4095 to 0. A read of
LOAD_SELECT returns the current INDEX and TARGET.

These four accesses are load accesses. A load access is performed only while
CTRL.ENABLE is 0 and STATUS.BUSY is 0, and while INDEX is within its table
(below 3072, or below 256 for the bucket table). Otherwise it is
acknowledged, stores nothing, reads 0, leaves INDEX and the held halves
unchanged, and sets STATUS.LOAD_ERR. Writes of LOAD_SELECT are never refused.

A load changes only the table. Loading a table while queries are disabled
and none is held gives every later query the new table.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - CTRL.ENABLE cleared while a packet is being received
     - the packet is completed and searched; the next packet waits for ENABLE
   * - load access while ENABLE is 1 or BUSY is 1
     - refused, LOAD_ERR set (see Table loads)
   * - BUDGET or DESC_BASE written during a search
     - the running query keeps the values that it captured
   * - STATUS write of 1 in the cycle in which the block sets that bit
     - the bit stays set
   * - a push to a full heap
     - the largest {key, node code} of the 33 is dropped
   * - equal keys in the heap
     - the smaller node code leaves first
   * - equal distances in the k-best list
     - the earlier descriptor in scan order stays ahead
   * - a query ready while the previous result packet is stalled
     - its tree levels are evaluated, its first descriptor waits for the packet
   * - a result beat, an AR address and a query beat in the same cycle
     - independent; no order between interfaces is defined
   * - a burst with a non-OKAY beat
     - the burst completes, the bad beats are counted and not considered, and
       the query's packet has the read error bit set (release 1.3)
   * - a result packet stalled by ``m_result_tready`` while a beat of the next
       query is not OKAY (release 1.3)
     - the stalled packet keeps its read error bit to its last beat; the next
       query's slots wait for that beat to be accepted, and the next packet has
       the bit set
   * - the last descriptor beat of a query not OKAY (release 1.3)
     - the packet starts after that slot and has the bit set from beat 0
   * - every descriptor beat of a query not OKAY (release 1.3)
     - every entry is unfilled, with the read error bit set
   * - a core reset during a packet whose read error bit is set (release 1.3)
     - the packet is dropped and the bit is cleared; the next packet carries
       only its own query's beats
   * - a ``cfg_clk`` reset alone during a search or a packet (release 1.3)
     - the read error bit and the packet are unchanged
   * - a write of 1 to ``STATUS.READ_ERR`` during a search with a bad beat
       (release 1.3)
     - the status bit is cleared as usual; the packet's read error bit is not
       changed

Resets
------

Each domain has a reset synchronizer that asserts asynchronously and
releases on the second clock edge after the reset input rises. Every
``valid`` and ``ready`` output and ``reg_ack`` are gated by their domain's
synchronized reset directly, so none is high from the moment a reset input
falls. No port accepts a transfer while the logic behind it is in reset.

``core_rst_n`` must be low for at least 32 ``core_clk`` cycles, and ``cfg_rst_n``
for at least 4 ``cfg_clk`` cycles. Either may be asserted at any time,
independently of the other and of any transfer. At power-up, ``cfg_rst_n``
must be low before ``core_rst_n`` is released, because until the ``cfg_clk``
side has been reset its request level is unknown and the core could perform
a random register access. The same order applies when leaving scan mode
(see Scan).

A core reset empties both query buffer halves, drops a result packet in
progress, ends any search, and sets every register to its reset value, INDEX
and the held load halves included. It leaves the table contents as they are, except
that a load word being stored when the reset falls may be lost. The stream
and AXI partners are reset with the core: a burst in progress is not
completed, and the fabric must return nothing for it after the reset.

The register port requester is on ``cfg_clk``. It sees ``core_rst_n`` through a
two-stage synchronizer whose both edges are synchronous to ``cfg_clk``. While
it sees the core in reset, it ignores the acknowledge from the core and keeps
its access pending. An access that meets a core reset is therefore
acknowledged only after the core has left reset and performed it, possibly a
second time. The requester sees the reset about two ``cfg_clk`` cycles after
``core_rst_n`` falls. An access whose acknowledge reaches it first is complete,
and the reset then clears its effect like that of any earlier write. Because the reset clears INDEX, TARGET and the held halves, a
replayed write of LOAD_DATA_HIGH stores {data, 0} in word 0 of the centroid
store. A replayed read of LOAD_DATA_LOW returns bits 31:0 of centroid word 0
and holds its bits 63:32, and a replayed read of LOAD_DATA_HIGH returns 0 and
sets INDEX to 1. A load or a check of a table that meets a core reset must
therefore be started again with a write of LOAD_SELECT, from its first word.

The core takes a pending access as soon as its own reset has ended. For a
write that sets CTRL.ENABLE, whose request was sampled on ``cfg_clk`` before
``core_rst_n`` rose and not cut off by a ``cfg_clk`` reset, ``s_query_tready``
first rises at the seventh ``core_clk`` edge after ``core_rst_n`` rises (the
fifth after the synchronized reset releases).

A ``cfg_clk`` reset alone abandons the access at the port: no ``reg_ack`` is
given for it. The core completes an access that it has already taken, so an
access cut off by a ``cfg_clk`` reset may or may not have been performed. A
master that holds ``reg_req`` high through the reset starts a new access after
the reset (see Register port). After a ``cfg_clk`` reset during a table load,
software must write LOAD_SELECT again and repeat the interrupted word before
going on.

A reset of either domain leaves the other domain's logic running. A query
that is being searched when ``cfg_rst_n`` falls is completed.

Scan
----

In the ``shift`` mode (``scan_en`` and ``scan_mode`` at 1) both clocks run at
100 MHz. There are eight ``core_clk`` chains and one ``cfg_clk`` chain,
``scan_in[c]`` to ``scan_out[c]``. Each clock gate is open while ``scan_en`` is
1. With ``scan_mode`` at 1 the reset synchronizers pass their reset pin
straight through, so the tester controls both resets. Both resets are held high
while the chains shift, and are driven only between patterns.

With ``scan_mode`` at 1 no port follows its protocol. The chip holds
``reg_req`` and ``s_query_tvalid`` low and ignores every output while
``scan_mode`` is 1, and asserts both resets before the block is used in
functional mode again, in the order of power-up: ``cfg_rst_n`` is low before
``core_rst_n`` is released (see Resets).

Shift and capture clock the SRAMs with whatever the chains hold, so after
scan mode the contents of both tables and the read data of every SRAM are
undefined. Both tables must be loaded again before the first query.
