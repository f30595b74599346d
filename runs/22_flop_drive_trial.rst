Run 22: trial of the flop drive bar
===================================

The technology set-up bars the smallest drive of each function on data
paths, but it has left the flop and latch functions out, so synthesis maps
every register to ``DFFHQNx1`` and the scan swap makes ``SDFHx1``. Release
1.2's layout is frozen as the base of the functional ECOs, so this trial
measures what the specification's drive rule costs on the same RTL and
flow, without changing the release.

``FLOP_DRIVE_BAR=1`` makes ``flow/platform_setup.tcl`` bar the smallest
drive of the flop and latch functions too. On the installed kit it adds six
patterns: ``DFFHQNx1``, ``DFFLQNx1``, ``DHLx1``, ``DLLx1``, ``SDFHx1`` and
``SDFLx1``. ``DFFHQ`` and ``DFFLQ`` (``x4`` only) and ``DFFASRHQN`` (``x1``
only) have one drive and stay, and the clock gates stay under the clock-net
rule. Without the variable, ``platform.mk`` and ``set_rc.tcl`` are
byte-equal to those of the script at 767e423 (``cmp``). The Makefile already
passes a command-line ``PLATFORM_SETUP`` and ``FLOP_DRIVE_BAR`` on to the
set-up, ORFS and the checks, and the variant keeps its own stamps, results
and logs, so it needed no change. The set-up is written again only when the
script or ``flow/layer_rc.tcl`` changes, so the variable must go with a
``PLATFORM_SETUP`` folder of its own.

The trial ran at commit 4e7498e in a clone with an empty build folder, one
target at a time, on 4 threads (the global-route stage on 1, as the
Makefile sets)::

  make synth floorplan place cts global-route FLOW_VARIANT=lanes4_flopdrive \
    PLATFORM_SETUP=$(pwd)/build/platform_flopdrive FLOP_DRIVE_BAR=1 NUM_CORES=4

Every stage passed. It took 4 minutes for synthesis, 3 for the floorplan,
21 for placement, 16 for the clock tree and 93 for global route, 55 of them
in pin access.

Release 1.2 was built again in the same clone through the clock tree
(``make synth floorplan place cts``, 3 threads, beside the trial's global
route), for the figures that its records do not give. Its placement repair
(+125.2 ps, 21,264 um2), tree (+119.4 / +19.4 ps, insertion 341.6 ps and
skew 55.9 ps at SS) and lane register spread equal those of run 19 and
trial t1 of the release 1.2 trials, and its set-up is byte-equal to that of
767e423. Its global-route figures are run 19's.

Registers
---------

The two synthesis netlists are the same file once ``DFFHQNx2`` is read as
``DFFHQNx1``, so the bar changes only the flop master. The scan swap maps
each drive to the ``SDFH`` of the same drive and needs no change.

=========================================  ====================  ====================
                                           release 1.2           trial
=========================================  ====================  ====================
flops after synthesis                      11,427 ``DFFHQNx1``   11,427 ``DFFHQNx2``
flops after the scan swap                  11,427 ``SDFHx1``     11,427 ``SDFHx2``
registers at the smallest of several       11,427                0
drives
synthesized area (um2)                     19,683.6              19,850.2
outline check (stops over 54%)             53.43%                53.86%
=========================================  ====================  ====================

Both netlists also hold four ``DFFASRHQNx1`` (the reset synchronizers),
whose function has one drive, and 31 ``ICGx1``. On the placed database the
trial has 2 of its scan flops in SLVT (``SDFHx2_ASAP7_75t_SL``, at
``g_lane[3].u_lane.distance_tag[25]`` and
``u_tree_walker.stage3_source_q[1]``), swapped by the placement repair's
threshold step although ``SDF*`` is barred. Release 1.2's placement has
none. The cause was not traced.

Stages
------

Slack is the flow's own, at SS for setup and FF for hold, from ``make
stage_margins`` for the variant. Hold cells are counted in each stage's
database. Insertion and skew are from ``make clock_tree`` on the database
named, with placement parasitics.

==================================================  ==========  ==================  ==================
                                                    limit       release 1.2         trial
==================================================  ==========  ==================  ==================
utilization at the start of placement               53 +/- 1%   53.12%              53.55%
cell area at placement, with the SRAMs (um2)                    21,264 (54.06%)     21,365 (54.32%)
setup after detailed placement repair (ps)          +120        +125.2              +130.7
hold cells added by the placement repair                        190                 337
setup and hold after the tree (ps)                  +70, 0      +119.4, +19.4       +118.5, +16.8
hold cells added by the tree stage                              9,280               8,163
``core_clk`` insertion and skew at SS, tree (ps)    350, 80     341.6, 55.9         356.2, 86.5
``core_clk`` insertion and skew at FF, tree (ps)    350, 80     230.7, 46.8         238.5, 60.7
``core_clk`` insertion and skew at SS, global                   --                  352.4, 82.8
route (ps)
setup and hold after global route (ps)              +35, 0      +57.7, +19.8        +59.5, +20.0
hold buffers added in global route                              --                  461
extra iterations against overflow                               119                 60
overflow at the end                                 0           0                   0
global-route wirelength (um)                                    813,559             808,220
==================================================  ==========  ==================  ==================

Every stage margin holds with the larger flops, and the setup slack differs
from release 1.2's by less than 6 ps at each stage. The area costs 0.43
points of the outline check, which leaves 0.14 points before it stops the
flow, and 0.26 points at placement. The tree stage added 1,117 fewer hold
cells than release 1.2's. The rebuilt release's tree log prints
``Inserted 5774 hold buffers``, the figure in the record of the release 1.2
trials, but its repair restarted the count at iteration 3,420, and its
database holds 9,280 more delay cells than the placed one. The trial's log
and database agree. Global route cleared its overflow in three rounds of
extra iterations and gave up the trunk rule on both clock root nets
(GRT-0273).

The tree misses both clock limits at SS on the placement estimate. At the
tree stage the 15 pins over 350 ps are the loads of one lane 1 gate copy
(``g_lane[1].u_lane.u_lane_gate.u_icg_copy39``), and the earliest pin is
269.6 ps. The global-route hook gave that copy ``ICGx8DC`` (57.9 ps of slew
before), and the estimate then read 352.4 ps at a lane 2 register with 31
pins over and 82.8 ps of skew. The ``SDFHx2`` clock pin is no heavier than
the ``SDFHx1`` one (0.452 against 0.462 fF at SS), so the late branches
probably come with the new placement and tree rather than the flop, but
this was not traced. On run 19's final extraction release 1.2's tree read
314.0 ps and 45.7 ps of skew at SS, against 341.6 and 55.9 ps on the
placement estimate, so the routed trial may meet both limits. It was not
routed.

The lane register spread fails in both builds, as it stands in the pending
list for release 1.2. In the trial lane 1's registers lie at x 14.8 to 75.5
um, against 16.0 to 103.5 um in the rebuilt release, with its channel at
95.3 to 115.6 um.

Not run
-------

The trial stopped at global route, as planned. Detailed route, the ECO
stage, the final stage, extraction and sign-off were not run, nor the own
checks that need a routed layout (clock slew, correlation, the reset
simulations and the scan flush). The floorplan and scan check on the
placed database passed but for the lane register spread, with eight
``core_clk`` chains of 1,417 to 1,418 flops and one of 84 on ``cfg_clk``, no
plain flop left and SLVT at 0.2% of the cells. Of the own checks,
``stage_margins`` fails only on the missing routed stage, ``utilization``
passes on the floorplan and ``clock_tree`` fails at SS as above.
