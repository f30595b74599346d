Gumiho-ANN integration notes
============================

The chip carries two instances of ``gumiho_ann``, one for each camera pair.
Each instance takes queries from its pair's feature extractor on the west
edge, reads leaf buckets from the descriptor memory through the fabric on
the north edge, sends its results to its matcher on the east edge and is
configured through its register port on the west edge. Its clock comes from
the chip's clock spine at the middle of the south edge.

The ports and registers are specified in the Gumiho-ANN interface document.
Figures that depend on the layout are estimates until the block is signed
off, and the run that gave each is named.

Placement
---------

The outline is pinned since commit 17d6a4e: a die of 247.104 x 166.320 um
(41,098 um2), run 10's, within the 44,566 um2 fixed at RTL freeze, with the
3:2 ratio (1.4987). Run 12 was built in it at 53.08% of the core at the
synthesized count. Earlier outlines followed the synthesized area: run 08's
was 249.264 x 168.480 um, and runs 06 and 07 had 257.904 x 172.800 um. The
committed LEF (views/gumiho_ann.lef) gives it. The core lies
2.16 um inside the die on all sides. Both instances are placed unrotated
(R0), so that each pin edge faces its partner and the clock pin faces the
spine.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Partner
     - Layers
     - Position in the committed abstract (run 20; the same as run 17's)
   * - west
     - ``s_query_*``
     - feature extractor
     - M4
     - y 72.9 to 85.4 um
   * - west
     - ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - configuration bus
     - M4
     - y 51.2 to 58.9 um
   * - north
     - ``m_axi_rdata``
     - fabric to the descriptor memory
     - M5 and M7, alternately
     - x 42.1 to 204.9 um, over the four bank columns
   * - north
     - other ``m_axi_*``
     - fabric to the descriptor memory
     - M5
     - x 207.1 to 211.4 um, ``m_axi_rlast`` at 227.1 um
   * - east
     - ``m_result_*``
     - matcher
     - M4
     - y 81.0 to 93.5 um
   * - south
     - ``core_clk``
     - clock spine
     - M5
     - x 123.56 um, the middle of the edge
   * - south
     - ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[8:0]``,
       ``scan_out[8:0]``
     - reset and test control
     - M5
     - x 12.1 to 230.3 um

The exact pin shapes are in the LEF. Within its range each group's pins
stand 0.096 um apart (every second M4 track), and the ``m_axi_rdata`` pins
about 0.29 um apart, alternately on M5 and M7. With the platform's track
offsets, all pins lie on the chip's tracks when the instance's origin is
a multiple of 0.192 um in x and of 0.048 um in y.

The abstract declares no symmetry, and no mirrored or rotated copy is
supported. Mirrored about the vertical axis (MY), a copy would face its
query stream and register port east and its results west, against the data
flow, although its clock pin would stay at the middle of the south edge. Its
M5 pins would need an x offset of 0.024 um (modulo 0.048 um) to reach the
chip's M5 tracks and its M7 pins one of 0.048 um (modulo 0.064 um) to reach
the M7 tracks, and no offset does both. The bump pattern and the drop
analysis below hold for R0 only. Mirrored about the horizontal axis, a copy
would put the clock pin on the north edge and the descriptor read port on
the south.

The chip's bumps over each instance must stand at the positions given under
Power, counted from that instance's origin. With one regular bump array over
the chip, the two origins differ by a multiple of 50 um in each direction,
to within the fraction of a micron that puts the pins on track. Side by
side, origins 250 um apart leave 2.9 um between the instances, too little
for the chip's wires to the results on one and the query and register pins
on the other, so the closest usable placement is 300 um apart, with 52.9 um
between them. One above the other, origins 200 um apart leave 33.7 um.

Keep-out
--------

The abstract obstructs M1 to M7 over the whole outline. Over the block, M8
and M9 carry only its supply straps, which are its VDD and VSS pins. The
chip therefore routes no signal across an instance and lays no strap over
it, and its bumps meet the block's M9 straps directly.

The block keeps its rows, cells and supply straps inside its core, 2.16 um
from the outline, so it needs no placement halo. The chip's cells may stand
against the outline. Its wires to the pins come in on the pins' layers
from outside the outline.

Clocks
------

``core_clk`` (850 MHz, 1176 ps) enters at the middle of the south edge, where
the chip's clock spine must reach it. The specification limits the insertion
delay to 350 ps to every flop and SRAM clock pin, and the skew to 80 ps. The
extractor and the matcher are balanced to the same insertion delay. The
port delays of the block are referenced to the mean clock arrival at its
registers, so they hold at the chip when its partners meet them against
their own registers.

``cfg_clk`` (100 MHz) is asynchronous to ``core_clk``, and the chip times the
two as unrelated clocks. Its only logic in the block is the requester side of
the register bridge, which contains the crossing.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The ``core_clk`` insertion delay is counted from the pin to every register
and SRAM clock pin. The Liberty models carry it as the clock tree path of
``core_clk``. Run 20 (release 1.2), extracted, gave these figures (ps),
within the specification's 350 ps and 80 ps at both corners. The latest pin
at both corners is lane 0 bank 0's SRAM clock pin
(``u_centroid_store.g_lane[0].g_bank[0].u_bank.u_macro/clk``), behind its
clock gate and the buffer that the ECO put before the gate.

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest
     - Median
     - Latest
     - Skew
   * - slow
     - 268.1
     - 292.4
     - 325.5
     - 57.4
   * - fast
     - 173.2
     - 188.8
     - 206.3
     - 33.1

The slow model carries 310.5 ps at ``core_clk`` and the fast model
197.1 ps, which with the late derate of 1.05 agree with the clock tree
check within 0.7 ps.

The typical corner is given by the typical model only.

Port budgets
------------

Each budget is the time outside the block, each way, against the mean clock
arrival at the block's registers. The minimum outside delay is 0 on all
ports. An input may change at that clock edge but not before it, and an
output changes no earlier than the edge, which serves a partner register
that needs no hold time beyond it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay (each way)
     - Driver and load assumed
   * - ``s_query_*``
     - ``core_clk``
     - 470 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``m_axi_*``
     - ``core_clk``
     - 590 ps
     - ``BUFx4_ASAP7_75t_R``, 8 fF
   * - ``m_result_*``
     - ``core_clk``
     - 410 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``reg_*``
     - ``cfg_clk``
     - 4 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in ``func``
     - ``core_clk``
     - 100 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - ``scan_in[8]``, ``scan_out[8]`` in ``func``
     - ``cfg_clk``
     - 5 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - every port in ``shift``
     - both clocks at 10 ns
     - 2.5 ns
     - ``BUFx2_ASAP7_75t_R``, 4 fF (8 fF on the ``m_axi_`` outputs)

In ``func`` the scan ports carry nothing, and ``scan_en`` and ``scan_mode``
are held at 0. The resets are asynchronous inputs. An assertion must reach
the synchronizers and the gated valid and ready outputs within one period
of the reset's clock (1176 ps for ``core_rst_n``, 10 ns for
``cfg_rst_n``), and the release has no hold requirement, because the
synchronizers retime it. The constraints of both modes are handed off (see
Hand-off views).

