source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_route.sdc
set block [ord::get_db_block]

proc report_step {name} {
  set status [read [set file [open /proc/self/status]]]
  close $file
  regexp {VmRSS:\s+(\d+)} $status -> rss
  regexp {VmHWM:\s+(\d+)} $status -> peak
  puts [format "eco step %-22s %6d s  rss %5.1f GB  peak %5.1f GB" $name \
    [expr {[clock seconds] - $::eco_start}] [expr {$rss / 1048576.0}] [expr {$peak / 1048576.0}]]
}
set ::eco_start [clock seconds]

# the written SDC of the route stage has no transition limits, so the flow
# constraints are read again
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M6-$::env(MAX_ROUTING_LAYER)

# Clock gates and clock cells stay as built. A buffer cannot go in front of
# a gate that is not to be touched (RSZ-3006), so the nets into the gates'
# enable pins are left alone too.
set kept 0
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]
          && $net ne "NULL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend gate_nets $net
      }
    }
  }
  if {[$inst isDoNotTouch]} {
    incr kept
  }
}
puts "eco: $kept instances and [llength $gate_nets] clock gate enable nets kept from repair"

proc report_timing_state {} {
  foreach corner $::env(CORNERS) {
    foreach delay {max min} {
      puts "corner $corner $delay"
      report_checks -path_delay $delay -scenes $corner -format slack_only
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  puts "max slew violations [sta::max_slew_violation_count]"
  puts "max capacitance violations [sta::max_capacitance_violation_count]"
}

# Extraction runs in a process of its own, because extract_parasitics
# rewrites every wire of the block that it reads (4.7 million wire shapes of
# the routed block became 0.9 million). The detailed router then finds its
# own wiring changed everywhere, 1.2 million violations in its first pass.
proc read_extraction {odb spef} {
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) << "
    read_db $odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  " >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

read_extraction $::env(RESULTS_DIR)/5_3_routed.odb $::env(RESULTS_DIR)/5_3_routed.spef
report_timing_state
report_step load

# pins, masters and places of every net before the edits
proc net_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

remove_fillers
set before [net_shapes $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair reads the extraction for every net that it leaves alone and
# estimates the nets that it makes or changes from placement. The routed
# source builds its trees from the stored guides, which do not reach every
# pin in a new session (RSZ-0074).
global_route -start_incremental
est::set_parasitics_src placement

# Clock nets to registers over the clock slew limit. Their new nets must be
# made after global_route -start_incremental, or the end of the incremental
# route gives them no guides and the detailed route leaves them unrouted,
# as it did on the development layout of commit 17d6a4e.
source [file join [file dirname [info script]] eco_clock.tcl]
report_step clock_nets

# scan_mode is a constant in both modes, and repair leaves the nets that it
# holds constant alone, while sign-off checks the slew of every net: in the
# development run of commit 17d6a4e its inverter drove three loads 28 um
# away at 0.68 ns at SS. Slew and capacitance are repaired with it free, as
# in the global-route hook, and the case analysis is set again for timing.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_mode]
report_step repair_design

repair_timing -setup -setup_margin 10 -skip_pin_swap -verbose
report_step repair_setup

unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $::env(HOLD_CELLS)
foreach net $gate_nets {
  $net setDoNotTouch 0
}
report_step repair_hold

# legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
report_step detailed_placement

# The wires of each net whose pins were added, removed, resized or moved
# are counted, and global route gives those nets new guides.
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
puts "eco: $changed nets changed"
global_route -end_incremental
report_step global_route

# Every signal wire is then taken off and the block is routed again from the
# guides. Routing only the changed nets (commit 9c8ec20) kept the old wires,
# and on run 10's database the router stopped at 1,106 violations, most of
# them shorts on M2 and M3: from its sixth pass on each pass took no time and
# changed nothing. The cause was not traced. A full route from the guides
# is the route stage's own, which ended run 10 with no violation.
set destroyed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets taken off"

# the route stage's arguments (ORFS's detail_route.tcl)
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args -verbose 1
report_step detailed_route
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $markers router violations"
if {$markers > 0} {
  error "eco: the detailed route ended with $markers violations"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  set unrouted {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
  }
  error "eco: the design has unrouted nets: [lrange $unrouted 0 9]"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
report_step write

# timing of the edited block, extracted again
read_extraction $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.spef
report_timing_state
report_step extraction
