Gumiho-ANN specification
========================

Gumiho-ANN (``gumiho_ann``) finds the 16 database descriptors nearest to a
query descriptor by walking a two-level, 16-way k-means tree. It is one flat
ASAP7 block clocked by ``core_clk`` at 850 MHz (1176 ps), with a register port
on ``cfg_clk`` at 100 MHz, asynchronous to ``core_clk``. The block contains 13
``fakeram_256x64`` SRAMs and about 51,000 standard cells, of which about 9,700
are flip-flops. The chip carries two instances, one for each camera pair.

The ports, the registers and the behaviour that can be observed at them are
specified in the Gumiho-ANN interface document and are not repeated here.

Function
--------

A query of 64 FP8 dimensions enters on the query stream and is held in a
query buffer. The tree walker evaluates the 16 level-1 centroids, descends
into the nearest, evaluates its 16 children and scans the chosen leaf bucket
by reading its descriptors from the chip's descriptor memory. The unexplored
siblings wait in the branch heap and are popped when a bucket has been
issued, until the descriptor budget is used up. Each scanned descriptor is
offered to the k-best list, which is sent on the result stream when the
query ends.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Content
   * - query buffer
     - ``gumiho_query_buffer``
     - AXI4-Stream slave with input register and skid buffer, two 512-bit
       halves in flops (one is searched while the other fills), query word
       selection for each lane
   * - centroid store
     - ``gumiho_centroid_store``
     - 12 banks, three for each lane, with their enable registers and clock
       gates, the load write path and the table read-back through a column
       register for each lane
   * - bucket table
     - ``gumiho_bucket_table``
     - one bank holding the first descriptor index and the count of each of
       the 256 buckets, with its enable register, clock gate and column
       register
   * - distance lanes
     - ``gumiho_distance_lane``
     - ``LANES`` copies (4), each taking one 64-bit word (8 dimensions) per
       cycle from one of its banks or from its leaf word and giving an FP32
       squared L2 distance
   * - branch heap
     - ``gumiho_branch_heap``
     - 32 sorted entries of {FP32 key, 9-bit node code}, one push or one pop
       per cycle
   * - tree walker
     - ``gumiho_tree_walker``
     - query sequencing, descent, sibling pushes, pops and the budget count
   * - leaf fetch
     - ``gumiho_leaf_fetch``
     - AXI4 read master (AR and R channels), R register, leaf capture
       register, a 512-bit leaf register with its clock gate and word select
       for each lane, and issue of descriptors to the lanes
   * - k-best list
     - ``gumiho_kbest_list``
     - 16 sorted entries of {FP32 distance, 24-bit ID}, one insertion per
       cycle
   * - result stream
     - ``gumiho_result_stream``
     - AXI4-Stream master, 8 beats per query, read from the list in place
   * - register port
     - ``gumiho_register_bridge``, ``gumiho_registers``
     - request and acknowledge port on ``cfg_clk``, handshake crossing,
       registers on ``core_clk``
   * - wrappers
     - ``gumiho_sram_256x64``, ``gumiho_clock_gate``,
       ``gumiho_synchronizer``, ``gumiho_reset_synchronizer``
     - the only modules that instantiate kit cells or macros

Lane count
~~~~~~~~~~

``LANES`` sets most of the area. Four lanes are implemented, and the tree
mapping, floorplan, cycle budget and 384-centroid capacity below hold for
four lanes only. Three and six lanes also divide the 12 banks and must
elaborate and synthesize, so that the trial synthesis can size the block, but
they are not supported beyond synthesis. At three lanes a level takes 48
cycles and a descriptor is scanned every 8/3 cycles, so the workload query
below needs about 3 x 48 + 512 x 8/3 = 1,509 cycles. At three and at six
lanes a group takes 48 or 24 words of a lane, which leaves room for only 21
groups. Five lanes do not divide the banks and are not supported.

Number formats
--------------

The descriptor format (FP8 E4M3), the exact distance and its rounding are
specified in the interface document, section Number formats. The lanes
reach that result with the widths below, so no intermediate value is
rounded.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Largest magnitude
     - Width
   * - decoded dimension, units of 2^-9 (the smallest subnormal)
     - 448 x 2^9 = 229,376
     - 19 bits, signed
   * - difference of two dimensions
     - 896 x 2^9 = 458,752
     - 20 bits, signed
   * - squared difference, units of 2^-18
     - below 2^38
     - 38 bits
   * - sum of the 8 squares of one word
     - below 2^41
     - 41 bits
   * - sum of the 64 squares of a vector
     - below 2^44
     - 44 bits
   * - distance
     - 64 x 896^2, below 2^26
     - FP32, one round to nearest even

A NaN in either vector turns the distance into +Inf (0x7F800000). Because
distances are not negative, the heap, the argmin and the k-best list compare
FP32 bit patterns as unsigned integers.

Tree layout and centroid mapping
--------------------------------

The node codes, the groups of 16 siblings and the bucket table format are
given in the interface document, section Search. Group 0 holds the 16
level-1 centroids, group ``1 + i`` the children of level-1 node ``i``, and the
tree uses groups 0 to 16 of the 24 that the store can hold (384 centroids).

Member ``m`` of a group is evaluated by lane ``m mod 4`` as its centroid
``c = m div 4``. A group takes 32 words of each lane, and word ``w`` of a
centroid holds dimensions ``8w`` to ``8w + 7``. The three banks of a lane are
concatenated into 768 lane words.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at four lanes
   * - software word index
     - ``8s + w``, with slot ``s = 16g + m``
   * - lane
     - ``m mod 4``
   * - lane word ``x``
     - ``32g + 8(m div 4) + w``
   * - bank of the lane
     - ``x div 256``, which is ``g div 8``
   * - SRAM address
     - ``x mod 256``

