Gumiho-ANN flow notes
=====================

``gumiho_ann`` is built by OpenROAD-flow-scripts (ORFS) at ``$FLOW_HOME`` on
its asap7 platform. The Makefile calls ORFS one stage at a time, with the
design's settings in ``flow/config.mk`` and ``flow/layout.mk`` and a few more
on ORFS's command line. The project's part lies in a technology set-up
script, which narrows the platform's cell and layer lists, and in hook
scripts that ORFS sources at fixed points of its stages. The results are
written under ``build/flow/results/asap7/gumiho_ann/lanes4``, and the stage
stamps under ``build/flow/stamps/lanes4``. ``NUM_CORES`` sets the thread
count (8 by default).

Technology set-up
-----------------

``flow/platform_setup.tcl`` runs in ``tclsh`` before any stage and writes
``build/platform/platform.mk`` and ``build/platform/set_rc.tcl``. It reads the
cell names from the kit's slow-corner Liberty files of the LVT, RVT and SLVT
libraries (606 names), the routing layers from the kit's technology LEF, and
the per-layer R and C from ``flow/layer_rc.tcl``. Apart from four fixed
patterns, the lists hold only names found in the installed kit, and the
script stops when it reads fewer than 500 cells or an unexpected layer
stack. The Makefile writes the set-up again when the script or
``flow/layer_rc.tcl`` changes.

The lists only remove cells and layers from what the platform offers. The
counts below are those of ``tclsh flow/platform_setup.tcl`` on the
installed kit.

.. list-table::
   :header-rows: 1

   * - List
     - Content
     - Count
     - Read by
   * - ``DATA_DONT_USE``
     - the smallest drive of each function that has several drives (39
       patterns, from ``AND2x2`` and ``BUFx2`` to ``NAND2xp33`` and
       ``XOR2xp5``), the delay cells ``HB*``, the scan flops ``SDF*``, the
       clock gates ``ICG*`` and ``DFFHQx4``
     - 43 patterns
     - every stage, as ``DONT_USE_CELLS``
   * - ``HOLD_CELLS``
     - ``HB1xp67`` to ``HB4xp67`` in each of the three Vt flavours
     - 12 cells
     - the tree stage's post hook and the ECO stage, for hold repair
   * - ``CLOCK_BUFFERS``
     - LVT buffers, ``BUFx2`` to ``BUFx24``
     - 12 cells
     - the clock tree builder (``BUFx4`` and larger)
   * - ``CLOCK_INVERTERS``
     - LVT ``INV`` and ``CKINVDC`` cells
     - 21 cells
     - no stage
   * - ``CLOCK_GATES``
     - LVT ``ICG`` cells
     - 10 cells
     - no stage
   * - ``SIGNAL_LAYERS``
     - M1 to M7
     - 7 layers
     - the floorplan check
   * - ``SUPPLY_LAYERS``
     - M8 and M9
     - 2 layers
     - no stage

Data paths lose only the smallest drive of each function. The platform's
own list bars every drive below x1 and the x1p5 drives (``*xp*``,
``*x1p*``), which takes 35 functions out of use altogether, among them
``NAND4``, ``NOR4``, ``OAI211``, ``MAJI`` and ``HA``. Tie cells, flops and
latches keep all their drives, against the specification's technology
set-up, which bars the smallest drive on every data path. Synthesis
therefore maps every flop to ``DFFHQNx1``, and the scan swap makes each an
``SDFHx1``. This miss stands in ``signoff/pending`` (``flop_drive``) with
its figure, since the released layouts are ECOs on release 1.2's frozen
database. The delay cells stay out of data paths and
are freed only for hold repair. The scan flops and clock gates are placed
by the scan swap and the clock gate wrapper, and the bar keeps repair from
adding or resizing any, so every flop keeps the drive and flavour that it
has at the scan swap. ``DFFHQx4`` is barred because it has no scan twin, and
the scan swap stops if one is left. Synthesis alone also bars the SLVT
cell (``*_ASAP7_75t_SL``), so that SLVT enters only where timing repair
swaps it in. The lists go to ORFS on its command line, because the
platform's ``DONT_USE_CELLS`` would override a value set in the design's
configuration.

Clock nets take only LVT cells. The tree builder is given ``BUFx4`` and the
larger LVT buffers, with ``BUFx24`` at the root. The tree stage's pre hook
adds a ``BUFx16f`` root buffer at each clock pin and sets the register clock
gates to ``ICGx5`` and the SRAM gates to ``ICGx8DC``, and its post hook feeds
each SRAM gate from a register leaf's feed net. The inverter,
gate and supply layer lists are written but read by no stage.

``set_rc.tcl`` is ``flow/layer_rc.tcl`` (or the platform's ``setRC.tcl``
when that file is missing) with resistances for M8 and M9 added from the
kit's extraction rules (8.45 and 8.89 ohm/um). The platform gives those
layers none, and the flow's drop analysis then stops (PSM-0021). ORFS reads
the file as ``LAYER_PARASITICS_FILE`` in all stages.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - ORFS steps
     - Hooks
     - Result
   * - ``make synth``
     - ``1_1`` to ``1_synth``
     - 
     - ``1_synth.odb``
   * - ``make floorplan``
     - ``2_1`` to ``2_4``
     - ``outline.tcl``, ``floorplan.tcl``, ``scan_swap.tcl``, ``pdn.tcl``
     - ``2_floorplan.odb``
   * - ``make place``
     - ``3_1`` to ``3_6``
     - ``place_checks.tcl``, ``scan_stitch.tcl``, ``place_repair.tcl``
     - ``3_place.odb``
   * - ``make cts``
     - ``4_1``
     - ``clock_tree.tcl`` with ``clock_gate_split.tcl``,
       ``clock_tree_repair.tcl``
     - ``4_cts.odb``
   * - ``make global-route``
     - ``5_1``
     - ``global_route.tcl``
     - ``5_1_grt.odb``
   * - ``make route``
     - ``5_2``, ``5_3``
     - 
     - ``5_route.odb``, kept as ``5_3_routed.odb``
   * - ``make eco``
     - ``eco.tcl`` as an ORFS run script
     - 
     - ``5_route.odb``
   * - ``make final``
     - ``6_1`` to ``6_report``, GDS
     - 
     - ``6_final.odb``, ``.v``, ``.spef``, ``.gds``

``make ci-place`` stops after global placement and runs the floorplan and
scan check on that database, as CI does.

Constraints
~~~~~~~~~~~

All stages time ``constraints/gumiho_ann.flow.sdc``. It sources the
functional constraints with the shift enable left free, so that scan paths
get hold repair, and bounds ``scan_en`` to 5 ns, half the shift period, so
that repair buffers its fanout without treating it as a ``core_clk`` path.
It also sets the slew limits below sign-off's, 270 ps on data against the
Liberty 320 ps at SS and 70 ps on clock paths at SS for sign-off's 60 ps at
TT, so that repair keeps clear of them after extraction. Port budgets refer
to the mean clock arrival at the registers, which is known only once the
tree is built, so the tree stage's post hook reads the file again.

