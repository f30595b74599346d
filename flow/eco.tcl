source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
set hold_margin 10
set setup_margin 10
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PRE_GLOBAL_ROUTE_TCL)

# extracted parasitics for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns

# pins and places of every net before the edits
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

remove_fillers
set before [net_shapes $block]

# slew and capacitance from extraction, then hold with the delay cells, then setup
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $::env(HOLD_CELLS)
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -verbose
detailed_placement
check_placement -verbose

# The router keeps every wire it finds, so the wires of each net whose pins
# were added, removed or moved are taken off, and those nets are routed anew.
set changed 0
set after [net_shapes $block]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets rerouted"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

# slack after the edits, extracted again
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
