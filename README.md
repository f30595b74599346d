# Gumiho-ANN

Gumiho-ANN (`gumiho_ann`) is a hierarchical k-means descriptor search engine
for a visual place-recognition chip. It takes a 64-dimension FP8 (E4M3) query
on an AXI4-Stream port, walks a two-level 16-way tree held in twelve
`fakeram_256x64` centroid banks, reads the chosen leaf buckets from the chip's
descriptor memory over a 512-bit AXI4 read port, and returns the 16 nearest
descriptors with their FP32 squared distances. Four distance lanes do the
arithmetic, exactly, at 850 MHz. The block is one flat ASAP7 layout built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![clock nets of the routed block](runs/17_signoff.png)

The picture shows the clock nets of the routed block of run 17, release
1.1: the trunk rises from the clock pin at mid-south to the tree between
the four centroid bank columns, with the bucket table in the north-east
corner.

## Status

Release 1.2 is in progress and has no layout of its own yet. Its RTL
(commit 5c72948, frozen there for release 1.2) clocks each SRAM through a
clock gate opened by its bank's enable register, registers the table
read-back in a column register beside each column, so that a table
read-back is acknowledged one `core_clk` cycle later, and moves the four
leaf registers with their word selects from the lanes into the leaf fetch.
The locked testbench passes on it unchanged (16 of 16 runs, 1,164 cycles a
query, coverage 99.9% and 99.2%, mutants 29 of 30 and 20 of 20), and the
read-back bench `tests/gumiho_ann_readback_tb.sv` tests the new logic. The
flow keeps each gated SRAM on its gate through the clock tree. A trial
build of 5c72948 through the final stage without the ECO (trial t1,
runs/18_release12_trials.rst) gives:

| Target (specification) | Limit | Trial t1 | Release 1.1 (run 17) |
|---|---|---|---|
| power at the workload, TT | at most 55 mW | 49.27 mW (SRAM views 2.46 mW) | 78.78 mW (31.44 mW) |
| static IR drop | 2% per rail | 1.09% VDD, 1.11% VSS | 1.46%, 1.78% |
| sign-off setup and hold | 0 ps | +48.4 and +13.0 ps | +45.7 and +11.5 ps |
| stage margins, placement, tree, global route | +120, +70, +35 ps | +125.2, +119.4, +57.7 ps | +125.6, +115.8, +55.5 ps |
| insertion and skew at SS (tree stage, placement parasitics) | 350 and 80 ps | 341.6 and 55.9 ps | 332.4 and 75.7 ps (final) |
| correlation | 95% and 95% | 25.5% and 41.0% | 24.8% and 26.7% |

`make signoff SIGNOFF_RECORD=--record NUM_CORES=6` of commit 0062f32
(run 19, runs/19_signoff.rst) was started from an empty build; its stages
through detailed route equal trial t1's. On its final layout the stage
margins (+125.2, +119.4, +57.7 and +40.8 ps), the clock tree (314.0 ps and
45.7 ps of skew at SS), the scan flush and the reset simulations pass. The
clock slew check fails on one pin, the clock input of lane 0 bank 0's SRAM
gate at 71.6 ps at SS against 70 ps, which the ECO's clock repair did not
check; `flow/eco_clock.tcl` now checks it, and has not yet run in the ECO
stage. Correlation reads 25.2% and 42.0%. Its `signoff` run ended SIGNOFF
FAIL with 28 checks passed: setup +65.5 ps and hold +15.4 ps in both modes,
49.27 mW at the workload, drop 1.09% and 1.11%, DRC and LVS clean. Only
`rebuilt` failed, which compares release 1.1's committed views. Release 1.2
is not signed off.

On this RTL the lanes fenced in their channels (trial F4: lane regions up
to 147.96 um, the leaf fetch in a region over the strip under the read data
pins) meet the lane register spread and every stage margin through global
route (+134.8, +89.3 and +56.3 ps), and the routed SRAM output nets are 20%
shorter than release 1.1's. The routed leaf bus with its leaf words is 30%
longer, so the three sets of risk nets together are longer than release
1.1's, and the flow does not fence the lanes. The lane register spread
stays open, as does correlation.

