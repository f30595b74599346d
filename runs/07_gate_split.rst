07 Split clock gates, relaxed shift enable, clock on M2 to M7
==============================================================

Run 07 took the frozen RTL through the flow of commit c5371f2 with the
fixes that the clock tree and global route studies of run 06 called for
(runs/clock_tree_frozen_rtl.rst): each clock gate copied once for every 160
flops and placed at its group's centre, ``scan_en`` bounded by half of the
shift period in the flow's constraints, the core chains' scan ports given
100 ps outside the block in func mode, and the clock nets routed on M2 to M7.
The ECO stage as of commit d2cb3aa was started and stopped (below), and
the final stage was then run on the routed database with the Makefile's own
command, all on 6 threads. The stacked banks still abut in this run, so its layout keeps the
8 M4 markers of run 06.

.. image:: 07_gate_split.png

The picture shows the standard cells of the routed block, fill left out. As
in run 06 the south corners and the strip south of the northern band stay
nearly empty, while the central channel between the lane blocks is full.

.. list-table:: Flow reports, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - stage
     - run 06 setup / hold
     - run 07 setup / hold
     - run 07 note
   * - detailed placement
     - +6.4 / -7.1
     - +7.7 / -6.2
     - 101,450 instances
   * - clock tree
     - -75.1 / +16.7
     - +88.8 / +19.3
     - 55 gate copies, 4,239 hold buffers (8,924 in run 06)
   * - global route
     - -95.6 / -26.0
     - +24.5 / +7.9
     - no overflow, 2,061 hold buffers
   * - routed and extracted
     - -45.9 / -6.5
     - +17.7 / +1.8
     - TNS 0, 114,396 instances

Before the tree repair ran, 209 endpoints failed setup (5,331 in run 06),
and before global-route repair 17 did (1,895). The clock tree check on
``4_cts.odb`` (placement parasitics, clock wires on M5) gave::

    clock_tree: core_clk earliest 312.9 ps at u_leaf_fetch.leaf_data[493]$_DFF_P_/CLK
    clock_tree: core_clk latest 380.2 ps at g_lane[2].u_lane.leaf_register[450]$_DFF_P_/CLK
    clock_tree: core_clk insertion 380.2 ps at most, 4047 pins over 350 ps
    clock_tree: core_clk skew 67.3 ps (limit 80 ps)

against 361.9 to 440.8 ps on run 06's tree, so the insertion delay is still
about 30 ps over the limit.

Global-route repair stopped once on the first try of this run
(RSZ-3006): the split gates were still do-not-touch from the tree stage, so
repair could not buffer their enable nets. The gates are released before
global routing since commit c5371f2.

The ECO stage found 56 slew violations, 1 capacitance violation and 9 hold
endpoints under its 10 ps margin, and inserted 38 buffers and 6 hold
buffers. It destroyed the wires of the 567 nets whose pins had changed, but
its detailed route then started on the whole block::

    Completing 30% with 1230204 violations.
    elapsed time = 00:04:22, memory = 22088.68 (MB).

It was stopped there, and the final stage now takes the ECO only with
``ECO=1``. The likely cause is that the incremental global route left no
guides for the untouched nets in a session read from disk; this was not
confirmed.

Sign-off
--------

``signoff run --only slack,clocks,electrical,power,ir,routing,structure,crossings,placement,grid,parasitics,corners``
on this layout with the configuration of commit 88b626b:

.. list-table::
   :header-rows: 1

   * - check
     - run 06
     - run 07
   * - slack
     - func setup -30.4 ps at SS; shift failures on the resets
     - passes in both modes at every corner: setup +17.7 ps (func SS),
       hold +0.6 ps (FF)
   * - power
     - rejected (cfg_clk at 1.2 ns)
     - 90.3 mW at TT over the search, 50.9 mW of it in the 13 SRAMs,
       11.5 mW in the clock
   * - ir
     - not measured
     - 2.90% on VDD (at the bucket table), 2.71% on VSS, against 2%
   * - electrical
     - 45 slew pins at SS
     - 120 slew pins at SS, worst 0.49 ns; one output 23.35 fF against
       23.04 fF
   * - clocks
     - clock slew 211 ps at TT on 5 pins
     - 130 ps at TT on 16 pins; latency 355 ps at SS, skew 96 ps
   * - routing
     - 8 M4 markers at the stacked banks
     - the same 8
   * - structure, crossings, placement, grid, parasitics, corners
     - 
     - pass

The 8 markers come from the abutted banks, which this run still had.

Own checks
----------

::

    clock_tree: core_clk insertion 423.6 ps at most, 9031 pins over 350 ps      (slow, extracted)
    clock_tree: core_clk skew 104.5 ps (limit 80 ps)
    clock_tree: core_clk insertion 305.4 ps at most, 0 pins over 350 ps         (fast)
    clock_tree: core_clk skew 96.1 ps (limit 80 ps)
    utilization: 52.91% (target 53% within 1 point)
    slvt_share: SLVT 1.64% of the cells (at most 32%)
    correlation: 1877 of 7244 nets over 20 um within 10% of extracted wire delay (25.9%, at least 95%)
    correlation: 273 of the 1000 worst endpoints within 15 ps of extracted slack (27.3%, at least 95%)

The tree's insertion rose from 313 to 380 ps after the tree stage to 319 to
424 ps once extracted, and its skew from 67 to 105 ps. The correlation check
ran after the per-layer R and C of run 06 had been committed, so its global
route used them while this layout was built with the platform's. The stage
margin check reported the tree stage as missing, because an interrupted rerun
of that stage overwrote its log; the figures above come from the log as it
stood after the stage.

Not checked
-----------

Neither DRC, LVS, gatesim, equiv, rtl nor the bench ran on this layout. The
scan flush passed all nine chains of its final netlist. No ``make signoff`` has yet been run
at the commit that has all of these changes.