Resets
------

Both resets are active low and may be asserted at any time, independently of
each other and of any transfer. Each is synchronized inside the block and
released on the second edge of its own clock after it rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Shared with
   * - ``core_rst_n``
     - 32 ``core_clk`` cycles (37.6 ns)
     - the extractor's query stream master, the matcher's result stream
       slave and the fabric's read port for this instance
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles (40 ns)
     - no partner required

At power-up, ``cfg_rst_n`` must be low before ``core_rst_n`` is released.
Until the ``cfg_clk`` side has been reset, its request level is unknown, and
the core could perform a random register access. Both clocks must run while
the resets are low, since their minimum lengths are counted in cycles. At
other times either clock may stop, and the block continues when it runs
again.

The stream and AXI partners are reset together with the core, as AXI
requires. A burst in progress is not completed, and the fabric must return
nothing for it after the reset.

A core reset sets the registers to their reset values (ENABLE 0, BUDGET 512,
DESC_BASE 0) and keeps the table contents. An access pending at a core reset
is performed after it (interface document, section Resets), so a pending
write of CTRL can enable queries, with BUDGET 512 and DESC_BASE 0, before
software writes them again. A table load that meets a core reset is repeated
from its first word, because a repeated load access can store its data in
word 0. After a ``cfg_clk`` reset during a table load, software writes
LOAD_SELECT again and repeats the interrupted word.

