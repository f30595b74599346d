Runs
====

One line for each flow run that decided something. Slack is at the slow
corner (setup) and the fast corner (hold), in ps, from the flow's own
reports at the last stage reached. A record of each run is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS (ns)
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `01_trial_synthesis <01_trial_synthesis.rst>`_
     - 219b718
     - synthesis (3, 4, 6 lanes)
     - 
     - 
     - 
     - 
     - 
     - 21,827 at 4 lanes
   * - `02_first_placement <02_first_placement.rst>`_
     - 219b718
     - detailed placement
     - -239.1
     - -113.1
     - -13.2
     - 
     - 
     - 23,871
   * - `03_timing_fixes <03_timing_fixes.rst>`_
     - b957f2f
     - detailed placement
     - +5.3
     - 0.0
     - -9.4
     - 
     - 
     - 22,428
   * - `04_setup_margin <04_setup_margin.rst>`_
     - b263994
     - detailed placement
     - +21.3
     - 0.0
     - -9.3
     - 
     - 
     - 
   * - `clock_tree_first_pass <clock_tree_first_pass.rst>`_
     - 219b718 (RTL of run 02)
     - clock tree (4 trees), global route (tree 1)
     - -74 after the tree
     - -50 after the tree
     - +14
     - 0 after 14 extra iterations
     - 
     - 
   * - `lane_guides <lane_guides.rst>`_
     - 219b718 (RTL of run 02)
     - global placement
     - -203
     - -232
     - 
     - 3.16% of tiles (estimate)
     - 
     - 
   * - `05_heap_compare <05_heap_compare.rst>`_
     - 1c15088
     - detailed placement
     - +6.4
     - 0.0
     - -7.1
     - 
     - 
     - 22,952
   * - `06_release <06_release.rst>`_
     - 5d5bf8c
     - GDS and full sign-off (``make signoff``)
     - -30.4 (sign-off, func SS)
     - -4.34 (flow, routed)
     - +9.6 (sign-off, func FF)
     - 0
     - 8 (router, M4)
     - 24,620 with the SRAMs
   * - `clock_tree_frozen_rtl <clock_tree_frozen_rtl.rst>`_
     - 5d5bf8c (databases of run 06)
     - clock tree and global route, scratch sessions
     - -266 and -162 (clock on M5 to M7, M2 to M7)
     - -19.1 and -6.0
     - 
     - 0
     - 
     - 
   * - `07_gate_split <07_gate_split.rst>`_
     - c5371f2 (flow), 88b626b (sign-off configuration)
     - GDS, sign-off of timing, power, IR and routing
     - +17.7 (sign-off, func SS)
     - 0.0
     - +0.6 (sign-off, FF)
     - 0
     - 8 (router, M4)
     - 24,493 with the SRAMs
   * - `08_closure <08_closure.rst>`_
     - a347694 (make signoff)
     - GDS, full sign-off, hand-off views
     - +34.8 (sign-off, func SS)
     - 0.0
     - +7.2 (sign-off, FF)
     - 0
     - 6 (router, M1)
     - 23,301 with the SRAMs
   * - `08_closure <08_closure.rst>`_ (development run)
     - faea728 (flow)
     - GDS, own checks of margins and tree
     - +1.7
     - 0.0
     - +7.6
     - 0
     - 0 (router)
     - 22,206 with the SRAMs at global route
   * - `09_signoff <09_signoff.rst>`_
     - 3ab2b33 (make signoff; flow of faea728)
     - GDS, full sign-off, hand-off views
     - +3.3 (sign-off, func SS)
     - 0.0
     - +7.5 (sign-off, FF)
     - 0
     - 2 (router, M1)
     - 12,886 cells without the SRAMs
   * - `10_signoff <10_signoff.rst>`_
     - e6a2352 (make signoff; flow of ab3a430)
     - GDS, full sign-off, hand-off views
     - +18.4 (sign-off, func SS)
     - 0.0
     - +11.9 (sign-off, FF)
     - 0
     - 0
     - 12,899 cells without the SRAMs
   * - `10_signoff <10_signoff.rst>`_ (run 11)
     - 4bd34de (make signoff, run 10's layout)
     - full sign-off, SIGNOFF OPEN
     - +18.4 (sign-off, func SS)
     - 0.0
     - +11.9 (sign-off, FF)
     - 0
     - 0
     - 12,899 cells without the SRAMs
   * - `eco_full_reroute <eco_full_reroute.rst>`_
     - cd5a99a (ECO stage alone on run 10's routed database)
     - ECO, routed again from the guides
     - +26.1 (flow, extracted)
     - 0.0
     - +11.8 (flow, extracted)
     - 
     - 0
     - 
   * - `12_signoff <12_signoff.rst>`_
     - 3532d3a (make signoff; flow of 17d6a4e, ECO and final of ab45019)
     - GDS, full sign-off with the ECO stage, SIGNOFF OPEN (power, ir)
     - +43.0 (sign-off, func SS)
     - 0.0
     - +11.2 (sign-off, FF)
     - 0
     - 0
     - 13,155 cells without the SRAMs
   * - `13_signoff <13_signoff.rst>`_
     - b61d6ba (make signoff from an empty build)
     - GDS, full sign-off, SIGNOFF FAIL (rebuilt: models of run 12's layout), power and ir open
     - +54.4 (sign-off, func SS)
     - 0.0
     - +11.6 (sign-off, FF)
     - 0
     - 0
     - 13,153 cells without the SRAMs
   * - `13_signoff <13_signoff.rst>`_ (13b)
     - 72db39e (make signoff on run 13's layout, its models committed)
     - GDS, full sign-off, SIGNOFF OPEN (power, ir)
     - +54.4 (sign-off, func SS)
     - 0.0
     - +11.6 (sign-off, FF)
     - 0
     - 0
     - 13,153 cells without the SRAMs
   * - `14_release <14_release.rst>`_ (first release run)
     - 214be0b (signoff --release on run 13's layout)
     - full sign-off at release, SIGNOFF FAIL (power, ir; faults 10 of 13)
     - +54.4 (sign-off, func SS)
     - 0.0
     - +11.6 (sign-off, FF)
     - 0
     - 0
     - 13,153 cells without the SRAMs
   * - `14_release <14_release.rst>`_ (13c)
     - 4b252d3 (make signoff on run 13's layout)
     - GDS, full sign-off, SIGNOFF OPEN (power, ir)
     - +54.4 (sign-off, func SS)
     - 0.0
     - +11.6 (sign-off, FF)
     - 0
     - 0
     - 13,153 cells without the SRAMs
   * - `14_release <14_release.rst>`_ (release 1.0)
     - 4b252d3 (signoff --release on run 13's layout)
     - full sign-off at release, SIGNOFF FAIL (power, ir), faults 14 of 14
     - +54.4 (sign-off, func SS)
     - 0.0
     - +11.6 (sign-off, FF)
     - 0
     - 0
     - 13,153 cells without the SRAMs
   * - `15_power_shift_hold <15_power_shift_hold.rst>`_
     - d351abf (power, ir and shift hold on run 13's layout)
     - sign-off power and ir pass, 78.78 mW, drop 1.23% VDD and 1.73% VSS
     - 
     - 
     - -78.3 (shift, cfg_clk to core_clk, FF, before repair)
     - 
     - 
     - 
   * - `lane_channels <lane_channels.rst>`_
     - development, run 13's netlist with own 20 um lane channels
     - global route
     - +64.1
     - 
     - +20.0
     - 0 (118 iterations)
     - 
     - 
   * - `lane_channels <lane_channels.rst>`_ (V1)
     - 96fde88, run 17's netlist, lanes fenced in global placement
     - placement
     - +103.4
     - 
     - 
     - 391 edges in a plain global route
     - 
     - 
   * - `lane_channels <lane_channels.rst>`_ (V10)
     - 5c2fa97, V1 at a placer step of 1.0
     - global route (8 threads)
     - +20.58
     - 
     - +20.00
     - 0 (71 iterations)
     - 
     - 
   * - `lane_channels <lane_channels.rst>`_ (V13)
     - dc1b1dc (its fence script), V10 with the read-back cone in the middle
     - global route, stopped
     - +113.7 after placement
     - 
     - +20.0 after the tree
     - 298 to 700 edges after 162 iterations
     - 
     - 
   * - `repeatable_build <repeatable_build.rst>`_
     - ba0233c (global route stage rerun twice from run 13's tree)
     - global route
     - 
     - 
     - 
     - 
     - 
     - 
   * - `16_two_builds <16_two_builds.rst>`_
     - 69fa854 (two clean builds side by side, 6 threads each)
     - global route, both databases equal
     - +55.5
     - 
     - +18.9
     - 0 (89 iterations)
     - 
     - 
   * - `16_two_builds <16_two_builds.rst>`_ (failed)
     - e3294ad (development, paired lane channels)
     - global route stopped, GRT-0116
     - 
     - 
     - 
     - 2 on M6
     - 
     - 
   * - `17_signoff <17_signoff.rst>`_
     - 5642007 (make signoff, stages through global route from run 16)
     - GDS, full sign-off, SIGNOFF FAIL (rebuilt: release 1.0's views)
     - +45.7 (sign-off, func SS)
     - 0.0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 13,189 cells without the SRAMs
   * - `17_signoff <17_signoff.rst>`_ (release run)
     - 8699004 (signoff --release on run 17's layout, its views committed)
     - SIGNOFF PASS, 31 passed, faults 14 of 14
     - +45.7 (sign-off, func SS)
     - 0.0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 13,189 cells without the SRAMs
   * - `17_signoff <17_signoff.rst>`_ (release run again)
     - d0784b5 (signoff --release on run 17's layout, after the lane fence trials)
     - SIGNOFF PASS, 31 passed, faults 14 of 14
     - +45.7 (sign-off, func SS)
     - 0.0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 13,189 cells without the SRAMs
   * - `17_signoff <17_signoff.rst>`_ (release run, third)
     - dc1b1dc (signoff --release on run 17's layout, extended testbench)
     - SIGNOFF PASS, 31 passed, faults 14 of 14
     - +45.7 (sign-off, func SS)
     - 0.0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 13,189 cells without the SRAMs
   * - `17_signoff <17_signoff.rst>`_ (17b)
     - 5642007 (make signoff from an empty build, 6 threads)
     - GDS, full sign-off, SIGNOFF PASS, rebuilt 4 of 4; the same final layout as run 17
     - +45.7 (sign-off, func SS)
     - 0.0
     - +11.5 (sign-off, FF)
     - 0
     - 0
     - 13,189 cells without the SRAMs
   * - `18_release12_trials <18_release12_trials.rst>`_ (t1)
     - 5c72948 RTL, flow of 6276fb5, no fences, 4 threads
     - final without the ECO; signoff slack, power and ir pass
     - +48.4 (sign-off, func SS)
     - 0.0
     - +13.0 (sign-off, FF)
     - 0
     - 0
     - 21,264 at placement
   * - `18_release12_trials <18_release12_trials.rst>`_ (F1)
     - 5c72948, ``LANE_FENCES=all MAX_PLACE_STEP_COEF=1.0``
     - clock tree
     - +80.1 (tree)
     - 
     - +18.7 (tree)
     - 
     - 
     - 21,410 at placement
   * - `18_release12_trials <18_release12_trials.rst>`_ (F2)
     - 5c72948, F1 with ``LANE_FENCE_TOP=columns``
     - placement (detailed placement failed, then legalized at 60 um)
     - -77.1 (placement)
     - 
     - 
     - 
     - 
     - 
   * - `18_release12_trials <18_release12_trials.rst>`_ (F4)
     - 5c72948, F1 with ``LANE_FENCE_TOP=148 LANE_FENCE_LEAF=strip``
     - detailed route
     - +56.3 (global route)
     - 0.0
     - +20.0 (global route)
     - 0
     - 0
     - 
   * - `19_signoff <19_signoff.rst>`_
     - 0062f32 (make signoff from an empty build, 6 threads; release 1.2 RTL)
     - GDS, full sign-off, SIGNOFF FAIL (rebuilt: release 1.1's views), 28 passed; clock slew fails on one SRAM gate (71.6 ps at SS)
     - +65.5 (sign-off, func SS)
     - 0.0
     - +15.4 (sign-off, FF)
     - 0
     - 0
     - 13,301 cells without the SRAMs
   * - `20_signoff <20_signoff.rst>`_
     - 603bed2 (make signoff, 6 threads, run 19's stages kept through detailed route; release 1.2)
     - GDS, full sign-off, SIGNOFF FAIL (rebuilt: release 1.1's views), 28 passed; release run at b67b4b1 SIGNOFF PASS, 31 passed
     - +60.7 (sign-off, func SS)
     - 0.0
     - +15.1 (sign-off, FF)
     - 0
     - 0
     - 13,301 cells without the SRAMs
   * - `20_signoff <20_signoff.rst>`_ (20b)
     - 603bed2 from an empty build, started again at 8c908d9 after the final stage (6 threads)
     - GDS, full sign-off, SIGNOFF PASS, 29 passed, rebuilt 4 of 4 against run 20's views
     - +60.7 (sign-off, func SS)
     - 0.0
     - +15.1 (sign-off, FF)
     - 0
     - 0
     - 13,301 cells without the SRAMs
   * - `21_eco <21_eco.rst>`_ (development)
     - e671ed7, the ECO stage on run 20's layout (4 threads; release 1.3)
     - ECO to GDS, full sign-off of ``gumiho_ann_eco`` SIGNOFF PASS, 30 passed; release run at b828be5 SIGNOFF PASS, 32 passed
     - +60.7 (sign-off, func SS)
     - 0.0
     - +14.5 (sign-off, FF)
     - 0
     - 0
     - 13,302 cells without the SRAMs (19 added, 6 removed)
   * - `21_eco <21_eco.rst>`_ (run 21)
     - e1ba595 for the release 1.2 stages from an empty build, then make signoff at 883c66e (6 threads)
     - GDS of release 1.2 and of the ECO; ``gumiho_ann`` SIGNOFF PASS, 29 passed; ``gumiho_ann_eco`` SIGNOFF PASS, 30 passed, rebuilt 4 of 4, frozen 7 of 7
     - +60.7 (sign-off, func SS)
     - 0.0
     - +14.5 (sign-off, FF)
     - 0
     - 0
     - 13,302 cells without the SRAMs (19 added, 6 removed)
   * - `22_flop_drive_trial <22_flop_drive_trial.rst>`_
     - 4e7498e, ``FLOP_DRIVE_BAR=1`` (release 1.2 RTL and flow, every register ``SDFHx2``, 4 threads)
     - global route; clock tree 356.2 ps and 86.5 ps skew at SS on the placement estimate
     - +59.5 (global route)
     - 0.0
     - +20.0 (global route)
     - 0
     - 
     - 21,365 at placement
   * - `23_index_eco <23_index_eco.rst>`_
     - 05ce482 for the release 1.2 stages from an empty build, then make signoff at feb9400 (6 threads)
     - GDS of releases 1.2, 1.3 and 1.4; ``gumiho_ann`` SIGNOFF PASS, 29 passed; ``gumiho_ann_eco`` SIGNOFF PASS, 30 passed; ``gumiho_ann_index`` failed frozen, parasitics, power, ir and rebuilt (slack check passed)
     - +186.4 (new endpoints, ECO extraction)
     - 
     - +20.1 (new endpoints, FF)
     - 0
     - 0
     - 98 added, 16 removed
   * - `24_index_signoff <24_index_signoff.rst>`_
     - make signoff at e06bee5 on run 23's build folder (6 threads); release run at 84f21d6
     - GDS of releases 1.2, 1.3 and 1.4; ``gumiho_ann`` SIGNOFF PASS, 29 passed; ``gumiho_ann_eco`` SIGNOFF PASS, 30 passed; ``gumiho_ann_index`` release run SIGNOFF PASS
     - +60.7 (sign-off); +186.4 (new endpoints, ECO extraction)
     - 
     - +14.5 (sign-off); +24.7 (new endpoints, FF)
     - 0
     - 0
     - 98 added, 16 removed
