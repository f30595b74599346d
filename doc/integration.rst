Gumiho-ANN integration notes
============================

The chip carries two instances of ``gumiho_ann``, one for each camera pair.
Each instance takes queries from its pair's feature extractor on the west
edge, reads leaf buckets from the descriptor memory through the fabric on
the north edge, sends its results to its matcher on the east edge and is
configured through its register port on the west edge.

The ports and registers are specified in the Gumiho-ANN interface document.
The figures below that depend on the layout are estimates until the block is
signed off.

Placement
---------

The core was 255.74 x 170.64 um in the first placement, larger than the
plan's 216 x 144 um because the synthesized area is larger. The outline is
fixed at RTL freeze, which has not been declared. Both instances are placed unrotated (R0),
because the pin sides face the partners and the clock pin faces the chip's
clock spine. The block uses M1 to M7 for signals and M8 and M9 for power, so
the chip routes no signals over it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Partner
   * - west
     - ``s_query_*``, ``reg_*``, ``cfg_clk``, ``cfg_rst_n``
     - feature extractor, configuration bus
   * - north
     - ``m_axi_*``
     - fabric to the descriptor memory
   * - east
     - ``m_result_*``
     - matcher
   * - south
     - ``core_clk`` (middle of the edge), ``core_rst_n``, ``scan_en``,
       ``scan_mode``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - clock spine, reset and test control

Clocks
------

``core_clk`` (850 MHz, 1176 ps) enters at the middle of the south edge, where
the chip's clock spine must reach it. Inside the block the insertion delay is
at most 350 ps to every flop and SRAM clock pin, and the skew at most 80 ps.
The extractor and the matcher are balanced to the same insertion delay. The
port delays of the block are referenced to the mean clock arrival at its
port registers, so they hold at the chip when its partners meet them against
their own registers.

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

``cfg_clk`` (100 MHz) is asynchronous to ``core_clk``, and the chip times the
two as unrelated clocks. Its only logic in the block is the requester side of
the register bridge, which contains the crossing.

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

The stream and AXI partners are reset together with the core, as AXI
requires. A burst in progress is not completed, and the fabric must return
nothing for it after the reset.

A core reset sets the registers to their reset values (ENABLE 0, BUDGET 512,
DESC_BASE 0) and keeps the table contents. Software enables queries again
after it. A table load that meets a core reset is repeated from its first
word, because a repeated load access can store its data in word 0. After a
``cfg_clk`` reset during a table load, software writes LOAD_SELECT again and
repeats the interrupted word.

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
     - ``reg_ack`` is high for one cycle, about 3 ``cfg_clk`` and 3
       ``core_clk`` cycles after the request is sampled
   * - read data
     - ``reg_rdata`` is valid in the cycle of ``reg_ack`` and 0 otherwise
   * - release
     - ``reg_req`` falls after ``reg_ack``
   * - next access
     - starts once ``reg_req`` has been seen low, and about 2 cycles later
       inside the block while the acknowledge returns low

A master that raises the next request at once completes an access in about 6
``cfg_clk`` cycles, so loading the full tree (about 4,900 accesses) takes
about 0.3 ms (estimate). Loads are accepted only while CTRL.ENABLE is 0 and
STATUS.BUSY is 0.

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
Each further cycle of latency costs 2 cycles per query.

Power
-----

The supply nets are VDD and VSS. The plan estimated 45 mW at the
specification's workload (19.5 mW in 13 SRAMs at 1.5 mW and about 25 mW of
logic). The routed block of run 07 drew 90.3 mW at the typical corner over
the workload's search, 50.9 mW of it in the SRAMs and 11.5 mW in the clock,
with the SRAMs' Liberty power counted besides the 1.5 mW each. Its grid runs
up to straps on M8 and M9 and is designed for the chip's bumps directly above
it, modelled as 16 um pads on a 50 um pitch for each rail (15 for each rail
over the block). The block's static
drop of at most 2% for each rail is counted from those pads. The chip must
place its bumps over each instance at that pitch, and the drop in its own
bumps and package is budgeted separately.

Scan
----

The chip's test controller drives ``scan_en`` and ``scan_mode`` to 1 in
shift mode and to 0 in functional mode, and runs both clocks at 100 MHz in
shift. ``scan_in[7:0]`` and ``scan_out[7:0]`` are the eight ``core_clk``
chains and ``scan_in[8]`` and ``scan_out[8]`` the ``cfg_clk`` chain. With
``scan_mode`` at 1 the resets reach the logic directly from their pins.

Hand-off views
--------------

The Makefile will build the hand-off views from the signed-off layout. None
of them has been built yet.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the layout of the block
   * - LEF
     - the abstract: outline, pins, obstructions and supply pins
   * - Liberty
     - the timing model of the ports at the slow, typical and fast corners
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of the ``func`` and ``shift`` modes

Timing through an SRAM rests on the typical-only SRAM view with its corner
derates, so the Liberty view is an estimate on those arcs.
