Gumiho-ANN release notes
========================

Release 1.4
-----------

Release 1.4 mends the descriptor address of buckets that pass index 2^24.
The leaf fetch kept the next descriptor index in 24 bits, so a bucket whose
descriptors reach index 2^24 or more (first index up to 0xFFFFFF, count up
to 65535) read them from ``DESC_BASE + 64 (k mod 2^24)``, the start of the
database, with no error bit and no status. Every release from 1.0 to 1.3
carries this fault. The leaf fetch now keeps a 25-bit index and adds it to
``DESC_BASE`` whole, and the descriptor ID stays ``k`` modulo 2^24
(interface document, section Search).

- ``eco/index.patch`` widens the index register and the sum in
  ``gumiho_leaf_fetch``. ``eco/index_model.patch``, ``eco/index_bench.patch``
  and ``eco/index_cases.patch`` add the case ``descriptor_index``, whose four
  queries scan buckets across index 2^24, inside a 4 KB page and across the
  address wrap. It fails on release 1.3's RTL and passes on release 1.4's.
- The change is a functional ECO on release 1.3's routed database
  (``make eco-index-layout``, doc/flow.rst, section Functional ECOs), with
  release 1.2's outline, pins, LEF and clock tree and every existing cell
  in place. ``signoff/gumiho_ann_index.toml`` signs it off with the same
  limits and a ``[frozen]`` table from release 1.3's final database.

Every flop still has the smallest drive of its function (``SDFHx1``), against
the specification's bar on the smallest drive on data paths. The layouts
since release 1.2 are ECOs on its frozen database, whose synthesis chose the
flops, so the miss stands in ``signoff/pending`` (``flop_drive``). Trial 22
(runs/22_flop_drive_trial.rst) measured the bar on release 1.2's RTL and
flow: every flop becomes ``SDFHx2`` and the stage margins hold through
global route, but the clock tree's estimate at SS reads 352.4 ps of
insertion and 82.8 ps of skew, over the 350 ps and 80 ps limits.

Run 24 (runs/24_index_signoff.rst), ``make signoff`` at commit e06bee5,
built release 1.4's layout: 98 cells added, 16 cells of the old address
cone removed, no cell moved, and the new endpoints at +166.9 ps of setup at
placement, +186.4 ps extracted and +24.7 ps of hold. Its models are in
``views/index``, and the release run of ``signoff/gumiho_ann_index.toml``
on it at 84f21d6 ended SIGNOFF PASS (32 checks passed, faults 12 of 12, record 18 of 18), with setup +60.7 ps,
hold +14.5 ps and 49.28 mW at TT. Release 1.4 is not signed off, because
correlation (25.1% of nets, 43.0% of endpoints) and the lane register
spread still fail, as in release 1.3, and every register keeps the
smallest drive; all three stand in ``signoff/pending``.

Release 1.3
-----------

Release 1.3 puts the query's read error into every entry of its result
packet: bit 62 of an entry, so bits 62 and 126 of every beat, is 1 when at
least one descriptor beat of that query returned ``RRESP`` other than OKAY
(interface document, section Read error). The chip's matcher judges each
packet alone and could not tell from the sticky ``STATUS.READ_ERR`` which
result rests on a scan that lost descriptors. Release 1.2 is placed in the
chip, so the change is a functional ECO on its routed database with its
outline, pins, LEF, placement and clock tree kept.

- ``eco/rtl.patch`` adds the read error register to the result stream and
  the bad-slot signal at the k-best list input; the register drives bits 62
  and 126 directly. Release 1.2 already holds every slot of a query at the
  leaf fetch while the previous packet is pending or being sent, so no
  other logic changes. ``eco/model.patch``, ``eco/bench.patch`` and
  ``eco/cases.patch`` give the model, the bench and the cases the new
  format and the stall, last-beat, every-beat, response and reset cases.
- The ECO stage (``make eco-layout``) copies the register's cone from the
  patched RTL's netlist into release 1.2's final database, stitches the
  register into chain 7 and keeps every ``core_clk`` chain at 1,418 flops,
  repairs slew and hold on the new nets only, routes the changed nets and
  writes the layout and its views (doc/flow.rst, section Functional
  ECOs).
- ``signoff/gumiho_ann_eco.toml`` signs it off with the same limits, a
  ``[frozen]`` table from release 1.2's final database, and the targets of
  no existing cell moved and at most 50 cells added.

