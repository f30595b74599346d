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
repair_design -slew_margin 10 -cap_margin 10 -verbose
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

# The detailed router keeps every wire that it reads and routes only the
# nets without one, so the wires of each net whose pins were added, removed,
# resized or moved are taken off.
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
puts "eco: $changed nets to reroute"
global_route -end_incremental
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $unrouted nets without wires before detailed routing"
report_step global_route

# Pin access is found once for the whole block, so that a second route
# does not repeat it. A net whose pins now have other access points than
# those its wire was routed to is rerouted as well.
proc access_points {block} {
  set points [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set net_points {}
    foreach iterm [$net getITerms] {
      foreach point [$iterm getPrefAccessPoints] {
        lappend net_points [list [[$iterm getInst] getName] {*}[$point getPoint] [[$point getLayer] getName]]
      }
    }
    dict set points [$net getName] $net_points
  }
  return $points
}

set routed_points [access_points $block]
pin_access
set moved 0
dict for {name net_points} [access_points $block] {
  if {$net_points ne [dict get $routed_points $name]} {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    incr moved
  }
}
puts "eco: $moved more nets to reroute for moved access points"
report_step pin_access

# The routed block keeps 8 spacing violations on M4 that its own route
# left after 64 passes, so the ECO route stops after 10.
# In its incremental passes the router takes up every pin that an old wire
# touches, and it stops (DRT-1231) where the wire touches a pin in a worker
# box that holds none of the pin's access points. It names one such pin
# each time, so that pin's net is rerouted and the route started again.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -no_pin_access -droute_end_iter 10 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
      -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {[incr attempts] > 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
    error $message
  }
  set net [[$block findITerm $pin_name] getNet]
  if {[$net getWire] eq "NULL"} {
    error $message
  }
  puts "eco: rerouting [$net getName] for $pin_name"
  odb::dbWire_destroy [$net getWire]
}
report_step detailed_route

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
report_step write

# timing of the edited block, extracted again
read_extraction $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_4_eco.spef
report_timing_state
report_step extraction