Groups 0 to 7 therefore lie in bank 0 of each lane, groups 8 to 15 in bank 1
and groups 16 to 23 in bank 2. For example, word 5 of member 6 of group 3 is
software word 437 and is stored in lane 2, bank 0, address 109. Word 7 of
member 15 of group 16 is software word 2175, in lane 3, bank 2, address 31.
The register block performs this mapping on loads and read-back, and
software does not see ``LANES``. The bucket table holds bucket ``j`` at
address ``j``.

Centroid store
--------------

The store's cells that serve one column are built in its per-lane generate
``u_centroid_store.g_lane[L]`` (``L`` 0 to 3): the three banks, their enable
registers and clock gates, and the column register with its own clock gate.
The banks stand in lane ``L``'s column. The other cells are built there so
that a placement region of the lane can take them (see Macros, channels and
bands). The four-way select of the table read-back stands outside the generate, with
the load registers that all columns share. The bucket table is built the
same way around its one bank, beside it in the east band.

.. list-table::
   :header-rows: 1

   * - Cell
     - Centroid bank ``B`` of lane ``L`` (``B`` 0 to 2)
     - Bucket table
   * - SRAM
     - ``u_centroid_store.g_lane[L].g_bank[B].u_bank.u_macro``
     - ``u_bucket_table.u_bank.u_macro``
   * - clock gate
     - ``u_centroid_store.g_lane[L].g_bank[B].u_gate.u_icg``
     - ``u_bucket_table.u_gate.u_icg``
   * - enable register
     - ``u_centroid_store.g_lane[L].enable_q[B]``
     - ``u_bucket_table.enable_q``
   * - column register (64 bits)
     - ``u_centroid_store.g_lane[L].column_q``, one for the three banks
     - ``u_bucket_table.column_q``
   * - column register gate
     - ``u_centroid_store.g_lane[L].u_column_gate``
     - ``u_bucket_table.u_column_gate``

Bank enables and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 13 SRAMs is clocked through its own clock gate. The gate's
enable is the bank's enable register, which also drives the SRAM's ``ce``
pin. The register is set for each access of its bank (a lane's read, a table
load or a table read-back) and is high in the cycle before it, the cycle
that ends with the edge at which the SRAM samples the access, so the gate
passes exactly that edge. The enable path therefore starts at a register and
is timed against the gate's own clock arrival. The enable registers run on
the ungated ``core_clk`` and take the core reset synchronously, so they are
0 after a core reset.

In functional mode an SRAM receives no clock edge between accesses, and its
read data hold the last word read. The SRAM view drives unknown read data
after an edge with ``ce`` low, and in functional mode no such edge reaches
it. In shift mode every SRAM gate is open (see Modes and scan). The gates
are there for power, because the SRAM view charges its energy at every
clock edge that reaches it. At the workload a centroid bank's read enable
was high for only 0.3 to 4.6% of the search in release 1.1 (see Power at
the workload).

Table read-back
~~~~~~~~~~~~~~~

