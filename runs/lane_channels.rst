Lane channels in the pinned outline
===================================

The floorplan of run 13 kept the plan's lane pairs: lanes 0 and 1, and
lanes 2 and 3, shared a channel of 32 um between their columns, sized for
about 1,000 um2 of logic a lane. This record sizes the lanes again from run
13's databases, tries four floorplans inside the pinned core of
242.784 x 162.000 um, and takes the best of them through the clock tree to
global route.

Lane area
---------

A lane was counted as its registers (``g_lane[i]``) and every cell whose
fanout reaches only that lane's registers, traced back from their inputs.
The same count was made for the other units, and cells that feed more than
one unit were counted as shared.

==========================  ================  ===============
run 13                      1_synth.odb       3_place.odb
==========================  ================  ===============
cells a lane                15,879 to 16,009  15,864 to 16,081
area a lane (um2)           1,711 to 1,720    1,835 to 1,862
leaf register a lane (um2)  plain flops       187
shared cells (um2)          89                438
all cells (um2)             10,627            12,030
==========================  ================  ===============

The lane guides record gave 2,220 to 2,300 um2 a lane from a count of the
same kind on an earlier floorplan, and its 27 to 134 um for lane 0's
registers came from that floorplan too. The difference in area was not
traced. Either way a pair needs about 3,700 um2 or more, against 4,032 um2
of its 32 um channel beside the columns, so the pairs could not fit at the
placer's density of 62%.

Each lane places as one compact group of cells, but not beside its banks.
In run 13 lane 0 stood in the west band next to the query buffer, lane 1
and lane 2 filled the channel of lanes 0 and 1 and the central channel,
lane 3 stood in the north strip, and the channel of lanes 2 and 3 held the
heap and the k-best list. The four 512-bit leaf registers stand together
under the ``m_axi_rdata`` pins in every placement. The picture shows run 13
on the left and the chosen floorplan on the right, lanes 0 to 3 in red,
orange, blue and green, other cells grey.

.. image:: lane_channels.png

Candidates
----------

Each candidate changed only ``flow/floorplan.tcl`` and was built from run
13's synthesized netlist with ``make place`` (floorplan, global placement,
detailed placement and the placement repair), two candidates side by side
on 2 threads each. Run 13's figures come from its own logs, built on 12
threads. Overflow and overflowed tiles are the last routability pass of
global placement (GPL-0041 and GPL-0042), and congestion is the lowest
weighted routing congestion it observed (GPL-0056). Setup WNS is from the
stage metrics at the slow corner after global placement, detailed placement
and the placement repair (margin +120 ps).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Lane channels (um)
     - Bands (um)
     - Overflow, tiles
     - Congestion
     - WNS gp / dp / repaired (ps)
     - Lane 0 registers x 10% to 90% (um), channel
   * - run 13: pairs
     - 32 a pair, central 16
     - 47.95
     - 55.7, 0.98%
     - 1.0610
     - -10.3 / +52.2 / +123.7
     - 12.9 to 123.2, 66.8 to 98.8
   * - pairs widened
     - 48 a pair, central 16
     - 31.97, 31.66
     - 136.7, 1.35%
     - 1.1372
     - +35.4 / +69.5 / +131.4
     - 21.5 to 125.4, 50.8 to 98.9
   * - own channels at 53%
     - 24 a lane, central 16
     - 31.97, 32.10
     - 82.9, 0.86%
     - 1.0932
     - +78.5 / +72.3 / +137.0
     - 18.2 to 106.3, 50.8 to 74.7
   * - own channels at 53%, each lane fenced in its channel
     - 24 a lane, central 16
     - 31.97, 32.10
     - 812.5, 7.12%
     - 1.2173
     - stopped after global placement
     - 5.7 to 65.5 after global placement, 50.8 to 74.7
   * - own channels at 62% (chosen)
     - 20 a lane, central 16
     - 39.74, 39.87
     - 27.3, 0.63%
     - 1.0313
     - +1.9 / +26.4 / +129.5
     - 12.6 to 112.3, 58.6 to 78.6

