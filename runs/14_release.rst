14 Release runs on run 13's layout
==================================

Release 1.0 is made from run 13's layout (runs/13_signoff.rst), the best
routed database, although it is not signed off. Its flow stages were not
built again: every run below used run 13's build folder, whose content
keys kept each stage.

First release run
-----------------

``signoff run signoff/gumiho_ann.toml --release`` at commit 214be0b, from a
checkout beside the locked limits, took 47 minutes on 8 threads. A release
run counts no pending row, so power and ir failed on the locked SRAM power
as before. The faults, which run only at a release, failed on three items
whose command failed on the clean copy of the project::

    ERROR faults       10 of 13 items passed, 797 s
        error power_table_doubled: the command fails without the fault: Error: ir_drop.tcl, 11 IR_POWER: no file build/signoff_full/power/instances.tsv
        error sram_power_missing: the command fails without the fault: ...
        error extraction_resistance_high: the command fails without the fault: make: *** [flow/own_checks.mk:50: correlation] Error 1
    SIGNOFF FAIL gumiho_ann (not signed off): 28 passed; failed: power, ir, faults; not applicable: frozen, antenna, levels

The two drop faults read sign-off's power table from sign-off's own output
folder, which the fault's copy of the project did not hold, although the
faults named the file in ``needs``. make signoff now copies the table to
``build/ir_power``, where the drop check and both faults read it.

The correlation fault's good input is the check's own global-route
estimate written as a SPEF. On the clean copy it gave 100% of the nets
within 10% but 31.6% of the endpoints within 15 ps::

    correlation: 7875 of 7875 nets over 20 um within 10% of extracted wire delay (100.0%, at least 95%)
    correlation: 316 of the 1000 worst endpoints within 15 ps of extracted slack (31.6%, at least 95%)

A path report of the worst endpoint in both states showed every gate on
the SPEF side 2 to 3% faster, and ``report_net`` showed the wire
capacitance about 0.1 fF lower on each net (1.3379 fF estimated, 1.2164 fF
read back, on the first net of that path). The file's ``*D_NET`` totals
hold the estimate, but its ``*CAP`` sections leave out the nodes that only
a resistor reaches, the pin access stubs: 7.9% of the wire capacitance of
all 112,001 nets. ``tests/cases/faults/complete_spef.py`` puts the missing
part back on those nodes in equal shares. The clean input then gives 100%
of the nets and 100% of the endpoints, and with resistance raised 30% the
fault gives 13.3% of the endpoints and fails as it should. The real check
compares the estimate in its own session with the extraction, so its
figures do not depend on this.

The release run also confirmed the rest of run 13b's figures: sign-off
slack +54.4 ps setup and +11.6 ps hold, rebuilt 4 of 4, DRC, LVS,
equivalence, rtl (7 of 7), gatesim (24 of 24), coverage and mutants (28 of
30 and 20 of 20, the same two survivors).

Sign-off and release at commit 4b252d3
--------------------------------------

Run 13c is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=12`` at commit
4b252d3, from a checkout beside the locked limits with run 13's build. It
kept every flow stage and took 66 minutes for the own checks, the views,
sign-off and the drop check. It ended SIGNOFF OPEN with 27 checks passed,
power and ir open, and every figure equal to run 13's. The new reset
simulation of the final netlist passed, and ``runs/signoff.csv`` came out
unchanged. Correlation failed as before (33.2% and 52.6%).

``signoff run signoff/gumiho_ann.toml --release`` at the same commit, on
the same layout, took 42 minutes on 8 threads::

    ERROR power        0 of 1 items passed, 1213 s
        error run: power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    ERROR ir           0 of 1 items passed, 1213 s
    PASS  faults       14 of 14 items passed, 751 s
    SIGNOFF FAIL gumiho_ann (not signed off): 29 passed; failed: power, ir; not applicable: frozen, antenna, levels

Every planted fault, the new one on the final netlist among them, was
caught, and each clean copy passed. Only power and ir fail, both on the
locked SRAM power of 0.0 mW that signoff 1.6d refuses. The release bars
need nothing open, so release 1.0 is not signed off. It is recorded with
its open items in the release notes.

============================  ==================  ==================
item                          first release run   release run
============================  ==================  ==================
commit                        214be0b             4b252d3
verdict                       FAIL, 28 passed     FAIL, 29 passed
failed                        power, ir, faults   power, ir
faults                        10 of 13            14 of 14
setup / hold slack            +54.4 / +11.6 ps    +54.4 / +11.6 ps
rebuilt                       4 of 4              4 of 4
============================  ==================  ==================

Not run again: the flow stages, whose inputs did not change since run 13.
The power check was also retried alone on run 13's layout at the start
(``--only power``), with the same stop.

Correlation on the release layout
---------------------------------

``make correlation`` at commit 3b8f7ea on run 13's layout gave the same
verdict figures (33.2% of nets, 52.6% of endpoints) and the two parts of
the spread::

    correlation: wire capacitance of all nets, 7875 nets, 51.6% within 10%, estimate over extraction median 1.00 (tenth percentile 0.84, ninetieth 1.32)
    correlation: delay over capacitance, under 0.5 vias per um, 3660 nets, 70.0% within 10%, estimate over extraction median 1.00 (tenth percentile 0.88, ninetieth 1.13)
    correlation: delay over capacitance, 2 or more vias per um, 1202 nets, 4.1% within 10%, estimate over extraction median 0.68 (tenth percentile 0.45, ninetieth 0.83)

Both parts come from the detailed route, and a per-layer fit moves only
their medians. The target stays open with this cause (flow notes,
section Correlation).
