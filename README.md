# Gumiho-ANN

Gumiho-ANN (`gumiho_ann`) is a hierarchical k-means descriptor search engine
for a visual place-recognition chip. It takes a 64-dimension FP8 (E4M3) query
on an AXI4-Stream port, walks a two-level 16-way tree held in twelve
`fakeram_256x64` centroid banks, reads the chosen leaf buckets from the chip's
descriptor memory over a 512-bit AXI4 read port, and returns the 16 nearest
descriptors with their FP32 squared distances. Four distance lanes do the
arithmetic, exactly, at 850 MHz. The block is one flat ASAP7 layout built with
OpenROAD-flow-scripts and the project's own Tcl hooks.

![routed block](runs/06_release.png)

The picture shows the standard cells of the routed block from the first full
sign-off (run 06), fill left out: the four centroid bank columns stand on
the south edge around the lane channels, the bucket table in the north-east
corner.

## Status

The RTL is frozen at commit dcdb5a4. The block has been taken from a clean
checkout to GDS and through the full sign-off once (run 06, `make signoff`
at commit 5d5bf8c), which ended with SIGNOFF FAIL. Run 07 (flow of commit
c5371f2) splits the clock gates, relaxes the shift enable and routes the
clock on M2 to M7. Its routed block meets setup and hold in both modes at
every corner, and its sign-off of timing, power, IR and routing is in
runs/07_gate_split.rst. The block is not signed off. Figures come from run
07 unless a row names run 06.

| Target (specification) | Limit | Measured | Run | State |
|---|---|---|---|---|
| workload cycles per query | at most 1,176 | 1,164 | 06, bench `test=workload` | met |
| testbench runs | all pass | 12 of 12, and on both netlists (gatesim) | 06 | met |
| line and branch coverage | at least 90% | 99.9% and 99.2% | 06, also in CI | met |
| mutants caught | 85% and 70% | 96.7% and 100% | 06 | met, 1 survivor in doc/verification.rst |
| cells | about 51,000 (ceiling 102,000) | 92,983 synthesized | 06 | over the plan |
| die at 53%, outline 3:2 | goal | 257.904 x 172.800 um (44,566 um2), 52.91%, ratio 1.5051 | 06, 07 | met |
| setup WNS after detailed placement | at least +120 ps | +7.7 ps | 07 | open |
| setup WNS after CTS | at least +70 ps | +88.8 ps | 07 | met |
| setup WNS after global route | at least +35 ps | +24.5 ps | 07 | open |
| setup and hold, routed and extracted | 0 ps | sign-off setup +17.7 ps (func SS), hold +0.6 ps (FF), both modes | 07 | met |
| insertion delay and skew | 350 ps and 80 ps | 319 to 424 ps and 105 ps at SS, 209 to 305 ps and 96 ps at FF | 07 | open |
| clock slew | 60 ps | 130 ps at TT on 16 pins | 07 | open |
| slew and capacitance | Liberty and sign-off limits | 120 pins over 0.32 ns at SS, one output 0.3 fF over | 07 | open |
| SLVT share | at most 32% | 1.64% | 07 | met |
| scan chains flushed | every chain | 9 of 9 on the final netlist | 06, 07 | met |
| four-state reset simulation | no unknown control output | pass (synthesized netlist) | 06 | met |
| router violations | none | 8 M4 spacing at the abutted SRAMs | 06, 07 | open, gap in the floorplan since 8b85cca |
| power at the workload | estimate 45 mW | 90.3 mW at TT, 50.9 mW in the SRAMs | 07 | noted |
| static IR drop | 2% per rail | 2.90% VDD, 2.71% VSS | 07 | open |
| correlation | 95% within 10% wire, 15 ps slack | 25.9% of nets, 27.3% of endpoints | 07 | open |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (06) | 06 | open |

Every miss stands in `signoff/pending` with its figure. The per-layer R and
C in `flow/layer_rc.tcl` come from the extraction of run 06 and are used
by every run after commit 8b85cca; runs 06 and 07 used the platform's.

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
| `doc/` | specification, interface, integration notes, design review |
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

It checks out HEAD into `build/signoff_tree`, builds it to GDS (about three
hours on 8 threads), checks the bump sources against the final power grid,
runs the project's own checks and then `signoff run signoff/gumiho_ann.toml`
in both modes. It needs about 18 GB of memory in detailed routing.

Flow targets, one stage each, each redone when the content of its inputs
changes: `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`,
`eco` (timing ECO on the routed database, taken into `final` only with
`ECO=1`, since it does not yet converge) and `final` (fill, extraction and
GDS). Other targets: `make check-floorplan`, `make trial-synth` (3, 4 and 6
lanes), `make bump-sources` (IR sources from the bump model), `make
layer-rc` (per-layer R and C from extraction of the routed block), and the
project's own checks `make scan_flush`, `reset_sim`, `stage_margins`,
`clock_tree`, `utilization`, `slvt_share` and `correlation`. Everything is
built under `build/`. `NUM_CORES` sets the thread count (default 8).
