# Gumiho-ANN

Gumiho-ANN (`gumiho_ann`) is a hierarchical k-means descriptor search engine
for a visual place-recognition chip. It takes a 64-dimension FP8 (E4M3) query
on an AXI4-Stream port, walks a two-level 16-way tree held in twelve
`fakeram_256x64` centroid banks, reads the chosen leaf buckets from the chip's
descriptor memory over a 512-bit AXI4 read port, and returns the 16 nearest
descriptors with their FP32 squared distances. Four distance lanes do the
arithmetic, exactly, at 850 MHz. From release 1.3 each result entry also
carries a read error bit, set when a descriptor read of that query failed.
The block is one flat ASAP7 layout built with OpenROAD-flow-scripts and the
project's own Tcl hooks.

![cells of release 1.4's routed block, with its ECO's cells marked](runs/24_index_signoff.png)

The picture shows the cells of release 1.4's layout (grey) around the
twelve centroid bank columns and the bucket table in the north-east
corner. The 98 cells that its ECO added to release 1.3's routed layout are
marked in red: the copied upper half of the descriptor address sum and the
new index register between the lane 2 and lane 3 bank columns, beside the
leaf fetch's address registers, and a few cells above lane 3's column.

## Status

Release 1.4 mends the descriptor address of buckets past index 2^24 (every
release from 1.0 to 1.3 read them from the start of the database) as a
functional ECO on release 1.3's routed database: `eco/index.patch` and its
test patches, the stages `make eco-index-*`, and
`signoff/gumiho_ann_index.toml`. The descriptor index case fails on release
1.3's RTL and passes on release 1.4's, and a review of the mend found no
fault. Run 24, `make signoff SIGNOFF_RECORD=--record NUM_CORES=6` at commit
e06bee5 (runs/24_index_signoff.rst), ended SIGNOFF PASS for release 1.2
(29 passed) and release 1.3 (30 passed) and built release 1.4's layout,
whose sign-off then failed only on run 23's pending rows and the missing
models. With its models committed at 84f21d6, the release run of
`signoff/gumiho_ann_index.toml` on run 24's layout ended SIGNOFF PASS
(32 checks passed, faults 12 of 12, record 18 of 18). Every register keeps the smallest drive of its function, a
miss listed as `flop_drive` in `signoff/pending` with trial 22's figures
(runs/22_flop_drive_trial.rst), and correlation and the lane register
spread still fail, as in every release, so release 1.4 is not signed off.
The table gives run 24's figures for release 1.4.

| Target (specification) | Limit | Figure, with its run | State |
|---|---|---|---|
| descriptor address past index 2^24 | `DESC_BASE + 64k` modulo 2^32, ID `k` modulo 2^24 | extra bench `test=walk +case=descriptor_index` passes on release 1.4's RTL, fails on 1.3's (`make ci-index`) | met |
| ECO: existing cells moved, cells added | 0 and at most 100 | 0 moved, 98 added, 16 removed (`frozen` 7 of 7) | met |
| ECO's LEF | equal to release 1.2's | byte-equal (`rebuilt` against `views/gumiho_ann.lef`) | met |
| new endpoints, placement, global route, extraction | +120, +35 and 0 ps setup, 0 hold | +166.9, +230.5 and +186.4 ps; hold +24.6 ps after the hold step, +24.7 ps extracted (`eco/new_endpoints.py`) | met |
| setup and hold, routed and extracted | 0 ps | sign-off +60.7 ps setup, +14.5 ps hold, both modes | met |
| insertion delay and skew | 350 ps and 80 ps | 268.2 to 325.5 ps and 57.3 ps at SS, 206.3 ps and 32.9 ps at FF | met |
| clock slew at every tree pin | 70 ps at every corner and mode | 68.2 ps at SS | met |
| scan chains flushed | every chain | 9 of 9, chain 5 1,419 flops, the other `core_clk` chains 1,418 | met |
| four-state reset simulation | no unknown control output | pass on the reference and the final netlist | met |
| power at the workload, IR drop | at most 55 mW at TT; budget 44.5 mW | 49.28 mW; drop 1.00% on VDD, 1.11% on VSS | met against 55 mW; 4.78 mW over the budget |
| SLVT share, utilization | at most 32%; 53% within 1 point | 0.18%; release 1.2's floorplan, 53.12% | met |
| smallest drive barred on data paths | no register at the smallest drive | 11,429 registers at `SDFHx1`; trial 22 with the bar: 0, but clock tree 352.4 ps and 82.8 ps at SS on the estimate | open |
| lane register spread | each lane within its channel and 8 um | lane 0 at x 14.6 to 81.4 um against 58.6 to 78.6 um, every lane over, as release 1.2 | open after the recorded attempts |
| correlation | 95% within 10% wire, 15 ps slack | 25.1% of nets, 43.0% of endpoints | open after the recorded attempts |
| sign-off | SIGNOFF PASS | run 24 with committed models: release run at 84f21d6 SIGNOFF PASS (32 checks passed, faults 12 of 12, record 18 of 18) | met |