Synthesis
~~~~~~~~~

Yosys reads the RTL through ``read_slang`` with ``LANES`` as a top
parameter, and maps against the slow corner. The flops, tie, tap and fill
cells come in LVT, the first flavour named.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - ORFS or platform default
     - Reason
   * - ``SYNTH_HDL_FRONTEND``
     - ``slang``
     - Yosys's own reader
     - the RTL is SystemVerilog
   * - ``CORNER``
     - ``WC``
     - ``BC``
     - setup is signed off at the slow corner
   * - ``ASAP7_USE_VT``
     - ``LVT RVT SLVT``
     - ``RVT``
     - LVT first for the flops and clock cells, and SLVT loaded for repair.
       At three lanes the trial synthesis mapped 32.5% to SLVT, above the
       32% limit, hence the bar in synthesis
   * - ``ADDER_MAP_FILE``
     - empty
     - the platform's ``FAx1`` and ``HAxp5`` map
     - the kit has no fast full adder, and the lanes' carry-save trees map
       to ``XNOR2`` and ``MAJ`` gates
   * - ``SYNTH_ARGS``
     - ``-noabc``
     - none
     - Yosys's ``synth`` leaves the mapping to the flow's ABC step with
       the speed script (``ABC_AREA`` 0)
   * - ``ABC_CLOCK_PERIOD_IN_PS``
     - 1176
     - the SDC's period
     - the ``core_clk`` period. The speed script does not read it, and a
       tighter value (900) gave an identical netlist in run 04

Floorplan
~~~~~~~~~

``flow/outline.tcl`` (``PRE_FLOORPLAN_TCL``) sets ``CORE_AREA`` and
``DIE_AREA`` to the pinned outline, a core of 242.784 x 162.000 um and a die
of 247.104 x 166.320 um (41,098 um2), run 10's, whose views the chip places.
The height is a whole multiple of 2.16 um (eight rows) and the width of
0.432 um (eight sites, nine M5 tracks). The script still sizes a core from
the synthesized area, with each plain flop counted at the area of its scan
twin and a tap every 25 um of row plus the end caps, at
``CORE_UTILIZATION_TARGET`` (53%, a variable of this flow) and 3:2, and
prints the utilization at which the pinned core stands for that area. It
stops the flow when that is more than one point over the target. Until
commit 17d6a4e the outline followed the synthesized area, and so moved with
each synthesis: 257.904 x 172.800 um for the frozen RTL, 249.264 x 168.480 um
in run 08. It clears ``CORE_UTILIZATION``.

ORFS sources ``flow/floorplan.tcl`` as ``FOOTPRINT_TCL`` once the rows are
made. It places the 13 SRAMs as ``FIRM``: three banks a lane in one column,
2.16 um apart from the south edge up, each column facing its lane channel,
and the bucket table in the north-east corner with its pins facing west. It
then places the ``core_clk`` pin at the middle of the south edge, the reset,
scan enable and scan pins beside it along that edge, the 512
``m_axi_rdata`` pins over both lane blocks alternately on M5 and M7, and the
other pins in regions of their edges by ``place_pins``. ORFS's macro
placement (``2_2``) then finds all macros placed, and its IO placement
(``3_2``) copies the database unchanged.

ORFS repairs setup once after the footprint script, before any wire exists,
to ``SETUP_SLACK_MARGIN``. ``flow/scan_swap.tcl`` (``POST_FLOORPLAN_TCL``)
then rebuilds each ``DFFHQN`` flop as an ``SDFH`` flop of the same drive and
flavour under its own name (11,102 flops in run 07). Its ``SE`` pin takes
``scan_en``, and its ``SI`` pin takes the flop's ``D`` input until the chains
are stitched, so that no endpoint is left unconstrained. Tap cells follow
(``2_3``), with rows 2 um from each macro, and then ``flow/pdn.tcl``
(``2_4``).

The grid has M1 and M2 rails on the rows, straps on M5 (5.4 um pitch), M6
(5.4 um), M7 (10.8 um), and M8 and M9 (both 1.6 um wide at 10.8 um), and
its pins on M9. Each SRAM gets M5 straps across it to its M4 supply pins.
The M6 to M7 vias are set 0.34 um apart, because pdngen's default of 34 nm
breaks the deck's 45 nm, and the M8 to M9 vias at 0.114 um, because the
default arrays break the GDS wire rules.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - ORFS or platform default
     - Reason
   * - ``CORE_MARGIN``
     - 2.16 um
     - 1.0 um
     - eight rows, and a whole number of sites and M5 tracks, so the core
       stays on the row and track grids
   * - ``MACRO_ROWS_HALO_X``, ``_Y``
     - 2 um
     - 2 um (platform)
     - set here because the floorplan check and the channel rule (a channel
       at least 14 um or closed) depend on it
   * - ``PLACE_DENSITY``
     - 0.62
     - 0.60 (platform)
     - the target of global placement, for a block that starts at 52.9%
       utilization
   * - ``SETUP_SLACK_MARGIN``
     - 120 ps
     - 0
     - read by the floorplan repair and the tree stage. ORFS drops it at
       placement, and the global route hook lowers it
   * - ``HOLD_SLACK_MARGIN``
     - 20 ps
     - 0
     - read by the tree stage and global route

Placement
~~~~~~~~~

``flow/place_checks.tcl`` (``PRE_GLOBAL_PLACE_TCL``) stops the flow when the
constraints leave an endpoint, input or output unconstrained or a clock
missing, when a macro is not fixed inside the core or overlaps another, or
when a supply pin is unconnected. Global placement (``3_3``) follows.

``make place LANE_FENCES=all`` is a trial, not part of the flow. It swaps
the two hooks of global placement for ``flow/lane_fences.tcl``, which runs
the checks and then holds each lane's registers and lane-only cells in an
exclusive region over its channel, and ``flow/lane_fences_release.tcl``,
which removes the regions, places the block again without them when
``LANE_FENCE_RELEASE`` is 1, and stitches the chains. ``datapath`` leaves
the leaf register and its word select out of the regions.
``LANE_FENCE_READBACK=1`` adds to each lane the loads of its banks' outputs
that take nothing from another lane, the first cells of the table
read-back among them. ``central`` does the same and also holds the table
read-back registers of ``u_registers``, with the cells that feed only them,
in a box of 16 by 40 um in the middle of the central channel. ``sink`` holds
that box without joining the first read-back cells to the lanes. The trials
and their cost are in the record of the lane channels.

``flow/scan_stitch.tcl`` (``POST_GLOBAL_PLACE_TCL``) stitches the chains on
the globally placed cells. It sorts the scan flops by the clock port that
reaches them through buffers and gates, cuts the ``core_clk`` flops into
eight strips of equal count from west to east, and orders each strip up its
west half and down its east half in bands of eight rows. The ``cfg_clk``
flops form the ninth chain. A flop that takes data from the other clock
within four gates is moved off the end of its chain, so that no chain ends
on a synchronizer's first stage. Each chain runs through the flops' ``QN``
outputs and has a ``BUFx4`` at its ``scan_in`` and ``scan_out`` pins.

