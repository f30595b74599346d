Run 19: first make signoff of release 1.2
=========================================

``make signoff SIGNOFF_RECORD=--record NUM_CORES=6`` at commit 0062f32, in a
clone beside the lock, from an empty build. Its RTL is release 1.2's
(5c72948) and its flow places the lanes as release 1.1 does, with each SRAM
on its own gate through the clock tree.

Through detailed route it repeats trial t1 of the release 1.2 trials, which
ran the same inputs with the global route on 4 threads instead of 1: the
same placement repair (+125.2 ps), tree (+119.4 / +19.4 ps), global route
(813,559 um, +57.7 / +19.8 ps, 119 extra iterations) and the same violation
counts in the detailed route's iterations. The ECO then repaired 116 nets,
split one clock leaf net (``core_clk_leaf_59`` at 74.6 ps, 16 loads behind a
``BUFx6f``), and routed the block again from the guides with no violation.

Own checks on its final layout, as ``make signoff`` printed them:

================================  ==============================================
check                             result
================================  ==============================================
stage margins                     pass: +125.2, +119.4, +57.7 and +40.8 ps
                                  (hold +9.2 ps routed and extracted)
clock tree, SS                    pass: insertion 314.0 ps, skew 45.7 ps
clock tree, FF                    pass: insertion 205.3 ps, skew 32.1 ps
clock slew, SS, func and shift    fail: 71.6 ps at the clock input of lane 0
                                  bank 0's SRAM gate
                                  (``u_centroid_store.g_lane[0].g_bank[0].u_gate.u_icg/CLK``),
                                  one pin over 70 ps, on ``clknet_leaf_8``
                                  with 10 loads
clock slew, TT and FF             pass (60.0 ps at TT at the same pin)
scan flush, reset simulations     pass
utilization, SLVT share           pass
correlation                       fail: 25.2% of 7,555 nets and 42.0% of the
                                  1,000 worst endpoints, against 95%
lane register spread              fail: lane 0 at x 14.6 to 81.4 um against
                                  58.6 to 78.6 um, every lane over
================================  ==============================================

The clock tree stage places each SRAM gate beside its SRAM's clock pin and
feeds it from the net of the nearest register leaf buffer, so one gate can
stand well away from the other loads of that net. The ECO's clock slew
repair (``flow/eco_clock.tcl``) left clock gates out of the loads it checks,
so it did not see this pin. The script now checks an SRAM gate's
clock input like a register's, and builds the buffer itself for a single
slow load, because ``insert_buffer`` refused this one (RSZ-3017, the gate is
kept from repair). In a session on run 19's final database with its
extraction, the new script put a ``BUFx6f`` at (60.8, 43.7) um before the
gate, and the estimate then read 17.9 ps at the gate's clock input. It has
not yet run in the ECO stage.

The hand-off views were built and their own checks passed (models within
1.70 ps of the layout's timing, insertion within 0.6 ps). The ``signoff``
run ended SIGNOFF FAIL with 28 checks passed, and failed only ``rebuilt``,
which compared release 1.1's committed views:

======================================  ===============  ===============
                                        release 1.1      run 19
======================================  ===============  ===============
sign-off setup, both modes (ps)         +45.7            +65.5
sign-off hold, both modes (ps)          +11.5            +15.4
workload power at TT (mW)               78.78            49.27
static drop, VDD and VSS                1.46%, 1.78%     1.09%, 1.11%
routed wire (um)                        --               645,948
router and DRC violations               0                0
gatesim, RTL match, equivalence         pass             pass (24 of 24,
                                                         7 of 7, 6 of 6)
mutants, coverage                       28 of 30, 99.9%  29 of 30, 99.9%
======================================  ===============  ===============

Power by group (``scripts/power_groups.py``): SRAM views 2.46 mW, SRAM
basis 19.50, clock tree 4.43, registers 9.28 and logic 13.61. Its views and
``runs/signoff.csv`` were not committed, because the ECO fix above will
change the layout.
