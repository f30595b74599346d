# Each fault damages one input of an own sign-off script in the fault's
# copy of the build, and its command runs the script as flow/own_checks.mk
# and make signoff call it. Where the layout does not yet meet a script's
# target, the clean run gets an input that meets it: generated stage logs,
# the fast corner for the clock tree, a SPEF of the correlation check's
# own global-route estimate, and a placed database with every lane's
# registers beside its column. The scripts that write and damage the inputs
# are in tests/cases/faults.

# scan flush
[[fault]]
name = "scan_enable_open"
build = "FAULT_DB=$results/3_place.odb openroad -exit -no_init -threads 1 tests/cases/faults/open_scan_enable.tcl"
command = "make scan_flush SCAN_FLUSH_DB=$results/3_place.odb"
says = "SCAN FLUSH FAIL"
needs = ["$results/3_place.odb"]
release = true

# reset simulation
[[fault]]
name = "acknowledge_without_reset"
build = "python3 tests/cases/faults/unreset_ack.py $results/1_2_yosys.v"
command = "make reset_sim RESET_NETLIST=$results/1_2_yosys.v"
says = "RESET SIM FAIL"
needs = ["$results/1_2_yosys.v"]
release = true

[[fault]]
name = "final_acknowledge_without_reset"
build = "python3 tests/cases/faults/unreset_ack.py $results/6_final.v"
command = "make reset_sim_final RESET_FINAL_NETLIST=$results/6_final.v"
says = "RESET SIM FAIL"
needs = ["$results/6_final.v"]
release = true

# stage margins
[[fault]]
name = "tree_log_interrupted"
build = "python3 tests/cases/faults/stage_logs.py build/faults/stage_margins --interrupted"
command = "test -d build/faults/stage_margins || python3 tests/cases/faults/stage_logs.py build/faults/stage_margins; make stage_margins WORK_HOME=build/faults/stage_margins"
says = "miss: clock tree: no timing"
release = true

# clock tree, at the fast corner
[[fault]]
name = "flop_off_clock_tree"
build = "FAULT_DB=$results/4_cts.odb openroad -exit -no_init -threads 1 tests/cases/faults/flop_off_tree.tcl"
command = "CLOCK_CORNER=fast CLOCK_DB=$results/4_cts.odb CLOCK_SDC=constraints/gumiho_ann.flow.sdc CLOCK_SPEF= PLATFORM_SETUP=build/platform openroad -exit -no_init -threads 1 scripts/clock_tree.tcl"
says = "CLOCK TREE FAIL: fast corner"
needs = ["$results/4_cts.odb"]
release = true

# clock slew, both clocks at the fast corner
[[fault]]
name = "weak_clock_buffer"
build = "FAULT_DB=$results/6_final.odb openroad -exit -no_init -threads 1 tests/cases/faults/weak_clock_buffer.tcl"
command = "SLEW_CORNER=fast SLEW_MODE=func SLEW_DB=$results/6_final.odb SLEW_SPEF=$results/6_final.spef PLATFORM_SETUP=build/platform openroad -exit -no_init -threads 1 scripts/clock_slew.tcl"
says = "CLOCK SLEW FAIL: fast corner"
needs = ["$results/6_final.odb", "$results/6_final.spef"]
release = true

# utilization
[[fault]]
name = "core_rows_removed"
build = "FAULT_DB=$results/2_floorplan.odb openroad -exit -no_init -threads 1 tests/cases/faults/drop_top_rows.tcl"
command = "make utilization UTILIZATION_DB=$results/2_floorplan.odb"
says = "miss: outline ratio"
needs = ["$results/2_floorplan.odb"]
release = true

# SLVT share
[[fault]]
name = "cells_swapped_to_slvt"
build = "FAULT_DB=$results/6_final.odb openroad -exit -no_init -threads 1 tests/cases/faults/swap_to_slvt.tcl"
command = "make slvt_share SLVT_DB=$results/6_final.odb"
says = "SLVT SHARE FAIL"
needs = ["$results/6_final.odb"]
release = true

# correlation
[[fault]]
name = "extraction_resistance_high"
build = "test -f build/faults/estimate.spef || CORRELATION_DB=$results/6_final.odb CORRELATION_SDC=constraints/gumiho_ann.flow.sdc PLATFORM_SETUP=build/platform MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ESTIMATE_SPEF=build/faults/estimate.spef openroad -exit -no_init -threads 3 tests/cases/faults/estimate_spef.tcl; python3 tests/cases/faults/scale_spef.py build/faults/estimate.spef --resistance 1.3"
command = "test -f build/faults/estimate.spef || CORRELATION_DB=$results/6_final.odb CORRELATION_SDC=constraints/gumiho_ann.flow.sdc PLATFORM_SETUP=build/platform MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 ESTIMATE_SPEF=build/faults/estimate.spef openroad -exit -no_init -threads 3 tests/cases/faults/estimate_spef.tcl; make correlation CORRELATION_DB=$results/6_final.odb CORRELATION_SPEF=build/faults/estimate.spef"
says = "CORRELATION FAIL"
needs = ["$results/6_final.odb"]
release = true

# bump sources, compared as make signoff compares them
[[fault]]
name = "supply_strap_removed"
build = "FAULT_DB=$results/6_final.odb openroad -exit -no_init -threads 1 tests/cases/faults/drop_supply_strap.tcl"
command = "mkdir -p build/faults && make bump-sources BUMP_DB=$results/6_final.odb BUMP_SOURCES=build/faults/bumps_final.toml && cmp build/faults/bumps_final.toml signoff/gumiho_ann.bumps.toml"
says = "differ"
needs = ["$results/6_final.odb"]
release = true

# floorplan, on a copy of the placed database whose lane registers stand
# beside their columns, because no placement meets the spread bound yet
[[fault]]
name = "lane_registers_moved"
build = "mkdir -p build/faults && cp $results/3_place.odb build/faults/lanes_placed.odb && FAULT_DB=build/faults/lanes_placed.odb openroad -exit -no_init -threads 1 tests/cases/faults/lanes_in_channels.tcl && FAULT_DB=build/faults/lanes_placed.odb openroad -exit -no_init -threads 1 tests/cases/faults/move_lane_registers.tcl"
command = "test -f build/faults/lanes_placed.odb || { mkdir -p build/faults && cp $results/3_place.odb build/faults/lanes_placed.odb && FAULT_DB=build/faults/lanes_placed.odb openroad -exit -no_init -threads 1 tests/cases/faults/lanes_in_channels.tcl; }; FLOORPLAN_DB=$results/2_floorplan.odb PLACED_DB=build/faults/lanes_placed.odb PLATFORM_SETUP=build/platform openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says = "FAIL lane 0 registers"
needs = ["$results/2_floorplan.odb", "$results/3_place.odb"]
release = true
