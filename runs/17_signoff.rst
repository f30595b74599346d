17 Release 1.1: sign-off of the new flow
========================================

Run 17 is ``make signoff SIGNOFF_RECORD=--record NUM_CORES=6`` at commit
5642007, in a clone beside the folder of the locked limits. Its build
folder was given the stages of run 16's first build of commit 69fa854,
whose flow inputs are the same (later commits change only documents and
records), and the content keys kept them, so the command began at detailed
route. The layout has each lane's own channel, the tree built for the
clock slew limit, the layer values fitted to the estimate's timing, and
hold between the clocks repaired for shift mode.

Every sign-off check passed but ``rebuilt``, which compared the layout's
views with run 13's committed ones (0 of 4 equal). The views and
``runs/signoff.csv`` of this layout were then committed (8699004), and
the release run at that commit is recorded below.

.. image:: 17_signoff.png

The picture is the flow's final view of the clock nets.

Flow
----

Detailed route took the same path as in both builds of run 16, and went on
to no violation:

=========  ======  ======  =====  ===  ===  ===  ===  ===
iteration  0       1       2      3    4    5    6    7
=========  ======  ======  =====  ===  ===  ===  ===  ===
run 13     32,327  5,038   4,200
run 17     31,474  4,660   3,602  103  5    1    1    0
=========  ======  ======  =====  ===  ===  ===  ===  ===

The ECO stage read setup +32.9 ps and hold +11.5 ps on its own extraction.
Its clock step split one leaf net (``core_clk_leaf_0`` at 74.3 ps, eight
loads moved behind a ``BUFx6f``), and ``repair_design`` put 42 buffers on
58 nets for 54 slew and 4 capacitance misses. There was no setup or hold
miss to repair. It then routed the whole block again from the guides with
no violation.

=====================  ============  ===========
stage, 6 threads       time          peak memory
=====================  ============  ===========
detailed route         64 min        17.1 GB
ECO stage              71 min        19.5 GB
final report           6 min         4.1 GB
=====================  ============  ===========

Synthesis to global route took about two hours in run 16 (global route 86
minutes, most of it on one thread). From detailed route on, the command
took 3 hours 38 minutes, 45 of them in sign-off.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Run 13
     - Run 17
   * - setup after placement repair, tree, global route, routed
     - +120, +70, +35, 0 ps
     - +123.7, +116.3, +56.9, +38.9 ps
     - +125.6, +115.8, +55.5, +18.5 ps
   * - hold after the tree, global route, routed
     - 0 ps
     - +17.6, +19.6, +9.9 ps
     - +16.8, +18.9, +10.4 ps
   * - sign-off setup and hold, both modes
     - 0 ps
     - +54.4 and +11.6 ps
     - +45.7 and +11.5 ps
   * - hold from ``cfg_clk`` to ``core_clk`` in shift mode, FF
     - 0 ps
     - -78.3 ps (14 endpoints)
     - +25.3 ps
   * - ``core_clk`` insertion and skew, SS
     - 350 ps and 80 ps
     - 236.7 to 307.6 ps, 70.9 ps
     - 256.6 to 332.4 ps, 75.7 ps
   * - ``core_clk`` insertion and skew, FF
     - 350 ps and 80 ps
     - 154.0 to 208.7 ps, 54.7 ps
     - 170.2 to 213.9 ps, 43.7 ps
   * - clock slew at every tree pin, SS
     - 70 ps
     - 102.9 ps
     - 65.4 ps (``cfg_clk`` 48.6 ps)
   * - power at the workload, TT
     - noted
     - 78.78 mW
     - 78.78 mW, 50.94 mW of it in the SRAMs
   * - static drop, VDD and VSS
     - 2%
     - 1.23% and 1.73%
     - 1.46% and 1.78%
   * - wire length, vias
     -
     - 670,735 um
     - 657,866 um, 1,070,038
   * - SLVT share
     - 32%
     - 0.54%
     - 0.42%
   * - correlation, nets and endpoints
     - 95% each
     - 33.2% and 52.6%
     - 24.8% and 26.7%

Run 13's shift-mode hold figure is from its layout with the constraints of
release 1.1 (runs/15_power_shift_hold.rst). Run 17's is from OpenSTA on
sign-off's FF parasitics with the shift constraints. Five ``cfg_clk`` to
``core_clk`` endpoints of the register bridge lie under +50 ps, the worst
from ``request_write_q`` to ``access_write``. Nothing from ``core_clk`` to
``cfg_clk`` lies under +50 ps, and at SS neither direction does.