At its end it sources ``flow/port_buffers.tcl``, which moves each output
port's buffer that stands more than 10 um from its pin next to the pin,
inside the core, for detailed placement to legalize. A block's timing model
gives an output the clock to output of its driver at the port's load, and
not the wire from that driver to the edge pin. In run 10 the buffer of
``s_query_tready`` stood 152 um from its pin and that of ``m_axi_arvalid``
49 um, and the models gave those outputs up to 19.6 and 7.6 ps earlier than
the layout. On run 10's global placement the script moves 51 buffers, the
farthest 150 um.

Resizing (``3_4``) and detailed placement (``3_5``) follow as in ORFS. The
repair step after detailed placement (``3_6``), which ORFS's place target
leaves out, is run with ``flow/place_repair.tcl`` as its pre hook and
``TNS_END_PERCENT`` 10. The hook estimates parasitics and repairs setup to
+130 ps, 10 ps over the specification's placement margin, because legalization
after repair took 3.8 ps. ORFS drops ``SETUP_SLACK_MARGIN`` in this stage, so
the hook gives the margin itself, and the step's repair that follows runs at
no margin. Both repairs work the worst tenth of the failing endpoints, and
both may use SLVT. The step's result is copied to ``3_place.odb``.

Clock tree
~~~~~~~~~~

ORFS reads ``flow/layout.mk`` from this stage on. It includes
``flow/config.mk`` and adds the settings of the later stages, so that a
change to them redoes no placement.

``flow/clock_tree.tcl`` (``PRE_CTS_TCL``) prepares the tree.

- It holds the 13 SRAM clock gates off the builder by disconnecting their
  ``CLK`` inputs, because the builder would put the SRAMs on a macro tree of
  their own, clocked well ahead of the flops. Each SRAM clock pin stays on
  its gate.
- It sets the register clock gates to ``ICGx5`` and the SRAM gates to
  ``ICGx8DC``. Synthesis leaves ``ICGx1``, whose
  slow branch the builder matches with delay buffers everywhere else.
- It places a ``BUFx16f`` root buffer at each clock pin. The port's weak
  driver would otherwise pull a long wire to the tree: on run 13's layout
  the ``cfg_clk`` pin, which had none, reached its first tree buffer over
  79 um at 98 ps of slew at SS.
- It sources ``flow/clock_gate_split.tcl``, which copies each clock gate
  once for every ``GATE_GROUP_SIZE`` (24 unless set) of its flops, groups the flops by
  location (k-means, seeded along the longer side), places each copy at its
  group's centre, and legalizes. In run 07 the 13 gates of the RTL became 68
  (55 copies). Without the split, the builder hung a subtree of several
  levels below each gate and delayed the ungated registers to match.
- It sets a design fanout limit of 8 for the builder. The builder ends its
  H-tree once a branch holds at most 15 clusters, and on run 13's layout
  its last branches took 8 to 12 cluster buffers over 130 to 180 um of wire,
  whose inputs read up to 103 ps of slew at SS after extraction. With the
  limit it builds one level more.

ORFS then builds the tree with ``CTS_ARGS``. The step's repair is
skipped (``SKIP_CTS_REPAIR_TIMING`` 1), and the step's metrics are written
before the post hook, so the stage margin check reads the tree stage from the
slacks that the hook prints.

``flow/clock_tree_repair.tcl`` (``POST_CTS_TCL``) finishes the stage.

- Each SRAM gate is connected to the net that feeds the nearest ungated
  register leaf buffer and placed beside its SRAM's clock pin, in place of
  that leaf buffer. The search stops at register clock gates.
- The clock buffers and inverters are marked do-not-touch, so that repair
  cannot swap them to SLVT. The clock gates stay open to repair, so that their
  enable nets, which now reach every copy, can be buffered. No other gate
  master is allowed, so repair cannot resize them.
- The fanout limit is raised out of reach, because it cannot be removed
  from the session, and the flow SDC is read again with the tree built, so
  that the port budgets refer to the built tree's mean arrival.
- Each leaf cell whose worst load reads over 60 ps at SS on placement
  parasitics takes the next drive up (``BUFx4f`` to ``BUFx12f``, ``ICGx5``
  to ``ICGx8DC``) until it is under, which leaves 10 ps of the 70 ps clock
  slew limit for the routed wire.
- ``repair_design`` runs first. Before it was added, one ``NAND5xp2``
  drove the enables of six gate copies at a 2 ns slew.
- Setup is repaired to ``SETUP_SLACK_MARGIN`` (120 ps) over all failing
  endpoints, then hold to ``HOLD_SLACK_MARGIN`` (20 ps) with the delay cells
  freed, and the cells are legalized.
- A rule ``clock_trunk``, twice the minimum spacing at the minimum width
  on M5 to M7, is assigned to the trunk nets of both clocks (a net that
  feeds only buffers, inverters and gates). The kit's width tables allow
  one or five times the minimum width on these layers, and twice the width
  breaks M5.W.3 and M6.W.3.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - ORFS default
     - Reason
   * - ``SKIP_CTS_REPAIR_TIMING``
     - 1
     - 0
     - repair runs in the post hook, after the constraints are read with
       the tree built
   * - ``CTS_ARGS``
     - ``-sink_clustering_enable -repair_clock_nets -apply_ndr none
       -root_buf BUFx24_ASAP7_75t_L -buf_list`` (LVT ``BUFx4`` and larger)
     - the first two flags, with ``CTS_BUF_LIST``
     - LVT buffers only, from ``BUFx4`` up, with the strongest at the
       root. The builder's rule is left off, since the post hook assigns
       the trunk rule
   * - ``FLOW_SDC_FILE``
     - ``constraints/gumiho_ann.flow.sdc``
     - 
     - a variable of this flow, because ORFS no longer passes
       ``SDC_FILE`` to this stage
   * - ``HOLD_CELLS``
     - the set-up's list
     - 
     - given on ORFS's command line for the post hook

``CTS_BUF_LIST`` in ``flow/config.mk`` holds all clock buffers of the
set-up, but ``CTS_ARGS`` replaces it.

Global route
~~~~~~~~~~~~