Register port
-------------

The configuration bus drives the port as a four-phase handshake on
``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Step
     - Timing
   * - request
     - ``reg_req`` rises with ``reg_we``, ``reg_addr`` and ``reg_wdata``, which
       stay stable until ``reg_ack`` has been seen
   * - acknowledge
     - ``reg_ack`` is high for one cycle, from the third ``cfg_clk`` edge
       after the one that samples the request. A table read-back (a read of
       LOAD_DATA_LOW) can take one cycle more.
   * - read data
     - ``reg_rdata`` is valid in the cycle of ``reg_ack`` and 0 otherwise,
       except that a ``cfg_clk`` reset clears it only at its first
       ``cfg_clk`` edge
   * - release
     - ``reg_req`` falls after ``reg_ack``
   * - next access
     - starts once ``reg_req`` has been seen low, and about 2 cycles later
       inside the block while the acknowledge returns low

A master that raises the next request at once completes an access in about 6
``cfg_clk`` cycles.

Loading the tables
~~~~~~~~~~~~~~~~~~

The tables are loaded after both resets, while CTRL.ENABLE is 0 (its reset
value) and STATUS.BUSY is 0. Offsets, fields and the word layout are those
of the interface document, section Registers.

1. Write LOAD_SELECT with TARGET 0 (centroid store) and INDEX 0.
2. For each centroid store word in order, write LOAD_DATA_LOW with bits
   31:0 and then LOAD_DATA_HIGH with bits 63:32. The second write stores the
   word and advances INDEX. Word ``8s + w`` holds dimensions ``8w`` to
   ``8w + 7`` of slot ``s = 16 * group + member``, and the tree uses groups
   0 to 16, words 0 to 2175.
3. Write LOAD_SELECT with TARGET 1 (bucket table) and INDEX 0, and load the
   256 bucket entries the same way (first descriptor index in bits 23:0,
   count in bits 39:24).
4. To check a table, write LOAD_SELECT again and read LOAD_DATA_LOW and then
   LOAD_DATA_HIGH for each word. The second read advances INDEX.
5. Read STATUS. LOAD_ERR must be 0. A set bit means that an access was
   refused, and it is cleared by writing 1.
6. Write BUDGET and DESC_BASE (64-byte aligned), then write CTRL with ENABLE
   set.

The two tables take 4,866 writes, about 0.3 ms at 6 ``cfg_clk`` cycles an
access (estimate). A load access made while ENABLE or BUSY is 1 is
acknowledged, does nothing and sets LOAD_ERR. BUDGET and DESC_BASE written
during a search take effect from the next query.

Descriptor read port
--------------------

The port is an AXI4 read master with the AR and R channels only. The fields
that the block does not drive are constants that the chip ties off.

.. list-table::
   :header-rows: 1

   * - Field
     - Tie-off
   * - ``ARSIZE``
     - 3'b110 (64 bytes)
   * - ``ARBURST``
     - 2'b01 (INCR)
   * - ``ARID``
     - 0
   * - ``ARLOCK``
     - 0 (normal access)
   * - ``ARCACHE``
     - the chip's value for normal memory without side effects (for example
       4'b0011, normal non-cacheable bufferable)
   * - ``ARPROT``
     - the chip's value for the descriptor region (for example 3'b000,
       unprivileged secure data)
   * - ``ARQOS``, ``ARREGION``
     - 0

The port has no RID, so the fabric returns the bursts in the order issued, as
AXI4 requires for one ID. A burst has at most 16 beats of 64 bytes and never
crosses a 4 KB boundary. The fabric's write channels are tied off for this
master (AWVALID and WVALID low, BREADY high).

During a bucket scan the block takes one beat every 2 ``core_clk`` cycles
(27.2 GB/s). In the workload of the specification the average is about
23.7 GB/s for each instance. The throughput bound of 1,176 cycles per query
assumes that the first beat of a burst returns 8 cycles after its address.
Each further cycle of latency costs about one cycle per query, so the bound
holds up to about 20 cycles.

Result entries
--------------