The clock slew check read 12,441 ``core_clk`` and 132 ``cfg_clk`` pins in
each mode at each corner. The worst is a register bridge flop's clock pin
(``u_registers.read_high_q[0]``) at SS, and a lane clock gate copy at TT
and FF (50.0 ps). The hand-off models agree with the layout within 1.17 ps
at every corner, and their insertion within 0.7 ps.

Lane channels on the routed layout
----------------------------------

``make risk-nets`` measures the two net sets of the specification's known
risks on the final layout, for nets whose pins span more than 20 um.

.. list-table::
   :header-rows: 1

   * - Nets
     - Run 13
     - Run 17
   * - SRAM outputs to the lanes: nets, routed length
     - 641, 40,651 um
     - 593, 38,182 um
   * - share on M4 to M7
     - 60.7%
     - 58.4%
   * - routed over pin box half-perimeter, median and 90th percentile
     - 1.00 and 1.04
     - 1.00 and 1.05
   * - vias per 100 um, median and 90th percentile
     - 20.6 and 52.2
     - 19.6 and 55.2
   * - leaf bus: nets, routed length
     - 160, 6,482 um
     - 187, 6,915 um
   * - share on M4 to M7
     - 60.4%
     - 53.5%
   * - routed over pin box half-perimeter, median and 90th percentile
     - 1.03 and 1.16
     - 1.02 and 1.06
   * - vias per 100 um, median and 90th percentile
     - 55.5 and 96.3
     - 50.0 and 83.1

Neither layout detours on these nets. The new channels shorten the SRAM
output nets by 6%, and the lanes' registers still spread well beyond their
channels (10th to 90th percentile, lane 0 from x 13.3 to 111.9 um against
its channel at 58.6 to 78.6 um), so the floorplan check fails on all four
lanes, as in development.

Correlation
-----------

The layer values of ``flow/layer_rc.tcl`` were fitted to run 13's
extraction and gave 35.3% and 59.9% there. On run 17's layout the estimate
reads a median 0.84 of extracted wire delay, 0.72 on nets mostly on M2,
while its wire capacitance has a median of 1.01. With run 13's values (the
1.3 scale) the same check on run 17's layout gave 23.7% and 28.6%, so
neither set carries over to a new placement. The row stays pending.

Release run
-----------

At commit 8699004, with run 17's views and figures committed, ``signoff run
signoff/gumiho_ann.toml --release -j 8`` on run 17's layout took 48
minutes::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  faults       14 of 14 items passed, 854 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gumiho_ann: 31 passed; not applicable: frozen, antenna, levels

Every planted fault of the own checks was caught, ``lane_registers_moved``
and ``weak_clock_buffer`` among them.

The release run was made again at commit d0784b5, after the lane fence
trials (documents and a trial option of the flow only) and with the fault
``weak_clock_buffer`` checking both clocks, on the same layout, in about 50
minutes::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  faults       14 of 14 items passed, 613 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gumiho_ann: 31 passed; not applicable: frozen, antenna, levels

It was made a third time at commit dc1b1dc, with the testbench's table
sweep extended by a read of LOAD_DATA_LOW cut by a core reset, the fence
trials V12 and V13 recorded, and the same layout, in 31 minutes::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  bench        16 of 16 items passed, 348 s
    PASS  gatesim      24 of 24 items passed, 1114 s
    PASS  faults       14 of 14 items passed, 532 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS gumiho_ann: 31 passed; not applicable: frozen, antenna, levels

Run 17b: the same command from an empty build
-----------------------------------------------

Run 17b is the same command at the same commit on 6 threads, in another
clone beside the folder of the locked limits, from an empty build folder,
and ran beside run 17. Every stage up to the tree gave run 17's database
byte for byte. Its ``5_1_grt.odb`` differs in its bytes but not in its
instances, nets, guides and access points, and ``route.guide`` is the
same. Detailed route took the same path (31,474 violations at the first
iteration, none after the eighth), and the extraction of its routed block
before the ECO equals run 17's but for the date line. So do the ECO
stage's extraction and the final one. The final DEF and netlist are equal
byte for byte, and the GDS differs only in its date records: klayout's
layout comparison finds the two equal. Its sign-off run compared the
views it had just built with run 17's committed ones, and ``rebuilt``
passed, 4 of 4. It ended SIGNOFF PASS with 29 checks passed, and its ``runs/signoff.csv`` equals run
17's.

Not met or not run
------------------

- ``rebuilt`` failed in run 17 itself, against run 13's views.
- Correlation and the lane register spread fail, and are pending.
- The fault ``weak_clock_buffer`` ran the clock slew check on ``cfg_clk``
  alone in this run, although ``core_clk`` meets the limit too. It runs on
  both clocks from commit d0784b5 on.
