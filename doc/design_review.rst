Gumiho-ANN design review
========================

The plan of the block was reviewed from the specification's requirements and
the plan alone, before design work started. Each finding below is a case
worked through the plan that failed, with the fix now in the specification
and the interface document. Cases R1 to R12 come from that review of the
plan, and S1 to S5 from a second review of it. The last column names the
testbench run or the run record that covers the case. Its results are kept
by the testbench and in runs/, not in this table.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - serious
     - The register crossing mixed toggle and level signalling. After the
       first access both toggles were 1 and the requester waited for a low
       acknowledge that never came, so the second of the 4,900 accesses of a
       centroid load hung.
     - A four-phase level handshake with both levels reset to 0. A new access
       starts only after ``reg_req`` has been seen low since the last
       acknowledge.
     - ``test=load``
   * - R2
     - serious
     - The k-best list was cleared at the start of each query while the
       result stream still read the previous query from it. In the
       back-to-back workload, queries 1 to 15 returned mostly unfilled
       entries.
     - The list is cleared when the last result beat is accepted and on a
       core reset. Readout starts after the query's last insertion.
     - ``test=workload``, ``test=stress,seed=1`` (``m_result_tready`` held
       low for long stretches)
   * - R3
     - serious
     - A registered valid or ready output stayed high for up to one clock
       after its domain's reset asserted, so an AR address, a query beat or a
       register acknowledge could be transferred while the logic behind it
       was in reset.
     - Each valid and ready output and ``reg_ack`` is gated by the domain's
       synchronized reset, which asserts asynchronously.
     - ``test=core_reset,seed=2``, ``test=cfg_reset,seed=3``,
       ``test=both_resets,seed=4``
   * - R4
     - serious
     - A core reset that fell while the acknowledge crossed to ``cfg_clk``
       let the requester complete with cleared read data, or with a write
       that the reset then wiped and that was never repeated.
     - While the requester sees the core in reset, it ignores the
       acknowledge and keeps the access pending (see S1 for how it sees the
       reset). The read data register has no reset. The core reset lasts at
       least 32 ``core_clk`` cycles.
     - ``test=core_reset,seed=2``, ``test=both_resets,seed=4``
   * - R5
     - serious
     - The 15 sibling pushes after a level-2 choice take 15 cycles. After a
       bucket of count 0 or a single short burst, the walker popped after
       about 3 of them and took a worse bucket than the model, or found the
       heap empty and ended the query early.
     - A pop, and its empty test, wait until the last push of the latest
       evaluated group has entered the heap.
     - ``test=walk,case=buckets``, ``test=walk,case=backtrack``
   * - R6
     - serious
     - A placed lane holds 1,835 to 1,862 um2, against the plan's 1,010 um2,
       so a lane pair needed about 3,700 um2 of its 32 um channel's 4,032 um2
       beside the columns. The lanes spread over the bands and other lanes'
       columns (run 13: lane 0's registers from x 12.9 to 123.2 um, its
       channel 66.8 to 98.8 um), and global route needed 147 extra
       iterations in six rounds to clear its overflow.
     - Each lane has its own channel of 20 um, sized from the placed lane at
       the placer's density, and the bands are 40 um. A lane's registers
       must stand within its channel and 8 um either side, which the
       floorplan check measures. Placement does not meet that bound yet.
     - run record of the lane channels in runs/, floorplan check (lane
       register spread)
   * - R7
     - serious
     - The 1,176-cycle bound did not close. The walk costs 3 Lp + 41 cycles
       beyond the ideal 1,120, which leaves nothing for the start and end of
       the run at a lane latency of 5, and waiting for the result readout
       before the next query's levels added about 17 more.
     - The backtrack's level evaluation is overlapped with the current
       bucket's scan, which hides the second bucket's fabric latency and
       leaves room for a lane latency of 6. The k-best clear moved (R2), so
       the next query's levels do not wait for the readout. The workload
       gives 1,164 cycles per query.
     - ``test=workload`` (``FIGURE cycles_per_query``)
   * - R8
     - minor
     - The central channel lay at 85 to 101 um, and the mid-south clock pin
       at 105 um fell on the SRAM column of lane 2, which blocks M1 to M4
       under the pin.
     - The central channel is centred on the core's midline, under the clock
       pin.
     - floorplan check in CI, ``scripts/check_floorplan.tcl`` (pin sides and
       positions, macro positions and orientations)
   * - R9
     - minor
     - The unit budgets left out about 900 port and skid flops and the hold
       buffers added after placement, so the 211 x 141 um outline gave 55%
       utilization instead of 53%.
     - Budgets corrected to about 9,700 flops, outline about 216 x 144 um,
       hold buffers listed as growth. The outline is fixed at RTL freeze from
       the trial synthesis.
     - trial synthesis run record in runs/ (cell and flop counts)
   * - R10
     - minor
     - Three and six lanes fit neither the floorplan (a column of four banks
       is 168 um tall), nor the throughput bound (three lanes need about
       1,509 cycles), nor the 384-centroid capacity (21 groups).
     - Floorplan, bound and capacity are stated for four lanes. Other counts
       build through synthesis for sizing only.
     - trial synthesis at 3, 4 and 6 lanes, run record in runs/
   * - R11
     - minor
     - The SRAM view is typical only, and a bare 10% derate gives a 240 ps
       clock-to-output where the kit's cells are about 1.5 times slower at
       the slow corner (327 ps).
     - SRAM arcs carry a late derate of 1.5 at the slow corner and an early
       derate of 0.75 at the fast corner. Figures that rest on them are
       estimates.
     - signoff timing with the SDC derates on the SRAM instances
   * - R12
     - minor
     - A read of LOAD_DATA_HIGH could not return a 64-bit word on the 32-bit
       port, so the low half of a loaded word could not be checked.
     - A read of LOAD_DATA_LOW reads the word and holds bits 63:32. A read of
       LOAD_DATA_HIGH returns them and advances the index.
     - ``test=load``
   * - S1
     - serious
     - The core reset reached ``cfg_clk`` through a synchronizer that asserts
       asynchronously and steered requester flops that it did not reset. A
       reset falling just before the edge that ends an access could drop the
       request while ``reg_ack`` stayed low, so the access hung, or the
       reverse, so it was acknowledged twice.
     - The requester sees ``core_rst_n`` through a two-stage synchronizer
       with both edges synchronous to ``cfg_clk``. Asynchronous assertion is
       kept for flops that the reset itself clears.
     - ``test=core_reset,seed=2``, ``test=both_resets,seed=4``
   * - S2
     - serious
     - Software cleared ENABLE after two beats of a query, to reload the
       centroids. The half packet could either hold BUSY for good, so every
       load was refused, or finish after the engine looked idle, so a search
       ran on a half-loaded tree.
     - ENABLE is applied at the first beat of a packet, and a started packet
       is completed and searched. BUSY lasts from the first accepted beat to
       the last result beat or the drop of the packet, and loads wait for it.
     - ``test=control``, ``test=errors`` (LOAD_ERR while busy)
   * - S3
     - serious
     - Equal heap keys left in push order, and the order of the 15 sibling
       pushes was open. A walker that pushes each member as a better one
       displaces it pushes member 4 before member 0 where the model does the
       reverse, so the next pop and the result differ.
     - The heap orders its entries, and chooses the one to drop, by
       {key, node code}, so the push order has no effect.
     - ``test=walk,case=ties``
   * - S4
     - serious
     - BUDGET could be written during a search. A walker reading the live
       value after 300 descriptors, when 100 is written, never meets it or
       computes a wrapped remainder and reads far beyond the budget. A
       DESC_BASE write between two bursts mixed two databases in one result.
     - A query captures BUDGET and DESC_BASE when its descent starts and
       uses only the captured values.
     - ``test=control`` (writes during a search),
       ``test=walk,case=budgets``
   * - S5
     - serious
     - A ``cfg_clk`` reset fell after the core had stored word 100 of a
       centroid load and advanced INDEX, but before ``reg_ack``. The master
       repeated the unacknowledged write, which stored the same data at word
       101 and shifted the rest of the table.
     - No hardware change, because the core cannot report a performed access
       to a requester that its reset has cleared. An access cut off by a
       ``cfg_clk`` reset may or may not have been performed, and software
       writes LOAD_SELECT again and repeats the interrupted word.
     - ``test=cfg_reset,seed=3``
   * - P1
     - serious
     - Found by the four-state reset simulation, not by the review. At
       power-up the core reset was released while the ``cfg_clk`` side had
       never been reset. The bridge's unknown request level crossed into the
       core, which performed an unknown access, and CTRL stayed unknown until
       the next core reset.
     - The interface requires ``cfg_rst_n`` to be low before ``core_rst_n``
       is released at power-up. No hardware change.
     - ``scripts/reset_sim.py`` (three power-up orders, RTL and netlist)

