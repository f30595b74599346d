06 First full sign-off
======================

``make signoff NUM_CORES=8`` at commit 5d5bf8c (RTL dcdb5a4) took a clean
checkout through every stage to GDS, ran the project's own checks and then
``signoff run signoff/gumiho_ann.toml`` in both modes. The flow took about 3 h 10 min,
most of it in detailed routing (1 h 32 min) and global routing with repair
(45 min). The sign-off took 31 minutes on 6 threads. The run ended with
SIGNOFF FAIL: 18 checks passed, 10 failed and slack was open.

.. image:: 06_release.png

The picture shows the standard cells of the routed block, fill left out.
The logic gathers in the northern band and around the lane columns, and the
south-west and south-east corners stay nearly empty.

Flow
----

.. list-table:: Flow reports, slow corner setup and fast corner hold (ps)
   :header-rows: 1

   * - stage
     - setup WNS
     - TNS (ns)
     - hold WNS
     - note
   * - detailed placement
     - +6.4
     - 0
     - -7.1
     - as run 05
   * - clock tree
     - -75.1
     - -5.71
     - +16.7
     - 8,924 hold buffers
   * - global route
     - -95.6
     - -9.59
     - -26.0
     - 1,967 hold buffers, no overflow
   * - routed and extracted
     - -45.9
     - -4.34
     - -6.5
     - 114,326 instances, 57.6% utilization

These figures come from the flow's constraints, which timed ``scan_en`` as
a ``core_clk`` input with 588 ps outside the block. Most of the worst paths
after the tree and after global routing ended on SE pins, so repair worked
on the shift enable's fanout. Detailed routing left 8 violations from its
fourth iteration to its last (the 64th).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - cause, and what was changed after the run
   * - slack
     - func setup -30.4 ps at SS (10 endpoints), hold +9.6 ps at FF; shift
       setup -2.0 ns, removal -82 ps and hold -9.6 ps, all from
       ``core_rst_n``
     - the shift constraints timed the resets as data; the tester holds them
       released while the chains shift, so they are now held at 1, and
       ``signoff --only sdc,slack`` on this layout then passed shift mode.
       Func setup is left to the ECO stage.
   * - routing
     - 8 M4 spacing markers
     - each stacked centroid bank's ``read_data[0]`` pin touches the M4
       obstruction of the bank below
   * - electrical
     - 45 pins over the 0.32 ns slew limit at SS
     - the ECO stage now runs ``repair_design`` on extracted parasitics
   * - clocks
     - clock slew 211 ps at TT on 5 pins (limit 60 ps)
     - not yet traced
   * - structure
     - 26 constant outputs, ``m_axi_rlast`` unread
     - listed under ``[[allow]]`` with the interface's reasons; passes on
       this layout
   * - crossings
     - 84 unlisted crossings
     - listed as reset, synchronizer and qualified crossings; passes on
       this layout
   * - power
     - 63.5 mW at TT, rejected
     - the bench ran ``cfg_clk`` at 1.2 ns during the table load; the
       workload now adds ``+cfg_steady`` and a window over the search
   * - ir
     - not measured
     - needs the power
   * - equiv, rtl
     - stopped
     - ``[[inserted]]`` had no reason
   * - record
     - no row in ``runs/signoff.csv``
     - written once the block passes

lock, size, placement, design, grid, lvs, macros, parasitics, corners,
bench, coverage, sdc, constrained, exceptions, gatesim, drc, mutants and
goals passed. The deck ran on 94 of the die's 468 windows and found no
violation. The die is 257.904 x 172.800 um (44,566 um2).

Own checks
----------

The floorplan check, the scan flush of all nine chains on the final
netlist and the four-state reset simulation passed. Utilization at the
start of placement was 52.91% with an outline ratio of 1.5051, and SLVT was
1.52% of the cells. The clock tree check, from the final extraction with
the 5% derates, gave 341 to 487 ps of insertion and 146 ps of skew at SS,
and 220 to 337 ps and 116 ps at FF. That version of the check counted the
external driving cell's delay, about 11 ps at SS, into the insertion.

The correlation check stopped on infinite arrivals at unconstrained pins.
Mended and run again on this layout (with the current clock layers), it
selected nearly every net as longer than 20 um, because dbWire's own length
counts more than the routed segments::

    correlation: 21410 of 106314 nets over 20 um within 10% of extracted wire delay (20.1%, at least 95%)
    correlation: 357 of the 1000 worst endpoints within 15 ps of extracted slack (35.7%, at least 95%)

With the net selection summing the routed segments, the same layout gave::

    correlation: 3237 of 7469 nets over 20 um within 10% of extracted wire delay (43.3%, at least 95%)
    correlation: 357 of the 1000 worst endpoints within 15 ps of extracted slack (35.7%, at least 95%)

Both miss the specification's 95%. The per-layer R and C are still the
platform's, which the extraction of this block is to replace.

Not checked
-----------

No ECO stage existed in this run. The constraint and configuration fixes
above were checked on this layout only where the table says so.