``flow/global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``) routes signals on M2
to M7 and the clock's inner nets on M6 and M7. The global router applies the
clock range only to clock nets that drive no register, so the H-tree and the
cluster nets take M6 and M7 while the nets from the gates and leaf buffers to
the registers keep M2 to M7. On M3 and M4 (fitted at 31.3 and 18.0 ohm/um,
against 11.9 and 12.5 on M6 and M7) the last H-tree level had carried up to
51 ps of wire delay. On the tree of the development run of commit faea728,
global route with the range M3 to M7 gave 282.6 to 365.9 ps of insertion and
83.3 ps of skew at SS, and with M6 and M7 262.0 to 327.2 ps and 65.2 ps
(runs/clock_trunk_layers.rst). On the development layout of commit
ab3a430, global route then took four rounds of up to 30 iterations to clear
its overflow, and gave up the spacing rule on one clock net after each of
the first three (GRT-0273); the global route itself took 14 minutes and the stage 25 on 8 threads. Earlier, with every clock net held to M5 to M7 on the
frozen RTL's tree, the slow corner's WNS at global route was -266 ps against
-162 ps with M2 to M7; that range also held the nets to the registers.

Before global route, the hook:

- gives the next drive (BUFx6f) to each leaf buffer of the ungated
  registers whose slew is over 65 ps at SS on placement parasitics, eight of
  75 on the tree of commit faea728, for the 63.7 ps at TT that run 09 had on
  eight clock pins against 60 ps;
- gives ``ICGx8DC`` to each clock gate copy (``ICGx5``) whose slew is over
  50 ps at SS on placement parasitics, 51 of 333 on run 10's tree. In run 10
  a copy of 12 loads with 84 um of wire on M2 to M4 read 54.2 ps there and
  64.5 ps at TT after extraction, against 60 ps; at the same load the
  ``ICGx8DC`` output transition is about 40% shorter;
- repairs slew and capacitance with ``scan_mode`` free, on placement
  parasitics, and then holds it at 0 again. Under case analysis the repair
  leaves constant nets alone, and the gate of ``core_rst_n`` with
  ``scan_mode`` drove 59 reset loads at 1.84 ns in run 09. Left free for the
  stage's timing repair, ``scan_mode`` gave -210 ps on ``m_axi_rready`` at
  the start of repair, a cause not traced;
- legalizes the new and resized cells.

The hook sets ``SETUP_SLACK_MARGIN`` to 55 ps, 20 ps above
the stage margin of +35 ps, for the drift to the routed layout (-7 ps in run
07, -54 ps in the development run of commit faea728), and
``TNS_END_PERCENT`` to 10, and ``SLEW_MARGIN`` to 20%, so that slew repair
on global-route parasitics aims at 216 ps on data: in run 10 the test-enable
pins of 37 lane clock gate copies met the flow's 270 ps there and read up to
388 ps at SS after extraction, against 320 ps. With the placement margin, the repair of
the first pass worked all 11,600 failing endpoints and had not finished after
17 minutes. The hook also clears the clock gates' do-not-touch, so that
repair can buffer their enables at the ``ENA`` pins.

ORFS then routes, repairs slew, capacitance, setup (55 ps) and hold (20 ps)
on global-route parasitics, routes the changed nets again and writes
``route.guide``. Hold repair here does not have the delay cells.

Detailed route
~~~~~~~~~~~~~~

Detailed routing and filler insertion run with ORFS's settings on M2 to M7.
The routed database is kept as ``5_3_routed.odb`` for the ECO stage and for
the final stage.

ECO
~~~

``flow/eco.tcl`` repairs the routed database and writes its result over
``5_route.odb``. Since commit dc28ec2 the final stage takes it by default
(``make final ECO=0`` leaves it out).

The script reads the flow SDC again, because the route stage's written SDC
has no slew limits. It keeps the clock gates and their enable nets from
repair, since a buffer cannot go in front of a gate that repair may not
touch (RSZ-3006). It extracts the block in a separate process, because
``extract_parasitics`` rewrites all wires of the database that it reads.
Before repair, ``flow/eco_clock.tcl`` mends the clock nets to registers
whose worst register or SRAM clock pin is over 68 ps at SS on the
extraction (sign-off allows 60 ps at TT; a lane clock gate copy's loads
read 71.1 ps at SS for 60.0 ps at TT). A clock gate copy (``ICGx5``) takes
``ICGx8DC``; any other driver gets a ``BUFx6f`` at the centroid of the loads
over that figure, driving them. On the development layout of commit 17d6a4e
it split two ``cfg_clk`` leaf nets, one of which the global router had
taken 150 um round on M3 for loads 32 um apart (260 ps at TT), and one net
behind a lane clock gate copy that already had ``ICGx8DC``. The clock
input of an SRAM's gate is checked like a register's, since run 19 read
71.6 ps there at SS, and a net with a single slow load gets its buffer from
the script itself, because ``insert_buffer`` refuses a load kept from repair.
In run 20 it put a ``BUFx6f`` before lane 0 bank 0's gate (71.4 ps before),
and every tree pin then met the limit (68.2 ps at SS at worst).

Repair takes the extraction for the nets that it leaves alone and estimates
the nets that it makes or changes from placement. It repairs slew and
capacitance with ``scan_mode`` free (repair leaves the nets that a constant
holds alone, and sign-off checks them: in the same layout the inverter of
``scan_mode`` drove three loads 28 um away at 0.68 ns at SS) and with 10%
margins, setup to +10 ps and hold to +10 ps with the
delay cells, and legalizes only new and resized cells, with all other cells
locked. Global route gives the changed nets new guides; then every signal
wire is taken off and ``detailed_route`` routes the block again from the
guides with the route stage's arguments. The stage stops when the route
ends with a violation. It then fills, writes the database and reports
timing on a new extraction.

