Run 20: release 1.2's layout
============================

``make signoff SIGNOFF_RECORD=--record NUM_CORES=6`` at commit 603bed2, in a
clone beside the lock. Its build folder was a copy of run 19's
(runs/19_signoff.rst, commit 0062f32). From 0062f32 to 603bed2 the flow
inputs differ only in ``flow/eco_clock.tcl``, so the content keys kept every
stage through detailed route and the command began at the ECO. Its RTL is
release 1.2's (5c72948).

Every sign-off check passed but ``rebuilt``, which compared the layout's
views with release 1.1's committed ones. The views and ``runs/signoff.csv``
of this layout were then committed (b67b4b1), and the release run at that
commit is recorded below.

.. image:: 20_signoff.png

The picture is the flow's final view of the clock nets.

ECO
---

The ECO stage read setup +39.70 ps and hold +7.47 ps on its own extraction
of the routed database. Its clock step, which now checks the clock input
of each SRAM's gate as it checks a register's, split two nets:

- ``core_clk_leaf_59`` at 74.6 ps: 16 of its loads behind a ``BUFx6f`` at
  (174.6, 101.4) um, as in run 19;
- ``clknet_leaf_8_core_clk_root`` at 71.4 ps: its one slow load, the clock
  input of lane 0 bank 0's SRAM gate, behind a ``BUFx6f`` at (60.8, 43.7)
  um. The script builds this buffer itself, since ``insert_buffer`` refuses
  a gate that is kept from repair.

``repair_design`` then put 49 buffers on 77 nets and resized 4 cells, and
hold repair added one buffer. The stage changed 118 nets, took the wires of
every net off and routed the block again from the guides:

=========  ======  =====  =====  ==  =  =  =
iteration  0       1      2      3   4  5  6
=========  ======  =====  =====  ==  =  =  =
run 20     31,290  4,565  3,886  93  2  2  0
=========  ======  =====  =====  ==  =  =  =

On its extraction after the route it read setup +38.59 ps and hold +12.76
ps. The stage took 47 minutes on 6 threads, 36 of them in detailed route.

Own checks
----------

As ``make signoff`` printed them on the final layout:

================================  ==============================================
check                             result
================================  ==============================================
stage margins                     pass: +125.2, +119.4, +57.7 and +38.6 ps
                                  (hold +12.2 ps routed and extracted)
clock tree, SS                    pass: insertion 268.1 to 325.5 ps, skew
                                  57.4 ps; the latest pin is lane 0 bank 0's
                                  SRAM, now behind the new buffer
clock tree, FF                    pass: insertion 173.2 to 206.3 ps, skew
                                  33.1 ps
clock slew, every corner and      pass: 68.2 ps at SS at worst
mode                              (``u_query_buffer.search_half_q[432]``),
                                  58.5 ps at TT, 59.7 ps at FF; ``cfg_clk``
                                  48.1 ps at SS
scan flush, reset simulations     pass (nine chains, 128 bits each; RTL,
                                  synthesis netlist and final netlist)
utilization, SLVT share           pass: 53.12%, SLVT 0.18% of the cells
correlation                       fail: 25.1% of 7,547 nets over 20 um and
                                  44.8% of the 1,000 worst endpoints, against
                                  95%
lane register spread              fail: lane 0 at x 14.6 to 81.4 um against
                                  58.6 to 78.6 um, every lane over
hand-off views                    pass: models within 1.70 ps of the layout's
                                  timing, insertion within 0.7 ps
================================  ==============================================

Against run 19 the ECO's buffer before lane 0 bank 0's gate moved that
SRAM's clock 11.5 ps later at SS (314.0 to 325.5 ps), which widened the
skew from 45.7 to 57.4 ps, within the 80 ps limit.

``make risk-nets`` on the final layout, against release 1.1 (run 17's final
layout), in um routed, with the routed length over the pin box
half-perimeter at the median and the 90th percentile:

