Release 1.2 trials: gated banks, registered read-back, lanes fenced
===================================================================

The RTL of release 1.2 (commit 5c72948) clocks each SRAM through its own
gate, registers the table read-back in a column register beside each
column, and moves the four leaf registers and their word selects from the
lanes into the leaf fetch. These trials took it through the flow of commit
6276fb5 and later, each in a clone of its own on 4 threads, to judge the
clock tree with the gated SRAMs, the power, and the lane fences against
run 17 (release 1.1). Being trials, the global route ran ORFS's step on 4
threads instead of the flow's one, so their guides and run times are not a
release build's.

============  ==============================================================
trial         settings
============  ==============================================================
t1            the flow as it stands: no fences (``make place``, ``cts``, the
              global route on 4 threads, ``make final ECO=0``)
F1            ``LANE_FENCES=all MAX_PLACE_STEP_COEF=1.0``, regions over the
              core's full height
F2            F1 with ``LANE_FENCE_TOP=columns``, regions ending at the
              column tops (132.48 um)
F4            ``LANE_FENCE_TOP=148`` and ``LANE_FENCE_LEAF=strip``: lane
              regions up to 147.96 um, and the capture register, leaf
              registers, word index and word selects (5,246 cells,
              1,119 um2) in a region over the strip above them, x 41.9 to
              205.1 um under the read data pins
============  ==============================================================

A trial F3 (regions up to 148 um, leaf fetch free) was stopped in global
placement, when F2 had shown that a free leaf fetch follows the lanes.

Placement
---------

HPWL figures are from ``3_place.odb``. The leaf bus is the capture
register to the leaf registers, and the leaf words the word selects to the
lanes' source selects, as ``make risk-nets`` finds them; on run 17 the leaf
words were inside the lanes.

=====================================  =========  =========  =========  =========  =========
                                       run 17     t1         F1         F2         F4
=====================================  =========  =========  =========  =========  =========
end of global placement                0.099      0.100      reverted   0.0997     reverted
                                                             at 0.203              at 0.201
setup after placement repair (ps)      +125.6     +125.2     +120.5     -77.1      +134.8
lane spread bound                      fails      fails      met        met        met
SRAM output HPWL (um)                  39,938     40,162     35,290     36,124     30,819
leaf bus HPWL (um)                     18,234     19,055     46,942     42,734     28,008
leaf word HPWL (um)                    9,115      8,183      24,562     30,628     19,098
all nets HPWL (um)                     --         509,394    613,965    625,341    575,160
=====================================  =========  =========  =========  =========  =========

F2 packs each lane into its channel below the column tops, 20 um by 130
um for lanes 0 and 3, at the placer's raised region density (GPL-0063,
0.80). The resizer's buffers then overfill lane 3's south end: detailed
placement failed on 12 cells at x 177 to 180 um, y 3 to 10 um (DPL-0036).
With a maximum displacement of 60 by 20 um it legalized, moving cells by up
to 30.7 um, and the block ended at -77.1 ps on lane 3's adder tree. In F1
and F2 the free leaf registers follow their lanes down the channels (F1:
x 48.6 to 205.8 um, against 69 to 112 um in run 17), so the leaf bus grows
2.3 to 2.6 times. F4 holds them in the strip, and the lane regions end
16 um higher than F2's, so the lanes are 40 to 61% full. The leaf bus is
then 1.5 times run 17's, and the leaf words twice as long.

The picture shows t1 on the left and F4 on the right, each lane's
registers in red, orange, blue and green (lanes 0 to 3), other cells grey,
drawn by ``scripts/lane_picture.py`` from the placed databases.

.. image:: lane_fences_r12.png

Clock tree
----------

Every trial kept the gated SRAMs on their gates. The stage log lists each
gate as ``ICGx8DC_ASAP7_75t_L`` with the leaf feed net it took, and none
was split. Insertion and skew are from ``scripts/clock_tree.tcl`` on
``4_cts.odb`` (placement parasitics).

=====================================  ==========  ==========  ==========  ==========
                                       run 17      t1          F1          F4
=====================================  ==========  ==========  ==========  ==========
setup after repair (ps)                +115.8      +119.4      +80.1       +89.3
hold after repair (ps)                 +16.8       +19.4       +18.7       +19.1
hold buffers                           5,692       5,774       7,043       9,460
insertion at SS (ps)                   --          341.6       343.3       --
skew at SS (ps)                        --          55.9        70.1        --
insertion and skew at FF (ps)          --          230.7,      225.0,      --
                                                   46.8        44.7
=====================================  ==========  ==========  ==========  ==========