A performed read of LOAD_DATA_LOW reads one word of a table. The register
unit (``u_registers``) sends the read on the table port, and the bank's
enable register and address register take it. In the cycle after the
bank's read, as the word leaves the SRAM, the column register of that lane
takes the addressed bank's word. Its gate opens only in that cycle, when the
read-back's data valid stage (``load_read_data_q``) is high and the
addressed lane is its own, and never for a lane's read. In the next cycle
the store's four-way select passes the addressed column's register on, and
the top level chooses between the store and the bucket table
(``table_rdata_valid``) for the register unit, which keeps bits 31:0 as
read data and holds bits 63:32 for LOAD_DATA_HIGH. The bucket table's
read-back passes its own column register, whose gate opens at the bucket
table's own data valid stage, so a read-back of either table takes the same
time. The walker reads the bucket SRAM's read data directly, and the column
registers serve the read-back only.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` cycle
     - Table read-back
   * - ``t``
     - the access is seen by the register unit
   * - ``t + 1``
     - the read is on the table port
   * - ``t + 2``
     - the bank's enable register is high, and the SRAM samples the read at
       the end of the cycle
   * - ``t + 3``
     - the word leaves the SRAM and the column register takes it
   * - ``t + 4``
     - the four-way select and the choice between the tables pass the
       column register to the register unit
   * - ``t + 5``
     - the access is complete

Any other access, a refused LOAD_DATA_LOW read and every read of
LOAD_DATA_HIGH included, is complete at ``t + 1``. The register port's
figures are given in the interface document, section Register port.

The read-back is registered at each column so that only the 64 bits of one
register beside each column travel to the register unit. A select of any of the
twelve banks in one cycle would either run across the block or draw the
bank outputs across the lane columns. The valid stages of the read-back
are reset by the core reset, so a core reset abandons a read-back in
flight, and the access is performed again once the core has left reset
(see Resets).

Search and pipeline
-------------------

The walk order, the tie rules and the rules of the heap and the k-best list
are specified in the interface document, section Search. A query captures
``BUDGET`` and ``DESC_BASE`` and clears the heap when its descent starts.

Level evaluation
~~~~~~~~~~~~~~~~

A group is evaluated by all lanes in lockstep. Each lane reads its four
centroids of the group one after the other, one word per cycle, so a level
takes 32 cycles. The bank address and enable are registered at the macro,
and the read data reaches the lane in the next cycle together with the
matching query word from the query buffer. One cycle after the last distance
of the group, the argmin chooses the nearest member, the lower member index
winning a tie. The 15 other members are pushed to the heap at one a cycle. A
pop waits until the last of them has entered.

Distance lane
~~~~~~~~~~~~~

The lane latency ``Lp`` is the number of cycles from the read data at a lane
to its registered FP32 distance. It is 6.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - source select (bank 0, 1, 2 or leaf word), E4M3 decode of both
       operands
   * - 2
     - eight 20-bit differences
   * - 3
     - eight squares, reduced to eight carry-save rows
   * - 4
     - the eight rows added into an accumulator kept as two carry-save rows,
       so that no carry chain closes the loop
   * - 5
     - 44-bit addition of the two rows, leading-zero count and normalizing
       shift
   * - 6
     - rounding to FP32, NaN and zero cases

The pipeline registers (``g_lane[L].u_lane``) are clocked through the
lane's clock gate, which is open while a word enters or any stage holds a
valid vector.

A new vector can start in the cycle after the last word of the previous one.

Leaf scan
~~~~~~~~~

The chosen bucket's entry is read from the bucket table, and its descriptors
are requested from ``DESC_BASE + 64k`` in INCR bursts of up to 16 beats of 64
bytes. Each beat is one descriptor. It passes the R register and the leaf
capture register and is then issued to the lanes in turn, starting with lane
0. The leaf fetch keeps one 512-bit leaf register for each lane
(``u_leaf_fetch.g_leaf[L].leaf_register``), placed with the others under the
``m_axi_rdata`` pins, and loads the lane's descriptor into it through the
register's own clock gate (``u_leaf_fetch.g_leaf[L].u_leaf_gate``). The
lane works through the descriptor in 8 cycles. In each of them the leaf
fetch's word select sends the lane one 64-bit word
(``leaf_word[64*L+:64]``), chosen by the lane's word index. The word indices
follow the fixed schedule of the scan and are made in the leaf fetch
(``u_leaf_fetch.word_index_q``), so only the 64-bit word travels to each
lane. It is not registered in the north strip, and it meets the lane's
source select and decode in the cycle in which the lane takes it (see Leaf
word path). Lanes start 2 cycles apart, so one descriptor is scanned every 2
cycles and the distances leave the lanes in scan order. Reads for the next
bucket can be issued while the current one is being scanned.

A distance is registered next to the k-best list and inserted by a one-cycle
compare and shift, so an insertion is visible two cycles after the distance
leaves its lane.

From a heap pop to the first centroid word of the popped node's children at
a lane takes at most 4 cycles without contention (pop, group address, bank
address at the macro, read data at the lane).

Results
~~~~~~~

The result stream reads the k-best list in place once the last leaf distance
of a query has been inserted. Meanwhile the next query evaluates its two
levels. Its first leaf insertion waits until the last result beat has been
accepted, which clears the list.

Cycle budget
------------

The throughput bound is 1,176 cycles per query, for the workload of 16
queries sent back to back with ``BUDGET`` 512, buckets of 256 descriptors,
one backtrack to a level-1 node in each query, and a fabric that returns the
first beat of a burst 8 cycles after its address.

The ideal query keeps the lanes busy without a gap. It evaluates three
levels (group 0, the chosen level-1 node and the backtracked level-1 node) of
32 cycles each and scans 512 descriptors at 2 cycles each, which is
3 x 32 + 1,024 = 1,120 cycles. With the plan's sequential order, the gaps
between these steps cost about 3 Lp + 41 cycles, which leaves no room at
Lp = 5 or 6. The backtrack's level evaluation is therefore overlapped with the
current bucket's scan, the second of the two ways that the plan allows.

When the heap is popped for a level-1 node, the lanes stop taking new
descriptors of the current bucket, finish the ones they hold, evaluate the
node's 16 children in lockstep, and then resume the current bucket. The
bursts of the newly chosen bucket are issued behind those of the current
one, so its fabric latency is hidden, and the second bucket's descriptors
follow the first without a gap. The remaining gaps of a query are listed
below, as the RTL's pipeline gives them.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - level 1 (group 0)
     - 32
   * - lane latency, registered winner, group address and bank address
       before level 2 (Lp + 4)
     - 10
   * - level 2 (group ``1 + i``)
     - 32
   * - lane latency, winner, bucket table, AR register, fabric latency of 8,
       R and leaf capture registers and issue before the first leaf word
     - about 21
   * - scan of both buckets (512 descriptors), with the backtrack's level of
       32 cycles in between
     - 1,024 + 32
   * - lockstep after staggered leaves, at the backtrack and before the
       next query's level 1
     - about 12
   * - total (estimate from the step counts)
     - about 1,164

The figure is measured by the testbench run ``test=workload``, which prints
``FIGURE cycles_per_query`` as the cycles from the first accepted query beat
to the last result beat, divided by 16 and rounded up. It includes the
filling of the pipeline before the first query and its draining after the
last. At Lp = 6 the run gives 1,164 cycles per query, 12 below the bound, at
commit b263994 and again at the release 1.2 RTL (commit 5c72948). Earlier
builds gave 1,157 at Lp = 4 and 1,162 at Lp = 5.

The first descent of a query waits for the fabric once, so each cycle of
fabric latency beyond 8 costs about one cycle per query. With the build at
Lp = 4 a fabric latency of 20 cycles gave 1,169 and 40 cycles gave 1,189.
At Lp = 6 the bound therefore holds for fabric latencies up to about 20
cycles.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - ``core_clk``
     - ``core_clk``
     - 1176 ps
     - all units and the 13 SRAMs
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns
     - the requester side of the register bridge

Only the register bridge crosses between the clocks, by a four-phase level
handshake. The requester raises a request level, which reaches ``core_clk``
through a two-stage synchronizer, and holds the access direction, address and
data stable in registers while the level is high. The core performs the
access once, holds the read data in a register without reset and raises an
acknowledge level, which returns through a second two-stage synchronizer. The
requester then lowers the request, and starts the next access only once the
acknowledge has been seen low. Both levels reset to 0. The held data and read
data are sampled without synchronizers, so each path between the clocks is
bounded to one ``core_clk`` period (1176 ps), which is shorter than the two
synchronizer stages, and has no hold check.

Resets
~~~~~~

Each domain has a reset synchronizer (``gumiho_reset_synchronizer``) that
asserts asynchronously and releases on the second clock edge after its input
rises. These two synchronizers contain the only asynchronous flops. The
other flops that need a reset take it synchronously, because no ASAP7 scan
flop has a reset pin, and the clock gate of every group of flops with a
reset is held open while its domain is in reset, so that the reset reaches
them. The SRAM gates and the column register gates are not held open, since
nothing behind them takes a reset. Each valid and ready output and
``reg_ack`` is the AND of its register and the domain's synchronized reset,
so none is high from the moment a reset input falls.

The requester on ``cfg_clk`` sees ``core_rst_n`` through a two-stage
synchronizer (``gumiho_synchronizer``) with both edges synchronous to
``cfg_clk``, which the ``cfg_clk`` reset sets to "core in reset". While it
sees the core in reset, the requester ignores the acknowledge and keeps its
access pending. The first version of the plan brought ``core_rst_n`` into
``cfg_clk`` by a third reset synchronizer, which asserts asynchronously. The
requester flops are not reset by that signal but use it as a condition, so an
assertion just before a ``cfg_clk`` edge could reach the request flop and the
``reg_ack`` flop in different cycles. The access then either hung, with the
request dropped and no acknowledge, or was acknowledged twice. With both
edges synchronous, all requester flops see the same value in each cycle.
Asynchronous assertion is kept only for flops that the reset itself clears.

What a reset of one domain alone does, and how an access that meets a reset
ends, is specified in the interface document, section Resets. One
consequence is worth stating here. After a core reset the requester repeats
a pending access, and the core performs it with all registers at their reset
values. A repeated ``LOAD_DATA_HIGH`` write therefore stores its data with a
zero low half in word 0 of the centroid store, and a repeated
``LOAD_DATA_LOW`` read returns centroid word 0, so a table load or check
that meets a core reset must be repeated from its first word.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Set by
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (37.6 ns)
     - three ``cfg_clk`` periods (30 ns), rounded up
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (40 ns)
     - the core lowering the acknowledge of an abandoned access

The core reset must be seen by the requester. Held for three ``cfg_clk``
periods, it is sampled low at two edges or more, even when one sample
resolves late. The core clears its acknowledge at the first ``core_clk`` edge
of the reset, and that low level passes both acknowledge synchronizer stages
within about 21 ns, before the requester sees the reset end at least two
``cfg_clk`` edges after it rises. No stale acknowledge can therefore complete
an access after a core reset. Inside the core one edge in reset is enough,
because the synchronizer holds the reset for two more edges.

The ``cfg_clk`` reset clears the request level at its first edge. The core
sees the level low after its two synchronizer stages and lowers the
acknowledge one cycle later, about 5 ns after the request fell. A table
read-back that the core has already taken is completed even when the
request falls, 5 ``core_clk`` cycles after it was taken. If the core still
sees the request high then, it raises the acknowledge for one ``core_clk``
cycle (1.18 ns), so the acknowledge is low for good at most about 10 ns
after the request fell. Four ``cfg_clk`` cycles keep the requester in reset
well beyond that, so that it cannot take the acknowledge of the abandoned
access for a new one. For two more cycles after its reset the requester
also sees the core in reset, because of the synchronizer's reset value.

Modes and scan
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - ``core_clk``
     - ``cfg_clk``
   * - ``func``
     - 0
     - 0
     - 1176 ps
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

Scan is full. Eight ``core_clk`` chains, equal in length within one flop,
and one ``cfg_clk`` chain of 84 flops are stitched by location after
placement. Only the asynchronous flops of the two reset synchronizers are
left out, and no chain ends on the first stage of a synchronizer. With
``scan_mode`` at 1 the reset synchronizers pass their input straight
through.

Every clock gate is the kit's ICG cell behind ``gumiho_clock_gate``.
Register gates clock each lane's pipeline, each leaf register in the leaf
fetch, each column register, each query buffer half, the heap, the k-best
list and the leaf capture register. The 13 SRAM gates clock the 12 centroid
banks and the bucket table (see Centroid store). The test enable of every
gate is ``scan_en``, so in shift mode every gate is open and every flop and
SRAM receives the shift clock. Shift and capture edges therefore reach the
SRAMs with whatever enable, write and address bits the chains hold, and
the interface document (section Scan) leaves both tables and every SRAM's
read data undefined after scan mode. The flow copies each register gate
near its registers before the clock tree is built. Each SRAM gate stays a
single cell at its SRAM (see Clock tree).

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell estimate and the starting utilization of
53% ((cells + macros) / core area at the start of placement). At 51,000
cells, 9,900 scan flops (``SDFHx1``, 0.36 um2), 41,100 other cells of about
0.09 um2 and 13 SRAMs of 16.72 x 42 um (702 um2) make about 16,400 um2, so the
core needs about 31,000 um2. At 3:2 this is a core of about 216 x 144 um.

The trial synthesis gave 97,823 cells and 21,827 um2 with the SRAMs at four
lanes, so the flow sizes the core from the synthesized area instead
(``flow/outline.tcl``), with each plain flop counted at the area of its scan
replacement. For the RTL first frozen (commit dcdb5a4, see RTL freeze below)
synthesis gives 21,573 um2 of cells and macros, and its 11,102 plain flops
at the area of their scan replacements add 809 um2, which makes 22,383 um2.
With an allowance for about 11,360 tap and end cap cells (331 um2), the core
at 53% and 3:2 comes to 42,856 um2. The rows and the site grid round it to
253.584 x 168.480 um (78 steps of 2.16 um in height and 587 of 0.432 um in
width), and the 2.16 um margin on each side gives a die of 257.904 x
172.800 um (44,566 um2), the outline limit. A trial synthesis of dcdb5a4
with the present tools gives the same 92,996 cells as its first run, and
that commit's ``flow/outline.tcl`` prints these figures. The limit was fixed at that
freeze and holds for every later one. The flow pins a smaller core of
242.784 x 162.000 um (die 247.104 x 166.320 um, 41,098 um2), whose views the
chip places, and stops when the synthesized area would fill it more than one
point over the 53% target. The positions under Macros, channels and bands
are those of the pinned core.

The stop counts the cells and macros, each flop at scan area, together with
the tap and end cap cells, so it lies at 54% of the pinned core's
39,331 um2 (21,239 um2).

.. list-table::
   :header-rows: 1

   * - RTL
     - Synthesized (um2)
     - Flops at scan area (um2)
     - Pinned core filled
   * - releases 1.0 and 1.1 (commit 17d6a4e)
     - 19,571
     - 20,566
     - 53.08%
   * - release 1.2 (commit 5c72948, trial synthesis)
     - 19,684
     - 20,702
     - 53.43%

Signals route on M1 to M7. M8 and M9 carry only power.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at commit dcdb5a4. Commit 17d6a4e declared the
heap's and the k-best list's entries as packed arrays, so that synthesis
keeps their register names, and releases 1.0 and 1.1 were built from that
RTL. It was reopened for release 1.2 for two reasons from release 1.1's
reports. At the workload the block drew 78.78 mW at the typical corner,
31.4 mW of it in the SRAM views, which were clocked at every edge (see Power
at the workload). No placement held the lanes in their channels with every
stage margin met while the table read-back took a word from any of the
twelve banks in one cycle (see Macros, channels and bands). The changes are
the SRAM clock gates and the registered table read-back (see Centroid
store), with the leaf registers moved into the leaf fetch. The RTL of
release 1.2 is frozen at commit 5c72948, and every layout run of that
release is built from it.

A change to frozen RTL needs a reason from a timing or sign-off report, a
design review item or a failing test, and that reason is given in the
commit and in the record of the run that shows it.

Macros, channels and bands
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane's three banks stand 2.16 um apart in one column of 16.72 x 130.32 um,
flush with the south edge, with bank ``b`` at height ``44.16b`` and the pins
facing the lane's logic. Abutted banks left each bank's lowest read data pin
against the M4 obstruction of the bank below (run 06). Every lane has a
channel of its own on the pin side of its column. In the west lane block the
channels lie east of the columns, so both columns there are mirrored (MY).
In the east lane block they lie west of the columns, which stand unmirrored
(R0). The channels of lanes 1 and 2 meet the central channel, which is
centred on the core's vertical midline under the clock pin and carries the
clock trunk and the bank address buses.

.. list-table:: Regions of the pinned core, x from the die's west edge
   :header-rows: 1

   * - Region
     - x (um)
     - Width (um)
     - Content
   * - west band
     - 2.16 to 41.90
     - 39.74
     - query input register, both query buffer halves, query word
       selection, register port
   * - lane 0 column (MY)
     - 41.90 to 58.62
     - 16.72
     - lane 0 banks 0 to 2
   * - lane 0 channel
     - 58.62 to 78.62
     - 20.00
     - lane 0, the centroid store's lane 0 cells
   * - lane 1 column (MY)
     - 78.62 to 95.34
     - 16.72
     - lane 1 banks 0 to 2
   * - lane 1 channel
     - 95.34 to 115.55
     - 20.21
     - lane 1, the centroid store's lane 1 cells
   * - central channel
     - 115.55 to 131.55
     - 16.00
     - clock trunk, bank address buses
   * - lane 2 channel
     - 131.55 to 151.63
     - 20.08
     - lane 2, the centroid store's lane 2 cells
   * - lane 2 column (R0)
     - 151.63 to 168.35
     - 16.72
     - lane 2 banks 0 to 2
   * - lane 3 channel
     - 168.35 to 188.35
     - 20.00
     - lane 3, the centroid store's lane 3 cells
   * - lane 3 column (R0)
     - 188.35 to 205.07
     - 16.72
     - lane 3 banks 0 to 2
   * - east band
     - 205.07 to 244.94
     - 39.87
     - walker, heap, k-best list, result stream, bucket table

The band width is what remains of the pinned core's 242.784 um after four
columns, four lane channels and the central channel,
(242.784 - 4 x 16.72 - 4 x 20 - 16) / 2 = 39.95 um, less the snapping of
the columns to the 0.432 um grid of sites and M5 tracks. Above the columns,
a strip 31.7 um high holds the R register, the leaf capture register and the
leaf fetch's four leaf registers under the ``m_axi_rdata`` pins. The bucket
table stands in the north-east corner of the east band against the east
edge, pins facing west, beside the leaf fetch. Its gap to the lane 3 column
is 23.2 um.

A lane is sized from its synthesized netlist (see Area budget). In run 13 a
lane held 1,835 to 1,862 um2 of cells after placement and timing repair, of
which its 512-bit leaf register took 187 um2. In this design the leaf
register belongs to the leaf fetch, and the centroid store's cells of the
lane are built with the lane (see Centroid store). A channel of 20 um, less the
keep-outs of the columns beside it, gives a lane 2,750 to 3,050 um2 of rows
over the core's full height of 162 um, so run 13's lanes filled their
channels to 61 to 68%, about the placer's target density of 62%. Channels
sized for the starting utilization of 53% would be about 24 um wide and
leave bands of 32 um, which held the east band's units at about 65% and gave
more congestion than the paired channels of the earlier floorplan. The west
band holds about 990 um2 (16% of its rows) and the east band about 2,590 um2
(about 50%, net of the bucket table), with the leaf fetch in the north strip
(552 um2 in run 13, before it took the leaf registers). The leaf bus stays
in the north strip. The four leaf registers are placed together there,
and the leaf fetch sends each lane one 64-bit leaf word a cycle.

Every lane's pipeline must stand beside its own column. The floorplan check
takes the registers of ``g_lane[L].u_lane``, which are the lane's pipeline
from its source select onward, and the 10th to the 90th percentile of their
x positions must lie within the lane's channel, widened by 8 um on either
side. A lane's channel runs from its column's pin edge to the next column or
to the central channel. The 8 um is half the central channel, which lanes 1
and 2 may share with the clock trunk, and it is too little for a lane to
reach across another lane's column. The rule keeps each column's read data
routes, the long macro-to-lane routes where the estimates drift from
extraction, within the lane's own column and channel. The floorplan check
measures it on the placed database. The rule must be met together with
every stage margin.

The leaf registers are left out of the count because they are placed under
the ``m_axi_rdata`` pins, so that the 512-bit leaf bus stays in the north
strip, and not beside their lanes. Release 1.1's run 17 places the four of
them together at x 67.7 to 113.8 um (10th to 90th percentile). They are
about a third of a lane's registers, so with the lanes held in their
channels they would pull lanes 0 and 1 past their upper bound and lanes 2
and 3 past their lower one. Holding them in the lane channels instead made
the leaf bus four times as long (run record of the lane channels).

The flow does not hold the lanes in their channels, and the rule is not
met: each lane places as one group where the query words, the leaf words
and the k-best list pull it. Trials held each lane (``g_lane[L].u_lane``),
with the centroid store's cells of that lane (``u_centroid_store.g_lane[L]``)
and the cells whose loads all lie in that lane, in an exclusive placement
region over its channel during global placement, removed afterwards
(``flow/lane_fences.tcl``). In x the regions run from the lane's column to
its neighbour, and those of lanes 1 and 2 meet at the core's vertical
midline.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
   * - lane 0
     - 58.62 to 78.62
   * - lane 1
     - 95.34 to 123.55
   * - lane 2
     - 123.55 to 151.63
   * - lane 3
     - 168.35 to 188.35

The best of them ends the lane regions at y 147.96 um and holds the capture
register, the leaf registers, the word index and the word selects in a
region of their own over the strip above them, under the read data pins
(x 41.9 to 205.1 um). It meets the rule and every stage margin through
global route, and shortens the routed SRAM output nets by 20% against
release 1.1. But the 64-bit leaf words then run from the strip down each
channel, and the leaf bus with its leaf words is 30% longer, so the three
sets of risk nets together are longer than release 1.1's (run record of
the release 1.2 trials). With the regions over the full core height the
placer does not converge, and with the leaf fetch left free its leaf
registers follow their lanes down the channels.

Rows keep 2 um from each macro edge. A channel is at least 14 um wide or
closed, so that each row segment holds its tap cells. The 2.16 um gaps
between stacked banks count as closed, since the keep-outs of both banks
cover them and they hold no row.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - west
     - ``s_query_*``, ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - 212
     - M4, M6
   * - north
     - ``m_axi_*``
     - 559
     - M5, M7
   * - east
     - ``m_result_*``
     - 131
     - M4, M6
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[8:0]``, ``scan_out[8:0]``
     - 22
     - M5, M7

The 512 ``m_axi_rdata`` pins are spread along the north edge over both lane
blocks (x 41.9 to 205.1), 256 on each layer at about 0.64 um. The AR and
remaining R pins lie over the east band, near the leaf fetch. The result
pins keep to the east edge below the bucket table. ``core_clk`` is at the
middle of the south edge (x = 123.55 um), inside the central channel, so no
macro blocks the layers under it.

Power grid
~~~~~~~~~~

The standard cells are fed by M1 and M2 rails along the rows, with straps on
M5 to M9. M5 straps cross each SRAM and connect to its M4 supply pins. Power
enters at the chip's bumps, which are modelled as 16 um pads on a 50 um pitch
for each rail (VDD and VSS). These pads, and not the strap ends, are the
sources for the IR analysis. VDD pads are centred at (25 + 50i, 25 + 50j) um
from the die's origin and VSS pads at (50 + 50i, 50 + 50j) um, which gives
15 VDD pads and 12 VSS pads on the pinned die. The M8 and M9 straps both
run at a pitch of 10.8 um, so that every pad covers at least one M9 strap of
its rail, and each pad feeds its rail's M9 straps at points 4 um
apart under it (``scripts/bump_sources.tcl``).

Clock tree
~~~~~~~~~~

The tree uses LVT buffers and inverters and the kit's LVT clock gates only.
The trunk leaves the pin northwards in the central channel on M5 to M7 with
double width and spacing, and branches east and west to the lane channels
and bands. The SRAM clock pins are on the same tree as the flops, at its
leaf level. The register clock gates stand near their flops and drive the
last levels, so that they replace a buffer level instead of adding one.

Each SRAM's clock pin stays on the output of its own gate, which drives no
other load. The flow holds the 13 gated SRAMs and their gates off the tree
builder. Once the tree is built, it connects each gate's clock input to the
net that feeds the nearest ungated leaf buffer and places the gate beside
its SRAM's clock pin, as release 1.1 did with a leaf buffer for each SRAM.
The gate thus takes the place of that leaf buffer and adds no level to the
SRAM's clock path. It must be a strong gate (``ICGx8DC``), with about 38 ps
of delay and 44 ps of slew at the slow corner into the 25 fF SRAM clock
pin, against the clock slew limit of 70 ps. A mid-size gate gives about 65
to 70 ps of slew there and does not meet the limit. The record of the tree
stage lists the arrival at each of the 13 SRAM clock pins against that at
the flops, at the slow and the fast corner.

The insertion delay is at most 350 ps and the skew at most 80 ps at every
flop and SRAM clock pin, at the slow and the fast corner. The farthest
sinks stand at the north corners of the bands, about 121 um across and
164 um up from the pin, or about 285 um of route. At about 31 um and 40 ps
a stage at the slow corner (``BUFx4`` LVT at 10 to 20 fF), that is about
nine stages and 360 ps, above the limit. The basis is therefore release
1.1's measured tree on the same core, and the release 1.2 figures are given
by its build record.

.. list-table::
   :header-rows: 1

   * - Release 1.1, ``core_clk``
     - Insertion delay (ps)
     - Skew (ps)
   * - slow corner
     - 256.6 to 332.4
     - 75.7
   * - fast corner
     - 170.2 to 213.9
     - 43.7

The tree is therefore built against the slow corner with little margin to
spare.

Timing budget
-------------

Setup is checked at SS, 0.63 V, 100 C with 5% OCV on cells and nets, and hold
at SS and FF. The setup uncertainty is 35 ps and the hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - Register to register at the slow corner
     - ps
   * - ``core_clk`` period
     - 1176
   * - setup uncertainty
     - -35
   * - 5% OCV on a path of about 1,100 ps
     - -55
   * - scan flop clock-to-output and setup (estimate)
     - -140
   * - local skew allowance
     - -50
   * - logic and wire
     - about 900

At least 120 ps of that must still be free after detailed placement.

.. list-table::
   :header-rows: 1

   * - Stage of the flow
     - Setup WNS at least
   * - detailed placement
     - 120 ps
   * - clock tree synthesis
     - 70 ps
   * - global route
     - 35 ps
   * - routed and extracted
     - 0 ps

SRAM paths
~~~~~~~~~~

The SRAM view is typical only. The kit's own cells are about 1.5 times
slower at the slow corner than at typical, and 0.75 times as fast at the fast
corner, so the SRAM instances carry these factors as derates on their delays
and checks in place of the 10% for a typical-only view.

.. list-table::
   :header-rows: 1

   * - Corner
     - Late derate
     - Early derate
     - Clock to ``rd_out`` (typical 218 ps)
   * - slow
     - 1.5
     - 0.9
     - 327 ps late
   * - typical
     - 1.1
     - 0.9
     - 240 ps late
   * - fast
     - 1.1
     - 0.75
     - 164 ps early

The read path from a bank to the first lane stage therefore has about
1176 - 35 - 327 - 45 (OCV) - 30 (setup) = 740 ps at the slow corner for the
route from the macro pins, the source select and the decode. The SRAM
inputs ask for 50 ps of setup and of hold in the typical view, so hold
repair adds about five delay buffers to each of the 962 SRAM inputs (74 for
each macro). Figures that rest on the SRAM view are estimates.

Leaf word path
~~~~~~~~~~~~~~

Each lane's leaf word runs from the leaf registers in the north strip,
through the word select, down to the lane's first stage, which can stand
anywhere along the channel's 162 um. It starts at a flop, so it has the
register-to-register share of about 900 ps at the slow corner (see Timing
budget) for the word select, the route from the north strip, the source
select and the decode, against the 740 ps in which a bank's read data take
the same source select and decode. Like the column read data, the 256
leaf word nets are long routes into the lanes where the estimates drift
from extraction, and the flow's risk-net measure counts them with the leaf
bus.

Ports
~~~~~

Port delays are referenced to the mean clock arrival at the port registers,
so the insertion delay does not enter them. The inside share is the period
less the setup uncertainty and the outside delay. It covers the port
register's clock-to-output or setup, the wire to the pin and the OCV. Each
port group's registers are placed at its edge.

.. list-table::
   :header-rows: 1

   * - Group
     - Clock
     - Outside (each way)
     - Inside
     - Driver and load
   * - query stream
     - ``core_clk``
     - 470 ps
     - 671 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - descriptor read
     - ``core_clk``
     - 590 ps
     - 551 ps
     - ``BUFx4_ASAP7_75t_R``, 8 fF
   * - results
     - ``core_clk``
     - 410 ps
     - 731 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - register port
     - ``cfg_clk``
     - 4 ns
     - 5.97 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - every port in ``shift``
     - both at 10 ns
     - 2.5 ns
     - 7.47 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF

The reset inputs are bounded to one period of their own clock, so that an
assertion reaches both synchronizer stages and the gated valid and ready
outputs within a cycle.

IR budget
---------

The static drop is at most 2% of the supply on each rail, 14 mV at the
typical 0.7 V, with 1.5 mW taken for each active SRAM. The grid is sized
from the plan's power figure below. Sign-off's ir check measures the drop at
the workload's power with the specification's 1.5 mW for each SRAM,
whatever that power is (see Power at the workload).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - 13 SRAMs at 1.5 mW
     - 19.5 mW
   * - standard cells (the plan's estimate)
     - 25 mW
   * - total (the plan's figure)
     - 44.5 mW
   * - power density over the pinned core
     - 1.1 W/mm2
   * - current in each rail at 0.7 V
     - 64 mA
   * - pads on the pinned die
     - 15 VDD, 12 VSS
   * - current for each pad
     - about 4.2 mA on VDD, 5.3 mA on VSS

A VSS pad and the cells of its 50 x 50 um tile therefore allow about
14 mV / 5.3 mA = 2.6 ohm of effective grid resistance, which the strap
pitches on M5 to M9 are chosen to meet. The 2% covers the drop from the pads
to the cells. The drop in the chip's own bumps and package lies outside it.
At the workload's 78.78 mW, release 1.1's grid gave a drop of 1.46% on VDD
and 1.78% on VSS.

Power at the workload
~~~~~~~~~~~~~~~~~~~~~

The block's target is at most 55 mW at the workload (testbench run
``test=workload``) at the typical corner, as sign-off's power check gives it
with 1.5 mW for each SRAM. The 44.5 mW of the IR budget is the plan's
figure for sizing the grid and does not limit this power, because the drop
limit is checked at the workload's measured power. The record of each build
gives the power by group: the SRAM views' own energy, the SRAM basis of
1.5 mW each, the clock tree, the registers and the other logic.

An SRAM view charges its energy at every clock edge that reaches it, which
is why each SRAM is clocked through its own gate (see Centroid store).
Without those gates, release 1.1 drew 78.78 mW at the workload, of which
31.4 mW was the SRAM views' own energy. The saving rests on the activity of
the 13 gated clock nets, ``u_centroid_store.g_lane[L].g_bank[B].bank_clk``
and ``u_bucket_table.bank_clk``, which keep these names through synthesis.
The power check simulates the final netlist on the workload run, so these
nets carry the simulated activity and not that of the clock. The record of
each build gives their toggle rates next to the SRAM view energy.

Area budget
-----------

Areas take 0.36 um2 for a scan flop and about 0.09 um2 for any other cell.
All figures are estimates until the trial synthesis.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um2)
     - Region
   * - distance lanes (4)
     - 32,000
     - 4,300
     - 4,040
     - lane channels
   * - query buffer, input register and skid
     - 2,000
     - 1,290
     - 530
     - west band
   * - branch heap
     - 5,800
     - 1,310
     - 880
     - east band
   * - k-best list
     - 3,700
     - 900
     - 580
     - east band
   * - walker and leaf fetch, R and AR registers and skids
     - 3,200
     - 1,210
     - 620
     - east band, north strip
   * - result stream and skid
     - 1,250
     - 260
     - 180
     - east band
   * - register port and load path
     - 1,000
     - 450
     - 210
     - west band
   * - total of the units
     - 48,950
     - 9,720
     - 7,030
     -
   * - planned cells (51,000, of which 9,900 flops)
     - 51,000
     - 9,900
     - 7,260
     -
   * - 13 SRAMs
     -
     -
     - 9,130
     - columns, bucket table in the east band
   * - core at 53%
     -
     -
     - 31,100
     - 216 x 144 um

After placement, hold repair adds about five delay buffers to each of the 962
SRAM inputs, and an allowance of one buffer for every four scan flops is held
for the scan paths. These 7,300 cells of about 0.06 um2 (440 um2) come on top
of the synthesized count and raise the utilization by about 1.4 points.

The lanes came out larger than this estimate. Run 13's databases give the
areas below, each unit counted as its registers, found by name, and every
cell whose fanout reaches only that unit's registers. Cells that feed more
than one unit, among them the SRAM hold buffers and the port buffers, are
counted as shared. The synthesized figures have plain flops, and the
placed ones scan flops and the placement's timing and hold repair.

.. list-table::
   :header-rows: 1

   * - Unit
     - Synthesized (um2)
     - Placed (um2)
     - Region
   * - each distance lane
     - 1,711 to 1,720
     - 1,835 to 1,862
     - its own lane channel
   * - four distance lanes
     - 6,861
     - 7,413
     -
   * - query buffer
     - 543
     - 651
     - west band
   * - register port and load path
     - 282
     - 335
     - west band
   * - branch heap
     - 1,308
     - 1,404
     - east band
   * - k-best list
     - 723
     - 785
     - east band
   * - tree walker
     - 250
     - 277
     - east band
   * - leaf fetch, R and AR registers
     - 415
     - 552
     - north strip, east band
   * - result stream
     - 115
     - 122
     - east band
   * - bucket table and bank wrappers, reset synchronizers
     - 41
     - 52
     -
   * - shared
     - 89
     - 438
     -
   * - total of the cells
     - 10,627
     - 12,030
     -

These figures are those of the RTL of releases 1.0 and 1.1, in which each
lane's leaf register (187 um2 placed) is counted with its lane. In this
design it belongs to the leaf fetch, and the centroid store's cells of each
lane are placed in that lane's channel. The run records give the areas of
the design as built.