### Release 1.3

![cells of release 1.3's routed block, with its ECO's cells marked](runs/21_eco.png)

The picture shows the cells of release 1.3's layout (grey) around the
twelve centroid bank columns and the bucket table in the north-east
corner. The 19 cells that its ECO added to release 1.2's routed layout are
marked in red: the read error register near the result pins on the east
edge, its cone beside the lanes' distance registers, a buffer, and three delay
cells on scan inputs.

Release 1.3 adds the read error bit (bits 62 and 126 of every result beat)
as a functional ECO on release 1.2's routed database, with release 1.2's
outline, pins, LEF, placement and clock tree kept. The RTL, model, bench
and cases of release 1.2 stay as committed, and `eco/` holds the patches
that `make eco-tree` applies to a copy, the script that copies the new
register's cone from the patched RTL's netlist (`eco/cone.py`) and the ECO
stage (`eco/functional_eco.tcl`). The ECO adds 19 cells and removes 6 (two tie
cells and four hold cells left unloaded when the chains were rebalanced),
moves no cell, and keeps every `core_clk` chain at 1,418 flops. Its own
sign-off configuration, `signoff/gumiho_ann_eco.toml`, ended SIGNOFF PASS
with 30 checks passed on the ECO of run 20's layout (runs/21_eco.rst, commit e671ed7), with
`frozen` passing and its models committed in `views/eco`. Run 21, `make
signoff SIGNOFF_RECORD=--record NUM_CORES=6` from an empty build (release
1.2's stages started at e1ba595, the command at 883c66e), built release 1.2
and then the ECO, and ended SIGNOFF PASS in both configurations, 29 and 30
checks passed with `rebuilt` passing in each, and gave the same ECO layout.
The ECO's release run on run 21's layout at 889d6ea ended SIGNOFF PASS with
32 checks passed and 12 of 12 faults caught.
Correlation and the lane register spread still fail on it, as on release
1.2, so release 1.3 is not signed off. The table gives the ECO's figures
on run 20's layout (release 1.3) unless another run is named.

| Target (specification) | Limit | Figure, with its run | State |
|---|---|---|---|
| result entry with the read error bit | as the interface document | patched bench 16 of 16, with the stall, last-beat, every-beat, response and reset runs (`signoff/gumiho_ann_eco.toml`) | met |
| ECO: existing cells moved, cells added | 0 and at most 50 | 0 moved, 19 added, 6 removed, 147 nets rerouted by sign-off's count (`frozen` 7 of 7) | met |
| ECO's LEF | equal to release 1.2's | byte-equal (`rebuilt` against `views/gumiho_ann.lef`) | met |
| new endpoints, placement and global route | +120 ps and +35 ps setup, 0 hold | setup +219.3 and +216.1 ps, hold +20.2 ps after the hold step (`eco/new_endpoints.py`) | met |
| setup and hold, routed and extracted | 0 ps | sign-off +60.7 ps setup, +14.5 ps hold, both modes | met |
| insertion delay and skew | 350 ps and 80 ps | 268.3 to 325.5 ps and 57.2 ps at SS, 206.3 ps and 32.9 ps at FF | met |
| clock slew at every tree pin | 70 ps at every corner and mode | 68.2 ps at SS | met |
| scan chains flushed | every chain | 9 of 9, each `core_clk` chain 1,418 flops | met |
| four-state reset simulation | no unknown control output | pass on the reference and the final netlist | met |
| equivalence and RTL to final netlist | proved | `equiv` 6 of 6, `rtl` 7 of 7 | met |
| power at the workload | at most 55 mW at TT; budget 44.5 mW | 49.28 mW | met against 55 mW; 4.78 mW over the budget |
| SLVT share | at most 32% | 0.18% | met |
| utilization at the floorplan | 53% within 1 point | release 1.2's floorplan, 53.12%; the ECO adds 1.0 um2 of cells (0.003 points) | met |
| lane register spread | each lane within its channel and 8 um | lane 0 at x 14.6 to 81.4 um against 58.6 to 78.6 um, every lane over, as release 1.2 | open after the recorded attempts |
| correlation | 95% within 10% wire, 15 ps slack | 25.1% of nets, 44.5% of endpoints | open after the recorded attempts |
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed, on the ECO of run 20's layout; release run at b828be5 on it SIGNOFF PASS, 32 passed, faults 12 of 12 | met |

### Release 1.2

Release 1.2 is the layout of run 20, `make signoff SIGNOFF_RECORD=--record
NUM_CORES=6` at commit 603bed2 (runs/20_signoff.rst). Its RTL, frozen at
commit 5c72948, clocks each SRAM through a clock gate opened by its bank's
enable register, registers a table read-back in a column register beside
each column, so that a table read-back is acknowledged one `core_clk` cycle
later, and moves the four leaf registers with their word selects from the
lanes into the leaf fetch. The locked testbench of release 1.1 passes on it
unchanged, and the read-back bench `tests/gumiho_ann_readback_tb.sv` tests
the new logic (doc/verification.rst). The flow keeps each gated SRAM on its
gate through the clock tree, and the ECO buffers a gate's clock input when
it is slow. Run 20's build folder held run 19's stages (commit 0062f32,
from an empty build, runs/19_signoff.rst), and the content keys kept them
through detailed route, since only `flow/eco_clock.tcl` differs. Every
sign-off check passed in it but `rebuilt`, which compared release 1.1's
views. Its views were committed at b67b4b1, and the release run at that
commit, `signoff run signoff/gumiho_ann.toml --release` on run 20's layout,
ended SIGNOFF PASS with 31 checks passed, `rebuilt` 4 of 4 and every planted fault caught (14 of 14). Run 20b, the same command from an empty build folder (started at 603bed2 and, after its final stage, again at 8c908d9 with the same flow inputs), gave the same final layout and ended SIGNOFF PASS with 29 checks passed, `rebuilt` passing against run 20's views. Two own checks still fail, correlation and the lane register spread, so
release 1.2 is not signed off. The table gives run 20's figures unless
another run is named.

| Target (specification) | Limit | Figure, with its run | State |
|---|---|---|---|
| workload cycles per query | at most 1,176 | 1,164 (run 20) | met |
| testbench runs | all pass | 16 of 16 on the RTL; gatesim 24 of 24 on both netlists (run 20) | met |
| line and branch coverage | at least 90% | 99.9% and 99.2% (run 20) | met |
| mutants caught | 85% and 70% | 96.7% (29 of 30) and 100% (run 20) | met; the survivor is listed in doc/verification.rst |
| cells | planned 102,000 in the limits, at most 1.5 times that (153,000) by sign-off's size check; the specification's estimate was about 51,000, corrected by the trial synthesis to 97,823 at four lanes | 99,379 synthesized, 95,629 without buffers and ties (the size check's count, run 20) | met |
| die, 3:2 at 53% | at most 44,566 um2 | 247.104 x 166.320 um (41,098 um2), pinned; 53.12% at placement (run 20) | met |
| setup WNS after detailed placement | at least +120 ps | +125.2 ps (run 20) | met |
| setup WNS after the clock tree | at least +70 ps, hold 0 | +119.4 ps, hold +19.4 ps (run 20) | met |
| setup WNS after global route | at least +35 ps | +57.7 ps, hold +19.8 ps (run 20) | met |
| setup and hold, routed and extracted | 0 ps | flow +38.6 / +12.2 ps; sign-off +60.7 ps setup, +15.1 ps hold, both modes (run 20) | met |
| hold between the clocks in shift mode | 0 ps | sign-off's shift-mode hold, which times the paths between the clocks, +15.1 ps at worst (run 20) | met |
| insertion delay and skew | 350 ps and 80 ps | 268.1 to 325.5 ps and 57.4 ps at SS, 173.2 to 206.3 ps and 33.1 ps at FF, SRAM clock pins included (run 20) | met |
| clock slew at register pins | 60 ps at TT | 58.5 ps at TT at worst on the tree; port skew 11.4 ps in functional mode (run 20) | met |
| clock slew at every tree pin | 70 ps at every corner and mode | 68.2 ps at SS on `core_clk`, 48.1 ps on `cfg_clk` (run 20, `make clock_slew`) | met |
| slew and capacitance | Liberty and sign-off limits | passes at every corner (run 20) | met |
| lane register spread | each lane's 10th to 90th percentile within its channel and 8 um | lane 0 from x 14.6 to 81.4 um against 58.6 to 78.6 um, every lane over (run 20); met by trial F4 with the lanes and the leaf fetch fenced, whose routed leaf bus is 30% longer than release 1.1's (runs/18_release12_trials.rst), and by trials V1 to V13 on release 1.1, which miss a stage margin (runs/lane_channels.rst) | open after the recorded attempts |
| SLVT share | at most 32% | 0.18% (run 20) | met |
| scan chains flushed | every chain | 9 of 9 on the final netlist (run 20) | met |
| four-state reset simulation | no unknown control output | pass on the synthesized and the final netlist (run 20) | met |
| router violations | none | none (run 20) | met |
| DRC and LVS | kit decks | pass (run 20) | met |
| equivalence, final to synthesized | proved | proved, 6 of 6 (run 20) | met |
| RTL to final netlist | proved | passes, 7 of 7 (run 20) | met |
| power at the workload | at most 55 mW at TT for release 1.2; the specification's IR budget 44.5 mW | 49.27 mW at TT with 1.5 mW for each SRAM: SRAM views 2.46, SRAM basis 19.50, clock tree 4.43, registers 9.28, logic 13.61 mW (run 20, `scripts/power_groups.py`); release 1.1 78.78 mW | met against 55 mW; 4.77 mW over the budget |
| static IR drop | 2% per rail | 1.09% VDD, 1.11% VSS (run 20) | met |
| correlation | 95% within 10% wire, 15 ps slack | 25.1% of nets, 44.8% of endpoints (run 20) | open after the recorded attempts |
| hand-off views | checks pass | LEF, models within 1.70 ps at every corner, insertion within 0.7 ps (run 20); rebuilt 4 of 4 in the release run | met |
| sign-off | SIGNOFF PASS | release run at b67b4b1 on run 20's layout: SIGNOFF PASS, 31 passed; run 20 itself: 28 passed, failed: rebuilt (release 1.1's views, since replaced) | met |
| own checks' faults at release | every fault caught | 14 of 14 (release run at b67b4b1) | met |

Every miss stands in `signoff/pending` with its figure. Correlation of the
global route's estimate with extraction stays open after the recorded
attempts (runs 07, 10, 12 and 13, and the terms tried on run 13's layout in
runs/correlation_terms.rst). The spread comes from the detailed route: the
estimate's wire capacitance is within 10% for only half the nets, and
OpenROAD's estimator takes nothing but per-layer R and C and one resistance
for each cut layer (flow notes, section Correlation). The lane register
spread is a bound of the floorplan check that none of the flow's placements
meets. On release 1.2's RTL the lanes fenced in their channels (trial F4:
lane regions up to 147.96 um, the leaf fetch in a region over the strip
under the read data pins) meet it and every stage margin through global
route (+134.8, +89.3 and +56.3 ps), and the routed SRAM output nets are 20%
shorter than release 1.1's. The routed leaf bus with its leaf words is 30%
longer, so the three sets of risk nets together are 3.7% longer than
release 1.1's, and the flow does not fence the lanes. Run 20's unfenced
layout has the three sets 3.0% longer than release 1.1's (80,894 against
78,536 um routed, `make risk-nets`).