Release 1.3 gives each result entry the query's read error in bit 62, so an
entry is {valid, read error, 6 zero bits, ID[23:0], distance[31:0]} from bit
63 down, and bits 62 and 126 of every beat carry it. It is 1 in every entry
of a query's packet, filled or not, when at least one descriptor beat of that
query returned ``RRESP`` other than OKAY, and holds from the first beat to the
last handshake, so the matcher can judge each packet alone. In release 1.2
both bits are 0. ``STATUS.READ_ERR`` is unchanged and independent of the bit.
Release 1.3 is an ECO on release 1.2's layout: the outline, the pins and
their order, the LEF and the clock tree are release 1.2's, and only the
timing models (``views/eco``) and the netlist change.

Release 1.4 reads descriptor ``k`` of a bucket from ``DESC_BASE + 64k``
modulo 2^32 for every ``k`` up to 2^24 + 65534, as the interface document
gives in section Search, Tree layout; releases 1.0 to 1.3 read indices from
2^24 on at ``DESC_BASE + 64 (k mod 2^24)``. The ports and the result format
are release 1.3's. Release 1.4 is an ECO on release 1.3's layout, with the
same outline, pins, LEF and clock tree; its timing models are in
``views/index``.

Power
-----

The supply nets are VDD and VSS, at 0.7 V typical. The grid runs up to
straps on M8 and M9, both 1.6 um wide at a pitch of 10.8 um, and is fed by
the chip's bumps directly above the block. The bump model, from which the
block's drop is analysed, has 16 um square pads on a 50 um pitch for each
rail, centred as below from the block's origin.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres (um)
     - Pads
   * - VDD
     - x = 25, 75, 125, 175, 225 and y = 25, 75, 125
     - 15
   * - VSS
     - x = 50, 100, 150, 200 and y = 50, 100, 150
     - 12

Each pad lands on at least one M9 strap of its rail, which runs north and
south. The M9 straps of VDD are centred at x = 7.36 + 10.8k um and those of
VSS at x = 4.16 + 10.8k um. The model's next column of VSS pads, at
x = 250 um, lies beyond the east edge of the 247.104 um outline and feeds
nothing in the block. The M8 straps, east and west, are pins of the abstract as
well, for a chip grid that meets them there.

The block's static drop from these pads to its cells is at most 2% of the
supply on each rail (14 mV at 0.7 V), at the power of the specification's
workload. The drop in the chip's bumps, package and grid is budgeted
outside that 2%, and the two add, so the chip's budget for each instance's
supply must leave the block its 2%.

Current by rail
~~~~~~~~~~~~~~~

The plan estimated 45 mW at the workload, 19.5 mW of it in the 13 SRAMs at
1.5 mW each. Run 07 drew 90.3 mW at the typical corner over the workload's
search, 50.9 mW of it in the SRAMs, with 1.5 mW added to each SRAM's own
Liberty power. The sign-off limits take the same basis: 1.5 mW for each
SRAM on top of its view's own power.

On that basis run 20's layout (release 1.2) draws 49.27 mW at the typical
corner over the workload's search, 21.96 mW of it in the SRAMs, which is
70 mA in each rail at 0.7 V. Each SRAM's clock gate opens only for its
bank's accesses, so the views' own power falls from release 1.1's 31.44 mW
to 2.46 mW, and the 19.50 mW of the 1.5 mW basis stays. Sign-off's drop
check gives a worst static drop of 7.62 mV (1.09%) on VDD, at a
``core_clk`` tree buffer (x 185.4 um, y 112.6 um), and 7.76 mV (1.11%) on
VSS, at another (x 38.9 um, y 90.7 um), with the bump sources above
(runs/20_signoff.rst). Release 1.1 drew 78.78 mW, with 1.46% and 1.78%. The chip's drop comes on top of it.

Scan
----

Scan is full. The chains are stitched by location after placement through
the flops' ``QN`` outputs, so the data at ``scan_out`` is inverted once for
each flop of the chain. No chain ends on a synchronizer's first stage, and
each chain is clocked by one clock only, so none needs a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops (run 20)
     - Data at ``scan_out``
     - ``scan_in`` and ``scan_out`` pins
   * - 0
     - ``core_clk``
     - 1,417
     - inverted
     - one pair on the south edge at the centre of each eighth of the core
       width, chain 0 in the west
   * - 1 to 7
     - ``core_clk``
     - 1,418
     - as shifted in
     - as above
   * - 8
     - ``cfg_clk``
     - 84
     - as shifted in
     - south edge, 10 um from the west core edge