=====================================  ==================  ==================
nets                                   release 1.1         run 20
=====================================  ==================  ==================
SRAM outputs to the lanes (832)        40,760; 1.00, 1.05  41,731; 1.00, 1.08
capture register to leaf registers     28,103; 1.02, 1.09  30,713; 1.01, 1.06
leaf words                             9,673; 1.01, 1.17   8,450; 1.00, 1.04
leaf bus with the leaf words           37,776              39,163
all three                              78,536              80,894
=====================================  ==================  ==================

The worst path from a leaf register (review finding D5), read by OpenSTA
in a session on the final database and its extraction at SS in functional
mode with propagated clocks, is +293.8 ps, from
``u_leaf_fetch.g_leaf[3].leaf_register[16]`` to lane 3's ``stage1_nan``.

Sign-off
--------

The ``signoff`` run of ``make signoff`` ended SIGNOFF FAIL with 28 checks
passed, and failed only ``rebuilt``:

======================================  ===============  ===============  ===============
                                        release 1.1      run 19           run 20
======================================  ===============  ===============  ===============
sign-off setup, both modes (ps)         +45.7            +65.5            +60.7
sign-off hold, both modes (ps)          +11.5            +15.4            +15.1
workload power at TT (mW)               78.78            49.27            49.27
static drop, VDD and VSS                1.46%, 1.78%     1.09%, 1.11%     1.09%, 1.11%
routed wire (um)                        657,866          645,948          646,036
router and DRC violations               0                0                0
gatesim, RTL match, equivalence         pass             pass             pass (24 of 24,
                                                                          7 of 7, 6 of 6)
mutants, coverage                       28 of 30, 99.9%  29 of 30, 99.9%  29 of 30, 99.9%
======================================  ===============  ===============  ===============

Power by group (``scripts/power_groups.py`` on sign-off's
``power/instances.tsv``), in mW, against the specification's 44.5 mW:

==============  ===========  ======
group           release 1.1  run 20
==============  ===========  ======
SRAM views      31.44        2.46
SRAM basis      19.50        19.50
clock tree      4.65         4.43
registers       9.21         9.28
logic           13.99        13.61
total           78.78        49.27
==============  ===========  ======

Release run
-----------

``signoff run signoff/gumiho_ann.toml --release -j 8`` at commit b67b4b1 on
run 20's layout, from the clone beside the lock, ended SIGNOFF PASS with 31
checks passed: ``rebuilt`` 4 of 4 (the committed LEF and models equal this
layout's), every planted fault caught (14 of 14), ``record`` 18 of 18, the
bench 16 of 16, coverage and mutants at the design's own bench, and the
same slack, power and drop as above. It took 33 minutes at -j 8.

Two own checks fail on this layout, correlation and the lane register
spread, and stand in ``signoff/pending``, so release 1.2 is not signed off.

Run 20b: the same layout from an empty build
--------------------------------------------

``make signoff SIGNOFF_RECORD=--record NUM_CORES=6`` was started at commit
603bed2 in a second clone beside the lock, with an empty build folder, so
that the command made every flow stage itself. Through detailed route its
stages' metrics and the violation counts of every detailed-route iteration
equal run 19's, and its ECO made the same two clock buffers. Once its final
stage had ended (3 hours 6 minutes after the start), the command was
stopped, the clone was brought to commit 8c908d9, whose flow inputs are the
same, and the command was started again there. The content keys kept every
stage, and it ran the own checks, the hand-off views and ``signoff``
(47 minutes).

Its final extraction equals run 20's but for the SPEF's date line, and its
synthesis netlist is the same file. The own checks gave run 20's figures,
with the same two failures (correlation and the lane register spread).
The ``signoff`` run ended SIGNOFF PASS with 29 checks passed, ``rebuilt``
4 of 4 against the views committed from run 20, and the same figures as
run 20; the recorded ``runs/signoff.csv`` came out unchanged.