The ECO was run on a copy of run 20's final database and its sign-off
extraction, at commit e671ed7 (runs/21_eco.rst). Its sign-off in the ECO's
own configuration ended SIGNOFF PASS with 30 checks passed, and the release
run at b828be5, ``signoff run signoff/gumiho_ann_eco.toml --release`` on that
layout, ended SIGNOFF PASS with 32 checks passed and every planted fault
caught (12 of 12). The models of that layout are committed in ``views/eco``
(commit e453d86), and its LEF is byte-equal to release 1.2's. Run 21, ``make
signoff SIGNOFF_RECORD=--record NUM_CORES=6`` from an empty build folder
(release 1.2's stages started at e1ba595, the command at 883c66e), built
release 1.2 and then the ECO, and ended SIGNOFF PASS for both
configurations (29 and 30 checks passed, ``rebuilt`` passing in each) with
the same ECO layout. The ECO's release run on run 21's layout, at
889d6ea, ended SIGNOFF PASS with 32 checks passed and 12 of 12 faults
caught.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.2
     - Release 1.3
   * - cells added, removed and moved by the ECO
     - at most 50 added, none moved
     - 
     - 19 added, 6 removed (two tie cells, four hold cells), 0 moved
   * - new endpoints at placement and global route
     - +120 ps and +35 ps setup, 0 ps hold
     - 
     - +219.3 and +216.1 ps, hold +20.2 ps
   * - sign-off setup and hold slack, both modes, every corner
     - 0 ps
     - +60.7 ps and +15.1 ps
     - +60.7 ps and +14.5 ps
   * - ``core_clk`` insertion and skew, slow corner
     - 350 ps and 80 ps
     - 268.1 to 325.5 ps, 57.4 ps
     - 268.3 to 325.5 ps, 57.2 ps
   * - ``core_clk`` insertion and skew, fast corner
     - 350 ps and 80 ps
     - 173.2 to 206.3 ps, 33.1 ps
     - 206.3 ps at most, 32.9 ps
   * - clock slew at every tree pin, slow corner
     - 70 ps
     - 68.2 ps
     - 68.2 ps
   * - ``core_clk`` chains
     - equal within one flop
     - 1,417 and 7 of 1,418
     - 8 of 1,418
   * - power at the workload, typical corner
     - 55 mW (44.5 mW budget)
     - 49.27 mW
     - 49.28 mW
   * - hand-off models against the layout's timing
     - 1% or 2 ps
     - within 1.70 ps; insertion within 0.7 ps
     - within 1.84 ps; insertion within 0.7 ps
   * - LEF
     - release 1.2's
     - 
     - byte-equal

Release 1.3 is not signed off, because correlation (25.1% of nets, 44.5% of
endpoints) and the lane register spread (every lane where release 1.2 has
it) still fail on its layout. Both stand in ``signoff/pending``.

Release 1.2
-----------

Release 1.2 reopens the frozen RTL for two reasons from release 1.1's
reports. At the workload release 1.1 draws 78.78 mW at TT against the
specification's 44.5 mW, and 31.44 mW of it is the SRAM views' own energy,
charged at every clock edge. Its table read-back takes a word from any of
the twelve banks into the register unit in one cycle, which kept every
fenced placement of the lanes from meeting the stage margins (trials V1 to
V13, runs/lane_channels.rst). The RTL of release 1.2 is frozen at commit
5c72948:

- Each of the 13 SRAMs is clocked through its own clock gate, opened by
  the bank's enable register in the cycle before each access. The gates
  follow ``scan_en`` in shift mode.
- A 64-bit column register beside each column, and one at the bucket
  table, takes the word of a table read-back, and the read-back selects
  among them in the next cycle. A table read-back is acknowledged one
  ``core_clk`` cycle later than in release 1.1. The function is otherwise
  unchanged.
- Each lane's 512-bit leaf register, its gate and its word select are in
  the leaf fetch, which sends each lane its 64-bit leaf word.

The locked testbench of release 1.1 passes on it unchanged, and the
read-back bench ``tests/gumiho_ann_readback_tb.sv`` tests the new logic
(doc/verification.rst). The flow keeps each gated SRAM's clock pin on its
gate: the gate is held off the tree builder, sized to ``ICGx8DC`` and fed
from the net of the nearest register leaf buffer, in place of release
1.1's SRAM leaf buffer.

Release 1.2 is the layout of run 20, ``make signoff
SIGNOFF_RECORD=--record NUM_CORES=6`` at commit 603bed2
(runs/20_signoff.rst). Its build folder held the stages of run 19, the same
command at commit 0062f32 from an empty build (runs/19_signoff.rst), and
the content keys kept them through detailed route, since the flow inputs
differ only in ``flow/eco_clock.tcl``. Run 19's final layout had failed the
clock slew limit at one pin, the clock input of lane 0 bank 0's SRAM gate
(71.6 ps at SS), which the ECO's clock repair did not check. In run 20 the
ECO checks it and put a buffer before the gate, and every tree pin met the
limit. Every sign-off check passed in run 20 but ``rebuilt``, which
compared release 1.1's views. Run 20's LEF and models were committed at
commit b67b4b1. The release run, ``signoff run signoff/gumiho_ann.toml
--release`` at that commit on run 20's layout, ended SIGNOFF PASS with 31
checks passed, ``rebuilt`` 4 of 4 and every planted fault caught (14 of
14). Run 20b, the same command from an empty build folder, started at
603bed2 and started again at 8c908d9 once its final stage had ended, gave
the same final layout and ended SIGNOFF PASS with 29 checks passed, with
``rebuilt`` passing against the committed views.

The trials before it (runs/18_release12_trials.rst) judged the tree, the
power and the lane fences. Trial F4, with the lanes and the leaf fetch in
regions of their own, meets the lane register spread and every stage
margin through global route, but its routed leaf bus with the leaf words is
30% longer than release 1.1's, so the flow does not fence the lanes.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.1
     - Release 1.2
   * - sign-off setup and hold slack, both modes, every corner
     - 0 ps
     - +45.7 ps and +11.5 ps
     - +60.7 ps and +15.1 ps
   * - stage margins, placement, tree, global route, routed
     - +120, +70, +35, 0 ps
     - +125.6, +115.8, +55.5, +18.5 ps
     - +125.2, +119.4, +57.7, +38.6 ps
   * - ``core_clk`` insertion and skew, slow corner, SRAM pins included
     - 350 ps and 80 ps
     - 256.6 to 332.4 ps, 75.7 ps
     - 268.1 to 325.5 ps, 57.4 ps
   * - ``core_clk`` insertion and skew, fast corner
     - 350 ps and 80 ps
     - 170.2 to 213.9 ps, 43.7 ps
     - 173.2 to 206.3 ps, 33.1 ps
   * - clock slew at every tree pin, slow corner
     - 70 ps
     - 65.4 ps
     - 68.2 ps
   * - power at the workload, typical corner
     - 55 mW for release 1.2 (44.5 mW budget)
     - 78.78 mW, 31.44 mW of it in the SRAM views
     - 49.27 mW, 2.46 mW of it in the SRAM views
   * - static drop
     - 2% a rail
     - 1.46% VDD, 1.78% VSS
     - 1.09% VDD, 1.11% VSS
   * - SLVT share
     - 32%
     - 0.42%
     - 0.18%
   * - hand-off models against the layout's timing
     - 1% or 2 ps
     - within 1.17 ps; insertion within 0.7 ps
     - within 1.70 ps; insertion within 0.7 ps
   * - routed SRAM outputs, leaf bus and leaf words (``make risk-nets``)
     - no longer than release 1.1's, to adopt lane fences
     - 78,536 um
     - 80,894 um (not fenced)

Power by group at the workload, in mW (``scripts/power_groups.py`` on
sign-off's power table): SRAM views 31.44 to 2.46, SRAM basis 19.50 to
19.50, clock tree 4.65 to 4.43, registers 9.21 to 9.28, logic 13.99 to
13.61. The total is 4.77 mW over the specification's 44.5 mW budget, and
the SRAM basis of 1.5 mW for each SRAM is most of what remains.

Release 1.2 is not signed off, because two own checks fail. Both stand in
``signoff/pending``. Correlation reads 25.1% of nets and 44.8% of
endpoints on run 20's layout. The lane register spread is wider than each
lane's channel on every lane (lane 0 at x 14.6 to 81.4 um against 58.6 to
78.6 um).

Release 1.0 and 1.1 stay buildable from their commits: release 1.0 from
b61d6ba (run 13) and release 1.1 from 5642007 (run 17), with release 1.1's
views at 8699004. Release 1.2 builds from commit 603bed2, with its views at
b67b4b1. Release 1.2's layout is also the first half of every later ``make
signoff``, whose flow inputs for it are unchanged. Release 1.3 builds from commit b828be5 or later, whose ``make signoff``
builds release 1.2 and then the ECO.

Release 1.1
-----------

Release 1.1 is the layout of run 17, ``make signoff SIGNOFF_RECORD=--record
NUM_CORES=6`` at commit 5642007 (runs/17_signoff.rst). The RTL is that of
release 1.0. The flow changed:

- The limits take 1.5 mW for each active SRAM, so sign-off's power and ir
  checks judge the drop, and the project's own drop check is gone.
- Shift mode times hold between ``core_clk`` and ``cfg_clk``, which the
  tester drives in phase, and the flow repairs it. Functional mode keeps
  both exceptions.
- The ``cfg_clk`` tree has a root buffer, the ``core_clk`` tree one level
  more, and leaves are sized to 60 ps, so that every tree pin meets the
  70 ps clock slew limit. ``make clock_slew`` measures it at each corner
  and mode on the final layout.
- Each lane has a 20 um channel of its own beside its bank column.
- The per-layer R and C are fitted to the estimate's wire delay and
  endpoint slack on run 13's extraction, in place of the 1.3 scale.
- The global-route stage runs on one thread, so that a clean build repeats
  (runs/repeatable_build.rst).

Run 17 kept the stages through global route of run 16's first build of
commit 69fa854, whose flow inputs are those of commit 5642007. Two clean
builds had repeated them byte for byte (runs/16_two_builds.rst). The
detailed route then took the same path as both of those builds' first
three iterations. In run 17 every sign-off check passed but ``rebuilt``,
which compared release 1.0's views. Run 17's LEF and models were committed
at commit 8699004. The release run, ``signoff run signoff/gumiho_ann.toml
--release`` at that commit on run 17's layout, ended SIGNOFF PASS with 31
checks passed, ``rebuilt`` 4 of 4 and every planted fault caught (14 of
14). It ended the same at commits d0784b5 and dc1b1dc. Since 8699004
they change documents, trial options of the flow, the fault
``weak_clock_buffer`` and the testbench's core-reset sweep. Run 17b, the same command from an empty build at the
same thread count, gave the same final layout and ended SIGNOFF PASS with
29 checks passed, with ``rebuilt`` passing against the committed views.

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.1
   * - sign-off setup and hold slack, both modes, every corner
     - 0 ps
     - +45.7 ps and +11.5 ps
   * - stage margins, placement, tree, global route, routed
     - +120, +70, +35, 0 ps
     - +125.6, +115.8, +55.5, +18.5 ps
   * - ``core_clk`` insertion and skew, slow corner
     - 350 ps and 80 ps
     - 256.6 to 332.4 ps, 75.7 ps
   * - ``core_clk`` insertion and skew, fast corner
     - 350 ps and 80 ps
     - 170.2 to 213.9 ps, 43.7 ps
   * - clock slew at every tree pin, slow corner
     - 70 ps
     - 65.4 ps
   * - power at the workload, typical corner
     - 45 mW planned
     - 78.78 mW with 1.5 mW for each SRAM, 50.94 mW in the SRAMs
   * - static drop
     - 2% a rail
     - 1.46% VDD, 1.78% VSS
   * - SLVT share
     - 32%
     - 0.42%
   * - hand-off models against the layout's timing
     - 1% or 2 ps
     - within 1.17 ps; insertion within 0.7 ps

Release 1.1 is not signed off, because two own checks fail. Both stand
in ``signoff/pending``. Correlation reads
24.8% of nets and 26.7% of endpoints on run 17's layout, lower than the
35.3% and 59.9% on run 13's, to which the layer values were fitted. The
lane register spread is wider than each lane's channel on every lane.

Release 1.0
-----------

Release 1.0 is the layout of run 13, ``make signoff SIGNOFF_RECORD=--record
NUM_CORES=12`` at commit b61d6ba, built from an empty build folder so that
the command made every flow stage itself, the ECO stage included. Its
hand-off models were committed at commit 72db39e, and the same command at
that commit (run 13b), from a checkout beside the locked limits, kept run
13's stages through their content keys and gave the same figures. The
record of both runs is runs/13_signoff.rst.

The block is not signed off. ``make signoff SIGNOFF_RECORD=--record`` at
commit 4b252d3 (run 13c), again on run 13's stages, ended SIGNOFF OPEN with
27 checks passed and power and ir open. The release run, ``signoff run
signoff/gumiho_ann.toml --release`` at the same commit, ended SIGNOFF FAIL
with 29 checks passed, every planted fault caught (14 of 14), and power and
ir failed, because the release bars count no pending item. Both runs are
recorded in runs/14_release.rst. Commits after 4b252d3 change only
documents, records, the wording of the pending list's reasons and the
correlation check's informational lines (commit 3b8f7ea), which leave its
verdict figures unchanged.

A clean build of commit b61d6ba does not always give run 13's layout. Its
global-route stage ran on 12 threads, and the pin access that repair
redoes in parallel gave run 12's or run 13's guides on one clock net in
runs from the same tree (runs/repeatable_build.rst). A rebuild that takes
run 12's path fails ``rebuilt`` on the committed models. The views of
release 1.0 are those of run 13, and the commits above rebuild them only
when the stage takes run 13's path. They stand in ``views/`` up to commit
5642007. Release 1.1's stand from commit 8699004 to 603bed2, and release
1.2's, from run 20's layout, from commit b67b4b1.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - View
     - Where
   * - LEF abstract (247.104 x 166.320 um)
     - ``views/gumiho_ann.lef``, committed
   * - Liberty models at the slow, typical and fast corners
     - ``views/gumiho_ann_slow.lib``, ``_typical.lib``, ``_fast.lib``,
       committed
   * - GDS, netlist with scan, SPEF, constraints of ``func`` and ``shift``
       at each corner
     - ``build/handoff/``, built by ``make handoff`` from the final
       database and not committed

The committed views are generated by ``make handoff`` and copied by ``make
update-views``. Sign-off's rebuilt check compared release 1.2's with a
fresh build of run 20's layout in the release run at b67b4b1 (4 of 4
equal). The integration notes give the placement, clock, supply, reset, register and
scan figures for the chip.