The RTL was frozen at commit dcdb5a4; since commit 17d6a4e the branch
heap's and k-best list's entries are declared as packed arrays, with the
same function, so that synthesis keeps the RTL's register names. Release
1.1, the latest release with a layout, is not signed off. The `signoff` command passes on its layout, but two
targets that the project's own checks measure are not met: correlation
and the lane register spread.

Release 1.0 is made from the layout of run 13, `make signoff
SIGNOFF_RECORD=--record NUM_CORES=12` at commit b61d6ba from an empty build
(runs/13_signoff.rst); the release notes describe it. The same command at
commit 4b252d3 (run 13c) ended with SIGNOFF OPEN and 27 checks passed, with
power and ir open, and the release run at that commit with SIGNOFF FAIL on
those two (runs/14_release.rst). A later clean rebuild of release 1.0 gave
run 12's layout instead of run 13's, because the global-route stage did not
repeat (runs/repeatable_build.rst).

Release 1.1 is the layout of run 17, `make signoff SIGNOFF_RECORD=--record
NUM_CORES=6` at commit 5642007 (runs/17_signoff.rst). Since release 1.0 the
limits take 1.5 mW for each SRAM, so sign-off's power and ir checks run;
shift mode times hold between the two clocks; an own check measures the
70 ps clock slew limit at every pin of both trees, and the tree is built to
meet it; each lane has a channel of its own; the layer values are fitted to
the estimate's timing instead of a scale; and the global-route stage runs
on one thread. Run 17 kept the stages through global route of run 16's
first build, which two clean builds had repeated byte for byte
(runs/16_two_builds.rst). Every sign-off check passed in it but `rebuilt`,
which still compared release 1.0's views. Its views were committed at
8699004, and the release run at that commit, `signoff run
signoff/gumiho_ann.toml --release` on run 17's layout, ended SIGNOFF PASS
with 31 checks passed and every planted fault caught. It did the same again
at d0784b5, after the lane fence trials, and at dc1b1dc, with the
extended testbench. Run 17b, the same
command from an empty build at the same thread count, gave the same final
layout and ended SIGNOFF PASS with 29 checks passed, with `rebuilt` passing against run 17's views. Two
own checks still fail, correlation and the lane register spread. The table gives run 17's
figures unless another run is named.