The eight ``core_clk`` chains hold equal shares of the 11,343 ``core_clk``
flops of release 1.2's RTL in strips from west to east, so their lengths
follow from the RTL, while the flops on each chain follow the placement.
Release 1.3's ECO adds the read error register to chain 7, and chains 7 to
1 each pass one flop to their western neighbour, so every ``core_clk`` chain
then has 1,418 flops, chain 0's data at ``scan_out[0]`` is as shifted in, and
the ``core_clk`` flops number 11,344.
Release 1.4's ECO adds the next descriptor index's bit 24 to chain 5, after
``u_tree_walker.search_base_q[10]``, so chain 5 has 1,419 flops and its
data at ``scan_out[5]`` is inverted, the other seven ``core_clk`` chains keep
1,418, and the ``core_clk`` flops number 11,345.
The test patterns are made from the hand-off netlist.

The chip's test controller drives ``scan_mode`` and ``scan_en`` to 1 in
shift and holds both at 0 in functional mode. With ``scan_mode`` at 1 the
reset synchronizers pass the reset pins straight through, so the tester
controls both resets, and it holds them high while the chains shift. All
clock gates are open while ``scan_en`` is 1, the SRAMs' included.

Shift and capture leave both tables and the read data of every SRAM
undefined. Before the block is used in functional mode again, the test
controller asserts both resets in the order of power-up (``cfg_rst_n`` low
before ``core_rst_n`` is released), and software loads both tables again.

Both clocks run at 100 MHz (10 ns) in shift, and the tester must drive
them in phase. The shift constraints give them the same waveform and time
setup and hold on every path between them: ``scan_en``, timed on
``core_clk``, also reaches the ``cfg_clk`` chain, and in the capture cycles
the register bridge's crossings launch and capture on one edge of both
clocks. The flow repairs hold on those paths for this reason, although the
clocks are asynchronous in functional mode. All ports, ``scan_en`` included, have 2.5 ns
outside the block each way, so ``scan_en`` can change from one cycle to the
next and reaches all scan flops and clock gates within the shift period.
The shift constraints leave ``scan_en`` free, so they time the capture
cycles at 100 MHz as well, with ``scan_mode`` at 1. ``make scan_flush``
shifts a pattern through all nine chains in simulation at 10 ns and checks
it at each ``scan_out``, and ``make signoff`` runs it on the final
database.

Hand-off views
--------------

``make handoff`` builds the views from the final database into
``build/handoff/`` and checks them. It needs ``make final`` and the clock
tree check (``make clock_tree``) on the final database first.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Built by
   * - ``gumiho_ann.gds``
     - the layout
     - a copy of ``6_final.gds``
   * - ``gumiho_ann.lef``
     - the abstract: size, signal pins, M1 to M7 obstructed over the whole
       outline, VDD and VSS pins on the M8 and M9 straps
     - ``scripts/write_views.tcl`` (``write_abstract_lef``, with each M8
       strap made a pin in that session)
   * - ``gumiho_ann.v``
     - the netlist with the scan chains, without fill, tap and end-cap cells
     - ``scripts/write_views.tcl`` (``write_verilog``)
   * - ``gumiho_ann.spef``
     - the extracted parasitics, which serve all corners because the kit
       has one set of extraction rules
     - a copy of ``6_final.spef``
   * - ``gumiho_ann.func.*.sdc``, ``gumiho_ann.shift.*.sdc``
     - the constraints of each mode at the slow, typical and fast corners,
       with each budget's reference register and the corner's SRAM derates
       written out
     - ``scripts/write_constraints.tcl``, one session a mode and corner
   * - ``gumiho_ann_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the timing model of the ports and the clock tree path at each corner
     - ``scripts/write_timing_model.tcl`` (``write_timing_model``), one
       session a corner, from constraints without the clock ports' driving
       cells

The checks compare the LEF's size, pins and layers with the database and the
GDS, each model's port arcs with the block's timing at that corner
(within 1% or 2 ps), and each model's ``core_clk`` insertion with the clock
tree check at the slow and fast corners. ``make handoff`` ends with HANDOFF
PASS or HANDOFF FAIL. The LEF and the three models are kept in ``views/``
(``make update-views``), and sign-off compares them with a fresh build.

Timing through an SRAM rests on the typical-only SRAM view with its corner
derates, so the Liberty models are estimates on those arcs.