Implementation findings
-----------------------

A read-through of run 07's flow scripts, constraints and reports found the
cases F1 to F13. Each names the fix that was made, or the reason for none,
and the run that shows its effect. Run 08 is ``make signoff`` at commit
a347694, recorded in runs/08_closure.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - F1
     - serious
     - The tree was built with clock wires estimated as M5 while global
       route let clock nets use M2 to M7, and thin M2 to M4 carried clock.
       Insertion grew from 380 ps at the tree stage to 424 ps extracted, and
       skew from 67 to 105 ps.
     - Clock wires are estimated from the block's fitted values over the
       layers that the clock routes on (M3 to M7), and clock nets keep off
       M2. A width rule inside the tree builder is not used, because twice
       the width breaks M5.W.3 and M6.W.3 and the tree builder's own rule
       stopped repair before (ODB-0445). Since commit 671bb31 the tree's
       inner nets route on M6 and M7 (runs/clock_trunk_layers.rst): run 10
       gave 242.4 to 296.9 ps with 54.5 ps of skew at SS and 153.4 to
       195.9 ps with 42.5 ps at FF, extracted, against 286.6 to 369.9 ps
       and 83.3 ps in run 09 on the same tree. The tree stage still
       estimates the clock at 28.8 ohm/um, pessimistic for M6 and M7.
     - run 10, ``make clock_tree``

   * - F2
     - serious
     - Two root buffers in series, the SRAM clock pins hung on a leaf after
       the tree, and stock clustering, so every ungated flop pays the split
       gates' extra level.
     - Partly fixed. Since commit ff926ef every register hangs on a leaf
       cell (a clock-gate copy or a leaf buffer of about 24 flops) and the
       tree builder builds one H-tree to the leaf cells, so gated and
       ungated registers are the same number of levels from the root and
       no delay buffers are needed. The root buffer at the pin stays, ahead
       of the H-tree's root at the centre (about 97 ps from the pin to the
       H-tree in run 09). The SRAM clock pins are still hung on the nearest
       leaf's feed after the tree, and in run 10 an SRAM clock pin was the
       latest at SS (296.9 ps, 54.5 ps of skew); no separate target is set
       for them. In run 12 the latest at SS is a lane register behind a
       buffer that the ECO stage added for clock slew (306.7 ps, 70.8 ps
       of skew, within 80).
     - run 12, ``make clock_tree``
   * - F3
     - serious
     - The ECO loaded the routed database in a fresh session, and its
       detailed route restarted the whole block.
     - Fixed differently. Routing only the changed nets (commit 9c8ec20)
       stopped at 1,106 violations on run 10's database. Since commit
       cd5a99a the stage keeps OpenROAD's incremental global route for the
       changed nets' guides, then takes off every signal wire and routes
       the block again from the guides: on run 10's database it ended with
       no violation (runs/eco_full_reroute.rst). Since commit dc28ec2 the
       final stage takes it by default, with slew repaired with
       ``scan_mode`` free, and since ab45019 it also mends clock nets over
       the clock slew limit. Run 12's layout is the first built with it:
       0 violations after 7 passes, +26.1 ps setup, +9.7 ps hold.
     - run 12 routing, electrical, clocks
   * - F4
     - serious
     - The layer fit took each net's resistance with its vias and wrote the
       platform's via values back, so vias counted twice (M2 at 86.9 ohm/um).
     - Each cut layer is a term of its own in the fit. Run 07's extraction
       gives M2 29.7 ohm/um and vias of 17.6 to 8.7 ohm. Run 08 is the first
       layout built with the block's values from placement on. The estimate
       then read a median 0.78 of extraction in run 10, so since commit
       17d6a4e signal wire and cut resistance are written at 1.3 times the
       fit (refitted on run 10); run 12, built with them, reads 0.92, with
       32.9% of nets within 10% (16.7% in run 10). Since finding G5 the
       values are fitted to the estimate's own wire delay and endpoint
       slack instead, with no scale. The 95% is not met.
     - ``make layer-rc``, run 12 ``make correlation``,
       runs/correlation_terms.rst
   * - F5
     - serious
     - No step repaired setup at placement, and synthesis barred SLVT, so
       placement ended at +7.7 ps against +120 ps.
     - The flow's post-placement repair step runs with a +130 ps margin and
       SLVT allowed. A development run reached +116.8 ps at +120.
     - run 08 ``make stage_margins``
   * - F6
     - moderate
     - The platform's ``*xp*`` and ``*x1p*`` bars removed whole functions
       from data paths, where the specification removes only each
       function's smallest drive and the delay cells.
     - Only the smallest drive of each function, the delay cells, scan
       flops, clock gates and DFFHQx4 are barred. Synthesis area fell from
       21,388 to 19,922 um2.
     - run 08 routing
   * - F7
     - serious
     - No SDC set a maximum transition, so repair aimed only at the Liberty
       limits, and 120 pins failed the slew limit after routing.
     - The flow's constraints set 270 ps on data and 70 ps on clock paths at
       the slow corner. Two causes remained. Repair skips nets that are
       constant under case analysis: a reset net gated by ``scan_mode``
       drove 59 loads at 1.84 ns in run 09; since commit 5e4acd4 the
       global-route hook repairs slew with ``scan_mode`` free. Leaf buffers
       of up to 30 registers gave 63.7 ps of clock slew at TT; since commit
       ab3a430 those over 65 ps at SS take the next drive. Run 10 still had
       39 pins over 0.32 ns on the scan-enable tree, repaired on global-route
       parasitics that read about a fifth low, and one clock leaf at
       64.5 ps. Since commit 17d6a4e the global-route repair aims 20% under
       the flow's limits on parasitics with the scaled resistance, and clock
       gate copies over 50 ps at SS take ICGx8DC. The development layout of
       that commit then had 4 slew pins (one net held constant by
       ``scan_mode``, 0.68 ns) and 19 clock pins over 60 ps (two ``cfg_clk``
       leaf nets routed round, up to 260 ps). The ECO stage repairs both on
       extraction, and run 12 passes electrical and clocks.
     - run 12 electrical and clocks
   * - F8
     - moderate
     - Global-route repair aimed exactly at +35 ps, and routing took 7 ps.
     - Repair aims at +55 ps.
     - run 08 ``make stage_margins``
   * - F9
     - serious
     - The drop was 2.90% on VDD, and where it arose was not known.
     - About 60% of the drop was on M9 and M8, over a plateau away from the
       pads, with the VDD worst at the bucket table and the VSS worst at a
       rail stub by a centroid bank. M8 is at the M9 pitch of 10.8 um, which
       gives 1.22% and 1.43% on run 07's layout with the project's own drop
       check, which stood in while sign-off's check could not run. Sign-off's
       ir check gives 1.23% and 1.73% on run 13's layout.
     - run 08 own drop check; sign-off ir on run 13's layout
       (runs/15_power_shift_hold.rst)
   * - F10
     - moderate
     - ``scan_en`` was a constant in both sign-off modes, so its fanout of
       about 10,000 pins was timed only by the flow's own bound.
     - Shift mode times ``scan_en`` as a core_clk input against the shift
       port budget. The register bridge's bounds in that mode name its
       registers, so that the enable's paths to the cfg_clk chain take the
       shift period.
     - run 08 slack (shift)
   * - F11
     - moderate
     - The SRAM derates replaced the 5% OCV on their arcs.
     - The SRAM factors are multiplied by 0.95 and 1.05. The hold checks keep
       the view's value, since an early factor shortens them.
     - run 08 slack
   * - F12
     - moderate
     - The README claimed +88.8 ps after the tree from an overwritten log,
       with a picture of run 06.
     - The status table takes its figures from run 08 only, with its
       commit.
     - README
   * - F13
     - moderate
     - 90.3 mW at TT against the plan's 45 mW. With nothing added to the
       SRAMs it is 70.85 mW, of which 31.4 mW is in the SRAMs, charged every
       clock edge.
     - Open. Gating the twelve centroid banks with their read enables would
       save an estimated 26.7 mW (read enables are high 0.3 to 4.6% of the
       search), but adds a gate to the SRAM clock path. It was not made for
       release 1.0, because it changes the frozen RTL and so every stage of
       the layout. Run 13 draws 78.78 mW on the specification's SRAM basis,
       and its drop stays within 2% on both rails (sign-off's ir check).
     - run 08 power, run 13 power and drop (runs/15_power_shift_hold.rst)

Release 1.0 findings
--------------------

A read-through of release 1.0's constraints, floorplan, checks and pending
list, and a clean rebuild of it, found the cases G0 to G6. Release 1.0 is
run 13's layout (runs/13_signoff.rst). The runs that close them are named
in the last column; a case whose run is still to come says so.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - G0
     - serious
     - A clean rebuild at the same thread count gave run 12's layout, not
       run 13's, so ``rebuilt`` failed on the committed views. The two
       layouts differ in one clock net's guides and one flop's access
       points.
     - The global-route stage's live pin access is redone in parallel for
       the cells that repair touches, and two reruns split there. The stage
       now runs on one thread, and two clean builds of commit 69fa854 gave
       the same databases through global route. Run 17 and run 17b, the
       second from an empty build, then gave the same final layout, and
       ``rebuilt`` passed in run 17b on run 17's committed views.
     - runs/repeatable_build.rst, runs/16_two_builds.rst,
       runs/17_signoff.rst
   * - G1
     - serious
     - Sign-off's power and ir checks stopped on the locked SRAM power of
       zero, and the project's own drop check stood in.
     - The limits take 1.5 mW per SRAM. Both checks pass on run 13's
       layout (78.78 mW, 1.23% on VDD, 1.73% on VSS), and the own drop
       check is out of ``make signoff``.
     - runs/15_power_shift_hold.rst
   * - G2
     - serious
     - Nothing measured the 70 ps clock slew limit at every pin of the
       trees. Run 13 has 19 ``core_clk`` cluster buffer inputs over it at
       every corner (102.9 ps at SS) and the ``cfg_clk`` pin's net at
       98.1 ps.
     - ``make clock_slew`` reads every pin at each corner and mode and is
       in ``make signoff``. The tree stage adds a ``cfg_clk`` root buffer,
       builds one level more and sizes leaves to 60 ps: 58.8 ps at most at
       SS from run 13's placement, with setup +56.0 ps and hold +19.5 ps
       after global route, and 65.4 ps at most on run 17's final layout.
     - ``make clock_slew`` with fault ``weak_clock_buffer``;
       runs/17_signoff.rst
   * - G3
     - serious
     - Both modes cut hold between the clocks, but in shift mode the
       tester drives them in phase. On run 13's layout 14 register bridge
       endpoints miss it (-78.3 ps at FF).
     - The shift constraints time hold between the clocks, and the flow
       constraints leave it timed, so that the tree stage repairs it.
       Functional mode keeps both exceptions. Run 17 meets it, +25.3 ps at
       FF at worst.
     - runs/15_power_shift_hold.rst, runs/17_signoff.rst
   * - G4
     - serious
     - The lane channels kept the plan's 32 um for a pair of lanes, sized
       for about 1,000 um2 a lane. A placed lane holds 1,835 to 1,862 um2,
       and lane 0's registers spread from x 12.9 to 123.2 um across lane 1's
       column, so the SRAM-to-lane nets cross other lanes' columns.
     - Each lane has a 20 um channel of its own beside its column, with
       bands of about 40 um. At global route overflow cleared in 118
       iterations against 147, with 1.8% less wire and setup at +64.1 ps
       against +56.9. The floorplan check measures each lane's register
       spread against its channel and 8 um either side. None of the flow's
       placements meets that bound, which stays open. Lanes fenced in
       their channels during global placement meet it, but the placer
       does not converge, the SRAM output and leaf bus nets grow longer,
       and the block misses the placement margin or, at a smaller placer
       step, the global route's, so the flow does not fence them. Holding
       the table read-back in the middle of the block as well (trials V12
       and V13) lets the placer converge, but the read-back then runs long
       or draws the bank outputs across the columns, and global route did
       not clear its overflow. On run 17's routed layout the SRAM output nets are 6%
       shorter than in run 13, with no detour.
     - runs/lane_channels.rst, runs/17_signoff.rst (``make
       risk-nets``); fault ``lane_registers_moved``
   * - G5
     - moderate
     - The three correlation attempts differed only in the scale of the
       layer values, and the 1.3 on signal resistance was a scale, not a
       fit.
     - The layer values are fitted to the estimate's own wire delay and
       endpoint slack. Cut-count and pin-access terms were tried. The
       estimator takes per-layer R and C and one cut resistance only, and
       95% stays out of reach (35.3% and 59.9% on run 13's layout). On run
       17's layout, the first built with these values, they give 24.8%
       and 26.7%, and run 13's values 23.7% and 28.6%.
     - runs/correlation_terms.rst, runs/17_signoff.rst
   * - G6
     - minor
     - The README gave the size limit as about 51,000 cells with a ceiling
       of 1.5 times the plan.
     - The README gives the limits' planned 102,000 cells and the size
       check's ceiling of 153,000, beside the specification's estimate and
       the trial synthesis.
     - README

Release 1.2 findings
--------------------

Release 1.2 gives each SRAM its own clock gate, registers the table
read-back at each column and moves the leaf registers into the leaf fetch.
The plan's change was reviewed from the specification's requirements, the
plan and the design as built, and found C1 to C4, which were fixed in the
plan. The changed specification and interface document were then reviewed
from the requirements and those two documents alone, by a reviewer who had
no part in writing them, working concrete cases across ordinary operation,
resets, scan and mode changes, and budgets. That review found D1 to D14.
The RTL of release 1.2 is commit 5c72948. A check that has not yet been run
on it says so in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - C1
     - serious
     - The floorplan check counted every register under a lane, and the
       512-bit leaf register is about a third of them. Placed together
       under the ``m_axi_rdata`` pins as in run 17 (x 67.7 to 113.8 um),
       the leaf registers put lanes 0 and 1 past their upper bound and
       lanes 2 and 3 past their lower one with the lanes fenced, and
       fencing them as well made the leaf bus four times as long (trial
       V1).
     - The leaf registers, their gates and the word selects moved into the
       leaf fetch, under the pins. The spread bound counts the registers of
       ``g_lane[L].u_lane``, the pipeline from the source select onward, and
       the specification gives the reason.
     - floorplan check (lane spread on the ``g_lane[L].u_lane`` registers)
       on the fenced placements F1, F2 and F4, which pass it; fault
       ``lane_registers_moved``, which fails it; leaf bus and leaf word
       HPWL at placement against run 17, and ``make risk-nets`` on F4's
       routed layout against release 1.1 (runs/18_release12_trials.rst)
   * - C2
     - serious
     - The clock tree stage took every SRAM clock pin off its net and then
       looked on that net for an ungated register leaf. Behind a gate the
       net has no other load, so the stage stopped. Searching from the root
       instead would have put each SRAM back on a buffer of its own and
       left its gate driving nothing.
     - A gated SRAM's pin stays on its gate, which takes the place of the
       SRAM's leaf buffer, fed from the net of the nearest ungated leaf
       buffer. A strong gate (about 38 ps and 44 ps of slew at SS into
       25 fF) meets the 70 ps slew limit, which a mid-size gate misses.
     - clock tree stage log, ``scripts/clock_slew.tcl`` and
       ``scripts/clock_tree.tcl`` on the trees of trials t1 and F1, which
       pass at SS and FF on placement parasitics (runs/18_release12_trials.rst). On the release 1.2
       layout (run 20, runs/20_signoff.rst): insertion 325.5 ps and skew
       57.4 ps at SS, 206.3 ps and 33.1 ps at FF, and clock slew 68.2 ps at
       worst at every corner and mode, after the ECO put a buffer before
       lane 0 bank 0's gate (71.4 ps there before it; run 19 failed there
       at 71.6 ps, runs/19_signoff.rst)
   * - C3
     - serious
     - The lane fences took the registers of ``g_lane[i]`` and the cells
       whose loads all lie in one lane. The column register, its select,
       the bank gates and their enable registers met neither rule and could
       stand only in the strip above the columns, 90 to 130 um from bank 0's
       outputs. Trials V1 and V10 measured the effect (768 of 1,358 SRAM
       output loads outside every fence, SRAM output HPWL 54,876 um against
       run 17's 39,938 um).
     - The column register and its gate, the bank gates and their enable
       registers are built in the centroid store's per-lane generate and
       join lane i's region.
     - SRAM output HPWL at placement against run 17: 30,819 um in F4 and
       35,290 um in F1, against 39,938 um; routed, 32,475 um in F4 against
       40,760 um (runs/18_release12_trials.rst)
   * - C4
     - minor
     - With the lanes fenced, each lane's 64-bit leaf word runs from the
       leaf registers to its channel, about 31,000 um over 256 nets against
       release 1.1's 6,915 um of routed leaf bus. The risk-net measure
       found the leaf bus from the pins, the capture register and the leaf
       registers, so these nets were not counted.
     - The leaf word nets join the leaf bus set of the risk-net measure,
       which reports it against release 1.1.
     - ``make risk-nets`` (leaf word nets in the leaf bus set) on run
       17's, trial t1's and trial F4's routed layouts (runs/18_release12_trials.rst)
   * - D1
     - serious
     - The power target of 55 mW stood beside an IR budget that sizes the
       grid for 44.5 mW, which the RTL freeze named as a limit. On a grid
       of the budget's 2.6 ohm, 55 mW gives about 17 mV (2.4%), and the IR
       table kept the old outline's density and a count of 15 pads for
       each rail.
     - The 44.5 mW is the plan's sizing figure. The 2% limit is checked by
       sign-off's ir check at the workload's measured power, which release
       1.1 met at 78.78 mW (1.46% on VDD, 1.78% on VSS). The table is
       recomputed on the pinned die (1.1 W/mm2, 15 VDD and 12 VSS pads).
     - sign-off power and ir checks on trial t1's routed layout: 49.27 mW,
       drop 1.09% and 1.11% (runs/18_release12_trials.rst). On the release 1.2 layout (run 20):
       49.27 mW, drop 1.09% and 1.11%, passing in the release run at
       b67b4b1 (runs/20_signoff.rst)
   * - D2
     - moderate
     - In shift every SRAM gate is open while the bank enable, write and
       address registers hold chain bits, so shift and capture write table
       words and the views drive unknown read data. Nothing told software
       that the tables do not survive scan, or that the power-up reset
       order holds when leaving it.
     - No design change. The interface leaves both tables and every SRAM's
       read data undefined after scan mode, to be loaded again, and applies
       the power-up reset order when leaving it. The bank enable registers
       take the core reset on the ungated clock.
     - ``scripts/scan_flush.py`` (9 chains) and ``scripts/reset_sim.py``
       on trial t1, both passing; the specification and the interface
       document
   * - D3
     - moderate
     - The Clock tree section said that an SRAM gate adds no level but not
       how. A tree builder that balances the gate's clock input with the
       flops puts each SRAM pin one gate delay late, about 358 ps of
       insertion and 114 ps of skew at SS, and release 1.1's skew margin is
       no basis for the changed sinks.
     - The flow holds the gated SRAMs and their gates off the tree builder,
       then feeds each gate from the net of the nearest ungated leaf buffer
       and places it at its SRAM's clock pin. The tree stage lists the 13
       SRAM pins against the flops at SS and FF, and release 1.1's measured
       insertion and skew are given.
     - as C2
   * - D4
     - moderate
     - The lane regions had neither a type nor an extent. Over the full
       core height they take the strip above the channels, where run 17
       placed most of the leaf registers (over the lane 0 and 1 channels).
       Stopped at the north strip, they would be 75 to 85% full.
     - The specification gives the regions' type (exclusive, in global
       placement only) and extent in x, and the trials' heights. Over the
       full height the placer did not converge (F1), and to the column tops
       the lanes overfilled (F2). F4 ends them at 147.96 um with the leaf
       fetch in a strip region of its own, and meets every stage margin
       through global route, but its leaf bus is longer, so the flow does
       not fence the lanes.
     - ``flow/lane_fences.tcl``; floorplan check on F1, F2 and F4
       (runs/18_release12_trials.rst)
   * - D5
     - moderate
     - Each lane's leaf word now comes from the north strip, up to about
       265 um away, and meets the source select and decode in the same
       cycle, with no timing budget. A word index kept in the lane would
       travel north first and double the route.
     - The word index is made in the leaf fetch, so only the 64-bit word
       travels, unregistered. The path has the register-to-register share
       of about 900 ps at SS (specification, section Leaf word path), and
       its 256 nets count with the leaf bus in the risk-net measure.
     - F4's worst path after the tree is this path, at +89.3 ps against
       the +70 ps margin, and its global route ends at +56.3 ps (runs/18_release12_trials.rst).
       Sign-off slack on the release 1.2 layout (run 20, unfenced): setup
       +60.7 ps and hold +15.1 ps in both modes (runs/20_signoff.rst); the
       worst path from a leaf register, read by OpenSTA in a session on run
       20's final database and extraction at SS, is +293.8 ps, to lane 3's
       ``stage1_nan``. F4's routed slack was not read.
   * - D6
     - minor
     - The register port gave about 3 ``cfg_clk`` and 3 ``core_clk`` cycles
       for an access and 7 ``core_clk`` cycles for a read-back. At the
       specified periods both acknowledges usually reach the ``cfg_clk``
       synchronizer at the same edge, so a test of the stated delay would
       fail a correct design.
     - The acknowledge is given in ``cfg_clk`` cycles, at the third edge
       after the request is sampled. The read-back's 4 extra cycles are
       given in ``core_clk``, and its acknowledge comes at the same edge or
       one cycle later.
     - the read-back bench ``tests/gumiho_ann_readback_tb.sv``
       (``test=readback``), passing at 5c72948 and failing on release 1.1's
       RTL by one core_clk cycle of acknowledge
   * - D7
     - minor
     - The ``cfg_clk`` reset length was derived from the core lowering its
       acknowledge about 5 ns after the request fell. A read-back taken just
       before still completes and can raise the acknowledge for one
       ``core_clk`` cycle, up to about 10 ns after the fall.
     - The specification states the case and its figure. The 4-cycle
       minimum holds, because the requester ignores the acknowledge for far
       longer.
     - the read-back bench's ``test=reset_readback`` and
       ``test=cfg_reset,seed=3``, both passing at 5c72948
   * - D8
     - minor
     - A read-back replayed after a core reset reads centroid word 0,
       because INDEX and TARGET are reset, and only the write case was
       stated. A table check that met a core reset compared against word 0.
     - The interface gives the read cases (LOAD_DATA_LOW returns word 0's
       low half and holds its high half, LOAD_DATA_HIGH returns 0 and sets
       INDEX to 1), and a check restarts from LOAD_SELECT.
     - the read-back bench's ``test=reset_readback`` and
       ``test=core_reset,seed=2``, both passing at 5c72948
   * - D9
     - minor
     - The fabric latency tolerance of about 24 cycles came from the
       Lp = 4 build. At the implemented Lp = 6 (1,164 cycles) the bound
       holds only to about 20, and the figure was tied to commit b263994.
     - The tolerance is given at Lp = 6, about 20 cycles, and the 1,164
       cycles were measured again at 5c72948.
     - ``test=workload`` at 5c72948 (1,164 cycles a query)
   * - D10
     - minor
     - SRAM paths gave the bank read path's 740 ps to the route, source
       select, decode and subtraction, while the stage table puts the
       differences in stage 2.
     - SRAM paths follows the stage table (route, source select and
       decode).
     - the specification
   * - D11
     - minor
     - The read-back select had five sources under the name four-way
       select, and neither the column gates' enable nor the walker's source
       for a bucket entry was given. Column gates opened at every level, or
       a walker read through the column register, would cost power or a
       cycle.
     - A four-way select of the column registers is followed by the top
       level's choice between the store and the bucket table. A column gate
       opens only at the read-back's data valid stage for its own column,
       and the walker reads the bucket SRAM directly.
     - the specification
   * - D12
     - minor
     - No area of the release 1.1 or 1.2 RTL was given against the stop at
       one point over 53% of the pinned core, and the two figures given
       (22,383 and 21,827 um2) lie past it.
     - The Outline section gives both as the stop counts them: 53.08% for
       release 1.1 and 53.43% for 5c72948, against 54%.
     - trial synthesis of 5c72948; on run 20, 53.12% at placement by the
       utilization check and 95,629 cells by sign-off's size check
   * - D13
     - minor
     - The insertion estimate took 250 um for the longest route. On the
       pinned core the north corners of the bands lie about 285 um from the
       pin, about nine stages and 360 ps at the section's own figures,
       over the 350 ps cap.
     - The estimate is redone on the pinned core, and release 1.1's
       measured insertion (up to 332.4 ps at SS) is the basis.
     - the specification; ``scripts/clock_tree.tcl`` on trial t1's tree,
       341.6 ps at most at SS (runs/18_release12_trials.rst)
   * - D14
     - minor
     - The saving rests on the 13 gated SRAM clock nets carrying the
       workload's activity. A power check that carried the clock's activity
       through the gates would report about release 1.1's 78.78 mW for a
       correct design.
     - The specification names the nets, which keep their names through
       synthesis. The power check simulates the final netlist on the
       workload run, and the build record gives their toggle rates beside
       the SRAM view energy.
     - the specification; sign-off power check on trial t1 (runs/18_release12_trials.rst)

Release 1.3 findings
--------------------

Release 1.3 puts the query's read error into every entry of its result
packet, as a functional ECO on release 1.2's routed database. The plan's
change was reviewed from the specification's requirements and the plan
alone, which found E1 to E5, fixed in the plan. The changed interface
document and the release 1.2 RTL with its patch (``eco/rtl.patch``) were
then read by a reviewer who had no part in either, working cases through
the RTL cycle by cycle and in simulations of the patched copy. That review
found E6 to E8. It also worked, and found no fault in, each of these: a bad
beat gives exactly one slot at the list input, in order, 15 cycles after
its issue; with a packet stalled after beat 2, the next query's bad slot
passes 16 cycles after the last handshake; a query whose last beat is bad
has its bit set 3 cycles before beat 0; every beat bad, ``BUDGET`` 0, only
count-0 buckets and an empty heap at a pop; a core reset in a flagged
packet, a ``cfg_clk`` reset alone and a write of 1 to ``STATUS.READ_ERR``
during a search.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - E1
     - serious
     - Query A's packet sends beats 0 to 2, then ``m_result_tready`` is held
       low for 120 cycles while query B's first descriptor returns SLVERR.
       If only insertions waited for the packet, B's bad slot would set the
       flag and beats 3 to 7 of A would leave with bits 62 and 126 at 1.
     - Every slot of a query waits at the list input until the previous
       packet has been sent, and a packet starts only once its query's last
       slot has passed. In release 1.2 the leaf fetch issues no descriptor
       while a result is pending or being sent, so every slot, a bad one's
       included, already waits; the patch adds the register and the
       assertion that no bad slot passes during a packet.
     - the ECO's bench: ``test=stall``, ``test=last_beat``,
       ``test=every_beat`` and ``test=responses`` of
       ``tests/gumiho_ann_read_error_tb.sv``, the main ``test=errors``, and
       the sink's hold check in every run
   * - E2
     - minor
     - A flag carried through the result and skid registers would give the
       reference netlist flops that the ECO does not add.
     - The flag register drives bits 62 and 126 directly, in the RTL and in
       the layout. The patched netlist has one new register.
     - ``equiv`` and ``rtl`` on the ECO's final netlist; scan flush with
       every core_clk chain at 1,418 flops
   * - E3
     - minor
     - New cells in sites that hold fill could make the placement comparison
       report the fill as removed.
     - The ECO removes the fill first and fills again after routing.
       ``frozen`` does not count fill, so no fill cell is listed.
     - ``frozen`` in the ECO's sign-off
   * - E4
     - minor
     - The new flop and the scan inputs that the splices move sit between
       neighbours on different clock leaves, so hold can fail at FF.
     - Delay cells in front of each new endpoint under 20 ps of hold at the
       global-route estimate, every existing cell held.
     - hold at FF in both modes in the ECO's sign-off; the ECO's run record
   * - E5
     - minor
     - The new endpoints did not exist at release 1.2's stage checks.
     - The ECO times them after placement and after its incremental global
       route, against the 120 ps and 35 ps margins, and after extraction.
     - ``eco/new_endpoints.py`` on the ECO's log; the ECO's run record
   * - E6
     - serious
     - With only the RTL patched, the ECO's bench compared every beat with
       release 1.2's expected results, so the errors run failed on query 0
       (expected ``80000aeb...``, seen ``c0000aeb...``), and no case put a bad
       beat beside a stall or a reset.
     - ``eco/model.patch``, ``eco/bench.patch`` and ``eco/cases.patch`` give
       the model, bench and cases the new format and the E1 cases.
     - ``make eco-model``; ``signoff run signoff/gumiho_ann_eco.toml --only
       lock,design,bench``, 16 of 16 at ab50343
   * - E7
     - minor
     - The interface said an OKAY beat's slot is inserted, while the k-best
       list takes a distance only when it is below the 16th entry.
     - The interface says that an OKAY beat's distance is considered by the
       rules of the k-best list.
     - the interface document
   * - E8
     - minor
     - "A set in the cycle of the clear wins" cannot happen: no slot passes
       from one cycle before a packet starts until 15 cycles after its last
       handshake, so no test can reach it, and a mutant that reverses the
       priority cannot be caught.
     - The interface says that no slot passes while a packet is being sent,
       so a set and a clear never meet. The register keeps the set.
     - the assertion in ``gumiho_result_stream``; measured over every run of
       the review's simulations, no cycle held both

Release 1.4 findings
--------------------

Release 1.4 mends the descriptor address of buckets past index 2^24 and is
a functional ECO on release 1.3's routed database. The change was read,
with the interface document, by a reviewer who had no part in it, working
cases through the patched leaf fetch and in simulations of the patched
copy, with a checker bound to the leaf fetch that compared every issued
descriptor ID with the AR address. It found no fault in the mend. The
cases worked were: index 2^24 crossed inside a burst, with and without
``BUDGET`` cutting that burst; the crossing and a 4 KB boundary in one
burst; ``DESC_BASE`` 0xFFFFFFC0, 0xFC0, 0x800, 0xC0000000 and 0xFFFFF000; a
bucket that ends exactly at 2^24; first index 0xFFFFFF with count 65535
(4,097 bursts, 196,605 IDs); several buckets of one query near 2^24; the
same cases with fabric gaps and latency; and core and ``cfg_clk`` resets in
a bucket.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - Id
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - I1
     - serious
     - Every bucket entry with first index 0xFFFFFF and count 2, ``BUDGET``
       2, ``DESC_BASE`` 0 and one query: the second burst reads address 0
       instead of 0x40000000, because the leaf fetch kept the next
       descriptor index in 24 bits. Every release from 1.0 to 1.3 does
       this, with no error bit and no status.
     - The leaf fetch keeps a 25-bit index and adds it whole to
       ``DESC_BASE``. The burst tracker takes the ID from its low 24 bits,
       so the ID stays ``k`` modulo 2^24.
     - extra bench run ``test=walk +case=descriptor_index`` of
       ``signoff/gumiho_ann_index.toml``, which fails on release 1.3's RTL;
       ``equiv`` and ``rtl`` on release 1.4's final netlist, and the
       whole bench, coverage and mutants, in the release run on run 24's
       layout (runs/24_index_signoff.rst)
   * - I2
     - minor
     - Every flop keeps the smallest drive of its function (``DFFHQNx1``,
       ``SDFHx1`` after the scan swap), while the specification bars the
       smallest drive on data paths.
     - None in this release: its layout is an ECO on release 1.2's frozen
       database, whose synthesis chose the flops. The miss stands in
       ``signoff/pending`` (``flop_drive``) with its figure.
     - the pending row and the README's table of targets