In t1 the latest core_clk pin at both corners is the clock pin of lane 1's
bank 0, 8.4 ps under the 350 ps insertion limit at SS on placement
parasitics. In F1 the 13 SRAM clock pins arrive at 307.4 to 339.2 ps at SS
against the flops' 273.3 to 343.3 ps, and every clock pin passes the 70 ps
slew limit at every corner and mode (``scripts/clock_slew.tcl``, worst
66.5 ps at the clock input of lane 1's bank 0 gate). F1's worst path after
the tree runs from lane 1's bank 0 (clock at 349.7 ps) to a lane register
clocked at 269.2 ps. F4's runs from ``u_leaf_fetch.word_index_q`` through
the word select and the leaf word to lane 3's stage-1 register, the path of
review finding D5.

Global route
------------

=====================================  ==========  ==========  ==========
                                       run 17      t1          F4
=====================================  ==========  ==========  ==========
extra iterations against overflow      88          --          about 170
overflow at the end                    0           0           0
wirelength (um)                        830,385     813,559     877,570
setup WNS before repair (ps)           -10.3       --          +12.4
setup WNS after repair (ps)            +55.5       +57.7       +56.3
hold WNS after repair (ps)             +20.0       +19.8       +20.0
=====================================  ==========  ==========  ==========

F4's last rounds left 2 to 22 overflowed edges, each where one core_clk
leaf net (``clknet_leaf_22``, ``_23`` and ``_58``) reads a usage of 200
against a capacity of about 20 in one tile, at the top of lane 0's channel
and in the east band. These cleared before the last round. t1's count of
iterations was lost when its log was overwritten.

F4 routed
---------

F4 went on through detailed route (``make route`` with its settings, 4
threads): no violation after its last iteration, 707,089 um of wire against
t1's 646,052 um. ``make risk-nets`` on its routed database, against release
1.1 (run 17's final layout) and t1 (routed length in um, with the routed
length over the pin box half-perimeter at the median and the 90th
percentile):

=====================================  ==================  ==================  ==================
nets                                   release 1.1         t1                  F4
=====================================  ==================  ==================  ==================
SRAM outputs to the lanes (832)        40,760; 1.00, 1.05  41,736; 1.00, 1.07  32,475; 1.01, 1.10
capture register to leaf registers     28,103; 1.02, 1.09  30,722; 1.01, 1.06  28,771; 1.04, 1.16
leaf words                             9,673; 1.01, 1.17   8,457; 1.00, 1.03   20,234; 1.02, 1.13
leaf bus with the leaf words           37,776              39,180              49,005
all three                              78,536              80,916              81,480
=====================================  ==================  ==================  ==================

With the lanes and the leaf fetch held in their regions, the SRAM output
nets are 20% shorter than release 1.1's and every lane meets the spread
bound. The leaf bus with its leaf words is 30% longer, because each lane's
64-bit leaf word now runs from the strip down its channel, and the three
sets together are 3.7% longer. The fences are therefore not adopted: the
flow of release 1.2 places the lanes as release 1.1 does, and the lane
register spread stays open with F4 as its best attempt. F4's timing after
detailed route was not read.

t1 routed and extracted
-----------------------

t1 went on through detailed route (no violation after 7 iterations,
646,052 um) and ``make final ECO=0``, and ``signoff run --only
power,ir,slack`` on it passed:

======================================  ===============  ===============
                                        release 1.1      t1
======================================  ===============  ===============
sign-off setup, both modes (ps)         +45.7            +48.4
sign-off hold, both modes (ps)          +11.5            +13.0
workload power at TT (mW)               78.78            49.27
static drop, VDD and VSS                1.46%, 1.78%     1.09%, 1.11%
======================================  ===============  ===============

Power by group, from ``scripts/power_groups.py`` on each run's power
instance table (release 1.1: its release run at dc1b1dc), against the
44.5 mW of the IR budget:

==============  ===========  ===========
group (mW)      release 1.1  t1
==============  ===========  ===========
SRAM views      31.44        2.46
SRAM basis      19.50        19.50
clock tree      4.65         4.43
registers       9.21         9.28
logic           13.99        13.60
total           78.78        49.27
over budget     34.28        4.77
==============  ===========  ===========

The gates leave the SRAM views 2.46 mW, against 31.44. Of the 4.77 mW over
the budget, the SRAM basis of 1.5 mW a macro is 19.50 mW on its own. The
registers that still see every core_clk edge were counted on t1's tree:
1,680 of 11,431 flops. Release 1.1's instance table gives them about
1.05 uW each at the workload, and the largest group idle during a search is
the register port's (``u_registers`` and ``u_register_bridge``, about 250
flops, about 0.27 mW). No further register group was gated.

The own correlation check on t1's final database (``make correlation``)
gives 25.5% of 7,559 nets over 20 um within 10% of extracted wire delay and
41.0% of the 1,000 worst endpoints within 15 ps (run 17: 24.8% and 26.7%),
against 95% each. The SRAM output nets read a median 0.74 of extraction.

Not run on the trials: the ECO, DRC and LVS, and the hand-off views. Of the
own checks, t1 ran the clock tree check on its tree,
correlation on its final database, the reset simulation on its
synthesized netlist (no control output unknown after reset) and the scan
flush on its placed database (9 chains flushed). The clock slew check ran
on F1's tree only.