Release 1.1 is the layout of run 17, `make signoff SIGNOFF_RECORD=--record
NUM_CORES=6` at commit 5642007 (runs/17_signoff.rst), with its views at
8699004. Its release runs at 8699004, d0784b5 and dc1b1dc ended SIGNOFF
PASS with 31 checks passed and every planted fault caught, and run 17b, the
same command from an empty build, gave the same layout. It draws 78.78 mW
at the workload, and correlation and the lane register spread fail there
too. Release 1.0 is made from the layout of run 13, `make signoff
SIGNOFF_RECORD=--record NUM_CORES=12` at commit b61d6ba from an empty build
(runs/13_signoff.rst). The release notes describe both.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `gumiho_ann` (release 1.2) |
| `eco/` | releases 1.3 and 1.4: patches of the RTL, model, bench and cases, the ECO scripts and make targets |
| `tb/` | self-checking testbench, twelve runs |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated test cases (`model/make_cases.py`) |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | technology set-up, flow settings and hook scripts |
| `scripts/` | the project's own checks and the bump source generator |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration and flow notes, verification, design review, release notes |
| `runs/` | run records and the table of runs |
| `views/` | committed LEF and timing models of release 1.2, of release 1.3 in `views/eco` and of release 1.4 in `views/index` |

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
scan targets, and runs `signoff --early` on the placed database. For
release 1.3 it writes the patched copy, runs its model's self-test and
cases (`make eco-model`), and runs `signoff run signoff/gumiho_ann_eco.toml
--only lock,design,bench,coverage`, and the same for release 1.4's copy
(`make eco-index-model`, `signoff/gumiho_ann_index.toml`); the coverage
check runs the extra benches.