That extraction, and the flow's final one, use the via resistances that
``set_rc.tcl`` writes into the database, the fitted values of
``flow/layer_rc.tcl`` (41.6 ohm a cut on V2 against the platform's 17.2).
Sign-off sets the platform's values before it extracts. The flow's nets
therefore carry about 1.5 times sign-off's resistance at equal capacitance,
and the slew count and slack that the stage prints at its end are
pessimistic. On run 20 the stage counted 213 pins over the flow's 270 ps
limit, on 16 nets (mostly the branch heap's push key and node fanout, and
two ``scan_en`` nets, no clock, port or SRAM pin), and gave +38.6 ps of
setup. The same session read with sign-off's extraction counts none and
gives +60.7 ps and +15.1 ps, sign-off's figures, and the worst of the 213
pins is then 240 ps at SS and 255 ps at FF, against Liberty's 320 ps. An
extraction of run 20's ``6_final.odb`` with the platform's via values equals
sign-off's ``SS.spef`` apart from its date line. None of the 213 is a miss of
a sign-off limit, so the stage is left as it is.

Its first run (run 07) rerouted the whole block from its old wires, with
1.2 million violations in the first pass, because the extraction had
rewritten them. Routing only the changed nets (commit 9c8ec20) stopped at
1,106 violations on run 10's database after its pass cap, and from its sixth
pass on each pass changed nothing; the cause was not traced. The full route
from the guides (commit cd5a99a) ended there with no violation, at +26.1 ps
setup and +11.8 ps hold on the flow's extraction, in 95 minutes on 3
threads (runs/eco_full_reroute.rst).

Final
~~~~~

ORFS's final steps add fill, extract the block with OpenRCX into
``6_final.spef``, report timing and the flow's drop figure, and write
``6_final.odb``, ``6_final.v`` and the merged ``6_final.gds``. ``make
signoff`` builds a clean checkout of HEAD to this stage before it runs the
project's checks and ``signoff``.

Functional ECOs
---------------

Release 1.3 adds the read error register as an ECO on release 1.2's final
database, and release 1.4 mends the descriptor index as an ECO on release
1.3's final database. Release 1.2's RTL, scripts and flow stay as they are,
so that ``make`` still builds its layout. ``eco/eco.mk`` holds the stages of
both, which share ``eco/cone.py`` and ``eco/functional_eco.tcl``.

.. list-table::
   :header-rows: 1

   * - Release 1.3
     - Release 1.4
     - Step
   * - ``make eco-tree``
     - ``make eco-index-tree``
     - copies ``rtl``, ``tb``, ``tests`` and ``model`` to ``build/eco/tree``
       and applies ``eco/rtl.patch``, ``model.patch``, ``bench.patch`` and
       ``cases.patch``; release 1.4's copy (``build/eco_index/tree``) then
       also takes ``eco/index.patch``, ``index_model.patch``,
       ``index_bench.patch`` and ``index_cases.patch``
   * - ``make eco-synth``
     - ``make eco-index-synth``
     - synthesizes the patched RTL with the same script, as the variant
       ``lanes4_eco`` or ``lanes4_index``; its ``1_2_yosys.v`` is the ECO's
       reference netlist
   * - ``make eco-patch``
     - ``make eco-index-patch``
     - ``eco/cone.py`` writes the cells to copy, as Tcl, against release
       1.2's synthesized netlist or release 1.3's final netlist, whose names
       are those of the database that the ECO opens
   * - ``make eco-layout``
     - ``make eco-index-layout``
     - ``eco/functional_eco.tcl`` on the frozen ``6_final.odb``, written as
       ``6_1_fill.odb`` of the ECO's variant, then ORFS's report and GDS
       steps (``make eco-final``, ``make eco-index-final``)
   * - ``make eco-checks``, ``make eco-handoff``
     - ``make eco-index-checks``, ``make eco-index-handoff``
     - the own checks and the hand-off views on the ECO's layout

``eco/cone.py`` takes as new each register of the reference netlist whose
name the frozen netlist lacks. Registers that synthesis names itself are
matched by the registers and ports in their data cones, since ABC maps the
same logic to other gates in each synthesis. From each new register's data
input, from each output whose driver reaches a new register, and from the
data input of each existing register whose cone reaches one, the script
collects the cells back to existing registers, input ports and nets whose
logic the frozen netlist already has. That logic is found by a hash of each
net's cone in which registers and ports stand for themselves and buffers
are transparent. A boundary input names a register pin or the frozen nets
of the same logic, and the Tcl side connects the new load to the nearest of
the nets that buffers copy that signal to.

``eco/functional_eco.tcl`` names its cells and nets with the ECO's own
prefix (``eco`` for release 1.3, ``index`` for release 1.4) and its logs and
files with the ECO's stage (``5_5_read_error``, ``5_5_descriptor_index``).
It then:

1. reads the database, the flow SDC and an extraction of the frozen layout
   (the flow's final extraction for release 1.3, release 1.3's own for
   release 1.4), and removes the fill;
2. places each new cell at the mean of the pins that it connects to,
   repeated 30 times so that chains of new cells settle between their ends,
   and creates it there (a new register as the ``SDFH`` of its drive,
   clocked from the nearest flop's leaf net whose path to ``core_clk`` has
   no gate);
3. removes the tie cells of outputs that the patch drives and drives them
   from the copied cells;
4. moves the data input of each register whose logic changed to the copied
   cone, and removes the cells of the old cone that then drive nothing;
5. stitches each new register into the nearest ``core_clk`` chain after its
   nearest member, taking over the scan data that fed the next member. When
   the chains then differ by more than one flop, each chain from there to
   the shortest passes one flop to its neighbour at their common edge, and
   hold cells left driving nothing are removed;
6. legalizes the new cells with every other cell locked;
7. times the new endpoints (the new registers' data and scan inputs, the
   data inputs that moved, each scan input that a splice moved, and the
   outputs that the patch drives) on the placement estimate, routes the
   changed nets with an incremental global route, and times them again on
   the global-route estimate;
8. buffers any new net of the patch over 250 ps of slew at the estimate,
   puts a delay cell in front of each new endpoint under 20 ps of hold at
   FF, legalizes and routes those nets again, and times them once more;
9. routes the nets without wires with ``detailed_route`` and the route
   stage's arguments, stops on any violation, writes the routed database
   before fill (for the floorplan check), fills and writes
   ``6_1_fill.odb``;
10. extracts the result with the platform's via resistances, as sign-off
    does, and times the new endpoints once more.

``eco/new_endpoints.py`` holds the logged figures to the placement margin
(120 ps), the global-route margin (35 ps setup, 0 ps hold, after the hold
step) and 0 ps on the extraction. Timing of only the changed nets over the
frozen extraction would need ``est::estimate_parasitic_net``, which stops
OpenROAD 26Q2 with a segmentation fault in ``computeAverageCutResistance``,
so the estimates cover every net. The detailed route reruns the router's
pin access for every cell, which takes most of its time, and starts with a
few hundred violations where the new wires meet the old, which its first
passes clear.

Release 1.3's read error register gives 15 cells, the register among them,
at most 50 allowed. It drives ``m_result_tdata[62]`` and ``[126]`` in place
of their tie cells and joins chain 7, after which chains 7 to 1 each pass
one flop west and every ``core_clk`` chain has 1,418 flops.

Release 1.4 adds bit 24 of the next descriptor index. Synthesis maps the
upper half of the 26-bit address sum anew once that bit enters it, so the
patch copies that half with the register's own cone, 98 cells in run 24, at most 100
allowed, and the data inputs of the address and skid registers of address
bits 30 and 31 move to it.

Gated SRAM clocks and lane fences
---------------------------------

Every SRAM is clocked through its own clock gate, opened by its bank's
enable register. ``flow/clock_tree.tcl`` finds each SRAM clock pin whose
net is driven by a clock gate with no other load, holds that gate's ``CLK``
input off the tree builder in place of the pin, and sets the gate to
``ICGx8DC``. The sizing of the other gates to ``ICGx5`` and
``flow/clock_gate_split.tcl`` leave these 13 gates alone.
``flow/clock_tree_repair.tcl`` then connects each gate's ``CLK`` to the net
that feeds the ungated leaf buffer nearest the SRAM clock pin, and places
the gate beside the pin, so that the gate takes the place of the leaf buffer.
An SRAM without a gate of its own still gets a ``BUFx8`` there.

The gate drives only the 25 fF clock pin and a few um of wire. At SS, with
40 ps of input slew and 26 fF of load, the kit's LVT Liberty gives:

.. list-table::
   :header-rows: 1

   * - Gate
     - Delay (ps)
     - Output slew (ps)
   * - ``ICGx5``
     - 56.4
     - 67.6
   * - ``ICGx6p67DC``
     - 39.5
     - 49.6
   * - ``ICGx8DC``
     - 36.8
     - 42.3

``ICGx5`` would leave no room under the 70 ps clock slew limit. On the tree
of a trial build of the release 1.2 RTL with the lanes fenced (placement
parasitics), the 13 SRAM clock pins arrive within the flops' range at both
corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - SRAM clock pins (ps)
     - Flop clock pins (ps)
     - Insertion, skew (ps)
   * - SS
     - 307.4 to 339.2
     - 273.3 to 343.3
     - 343.3, 70.1
   * - FF
     - 198.1 to 224.4
     - 180.4 to 225.0
     - 225.0, 44.7

The worst clock slew of that tree at SS is 66.5 ps, at the ``CLK`` pin of
the gate of lane 1's bank 0, whose feed net also serves lane 2's bank 0.

With ``LANE_FENCES`` set, lane L's region also takes the registers and
clock gates of ``u_centroid_store.g_lane[L]`` (the bank enable registers
and gates, the address registers, and the column register and its gate),
with the cells that feed only them. The leaf fetch's registers and clock
gates, and every cell that takes only them, stay free (2,976 registers and
gates and 3,673 cells on the release 1.2 netlist). The word selects are
among those cells, and each feeds one lane alone, so the load rule would
otherwise draw it into that lane. The lanes hold no leaf register any more,
so ``datapath`` holds the same cells as ``all``, and ``LANE_FENCE_READBACK`` is not needed.

The regions run the core's full height unless ``LANE_FENCE_TOP`` ends them
lower, at the top of the bank columns (``columns``) or at a height in um.
``LANE_FENCE_LEAF=strip`` then gives the capture register, the four leaf
registers, their gates, the word index registers and the word selects an
exclusive region of their own over the strip above the lane regions, from x
41.9 to 205.1 um under the read data pins. Both settings enter the global
placement key, as does ``MAX_PLACE_STEP_COEF`` when it is set.

These remain trial settings, off by default. With ``LANE_FENCE_TOP=148``
and ``LANE_FENCE_LEAF=strip`` (trial F4 of the release 1.2 trials) every
lane meets the spread bound and every stage margin holds through global
route, but the routed leaf bus with its leaf words is 30% longer than
release 1.1's, so the flow does not fence the lanes.

The lane register spread of the floorplan check counts the registers and
the clock gate of ``g_lane[L].u_lane``, 866 a lane. On the release 1.2
netlist that is exactly what the former pattern ``g_lane[L].*`` took, and on
release 1.1 that pattern also took the lane's 512 leaf registers and its
leaf gate.

``make risk-nets`` finds the leaf bus on the netlist. It takes each net
from the capture register to the leaf registers, through the inverter
behind each scan flop's ``QN`` and any repair buffers, and each leaf word
net from a word select (logic that the leaf registers feed and the banks do
not) to a source select (where the two meet). Before, it took only the
nets that the capture register drives, which end at those inverters. On
run 17's routed layout:

.. list-table::
   :header-rows: 1

   * - Nets
     - All: nets, routed
     - Over 20 um: nets, routed, on M4 to M7
     - Routed over half-perimeter, median and 90th percentile
   * - SRAM outputs to the lanes
     - 832, 40,760 um
     - 593, 38,182 um, 58.4%
     - 1.00 and 1.05
   * - capture register to leaf registers
     - 1,243, 28,103 um
     - 399, 21,930 um, 75.3%
     - 1.02 and 1.09
   * - leaf words
     - 798, 9,673 um
     - 146, 7,282 um, 76.0%
     - 1.01 and 1.17

Per-layer R and C
-----------------

Placement, the tree and repair estimate wires with the per-layer values in
``flow/layer_rc.tcl``. ``make layer-rc`` writes that file from a routed block
(``5_route.odb``) with ``flow/extract_layer_rc.tcl``. The script extracts the
block with OpenRCX and the kit's rules, and takes the signal and clock nets
with at least 20 um of routed wire (at least 1,000 nets, or it stops). It
first fits, by least squares, each net's capacitance to its routed length on M2 to
M7, and its resistance to those lengths and to its via count on each cut layer
V1 to V6. Net resistance includes the vias, so each cut layer is a separate
term, and the estimate then counts each via once. M1, whose wires are too
short to fit, and V7 and V8, which signal nets do not use, keep the platform's
values. A value that is not positive stops the script.

The flow estimates a net on its global route, not on the detailed route
that this fit describes. OpenROAD's ``estimate_parasitics -global_routing``
gives each global-route segment its layer's R and C, and each global-route
via one resistance of its cut layer. It joins each pin to the center of its
gcell with a wire on the layer above the pin, in series with one more cut
resistance, so the V1 value acts as a resistance per standard-cell pin. It
takes nothing else: no via or pin capacitance, no count of the detailed
route's cuts (2.4 times the global route's on V2 and 3.8 times on V3 in run
13) and no factor by net. The script therefore fits the signal values a
second time, to the estimate's own timing against the extraction. It times
the block at SS with the flow's constraints on the extraction and on the
estimate, and steps each value by 20% to find its effect. The resistances
of M2 to M7 and V1 to V6 are fitted by least squares to the relative error
of the wire delay of each net over 20 um. Each is held at or above its
geometric fit, since a global-route um or cut stands for at least one
routed um or cut, and V1 at or above the routed V1 cuts per pin. The
capacitances of M2 to M5 are then fitted to the slack of the 1,000 worst
endpoints. M6 and M7 keep the geometric capacitance because the clock
routes on them. The script prints the check's two figures for the
geometric fit and for the written values.

