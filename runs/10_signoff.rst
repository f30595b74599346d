10 Clock trunk on M6 and M7, reset net and leaf buffers repaired
================================================================

Run 10 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=8`` at commit
e6a2352. Its flow stages up to the tree are those of the development run of
commit faea728 (run 09's layout), which the content keys kept, and its global
route, detailed route and final stage are those of a development run of
commit ab3a430 in a checkout of its own, copied into the clean checkout's
build beforehand; the flow's inputs are the same at both commits. The
hand-off LEF and models of that layout were committed before the run
(``make update-views``), so that sign-off compares them with its own build.

What changed against run 09, all in ``flow/global_route.tcl``:

- the clock tree's inner nets route on M6 and M7 (clock_trunk_layers.rst);
- leaf buffers over 65 ps of slew at SS on placement parasitics take the
  next drive (8 of 75);
- slew and capacitance are repaired with ``scan_mode`` free before global
  route (15 buffers in 5 nets, the reset net of run 09 among them).

.. image:: 10_signoff.png

The picture is the flow's final view of the clock nets: the trunk rises
from the pin at mid-south to the H-tree on M6 and M7.

Results
-------
================================  ===================  ==================  ==================
item                              limit                run 09              run 10
================================  ===================  ==================  ==================
verdict                           SIGNOFF PASS         FAIL, 22 passed     FAIL, 23 passed
setup slack, sign-off             >= 0                 +3.3 ps             +18.4 ps
hold slack, sign-off              >= 0                 +7.5 ps             +11.9 ps
placement / tree                  +120 / +70 ps        +128.5 / +120.3     +128.5 / +120.3
global route                      +35 ps               +55.3 / +18.2       +58.8 / +14.3
routed and extracted (flow)       >= 0                 +1.7 / +7.6         +15.7 / +11.1
core_clk insertion, SS            <= 350 ps            286.6 to 369.9      242.4 to 296.9
core_clk skew, SS                 <= 80 ps             83.3                54.5
core_clk insertion, FF            <= 350 ps            191.0 to 264.9      153.4 to 195.9
core_clk skew, FF                 <= 80 ps             73.8                42.5
clock slew at TT                  <= 60 ps             63.7 on 8 pins      64.5 on 4 pins
port skew at SS                   <= 58.8 ps           passes              21.4 ps
slew pins over 0.32 ns, SS        0                    87 (1.84 ns)        39 (0.388 ns)
router markers                    0                    2 (M1)              0
correlation, nets / endpoints     95% / 95%            16.8% / 51.6%       16.7% / 47.7%
drop, own check, VDD / VSS        <= 2%                1.03% / 1.15%       0.99% / 1.14%
================================  ===================  ==================  ==================

The verdict failed on one item only: ``routing`` passed, and its pending
row, left from run 09, was then stale. Open: electrical, clocks, rtl, and
power and ir, which stop on the locked SRAM power of zero. Passing: lock,
rebuilt, design, bench, coverage, mutants, gatesim, size, equiv, structure,
crossings, placement, macros, grid, drc, lvs, corners, parasitics, slack,
constrained, exceptions, sdc, goals and routing. The own checks: scan flush,
reset simulation, stage margins, clock tree (both corners), utilization,
SLVT share (0.35%) and the drop pass; correlation and the hand-off view
check fail.

Global route took four rounds of up to 30 iterations to clear its overflow
with the clock's inner nets on M6 and M7, giving up the spacing rule on
three clock nets, 14 minutes in all on 8 threads. The detailed route ended
with no violation.

Open after run 10
-----------------
Slew. 37 of the 39 pins at SS are test-enable pins of the lanes' clock-gate
copies, on the ``scan_en`` tree, up to 0.388 ns; the worst net has 53 loads
behind one BUFx16f. The flow's repair met its 270 ps on global-route
parasitics, which estimate wire delay about a fifth under extraction (see
correlation below); its own final report lists 368 pins over 270 ps. The
reset net of run 09 is gone from the list.

Clock slew. 64.5 ps at TT on 4 pins, the worst ``g_lane[0].u_lane.sum_done``
behind the lane gate's copy 40 (12 loads), already at the largest plain ICG
drive. The leaf buffers of run 09's misses are below the limit.

RTL comparison. As in run 09 (09_signoff.rst): the synthesized netlist names
the branch heap's and the k-best list's register arrays differently from the
RTL, and the check pairs the wrong registers.

Correlation. The check now gives its spread by class. Estimate over
extraction, median (tenth, ninetieth percentile), and the share within 10%:

=============================  ======  ====================  =========
nets                           count   median (p10, p90)     within 10%
=============================  ======  ====================  =========
all over 20 um                 7,425   0.78 (0.61, 1.02)     16.7%
mostly on M2                   2,276   0.71 (0.58, 0.89)     7.6%
mostly on M3                   1,798   0.79 (0.65, 0.95)     15.3%
mostly on M4                   1,214   0.79 (0.62, 0.99)     21.5%
mostly on M5                   711     0.84 (0.58, 1.12)     26.4%
mostly on M6                   1,405   0.87 (0.66, 1.21)     23.9%
mostly on M7                   21      1.06 (0.86, 1.26)     38.1%
SRAM outputs to the lanes      645     0.74 (0.51, 1.00)     12.9%
leaf bus                       272     0.77 (0.66, 0.97)     15.1%
=============================  ======  ====================  =========

On 48 nets of run 09 sampled every 150th, the global-route wire capacitance
was a median 1.06 times the extracted one (0.89 to 1.29), so the low delays
come from resistance along the routed path, not from capacitance. The ratio
falls with the lower layers and with shorter nets (0.76 for 20 to 40 um,
0.83 for 80 to 160 um in run 09), which points at the vias and pin-access
jogs that the detailed route adds; that is not yet traced.

Hand-off views. The models give ``s_query_tready``'s clock to output 18.5 to
19.6 ps under the layout at every corner and ``m_axi_arvalid``'s 6.4 to
7.6 ps at the typical and fast corners. The LEF check and the insertion
check (283.2 ps in the slow model against 296.9 ps from the clock tree check
at a late derate of 1.05, +0.5 ps) pass.

ECO stage. The ECO stage (``make eco``, 6 threads) ran on the routed
database of this layout beside the sign-off. On its own extraction it
repaired slew and capacitance (flow limits less 10%), setup and hold, and
took 157 nets to reroute, with two more for moved access points and two
after DRT-1231. Its detailed route gave 2,349, 1,134, 2,422, 1,207, 1,136,
1,113 and then 1,106 violations in every later pass, and stopped at its cap
after 37 minutes, 48 in all (19.4 GB). On its own extraction the edited
block had +16.1 ps setup, +11.8 ps hold and 117 pins over the flow's
270 ps slew, against 392 before. With 1,106 router violations the result
is not usable, and make signoff does not take the stage.

Run 11
------
Run 11 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=8`` at commit
4bd34de, on the same layout (every flow stage kept by the content keys),
with the pending list brought to run 10 at commit eaabe51. It ended with
SIGNOFF OPEN: 24 checks passed, routing among them, and rtl, power, ir,
clocks and electrical open, each on its pending row with the figures above.
Its recorded figures in runs/signoff.csv equal run 10's. The own checks and
the views gave the same results as in run 10: correlation and the view
check fail, the rest pass.