No candidate kept a lane's registers within its channel and 8 um either
side, the bound the specification now states, on any of the four lanes.
With its own channels the west lane block still took lanes 0, 1 and 2 and
the central channel, and the east channels held the east band's units.
Widening the channels took the room from the bands: at 32 um the heap, the
k-best list and the walker filled the east band to about 65% and spilled
into the east lane block, and overflow grew. The fence trial grouped each
lane's 15,900 to 16,000 cells into a region over its own channel, the full
core height. Global placement reported divergence (GPL-0324) and reverted
to an earlier iteration, the lane registers still did not stand inside
their regions, and overflow grew to 15 times run 13's, so it was stopped
there. Own channels of 20 um, with bands of 40 um, gave half of run 13's
overflow and +5.8 ps more slack after the placement repair, and were taken
to global route.

Global route
------------

The chosen floorplan went through the clock tree and global route with
``make global-route NUM_CORES=3``. The tree stage ended at +120.3 ps setup and +20.0 ps hold after its
repair (run 13: +120.8 and +17.4 ps). Global route then cleared its
overflow in fewer rounds and with less wire.

=====================================  ====================  ====================
global route, slow corner              run 13                own channels, 20 um
=====================================  ====================  ====================
extra iterations against overflow      147 in 6 rounds       118 in 5 rounds
overflow at the end                    0                     0
wirelength (um)                        848,002               832,988
``global_route`` command               3,359 s, 12 threads   2,144 s, 3 threads
whole stage                            76 min                69 min
setup WNS before repair (ps)           -18.7                 -28.8
setup WNS after repair (ps)            +56.85                +64.06
hold WNS after repair (ps)             +19.59                +20.00
hold buffers added                     330                   200
=====================================  ====================  ====================

From the new stage log::

  [INFO GRT-0018] Total wirelength: 832988 um
  [INFO GRT-0303] Global routing runtime = 00:35:44
      final |       0 |     218 |        1 |      0 |     0 |    +0.0% |   64.085 |     -897.5 |        0.0 |      0 | g_lane\[1\].u_lane.stage1_centroid\[101\]$_SDFF_PP0_/D

Both end above the stage margin of +35 ps. The floorplan check on the new
placed database passes every item but the lane register spread, which
fails on all four lanes (lane 0 at x 12.6 to 112.3 um against its channel
of 58.6 to 78.6 um).

Lanes fenced in their channels
------------------------------

The flow's placements leave every lane's registers outside the bound of
its channel and 8 um either side. To see what holding them there costs,
run 17's synthesized netlist was placed again with each lane fenced in its
channel during global placement only (``make place LANE_FENCES=all``, 6
threads, on clones of commit 96fde88). ``flow/lane_fences.tcl`` puts the
lane's registers, clock gates and every cell whose loads all belong to the
lane in an exclusive region over the lane's channel over the full core
height, lanes 1 and 2 each taking half of the central channel.
``flow/lane_fences_release.tcl`` removes the regions before detailed
placement, so that the rest of the flow is that of run 17. In ``datapath``
mode the leaf register, its clock gate and the word select behind them are
left free. Candidate V3 also moved the columns for channels of 24 um for
lanes 0 and 3 and a central channel of 8 um (a patched floorplan, not a
flow option). V4 is V1 placed once more without the fences, from the fenced
result (``LANE_FENCE_RELEASE=1``).