The signal estimate (``set_wire_rc -signal``) is the mean of the written
layer values weighted by the routed length on each layer. The clock
estimate (``set_wire_rc -clock``) is the geometric fit weighted by the
routed clock length on each of M3 to M7. The file in the repository was
written from run 13's ``5_route.odb`` (8,409 nets, 7 to 11 minutes on 3 threads).
Runs 12 and 13 were built with run 10's geometric fit and signal resistance
times 1.3, runs 08 to 11 with run 07's fit. Correlation, below, gives the
figures behind the change.

.. list-table:: Wire resistance (ohm/um) and capacitance (fF/um), run 13
   :header-rows: 1

   * - Layer
     - R, geometric
     - R, written
     - R, before
     - C, geometric
     - C, written
     - C, before
   * - M2
     - 29.7
     - 43.4
     - 38.6
     - 0.178
     - 0.160
     - 0.178
   * - M3
     - 31.3
     - 38.0
     - 40.7
     - 0.158
     - 0.145
     - 0.160
   * - M4
     - 18.0
     - 21.4
     - 23.4
     - 0.200
     - 0.233
     - 0.181
   * - M5
     - 19.0
     - 19.9
     - 24.7
     - 0.160
     - 0.167
     - 0.165
   * - M6
     - 11.9
     - 11.9
     - 15.4
     - 0.175
     - 0.175
     - 0.164
   * - M7
     - 12.5
     - 14.1
     - 16.3
     - 0.136
     - 0.136
     - 0.117
   * - signal estimate
     - 
     - 27.1
     - 29.5
     - 
     - 0.177
     - 0.168
   * - clock estimate
     - 23.2
     - 23.2
     - 23.3
     - 0.161
     - 0.161
     - 0.155

