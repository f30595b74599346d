09 Sign-off of the development layout of commit faea728
========================================================

Run 09 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=8`` at commit
3ab2b33. The flow's inputs at that commit are those of commit faea728, so
the content keys of the clean checkout's build took every flow stage from
the development run of faea728 (copied into build/signoff_tree/build
beforehand, as make signoff now keeps that folder) and redid none. The own
checks, the hand-off views, the sign-off and the drop check then ran on
that layout.

.. image:: 09_signoff.png

The picture is the flow's final placement view of this layout, scaled down.

Results
-------
================================  ===================  ==================
item                              limit                run 09
================================  ===================  ==================
verdict                           SIGNOFF PASS         SIGNOFF FAIL, 22 passed
setup slack, sign-off             >= 0                 +3.3 ps
hold slack, sign-off              >= 0                 +7.5 ps
placement / tree / global route   +120 / +70 / +35     +128.5 / +120.3 / +55.3 ps
routed and extracted (flow)       >= 0                 +1.7 setup, +7.6 hold
core_clk insertion, SS            <= 350 ps            286.6 to 369.9 ps
core_clk skew, SS / FF            <= 80 ps             83.3 / 73.8 ps
clock slew at TT                  <= 60 ps             63.7 ps on 8 pins
port skew                         sign-off's           passes
slew pins over the limit, SS      0                    87
router markers                    0                    2 (M1)
correlation, nets / endpoints     95% / 95%            16.8% / 51.6%
drop, own check                   <= 2%                1.03% VDD, 1.15% VSS at 58.56 mW
SLVT share                        <= 32%               0.35%
================================  ===================  ==================

``rebuilt`` failed because the committed views were run 08's; ``power`` and
``ir`` stop on the locked SRAM power of zero (signoff 1.6d as well). Passing:
lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, drc, lvs, corners, parasitics, slack,
constrained, exceptions, sdc and goals; scan flush, reset simulation, stage
margins, utilization and SLVT share among the own checks.

Causes read from the reports
----------------------------
Slew. 59 of the 87 pins at SS are the loads of one net, ``_037560_``, a
NAND2xp5 of the buffered ``core_rst_n`` and ``scan_mode`` that drives the
reset input of 59 cells, at 1.84 ns; the other 28 lie behind those cells.
At FF, 60 of 66 are on that net. The flow's own global-route report lists
the same pins at 1.87 ns after its repair. ``scan_mode`` is held at 0 by
case analysis in the flow's constraints, and repair_design leaves a net
that is constant under case analysis: on the tree stage's database,
repair_design with ``scan_mode`` held left all 192 slew violations, and
with it free it inserted 10 buffers in 5 nets and left none.

Clock tree. The latest pins hang on the last H-tree level, whose nets ran
on M3 and M4 (``clknet_3_3_0_core_clk_root``: 84 um of M3 and 43 um of M4,
50.9 ps of wire delay and a 154 ps slew at its far cluster buffer). See
clock_trunk_layers.rst for the global-route trial with the inner clock nets
on M6 and M7.

Clock slew. The 8 pins over 60 ps at TT share one leaf of the query
buffer's clock gate, the worst ``u_query_buffer.query_word[156]`` at
63.7 ps. The leaf nets are not changed by the trunk layers.

Router markers. Two M1 spacing markers at (239.3, 82.1) um, inside an
A2O1A1Ixp33 (``_174815_``) between its output and the route to its C pin,
on a net of 60 loads. The flow's detailed route had reported none.

RTL comparison. 298 registers differ, as in run 08. The check's list of
unproved points shows the cause: the synthesized netlist names the register
arrays of the branch heap and the k-best list differently from the RTL. The
RTL's ``u_branch_heap.entry[0..31][0..39]`` appear in the netlist as
``entry[0][0..639]`` and ``entry[1][0..639]``, and the k-best list's 16
entries of 56 bits likewise, so that the netlist's ``entry[0][0..39]`` and
``entry[1][0..39]`` take the names of the RTL's first two entries without
being those registers. The 96 that differ are ``entry[1]`` of both arrays;
the 202 unmatched are ``entry[0]`` and the registers that those entries feed
(``behind``, ``ahead``, ``out_data_q``, ``distance_tag[25]``). equiv,
gatesim and the bench on both netlists pass. Keeping the RTL's register
names through synthesis is the fix; it needs a new synthesis and has not
been made.

Correlation. Over the 7,345 nets over 20 um, the global-route estimate of
wire delay is low: the ratio of estimate to extraction has a median of
0.78 (tenth percentile 0.61, ninetieth 1.02), with medians of 0.76 on nets
mostly on M2, 0.80 on M3, 0.86 on M4, 0.85 on M5 and 0.93 on M6, and 0.76 to
0.83 over every length band. The layer values were fitted from run 07's
extraction, and the estimate stays about a fifth low on every layer, so the
fit itself, not a layer, is the first suspect. Not yet traced.

Hand-off views. The fast model gives ``m_axi_arvalid``'s clock to output
5.6 ps under the layout (2 ps or 1% allowed); slow and typical pass, as do
the LEF and the insertion check at both corners.