The sign-off command is

    make signoff

It checks out HEAD into `build/signoff_tree`, builds it to GDS (two and a
half hours on 8 threads in run 08; 3 hours 17 minutes on 12 threads in run
13, whose whole command took 4 hours 23 minutes; the global-route stage now
runs on one thread, which adds about 45 minutes; run 19, from an empty build on 6 threads, took 3 hours 52 minutes in all), keeping that folder's earlier build and
redoing only the stages whose inputs' content changed (remove
`build/signoff_tree` to build everything again), checks the bump sources against the
final power grid, runs the project's own checks, builds the hand-off views,
and runs `signoff run signoff/gumiho_ann.toml` in both modes. It then runs
release 1.3's ECO on the final database and sign-off's extraction of it
(`make eco-layout`), the own checks and views on the ECO's layout
(`make eco-checks`, `make eco-handoff`), and `signoff run
signoff/gumiho_ann_eco.toml` beside release 1.2's sign-off, and release
1.4's ECO on release 1.3's final database (`make eco-index-layout`,
`eco-index-checks`, `eco-index-handoff`) with `signoff run
signoff/gumiho_ann_index.toml`. It needs about 21 GB of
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
insertion against the clock tree check. The LEF and the models of run 20's
layout (release 1.2) are committed in `views/` and compared with a fresh build at sign-off
(`make update-views` copies them). Releases 1.3 and 1.4 keep that LEF;
their models are in `views/eco` and `views/index` (`make eco-update-views`,
`make eco-index-update-views`). doc/integration.rst gives what the chip
needs to place the two instances.