.. list-table:: Via resistance (ohm a cut), run 13
   :header-rows: 1

   * - Cut layer
     - Geometric
     - Written
     - Before
   * - V1
     - 23.8
     - 19.8
     - 23.4
   * - V2
     - 24.3
     - 41.6
     - 23.7
   * - V3
     - 24.3
     - 24.3
     - 23.7
   * - V4
     - 16.9
     - 16.9
     - 16.5
   * - V5
     - 16.8
     - 16.8
     - 16.4
   * - V6
     - 11.9
     - 11.9
     - 11.7

Before the via term, the geometric fit gave M2 86.9 ohm/um, since it counted
the vias once in the wire and once more in the platform's via values.

To regenerate the values, build the block to ``make route`` and run ``make
layer-rc``, which prints each layer's fit and rewrites ``flow/layer_rc.tcl``.
The set-up is written again from it, which changes the synthesis key, so the
next ``make`` rebuilds all stages. The fitted block was itself built with
other values, so the fit is settled only when a block built with it gives the
same values again. The correlation check (``make correlation``) measures how
far the global-route estimate then lies from the final extraction.

Content keys
------------

A stage is redone when the content of its inputs changes, not their dates.
For each stage the Makefile hashes its input files and settings into a key
file, and rewrites the key only when the hash differs, so the stage's stamp
is older than its key only after a real change. Each key also hashes the key
before it, so a change redoes its stage and all later ones.

.. list-table::
   :header-rows: 1

   * - Key
     - Hashes, beside the key before it
   * - ``synth.key``
     - the RTL, ``flow/config.mk``, the flow and functional SDC, the
       set-up's ``platform.mk`` and ``set_rc.tcl``, and ``FLOW_HOME``,
       ``LANES``, the synthesis bars, the clock buffers and the signal
       layers
   * - ``floorplan.key``
     - ``outline.tcl``, ``floorplan.tcl``, ``scan_swap.tcl``, ``pdn.tcl``
   * - ``global_place.key``
     - ``place_checks.tcl``, ``scan_stitch.tcl``, ``port_buffers.tcl``, and
       with ``LANE_FENCES`` set the two fence scripts, ``LANE_FENCES``,
       ``LANE_FENCE_RELEASE`` and ``LANE_FENCE_READBACK``
   * - ``place.key``
     - ``place_repair.tcl``
   * - ``cts.key``
     - ``flow/layout.mk``, ``clock_tree.tcl``, ``clock_gate_split.tcl``,
       ``clock_tree_repair.tcl``, the flow SDC and the hold cells
   * - ``global_route.key``
     - ``global_route.tcl``
   * - ``eco.key``
     - ``eco.tcl``

Detailed routing has no key and is redone whenever global
routing is, and the final stage follows the ECO stage (or detailed routing
with ``ECO=0``). ``ECO`` is in no key, so changing it alone redoes nothing.
To take the other path, remove ``build/flow/stamps/lanes4/final.done``.
A new ``flow/layer_rc.tcl`` changes ``set_rc.tcl`` and so all keys.

Runtime and memory
------------------

Run 08 (``make signoff`` at commit a347694, 8 threads, with other jobs on
the machine) took these times. Detailed routing sets both the run time and
the memory that the machine must have.

.. list-table::
   :header-rows: 1

   * - Stage
     - Elapsed
     - Peak memory
   * - synthesis
     - 4 min
     - 0.7 GB
   * - floorplan
     - 2 min
     - 1.2 GB
   * - placement, with its repair step
     - 23 min
     - 2.4 GB
   * - clock tree
     - 18 min
     - 2.8 GB
   * - global route
     - 16 min
     - 3.9 GB
   * - detailed route
     - 77 min
     - 17.1 GB
   * - final report, fill and GDS
     - 7 min
     - 4.2 GB
   * - own checks and sign-off
     - 56 min
     -

Run 13 (``make signoff`` at commit b61d6ba from an empty build, 12
threads, nothing else on the machine until detailed routing) took 3 min for
synthesis, 8 for global placement, 12 for the clock tree, 76 for global
route (3.8 GB), 40 for detailed route (18.9 GB), about 40 for the ECO stage
(20.7 GB) and 6 for the final report; the flow took 3 hours 17 minutes and
the whole command 4 hours 23 minutes. Its global route and its clock tree
differ from run 08's (clock on M6 and M7, four rounds of overflow
iterations), so the two runs do not compare stage by stage.

Run 17 (``make signoff`` at commit 5642007 on 6 threads, with the stages
through global route kept from run 16) took 64 min for detailed route
(17.1 GB), 71 for the ECO stage (19.5 GB) and 6 for the final report, and
from detailed route on the command took 3 hours 38 minutes. In run 16 the
global-route stage, on one thread, took 86 minutes, and synthesis to global
route about two hours.

The ECO stage, run alone on 4 threads on run 07's routed database, took 93
minutes and 22 GB, 77 minutes of it in detailed routing. With the full route
from the guides, on 3 threads on run 10's database, it took 100 minutes and
18.7 GB, 95 of them in detailed routing.

Stage margins
-------------

``make stage_margins`` reads the setup and hold slack of each stage from
the flow's own reports: the placement repair step's metrics, the last worst
slacks that the tree hook prints, the global route's metrics and the final
report's. All are under the flow's constraints, with the shift enable and
the test ports timed. Run 17, the run whose layout the views come from,
meets every margin (ps). Run 13, release 1.0's layout, is given beside
it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Margin
     - Run 13 setup / hold
     - Run 17 setup / hold
   * - detailed placement
     - +120
     - +123.7 / not judged (ideal clocks)
     - +125.6 / not judged (ideal clocks)
   * - clock tree
     - +70
     - +116.3 / +17.6
     - +115.8 / +16.8
   * - global route
     - +35
     - +56.9 / +19.6
     - +55.5 / +18.9
   * - routed and extracted
     - 0
     - +38.9 / +9.9
     - +18.5 / +10.4

Correlation
-----------

``make correlation`` estimates the final database on its global route with
the flow's layer R and C, and compares the estimated wire delay of each net
over 20 um, and the slack of the 1,000 worst endpoints, with the final
extraction. On a routed database the global router leaves every routed net
alone, so the estimate takes the guides that the flow's global routing
saved. The check also prints the spread by the layer that carries most of
each net's global route and for the SRAM outputs to the lanes and the leaf
bus. The attempts are recorded against 95% of nets and 95% of endpoints:

