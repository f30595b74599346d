12 RTL names, scaled resistance, output buffers and the ECO stage
=================================================================

Run 12 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=8`` at commit
3532d3a. Its flow stages are those of a development run in a checkout of
its own: synthesis to detailed route at commit 17d6a4e on 12 threads, and
the ECO stage and final stage at commit ab45019 on 14 threads, copied into
the clean checkout's build beforehand. The flow's inputs are the same at
3532d3a, so the content keys kept every stage. The hand-off LEF and models
of that layout were committed at 3532d3a, so that sign-off compares them
with its own build, and the pending list was brought to that layout by the
electrical, clocks and view checks run alone on it.

What changed against run 10:

- the branch heap's and k-best list's entries are packed arrays, so that
  synthesis keeps the RTL's register names (rtl);
- signal wire and cut resistance at 1.3 times the fit, refitted on run 10
  (correlation, and the slew that the flow under-read);
- the outline pinned at run 10's;
- output port buffers moved to their pins after global placement (55
  buffers; the hand-off models' output arcs);
- at global route, clock gate copies over 50 ps at SS take ICGx8DC (48
  copies) and slew repair aims 20% under the flow's limits;
- the ECO stage, taken by default: clock nets over the clock slew limit
  mended (3 nets split), slew and capacitance repaired with ``scan_mode``
  free (30 buffers in 40 nets, 5 resized), then the whole block routed again
  from the guides (32,502, 5,083, 4,185, 106, 13, 4 and 0 violations, 30
  minutes of detailed route on 14 threads, 21.8 GB peak).

.. image:: 12_signoff.png

The picture is the flow's final view of the clock nets.

Before the ECO stage, the development layout had 4 slew pins over
0.32 ns (all on the net of ``scan_mode``'s inverter, 0.68 ns at SS, which
repair leaves alone as a constant) and 19 register clock pins over 60 ps at
TT (17 on two ``cfg_clk`` leaf nets, one routed 150 um round on M3 for loads
32 um apart, 260 ps; 2 behind a lane clock gate copy at 60.03 ps), each found
by sign-off's checks run alone on it. Its flow timing was +22.1 ps setup
and +11.2 ps hold after routing.

Results
-------
================================  ===================  ==================  ==================
item                              limit                run 10              run 12
================================  ===================  ==================  ==================
verdict                           SIGNOFF PASS         FAIL, 23 passed     OPEN, 27 passed
setup slack, sign-off             >= 0                 +18.4 ps            +43.0 ps
hold slack, sign-off              >= 0                 +11.9 ps            +11.2 ps
placement / tree                  +120 / +70 ps        +128.5 / +120.3     +123.7 / +116.3
global route                      +35 ps               +58.8 / +14.3       +56.9 / +19.6
routed and extracted (flow)       >= 0                 +15.7 / +11.1       +26.1 / +9.7
core_clk insertion, SS            <= 350 ps            242.4 to 296.9      235.8 to 306.7
core_clk skew, SS                 <= 80 ps             54.5                70.8
core_clk insertion, FF            <= 350 ps            153.4 to 195.9      153.1 to 207.6
core_clk skew, FF                 <= 80 ps             42.5                54.5
clock slew at TT                  <= 60 ps             64.5 on 4 pins      passes
port skew at SS                   <= 58.8 ps           21.4 ps             35.5 ps
slew pins over 0.32 ns            0                    39 (0.388 ns)       0
RTL comparison                    proved               298 registers       passes
router markers                    0                    0                   0
correlation, nets / endpoints     95% / 95%            16.7% / 47.7%       32.9% / 47.9%
hand-off view check               1% or 2 ps           19.6 ps             1.04 ps
drop, own check, VDD / VSS        <= 2%                0.99% / 1.14%       1.03% / 1.51%
power at TT (sign-off's table)    estimate 45 mW       58.56 mW            59.28 mW
================================  ===================  ==================  ==================

The sign-off slack and skew are sign-off's own (setup at SS, hold at FF,
both modes); the insertion figures are the own clock tree check's,
extracted, from the pin. The latest pin at SS is now
``g_lane[0].u_lane.stage3_valid`` (306.7 ps), one of the three loads that
the ECO stage put behind a buffer under lane 0's clock gate copy 42; skew
grew from 54.5 to 70.8 ps at SS, within 80.

Passing: lock, rebuilt, placement, size, structure, design, grid,
crossings, equiv, bench, lvs, parasitics, electrical, slack, corners,
macros, coverage, exceptions, constrained, clocks, sdc, routing, gatesim,
rtl, drc, mutants and goals. Open: power and ir, which stop on the locked
SRAM power of zero ('tool:' rows); ``make ir_drop`` stands in and passes.
The own checks: floorplan, scan flush (9 chains), reset simulation, stage
margins, clock tree (both corners), utilization (52.78%), SLVT share (0.54%
of 110,515 cells, from its log; this record first said 0.1% of 106,252), the hand-off checks (LEF, views at every corner within
1.04 ps, insertion within 0.6 ps) and the drop pass; correlation fails.

Correlation. Estimate over extraction, median (tenth, ninetieth
percentile), and the share within 10%; run 10's median in brackets:

=============================  ======  ===========================  =========
nets                           count   median (p10, p90)            within 10%
=============================  ======  ===========================  =========
all over 20 um                 7,885   0.92 (0.70, 1.25) [0.78]     32.9%
mostly on M2                   2,401   0.81 (0.65, 1.03) [0.71]     21.6%
mostly on M3                   1,934   0.94 (0.75, 1.22) [0.79]     41.6%
mostly on M4                   1,150   0.95 (0.75, 1.22) [0.79]     37.9%
mostly on M5                   885     1.04 (0.74, 1.38) [0.84]     32.3%
mostly on M6                   1,478   0.99 (0.76, 1.40) [0.87]     36.0%
mostly on M7                   37      0.97 (0.76, 1.15) [1.06]     51.4%
SRAM outputs to the lanes      646     0.90 (0.65, 1.21) [0.74]     30.0%
leaf bus                       165     0.88 (0.72, 1.11) [0.77]     31.5%
=============================  ======  ===========================  =========

This is the third recorded attempt (runs 07, 10 and 12, doc/flow.rst), and
the target stays open in ``signoff/pending`` with these figures.

Drop. The VSS drop rose from 1.14% to 1.51%, worst at a clock load cell on
M1 at (69.8, 77.8) um. Traced afterwards on this layout (``make ir_drop``'s
VSS voltage table and the final database): the row there starts at x =
68.9 um beside an SRAM, and its first two cells are the tree's BUFx24
``clkbuf_3_1_0_core_clk_root`` and the tree builder's dummy load
``clkload0`` (CKINVDCx16). The rail's first via to the M3 straps is at x =
72.6 um, so both cells draw through 3 to 4 um of M1 and M2 rail fed from one
side. The drop falls from 10.6 mV to 8.5 mV within 1.5 um along that rail,
and is under 8 mV everywhere else on VSS. VDD's worst point (1.03%) is the
same case: a BUFx12f at the start of a row at x = 69.0 um.

Global route took 59 minutes as a stage on 12 threads (25 on 8 in run 10):
four rounds of overflow iterations again, and a slew repair at the 20%
margin that inserted 588 buffers in 299 nets; how the time split between
them was not measured. The detailed route of the route stage took 28 minutes
and ended with no violation.
