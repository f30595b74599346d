13 The whole flow inside make signoff, from an empty build
=========================================================

Run 13 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=12`` at commit
b61d6ba, in a fresh clone with an empty build folder, so that every flow
stage from synthesis to the ECO stage and the final stage was built by the
command itself. Against run 12 (commit 3532d3a) only the testbench changed
(the table-load sweep of ``test=core_reset``, doc/verification.rst); the
flow's inputs are the same.

The clone stood outside the folder that holds the locked limits, so the
lock check had nothing to compare (N/A). The hand-off models committed at
that commit came from run 12's layout, and this run's detailed route
differs from run 12's (32,327 against 32,251 violations at the first
iteration on the same placement), so rebuilt failed on the three models
(2,397 to 2,597 entries differ; ``cfg_clk``'s clock-to-output by 1.5 to
1.9 ps); the LEF was equal. The models and ``runs/signoff.csv`` of this
layout were then committed (72db39e).

Run 13b is the same command at commit 72db39e, from a clone beside the
folder of the locked limits, with its build folder taken over from run 13,
so that the content keys kept every flow stage of run 13's layout and the
own checks, the hand-off views and sign-off ran again on it. It ended
SIGNOFF OPEN with 27 checks passed: lock and rebuilt (4 of 4) now pass, and
only power and ir are open ('tool:' rows). Every figure below is the same
in both runs; ``runs/signoff.csv`` from run 13b equals run 13's.

.. image:: 13_signoff.png

The picture is the flow's final view of the clock nets.

Flow
----

Synthesis to the clock tree gave the same metrics as run 12's development
run, which was built on the same 12 threads (setup WNS after placement
repair +123.741 ps, 106,939 instances after the tree). Global route gave
the same slack (+56.85 / +19.59 ps). Detailed route differed from its
first iteration on and ended with no violation.

=====================  ==========  =============
stage                  time        peak memory
=====================  ==========  =============
synthesis              3 min       2.0 GB
global placement       8 min       2.4 GB
clock tree             12 min      2.5 GB
global route           76 min      3.8 GB
detailed route         40 min      18.9 GB
ECO stage              about 40    20.7 GB
final report           6 min       4.1 GB
=====================  ==========  =============

On 12 threads. Global route took 76 minutes against 59 in run 12's
development run, with the same settings and thread count and nothing else
running; the cause was not traced. Detailed route took 40 against 28; a
CI trial pinned to three other cores ran in its last ten minutes and in
the ECO stage. The whole command took 4 hours 23 minutes, 3 hours 17 of
them in the flow.

The ECO stage split the same three clock nets as in run 12
(``lane_clk_copy42`` at 74.3 ps, two ``cfg_clk`` leaf nets at 270.5 and
120.1 ps), repaired 34 slew nets (25 buffers, 5 resized), found no setup
or hold miss, and routed the block again from the guides: 32,915, 4,926,
3,975, 119, 8 and 0 violations.

Results
-------
================================  ===================  ==================  ==================
item                              limit                run 12              run 13
================================  ===================  ==================  ==================
verdict                           SIGNOFF PASS         OPEN, 27 passed     FAIL, 25 passed;
                                                                           13b OPEN, 27 passed
setup slack, sign-off             >= 0                 +43.0 ps            +54.4 ps
hold slack, sign-off              >= 0                 +11.2 ps            +11.6 ps
placement / tree                  +120 / +70 ps        +123.7 / +116.3     +123.7 / +116.3
global route                      +35 ps               +56.9 / +19.6       +56.9 / +19.6
routed and extracted (flow)       >= 0                 +26.1 / +9.7        +38.9 / +9.9
core_clk insertion, SS            <= 350 ps            235.8 to 306.7      236.7 to 307.6
core_clk skew, SS                 <= 80 ps             70.8                70.9
core_clk insertion, FF            <= 350 ps            153.1 to 207.6      154.0 to 208.7
core_clk skew, FF                 <= 80 ps             54.5                54.7
port skew at SS                   <= 58.8 ps           35.5 ps             35.5 ps
router markers                    0                    0                   0
correlation, nets / endpoints     95% / 95%            32.9% / 47.9%       33.2% / 52.6%
hand-off view check               1% or 2 ps           1.04 ps             1.04 ps
insertion in the models, SS / FF  clock tree check     +0.6 / +0.6 ps      +0.6 / +0.6 ps
drop, own check, VDD / VSS        <= 2%                1.03% / 1.51%       1.03% / 1.51%
power at TT (sign-off's table)    estimate 45 mW       59.28 mW            59.28 mW
SLVT share                        <= 32%               0.54%               0.54%
utilization at placement          53% within 1 point   52.78%              52.78%
================================  ===================  ==================  ==================

Run 12's record first gave the SLVT share as 0.1% of 106,252 cells; its
own check's log on that layout reads 0.54% of 110,515 cells (594 SLVT), and
the table above uses that.

Passing: size, placement, structure, design, grid, crossings, equiv,
macros, coverage, lvs, bench (16 of 16, with the new sweep), parasitics,
electrical, slack, corners, exceptions, constrained, clocks, sdc, routing,
rtl, gatesim (24 of 24), drc, mutants (28 of 30 and 20 of 20, the same two
survivors) and goals. Failed: rebuilt, as above. Open: power and ir, which
stop on the locked SRAM power of zero ('tool:' rows); ``make ir_drop``
stands in and passes. Not applicable: lock (above), frozen, antenna,
levels, faults (planted only at a release) and record (written, not
compared). The own checks: floorplan, scan flush (9 chains), reset
simulation, stage margins, clock tree (both corners), utilization, SLVT
share, the hand-off checks and the drop pass; correlation fails.

The latest pin at SS is again ``g_lane[0].u_lane.stage3_valid`` behind
the ECO stage's buffer under lane 0's clock gate copy 42.

Correlation (the same method and layer values as run 12, so not a fourth
attempt), estimate over extraction, median (tenth, ninetieth percentile)
and the share within 10%:

=============================  ======  ===================  =========
nets                           count   median (p10, p90)    within 10%
=============================  ======  ===================  =========
all over 20 um                 7,875   0.91 (0.70, 1.24)    33.2%
mostly on M2                   2,384   0.80 (0.65, 1.04)    22.2%
mostly on M3                   1,929   0.94 (0.75, 1.21)    41.5%
mostly on M4                   1,161   0.94 (0.75, 1.22)    38.1%
mostly on M5                   883     1.04 (0.74, 1.39)    33.5%
mostly on M6                   1,481   0.99 (0.76, 1.40)    35.7%
mostly on M7                   37      0.98 (0.73, 1.13)    45.9%
SRAM outputs to the lanes      646     0.89 (0.65, 1.21)    30.3%
leaf bus                       165     0.87 (0.72, 1.07)    33.9%
=============================  ======  ===================  =========

The drop's worst points are the row starts beside the SRAMs traced in
runs/12_signoff.rst (VSS 10.58 mV at ``clkload0``, VDD 7.21 mV at
``clkbuf_leaf_6_core_clk_root``).