.. list-table::
   :header-rows: 1

   * - Run
     - Layer values
     - Nets within 10%
     - Endpoints within 15 ps
     - Median, estimate over extraction
   * - 07
     - the platform's
     - 25.9%
     - 27.3%
     - 
   * - 10
     - fitted to run 07, vias a term of their own
     - 16.7% of 7,425
     - 47.7%
     - 0.78 (0.61, 1.02)
   * - 12
     - refitted to run 10, signal resistance times 1.3
     - 32.9% of 7,885
     - 47.9%
     - 0.92 (0.70, 1.25)
   * - 13
     - as run 12 (its layout built again from an empty build, not an
       attempt of its own)
     - 33.2% of 7,875
     - 52.6%
     - 0.91 (0.70, 1.24)
   * - 13, estimate only
     - fitted to the estimate's timing on run 13 (Per-layer R and C,
       above)
     - 35.3% of 7,875
     - 59.9%
     - 0.92 (0.72, 1.23)
   * - 12, estimate only
     - as above, not fitted to this layout
     - 35.4% of 7,885
     - 57.5%
     - 0.93 (0.72, 1.23)
   * - 17
     - as above, the first layout built with them (own lane channels)
     - 24.8% of 7,852
     - 26.7%
     - 0.84 (0.60, 1.17)
   * - 17, estimate only
     - as runs 12 and 13, signal resistance times 1.3
     - 23.7% of 7,852
     - 28.6%
     - 0.84 (0.59, 1.19)

By class in run 12 (runs/12_signoff.rst), median (tenth, ninetieth
percentile) and the share within 10%; run 10's median in brackets:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Median (tenth, ninetieth percentile)
     - Within 10%
   * - all over 20 um
     - 7,885
     - 0.92 (0.70, 1.25) [0.78]
     - 32.9%
   * - mostly on M2
     - 2,401
     - 0.81 (0.65, 1.03) [0.71]
     - 21.6%
   * - mostly on M3
     - 1,934
     - 0.94 (0.75, 1.22) [0.79]
     - 41.6%
   * - mostly on M4
     - 1,150
     - 0.95 (0.75, 1.22) [0.79]
     - 37.9%
   * - mostly on M5
     - 885
     - 1.04 (0.74, 1.38) [0.84]
     - 32.3%
   * - mostly on M6
     - 1,478
     - 0.99 (0.76, 1.40) [0.87]
     - 36.0%
   * - mostly on M7
     - 37
     - 0.97 (0.76, 1.15) [1.06]
     - 51.4%
   * - SRAM outputs to the lanes
     - 646
     - 0.90 (0.65, 1.21) [0.74]
     - 30.0%
   * - leaf bus
     - 165
     - 0.88 (0.72, 1.11) [0.77]
     - 31.5%

The scale brought the median near 1 on every layer but M2, and doubled the
share of nets within 10%, but the spread of single nets about the median
stayed about as wide (a tenth-to-ninetieth range of 0.55 against 0.41), and
the endpoints did not move. In run 10, on 48 sampled nets of run 09, the
estimated wire capacitance was a median 1.06 times the extracted one, and
short nets read lower than long ones (0.76 at 20 to 40 um, 0.83 at 80 to
160 um), which points at the vias and pin-access jogs of the detailed
route; the cause of the spread is not traced. The correlation fault (the
check's own estimate written as a SPEF with every resistance scaled by 1.3,
read back as the extraction) gave a median of 0.78 on run 10's database,
the same as the real extraction then, which is where the scale of 1.3 came
from. The target stays open after these three attempts.

The check also splits the wire delay into its two parts. On run 13's
layout (``make correlation`` at commit 3b8f7ea, with the same verdict
figures) the estimated wire capacitance of single nets is within
10% of extraction for 51.6% of them (median 1.00, tenth percentile 0.84,
ninetieth 1.32), so the global route's tree already misses the detailed
route's length on half the nets. The delay per capacitance, which stands
for the resistance, follows the vias of the routed wire, which the global
route does not see:

.. list-table:: Delay over capacitance, estimate over extraction, run 13
   :header-rows: 1

   * - Vias per um of routed wire
     - Nets
     - Median (p10, p90)
     - Within 10%
   * - under 0.5
     - 3,660
     - 1.00 (0.88, 1.13)
     - 70.0%
   * - 0.5 to 1
     - 1,603
     - 0.96 (0.84, 1.09)
     - 67.3%
   * - 1 to 2
     - 1,410
     - 0.84 (0.72, 1.00)
     - 28.6%
   * - 2 or more
     - 1,202
     - 0.68 (0.45, 0.83)
     - 4.1%

In a one-off dump of the same nets, kept outside the repository, the nets
at 2 or more vias per um had a median fanout of 21, against 2 under 0.5
vias per um: each pin's access stack adds vias to a short wire. These two parts are the cause of the spread: the layer values
set the median and cannot narrow either part, so a per-layer fit cannot
reach 95% of nets within 10%. A closer estimate would need the detailed
router's pin access and path, which global routing does not have.

The fourth attempt changed the kind of fit rather than its scale (the run
record Correlation terms on run 13's layout). Terms for the detailed
route's extra cuts, as a cut-count factor on each cut layer or as a
pin-access resistance on V1, moved the estimate of the via-heavy nets as
their fits said, but widened the spread, because the global route's cuts
follow the routed ones only on average. The values fitted to the
estimate's own timing, now written by ``make layer-rc``, narrowed both
spreads a little on run 13's layout and on run 12's. The tenth to ninetieth
percentile of estimated less extracted slack went from -20.6 to +28.0 ps to
-20.3 to +25.0 ps on run 13, and from -25.2 to +31.8 ps to -21.4 to +24.8
ps on run 12. Delay over capacitance in the four via classes became 0.91,
0.94, 0.91 and 0.81. By class, the nets mostly on M2 rose to 31.8% within
10% and the leaf bus to 37.0%, while the SRAM outputs to the lanes fell to
23.4% (median 0.81).

The target stays far off after this attempt. Capacitance fitted per layer
to the routed lengths themselves puts only 59.7% of nets within 10% of
their extracted capacitance, since each net's coupling depends on its
neighbours, and no per-layer value on the global route can do better. The
rest of the error lies in the detailed route's pin access and tree, which
the estimator cannot represent.

The release run of run 13's layout showed that OpenROAD's
``estimate_parasitics -spef_file`` leaves out the capacitance of the pin
access nodes, 7.9% of the estimated wire capacitance, while each net's
total in the file includes it. The fault's input, and so the scale of 1.3
taken from it, lacked that capacitance. Since commit 4b252d3 the fault
puts it back (tests/cases/faults/complete_spef.py), and the estimate read
back then agrees with its own session at 100% of the nets and endpoints.
The check itself times the estimate in its own session and is not
affected.