The figures are those of the placed database after timing repair (run 17's
own, built on 6 threads). HPWL is summed over the SRAM output nets, and
over the nets of the leaf bus (the ``m_axi_rdata`` pins, the capture
register and the lanes' leaf registers). The global route is a plain
``global_route -allow_congestion`` with 30 extra iterations on the placed
database, 3 threads, without the flow's repair.

.. list-table::
   :header-rows: 1

   * - Candidate
     - Lane registers, 10% to 90% of x (um)
     - Global placement
     - WNS detailed / repaired (ps)
     - Wire estimate (um)
     - SRAM output HPWL (um)
     - Leaf bus HPWL (um)
     - Global route overflow, wire (um)
   * - run 17, no fences
     - lane 0 13.4 to 111.8, lane 3 57.7 to 175.9
     - converged, 0.099
     - +21.8 / +125.6
     - 527,015
     - 39,938
     - 18,234
     - 0, 766,878
   * - V1, all registers
     - lane 0 61.4 to 76.1, every lane within its bound
     - diverged, reverted at 0.194
     - -64.4 / +103.4
     - 738,721
     - 54,608
     - 72,376
     - 391, 1,181,084
   * - V2, datapath
     - lane 0 31.9 to 77.3 (datapath 61.4 to 75.8)
     - diverged, reverted at 0.195
     - -64.1 / +94.3
     - 763,481
     - 57,298
     - 49,557
     - not run
   * - V3, all registers, outer channels 24 um
     - lane 0 61.9 to 80.1, every lane inside its channel
     - diverged, reverted at 0.193
     - -158.8 / +54.8
     - 746,852
     - 56,848
     - 71,828
     - 616, 1,171,553
   * - V10, V1 at a maximum step of 1.0
     - lane 0 61.5 to 75.8, every lane within its bound
     - reverted at 0.202, iteration 9,694
     - +28.0 / +126.2
     - 618,691
     - 54,876
     - 70,568
     - 0, 877,532
   * - V11, V10 with the first read-back cells fenced
     - lane 0 61.5 to 75.8, every lane within its bound
     - converged, 0.0999
     - -517.2 / +71.1
     - 645,271
     - 45,115 (after detailed placement)
     - 71,531 (after detailed placement)
     - 0, 943,054
   * - V12, V11 with the read-back registers in the middle
     - lane 0 61.8 to 75.8, every lane within its bound
     - converged, 0.0996
     - -361.5 / -4.7
     - 738,185
     - 49,349
     - 76,256
     - not run
   * - V13, V10 with the whole read-back cone in the middle
     - lane 0 61.4 to 75.8, every lane within its bound
     - converged, 0.0998
     - -267.6 / +113.7
     - 680,768
     - 64,905
     - 73,357
     - flow's global route stopped, 298 to 700 overflowed edges after 162
       extra iterations
   * - V4, V1 placed again without fences
     - lane 0 13.9 to 105.0, lane 3 78.3 to 226.5
     - converged, 0.0995
     - +15.5 / +121.7
     - 552,510
     - 37,544
     - 34,294
     - 0, 810,133

V1 was the first placement to meet the bound on every lane (the floorplan
check passes on its placed database, with the channels 45 to 60% full), and
it is worse than run 17 on every other count. Global placement
does not converge with the fences. The placer reports a divergence
(GPL-0324) and reverts to its best iteration at an overflow of 0.19
(GPL-0999), with the regions of lanes 0 and 3 behind the others (0.24 and
0.23 against 0.14 and 0.15 at V1's iteration 2,330). After the
timing-driven repair inside the placer grew the cells by 12%, those two
regions had 83 um2 of free room left at the target density of 62%, against
905 um2 in the wider regions of lanes 1 and 2. The placed block misses the
placement margin of +120 ps, and the global route keeps 391 overflowed
edges with 54% more wire, mostly on M6 and M7.

The divergence was followed through V1's global placement alone, each
trial stopped after it:

=====================================================  ==========================================
V1 with                                                global placement
=====================================================  ==========================================
wider outer channels (V3)                              reverted at 0.193
``GPL_ROUTABILITY_DRIVEN=0`` (V6)                      reverted at iteration 367, 0.194
``GPL_TIMING_DRIVEN=0`` (V8)                           reverted at iteration 1,396, 0.225
both off (V7)                                          reverted at iteration 344, 0.246
``-disable_revert_if_diverge`` (V9)                    stopped with GPL-0307 at the same point as
                                                       V1, which suggests a smaller maximum step
``MAX_PLACE_STEP_COEF=1.0`` (V10)                      reverted at iteration 9,694, 0.202, at
                                                       a lower HPWL (579,361,707 against
                                                       704,996,872), then completed
=====================================================  ==========================================

Neither the routability nor the timing-driven mode causes it, and the
cause inside the placer was not traced further. With the smaller step
that the placer itself suggests (V10, 1.0 in place of the flow's 1.05),
placement still reverts, but after it the block meets the bound on every
lane and the placement margin (+126.2 ps), the floorplan check passes, and
the plain global route ends without overflow with 14% more wire than run
17's placement. The SRAM output and leaf bus nets are as long as in V1.
V10 is the one fenced placement that was taken on through the clock tree
and the flow's global route (below).

The fences also lengthen the nets that the bound was meant to keep short.
In run 17 the SRAM output nets of each lane span 5.0 to 7.0 um in x on
average, while the lanes' registers wander. Fenced (V1), they span 20.3 to
46.1 um. Of the 1,358 loads of the lanes' SRAM outputs, 768 belong to no
lane's fence. Each output pin traced (six of lane 0's bank 1) drives one
cell toward the lane's stage-1 registers and one toward the table read-back
register ``u_registers.access_rdata``, which serves every bank. The regions
are exclusive, so those read-back cells can stand in no channel and move
out of the lane block. The leaf bus grows four-fold, because each lane's
leaf register moves to its own channel instead of the common place under
the pins. Leaving the leaf register free (V2) sent it and the word select
to the north-west corner. Released again (V4), the lanes return to where
the wire pulls them, and the block ends close to run 17.

The present floorplan and flow stay as they are, and the lane register
spread stays open. No fenced placement so far meets the bound and every
stage margin, and each lengthens the SRAM output nets and the leaf bus.
The fence scripts are kept for further trials. A region
of the guide type (``SUGGESTED`` in the database, set by hand in a copy of
the script) placed exactly as V1 did, with the same 6,518 blocking cells in
the top-level region and the same HPWL and overflow at iteration 1,630,
where it was stopped (V5). The placer therefore takes every region as a
fence. A floorplan that gives each lane a square tile beside its banks was
not tried.

V10 through global route
~~~~~~~~~~~~~~~~~~~~~~~~

V10 went on through the clock tree and the flow's global route with
``make global-route NUM_CORES=8 LANE_FENCES=all MAX_PLACE_STEP_COEF=1.0``
(the global route on 8 threads, not the flow's one, so its run time and
guides are not those of a release build).

=====================================  ====================  ====================
stage                                  run 17                V10
=====================================  ====================  ====================
clock tree, setup after repair (ps)    +115.80               +100.89
clock tree, hold after repair (ps)     +16.76                +18.70
hold buffers at the clock tree         5,692                 7,728
extra iterations against overflow      88                    71
overflow at the end                    0                     0
wirelength (um)                        830,385               966,135
setup WNS before repair (ps)           -10.3                 -232.6
setup WNS after repair (ps)            +55.49                +20.58
hold WNS after repair (ps)             +20.00                +20.00
hold buffers added                     281                   252
whole stage                            5,138 s, 1 thread     2,682 s, 8 threads
=====================================  ====================  ====================

V10 meets the clock tree's margin of +70 ps but misses the global route's
margin of +35 ps by 14 ps, with 16% more wire. Before repair 123 endpoints
failed, the worst at the table read-back into the register port
(``u_registers.read_high_q[10]``, -232.6 ps). That read-back starts at the
banks and passes through the read-back cells, which the fences keep out of
the channels. The path itself was not reported.

V11 (``LANE_FENCE_READBACK=1`` with V10's settings) also fences the 705
loads of the bank outputs that take nothing from another lane, the first
read-back cells among them. Its global placement is the first fenced one
that converged (overflow 0.0999 at iteration 9,976), and the SRAM output
nets come down to 45,115 um of HPWL, 13% over run 17's. But the read-back
now runs from four channels to ``u_registers``: after detailed placement
the worst endpoint is ``u_registers.access_rdata[1]`` at -517.2 ps, and the
placement repair ends at +71.1 ps against the +120 ps margin. V11 was
stopped after placement.

In V10 and V11 the table read-back registers of ``u_registers``
(``access_rdata`` and ``read_high_q``) stood in the east band at x 209 to
227 um, against 175 to 184 um in run 17. V12 (``LANE_FENCE_READBACK=central``
with V10's settings) keeps V11's lane members and holds those 64 registers,
with the 408 cells that feed only them, in a box of 16 by 40 um in the
middle of the central channel. Global placement converged (0.0996 at
iteration 9,023) and every lane meets the bound, but the placement repair
ended at -4.7 ps, again on the read-back (``u_registers.access_rdata[5]``).
The read-back multiplexer is synthesized as a chain of and-or gates that
takes one bank after another. On the path from lane 0's bank 0 the chain's
cells stand at x 64, 97, 7, 122, 35, 185 and 118 um, 603 um of travel in x,
against 119 um from west to east in run 17, where the same path has
+314.7 ps. A chain cell that takes the banks of two lanes belongs to no
lane, and the exclusive regions keep it out of every channel.

V13 (``LANE_FENCE_READBACK=sink`` with V10's settings) leaves the first
read-back cells out of the lanes and holds the whole read-back cone, 1,321
cells, in the middle box. The same path then travels 30 um in x, with
+317.0 ps, and the worst read-back endpoint has +218.3 ps. Global placement
converged without a revert (0.0998 at iteration 4,278), every lane meets
the bound, and the placement repair ended at +113.7 ps against +120 ps. The
one endpoint short of the margin is ``m_axi_arvalid``, reached from the
core reset synchronizer through an AOI21xp5 whose output has a slew of
792 ps into the buffer beside it, a path outside the lanes. The SRAM output nets are
63% longer than run 17's (64,905 um), because every bank output now drives
a lane cell in its channel and a read-back cell in the middle box.

V13 went on with ``make global-route NUM_CORES=8`` (the global-route stage
on 8 threads, as for V10) and V10's other settings. The clock tree stage
ended at +120.3 ps setup and +20.0 ps hold, with 9,090 hold buffers (run
17: 5,692). Global route did not converge. It
was stopped after 162 extra iterations against overflow (run 17: 88, V10:
71), when the congestion reports of its last round still listed 298 to 700
overflowed edges, 92 to 99% of them horizontal. In the report at iteration
15 of that round, 459 of the 490 edges lie over the columns of lanes 0 and
1 (x 40 to 60 and 80 to 100 um), among the outputs of lane 0's banks
(``u_centroid_store.g_lane[0].g_bank[1].u_bank.read_data[54]`` and others),
which now cross the columns on their way to the middle box.

The table read-back takes a word from any of the twelve banks into
``u_registers`` in one cycle. With the lanes held in their channels, its
cells either stand outside the channels, and the read-back path runs long
(V10, V12), or stand in one place, and the bank outputs cross the columns
to reach it (V13). Neither meets every stage margin, so the flow stays as
it is and the lane register spread stays open.

The picture shows run 17's placed block on the left and V1's on the right,
with the lanes' registers in red, orange, blue and green (``python3
scripts/lane_picture.py runs/lane_fences.png`` with the two ``3_place.odb``
files).

.. image:: lane_fences.png

What was not run
----------------

The chosen floorplan went on to detailed route and sign-off in run 17
(record of run 17 in runs/). The first candidates ran on 2 threads and the
chosen one's global route on 3, so their run times are not comparable with
run 13's on 12. The first fence trial used the placer's regions only and
was not refined.

The fenced candidates were judged after placement and by a plain global
route. Only V10 went on through the clock tree and the flow's global
route, and none through detailed route. V11's HPWL figures are those of its
detailed placement, before the placement repair. V12 was stopped after
placement, and V13 during the flow's global route, both built on 8
threads. V1 to V3 ran a first copy of the fence script, patched into
the clones by hand. V4 ran the committed scripts through ``make place
LANE_FENCES=all LANE_FENCE_RELEASE=1``, and its fenced global placement
ended at the same iteration, overflow and HPWL as V1's (iteration 2327,
0.194, 704,996,872). The ``datapath`` mode of the committed script gives
the same fence members as V2's copy (14,822 to 14,946 cells a lane) on run
17's floorplan database, but V2 was not run again.

Release 1.2
-----------

The release 1.2 RTL registers the table read-back at each column and moves
the leaf registers into the leaf fetch, the two causes found above. Its
fenced trials F1, F2 and F4 are in the record of the release 1.2 trials.
F4 meets the bound and every stage margin through global route and
shortens the routed SRAM output nets by 20%, but lengthens the leaf bus
with its leaf words by 30%, so the flow still does not fence the lanes.