| Target (specification) | Limit | Figure, with its run | State |
|---|---|---|---|
| workload cycles per query | at most 1,176 | 1,164 (run 17) | met |
| testbench runs | all pass | 16 of 16 on the RTL; gatesim 24 of 24 on both netlists (run 17, and the release run at dc1b1dc with the extended testbench) | met |
| line and branch coverage | at least 90% | 99.9% and 99.2% (run 17) | met |
| mutants caught | 85% and 70% | 93.3% (28 of 30) and 100% (run 17) | met; 2 survivors listed in doc/verification.rst with the reasoning that neither changes a port (not proved) |
| cells | planned 102,000 in the limits, at most 1.5 times that (153,000) by sign-off's size check; the specification's estimate was about 51,000, corrected by the trial synthesis to 97,823 at four lanes | 98,341 synthesized, 94,605 without buffers and ties (the size check's count, run 17) | met |
| die, 3:2 at 53% | at most 44,566 um2 | 247.104 x 166.320 um (41,098 um2), pinned; 52.78% at placement (run 17) | met |
| setup WNS after detailed placement | at least +120 ps | +125.6 ps (run 17) | met |
| setup WNS after the clock tree | at least +70 ps, hold 0 | +115.8 ps, hold +16.8 ps (run 17) | met |
| setup WNS after global route | at least +35 ps | +55.5 ps, hold +18.9 ps (run 17) | met |
| setup and hold, routed and extracted | 0 ps | flow +18.5 / +10.4 ps; sign-off +45.7 ps setup, +11.5 ps hold, both modes (run 17) | met |
| hold between the clocks in shift mode | 0 ps | +25.3 ps at FF from `cfg_clk` to `core_clk`, none under +50 ps the other way (run 17, OpenSTA on sign-off's parasitics) | met |
| insertion delay and skew | 350 ps and 80 ps | 256.6 to 332.4 ps and 75.7 ps at SS, 170.2 to 213.9 ps and 43.7 ps at FF (run 17) | met |
| clock slew at register pins | 60 ps at TT | passes; port skew 37.0 ps (run 17) | met |
| clock slew at every tree pin | 70 ps at every corner and mode | 65.4 ps at SS on `core_clk`, 48.6 ps on `cfg_clk` (run 17, `make clock_slew`) | met |
| slew and capacitance | Liberty and sign-off limits | passes at every corner (run 17) | met |
| lane register spread | each lane's 10th to 90th percentile within its channel and 8 um | lane 0 from x 13.3 to 111.9 um against 58.6 to 78.6 um, every lane over (run 17); met by lanes fenced in global placement, which miss the placement margin (trials V1, V12, V13) or the global route's (V10, and V13's did not converge), runs/lane_channels.rst | open after the recorded attempts |
| SLVT share | at most 32% | 0.42% (run 17) | met |
| scan chains flushed | every chain | 9 of 9 on the final netlist (run 17) | met |
| four-state reset simulation | no unknown control output | pass on the synthesized and the final netlist (run 17) | met |
| router violations | none | none (run 17) | met |
| DRC and LVS | kit decks | pass (run 17) | met |
| equivalence, final to synthesized | proved | proved (run 17) | met |
| RTL to final netlist | proved | passes, 7 of 7 (run 17) | met |
| power at the workload | estimate 45 mW | 78.78 mW at TT with 1.5 mW for each SRAM, 50.94 mW of it in the SRAMs (run 17) | noted |
| static IR drop | 2% per rail | 1.46% VDD, 1.78% VSS (run 17) | met |
| correlation | 95% within 10% wire, 15 ps slack | 24.8% of nets, 26.7% of endpoints (run 17); 35.3% and 59.9% on run 13's layout, to which the layer values were fitted | open after the recorded attempts |
| hand-off views | checks pass | LEF, models within 1.17 ps at every corner, insertion within 0.7 ps (run 17); rebuilt 4 of 4 in the release run and in run 17b, a second build from an empty build folder | met |
| sign-off | SIGNOFF PASS | release runs at 8699004, d0784b5 and dc1b1dc on run 17's layout: SIGNOFF PASS, 31 passed; run 17 itself: 28 passed, failed: rebuilt (release 1.0's views, since committed) | met |
| own checks' faults at release | every fault caught | 14 of 14 (release runs at 8699004, d0784b5 and dc1b1dc) | met |

Every miss stands in `signoff/pending` with its figure. Correlation of the
global route's estimate with extraction stays open after the recorded
attempts (runs 07, 10, 12 and 13, and the terms tried on run 13's layout in
runs/correlation_terms.rst). The spread comes from the detailed route: the
estimate's wire capacitance is within 10% for only half the nets, and
OpenROAD's estimator takes nothing but per-layer R and C and one resistance
for each cut layer (flow notes, section Correlation). Since release 1.0 the
per-layer R and C in `flow/layer_rc.tcl` are fitted to run 13's extraction
through the estimate's own wire delay and endpoint slack, in place of the
1.3 scale on resistance. Run 17 is the first layout built with them, and
they did not carry over to it: 24.8% and 26.7% there, against 23.7% and
28.6% with run 13's values on the same layout. The lane register spread is
a bound of the floorplan check that none of the flow's placements meets.
Lanes fenced in their channels during global placement meet it, but the
placer does not converge and the SRAM output nets grow 37% and the leaf bus
about four-fold. At the flow's placer step the placed block misses the
placement margin (+103.4 ps against +120). At a smaller step (trial V10) it
meets the placement and clock-tree margins but misses the global route's
(+20.6 ps against +35), on the table read-back path. That path takes a word
from any of the twelve banks into `u_registers` in one cycle. Holding its
cells in the middle of the block as well (trials V12 and V13) lets the
placer converge, but either the read-back runs across the block several
times (-4.7 ps after placement) or the bank outputs cross the columns to
it, and global route did not clear its overflow after 162 extra
iterations. The floorplan and flow of run 17 stay (runs/lane_channels.rst,
runs/17_signoff.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `gumiho_ann` |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test cases (`model/make_cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | technology set-up, flow settings and hook scripts |
| `scripts/` | the project's own checks and the bump source generator |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration and flow notes, verification, design review, release notes |
| `runs/` | run records and the table of runs |

## Tools

The build needs the tools of the machine image: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`) at `$FLOW_HOME`, the ASAP7 platform, Verilator 5, Icarus Verilog
and Python 3. Nothing else is downloaded.

## Commands

The test command, which `.ci/run` calls, is

    make ci

It runs the model's self-test, checks that the generator reproduces the
committed cases, runs `signoff` on the lock, design, bench, coverage and
mutants, takes the flow through global placement, checks the floorplan and
scan targets, and runs `signoff --early` on the placed database.

The sign-off command is

    make signoff

It checks out HEAD into `build/signoff_tree`, builds it to GDS (two and a
half hours on 8 threads in run 08; 3 hours 17 minutes on 12 threads in run
13, whose whole command took 4 hours 23 minutes; the global-route stage now
runs on one thread, which adds about 45 minutes), keeping that folder's earlier build and
redoing only the stages whose inputs' content changed (remove
`build/signoff_tree` to build everything again), checks the bump sources against the
final power grid, runs the project's own checks, builds the hand-off views,
and runs `signoff run signoff/gumiho_ann.toml` in both modes. It needs about 21 GB of
memory in the ECO stage's detailed route (20.7 GB in run 13). `make signoff SIGNOFF_RECORD=--record` also
writes the run's figures to `runs/signoff.csv`.

Flow targets, one stage each, each redone when the content of its inputs
changes: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`,
`eco` (timing ECO on the routed database: clock slew, slew, capacitance,
setup and hold repaired on extraction, then the block routed again from the
guides; `final` takes it unless `ECO=0`) and `final` (fill, extraction and
GDS). Other targets: `make
check-floorplan`, `make trial-synth` (3, 4 and 6 lanes), `make bump-sources`
(IR sources from the bump model), `make layer-rc` (per-layer R and C from
extraction of the routed block), `make risk-nets` (detours and vias of the
SRAM output and leaf bus nets on the final layout), and the project's own checks `make
scan_flush`, `reset_sim` (synthesized netlist), `reset_sim_final` (final netlist), `stage_margins`, `clock_tree`, `utilization`,
`slvt_share`, `correlation` and `clock_slew`. Everything is built under
`build/`. `NUM_CORES` sets the thread count (default 8). `make place
LANE_FENCES=all` (or `datapath`) is a trial that fences each lane in its
channel during global placement, with `LANE_FENCE_TOP` (`columns` or a
height in um) and `LANE_FENCE_LEAF=strip` to give the leaf fetch the strip
under the read data pins; it is not part of the flow.

## Hand-off views

`make handoff` builds the views of the final database into `build/handoff/`:
the GDS, a LEF abstract with the supply pins on M8 and M9, the netlist with
scan, the SPEF, the constraints of each mode at each corner, and a Liberty
model at the slow, typical and fast corners, each written with one corner
loaded. It then checks the LEF against the database and the GDS, each
model's port arcs against the layout's timing, and each model's core_clk
insertion against the clock tree check. The LEF and the models of run 13's
layout are committed in `views/` and compared with a fresh build at sign-off
(`make update-views` copies them). doc/integration.rst gives what the chip
needs to place the two instances.