Figures
-------

All from run 13 (runs/13_signoff.rst).

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Release 1.0
   * - sign-off setup and hold slack, both modes, every corner
     - 0 ps
     - +54.4 ps and +11.6 ps
   * - stage margins, placement, tree, global route, routed
     - +120, +70, +35, 0 ps
     - +123.7, +116.3, +56.9, +38.9 ps
   * - ``core_clk`` insertion and skew, slow corner
     - 350 ps and 80 ps
     - 236.7 to 307.6 ps, 70.9 ps
   * - ``core_clk`` insertion and skew, fast corner
     - 350 ps and 80 ps
     - 154.0 to 208.7 ps, 54.7 ps
   * - workload cycles per query
     - 1,176
     - 1,164
   * - die
     - 44,566 um2
     - 41,098 um2, 52.78% utilization at placement
   * - SLVT share
     - 32%
     - 0.54%
   * - power at the workload, typical corner
     - 45 mW planned
     - 59.28 mW (sign-off's power table)
   * - static drop, own check
     - 2% a rail
     - 1.03% VDD, 1.51% VSS
   * - hand-off models against the layout's timing
     - 1% or 2 ps
     - within 1.04 ps; insertion within 0.6 ps

Open items
----------

Each stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Reason
   * - power (sign-off)
     - no verdict; the power table gives 59.28 mW at TT
     - The command stops on the locked SRAM power of 0.0 mW ("must be a
       macro of the layout, with a power above zero"), with signoff 1.6d in
       every run since run 09, in both release runs and in retries of the
       check alone on the layouts of runs 10, 12 and 13. It stays open as a
       fault of the command ('tool:' row).
   * - ir (sign-off)
     - no figure; ``make ir_drop`` gives 1.03% VDD and 1.51% VSS
     - Stopped by the same SRAM power. The project's own drop check, with
       the committed bump sources and sign-off's power table, stands in
       and passes.
   * - correlation (own check)
     - 33.2% of 7,875 nets within 10% of extracted wire delay, 52.6% of
       the 1,000 worst endpoints within 15 ps, against 95% each
     - Three attempts (runs 07, 10 and 12) moved the median estimate from
       0.78 to 0.91 of extraction, but single nets still spread from 0.70
       to 1.24 (tenth to ninetieth percentile). The spread comes from the
       detailed route, which global routing cannot see. The estimated wire
       capacitance is within 10% for only 51.6% of the nets, and the
       delay per capacitance falls from a median of 1.00 on nets with few
       vias to 0.68 on nets with 2 or more vias per um. A per-layer fit
       cannot narrow either part. The flow notes give the attempts and
       this analysis.

Known limitations
-----------------

- Two mutants survive (28 of 30 caught, against 85%). The testbench
  catches neither, and reasoning on the RTL, not a proof, shows that
  neither changes a port. The verification notes give the reasoning.
- Timing through the SRAMs rests on the kit's typical-only SRAM view with
  corner derates, so those paths and the models' arcs through them are
  estimates.
- The block draws 59.28 mW at the workload, a third over the plan's
  45 mW. 31.44 mW of it is in the 13 SRAMs, whose kit view charges every
  clock edge, and the SRAM clocks are not gated (design review item F13).
