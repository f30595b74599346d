source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the written SDC has no transition limits, so the flow constraints are read again
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M6-$::env(MAX_ROUTING_LAYER)

# an extraction of the frozen layout, for its figures before the edits
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
source $::env(ECO_PATCH)
set stage $::env(ECO_STAGE)
set prefix $::env(ECO_PREFIX)

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  return $inst
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc um {point} {
  return [format "(%.2f, %.2f)" [expr {[lindex $point 0] / double($::dbu)}] [expr {[lindex $point 1] / double($::dbu)}]]
}

# A signal and the nets that buffers copy it to carry the same logic, so a
# new load takes the nearest of them.
proc copies {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
        }
      }
    }
  }
  return $found
}

proc nearest_copy {nets point} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set gap [distance [location $iterm] $point]
      if {$gap < $best_distance} {
        set best $net
        set best_distance $gap
      }
    }
  }
  return $best
}

# existing nets that each boundary input of the patch stands for
proc boundary_nets {reference} {
  set kind [lindex $reference 0]
  switch $kind {
    register {
      lassign $reference kind name pin
      set inst [find_inst $name]
      if {$inst eq "NULL"} {
        error "eco: register $name is not in the database"
      }
      return [copies [[$inst findITerm $pin] getNet]]
    }
    port {
      set net [[$::block findBTerm [lindex $reference 1]] getNet]
      return [copies $net]
    }
    net {
      set nets {}
      foreach name [lindex $reference 1] {
        set net [$::block findNet $name]
        if {$net ne "NULL"} {
          lappend nets {*}[copies $net]
        }
      }
      if {$nets eq ""} {
        error "eco: none of the nets [lindex $reference 1] is in the database"
      }
      return $nets
    }
  }
  error "eco: unknown reference $reference"
}

proc report_step {name} {
  puts [format "eco step %-24s %6d s" $name [expr {[clock seconds] - $::eco_start}]]
}
set ::eco_start [clock seconds]

# frozen figures before any edit
report_worst_slack -max
report_worst_slack -min
set frozen_cells [llength [$block getInsts]]
remove_fillers
set placed_cells [llength [$block getInsts]]
puts "eco: $frozen_cells cells, [expr {$frozen_cells - $placed_cells}] of them fill"
report_step load

# nets of every pin before the edits, to find the nets to route again
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [[$iterm getInst] getLocation]
    }]]
  }
  return $pins
}
set before [net_pins $block]
global_route -start_incremental

# positions: each new cell goes to the mean of what it connects to, found
# again a few times so that chains of new cells settle between their ends
set position [dict create]
set start {0 0}
foreach port $eco_outputs {
  set start [port_location [$block findBTerm $port]]
}
if {$eco_outputs eq "" && $eco_changed_flops ne ""} {
  set start [[find_inst [lindex $eco_changed_flops 0 0]] getLocation]
}
set inputs [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  dict set position $name $start
  foreach pin $pins {
    set reference [lrange $pin 1 end]
    if {[lindex $reference 0] in {register port net} && ![dict exists $inputs $reference]} {
      dict set inputs $reference [boundary_nets $reference]
    }
  }
}
set new_drivers [dict create]
foreach cell $eco_cells {
  lassign $cell name master pins
  foreach pin $pins {
    if {[lindex $pin 1] eq "new" && [lindex $pin 0] in {Y QN}} {
      dict set new_drivers [lindex $pin 2] $name
    }
  }
}

for {set round 0} {$round < 30} {incr round} {
  foreach cell $eco_cells {
    lassign $cell name master pins
    set here [dict get $position $name]
    set points {}
    foreach pin $pins {
      set reference [lrange $pin 1 end]
      switch [lindex $reference 0] {
        register - net {
          set net [nearest_copy [dict get $inputs $reference] $here]
          set best {}
          foreach iterm [$net getITerms] {
            if {$best eq "" || [distance [location $iterm] $here] < [distance $best $here]} {
              set best [location $iterm]
            }
          }
          lappend points $best
        }
        port {
          lappend points [port_location [$block findBTerm [lindex $reference 1]]]
        }
        new {
          set net_name [lindex $reference 1]
          foreach other $eco_cells {
            if {[lindex $other 0] eq $name} continue
            foreach other_pin [lindex $other 2] {
              if {[lrange $other_pin 1 end] eq $reference} {
                lappend points [dict get $position [lindex $other 0]]
              }
            }
          }
          foreach changed $eco_changed_flops {
            if {[lindex $changed 2] eq $reference} {
              lappend points [[find_inst [lindex $changed 0]] getLocation]
            }
          }
        }
      }
    }
    if {$points ne ""} {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
      }
      dict set position $name [list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]]
    }
  }
}

# ungated core_clk leaves, for the new flops
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

proc ungated_clock_net {point} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set gap [distance [$inst getLocation] $point]
    if {$gap >= $best_distance} continue
    set clock [$inst findITerm CLK]
    if {[clock_root $clock] eq "core_clk"} {
      set best [$clock getNet]
      set best_distance $gap
    }
  }
  return $best
}

# the edits
set added {}
set removed {}
set nets {}
foreach cell $eco_cells {
  lassign $cell name master pins
  set here [dict get $position $name]
  if {$name in $eco_new_flops} {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
      error "eco: new register $name is a $master, which has no scan twin"
    }
    set master SDFHx${drive}_ASAP7_75t_$vt
    set inst_name [db_name $name]
  } else {
    set inst_name ${prefix}_$name
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "eco: cannot make $inst_name of $master"
  }
  $inst setLocation {*}$here
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach pin $pins {
    set pin_name [lindex $pin 0]
    set reference [lrange $pin 1 end]
    switch [lindex $reference 0] {
      clock {
        set net [ungated_clock_net $here]
        puts "eco: $inst_name clocked from [$net getName]"
      }
      register - net {
        set net [nearest_copy [dict get $inputs $reference] $here]
      }
      port {
        set bterm [$block findBTerm [lindex $reference 1]]
        set net [$bterm getNet]
        set tie [driver_of $net]
        if {$tie ne ""} {
          set tie_inst [$tie getInst]
          if {![string match TIE* [[$tie_inst getMaster] getName]]} {
            error "eco: [lindex $reference 1] is driven by [$tie_inst getName], not a tie cell"
          }
          lappend removed [list [$tie_inst getName] [[$tie_inst getMaster] getName]]
          odb::dbInst_destroy $tie_inst
        }
      }
      new {
        set net_name ${prefix}_[string map {. _} [lindex $reference 1]]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
          lappend nets $net
        }
      }
    }
    [$inst findITerm $pin_name] connect $net
  }
}
foreach flop $eco_new_flops {
  set inst [find_inst $flop]
  [$inst findITerm SE] connect [[$block findBTerm scan_en] getNet]
}

# Registers whose data changed keep their place, scan and clock: their data
# input moves to the new cone, and the old cone's cells that then drive
# nothing are removed.
foreach changed $eco_changed_flops {
  lassign $changed flop pin_name reference
  set inst [find_inst $flop]
  if {$inst eq "NULL"} {
    error "eco: register $flop is not in the database"
  }
  set iterm [$inst findITerm $pin_name]
  set old_net [$iterm getNet]
  if {[lindex $reference 0] eq "new"} {
    set net [$block findNet ${prefix}_[string map {. _} [lindex $reference 1]]]
  } else {
    set net [nearest_copy [boundary_nets $reference] [location $iterm]]
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net for $flop/$pin_name from $reference"
  }
  $iterm disconnect
  $iterm connect $net
  puts "eco: [$inst getName]/$pin_name moved from [$old_net getName] to [$net getName]"
  set unloaded [list $old_net]
  while {$unloaded ne ""} {
    set old_net [lindex $unloaded 0]
    set unloaded [lrange $unloaded 1 end]
    set loads [llength [$old_net getBTerms]]
    foreach term [$old_net getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    set driver [driver_of $old_net]
    if {$driver eq ""} continue
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|fakeram)} $driver_master] || [lsearch -exact $added $driver_inst] >= 0} continue
    foreach input [$driver_inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend unloaded [$input getNet]
      }
    }
    lappend removed [list [$driver_inst getName] $driver_master]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $old_net
  }
}
puts "eco: [llength $added] cells added, [llength $removed] cells removed: $removed"
foreach inst $added {
  puts "eco: added [$inst getName] [[$inst getMaster] getName] at [um [$inst getLocation]]"
}
report_step edits

# scan chains as stitched: the scan flops from each scan_in port in order
proc next_on_chain {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_on_chain [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc chain_members {chain} {
  set net [[$::block findBTerm scan_in\[$chain\]] getNet]
  set members {}
  while {1} {
    set next [next_on_chain $net]
    if {[llength $next] != 1} {
      error "eco: chain $chain forks or breaks after [llength $members] flops"
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      return $members
    }
    lappend members $object
    set net [[$object findITerm QN] getNet]
  }
}

proc chains {} {
  set result {}
  for {set chain 0} {$chain < 8} {incr chain} {
    lappend result [chain_members $chain]
  }
  return $result
}

proc nearest_member {members point} {
  set best ""
  set best_distance 1e18
  foreach inst [lrange $members 0 end-1] {
    set gap [distance [$inst getLocation] $point]
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  return $best
}

# Puts flop after member on its chain: flop takes the scan data that fed
# the next member, and the next member takes flop's output.
proc splice_after {member flop members} {
  set next [lindex $members [expr {[lsearch -exact $members $member] + 1}]]
  set next_scan [$next findITerm SI]
  set scan_net [$next_scan getNet]
  $next_scan disconnect
  $next_scan connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $scan_net
  [$flop findITerm SE] disconnect
  [$flop findITerm SE] connect [[$member findITerm SE] getNet]
  lappend ::scan_pins $next_scan [$flop findITerm SI]
  puts "eco: [$flop getName] on the chain after [$member getName], before [$next getName]"
}

# Takes flop off its chain: the next member takes the scan data that fed
# flop, and buffers left driving nothing are removed.
proc unsplice {flop members} {
  set next [lindex $members [expr {[lsearch -exact $members $flop] + 1}]]
  set flop_scan [$flop findITerm SI]
  set scan_net [$flop_scan getNet]
  set next_scan [$next findITerm SI]
  set old_net [$next_scan getNet]
  $next_scan disconnect
  $next_scan connect $scan_net
  $flop_scan disconnect
  lappend ::scan_pins $next_scan
  while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
    set driver [driver_of $old_net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
    set input_net [[$inst findITerm A] getNet]
    lappend ::removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }
}

set scan_pins {}
set chain_list [chains]
set lengths [lmap members $chain_list {llength $members}]
puts "eco: core_clk chains before: $lengths"
foreach flop $eco_new_flops {
  set inst [find_inst $flop]
  set best_chain -1
  set best_distance 1e18
  for {set chain 0} {$chain < 8} {incr chain} {
    set member [nearest_member [lindex $chain_list $chain] [$inst getLocation]]
    set gap [distance [$member getLocation] [$inst getLocation]]
    if {$gap < $best_distance} {
      set best_chain $chain
      set best_distance $gap
    }
  }
  set members [lindex $chain_list $best_chain]
  splice_after [nearest_member $members [$inst getLocation]] $inst $members
  set chain_list [chains]

  # The chains must stay equal within one flop, so each chain from this one
  # to the shortest passes one flop to its neighbour toward it, at their
  # common edge.
  set lengths [lmap members $chain_list {llength $members}]
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  if {[tcl::mathfunc::max {*}$lengths] - [lindex $lengths $shortest] > 1} {
    set step [expr {$shortest < $best_chain ? -1 : 1}]
    for {set chain $best_chain} {$chain != $shortest} {incr chain $step} {
      set from [lindex $chain_list $chain]
      set to [lindex $chain_list [expr {$chain + $step}]]
      set best ""
      set best_distance 1e18
      foreach candidate [lrange $from 0 end-1] {
        if {$candidate eq $inst} continue
        set partner [nearest_member $to [$candidate getLocation]]
        set gap [distance [$partner getLocation] [$candidate getLocation]]
        if {$gap < $best_distance} {
          set best [list $candidate $partner]
          set best_distance $gap
        }
      }
      lassign $best moved partner
      unsplice $moved $from
      splice_after $partner $moved $to
      set chain_list [chains]
    }
  }
}
set lengths [lmap members $chain_list {llength $members}]
puts "eco: core_clk chains after: $lengths"
report_step scan
puts "eco: cells removed: $removed"

# Only the new cells are legalized: every other cell is locked for the step.
proc legalize {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize $block $added
foreach inst $added {
  puts "eco: placed [$inst getName] at [um [$inst getLocation]]"
}
report_step placement

# nets whose pins were added, removed or moved
proc changed_nets {block before} {
  set changed {}
  set after [net_pins $block]
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed [$block findNet $name]
    }
  }
  return $changed
}

# endpoints of the new logic: the new flops' data and scan inputs, each scan
# input that the splices moved, and the outputs the patch drives
proc new_endpoints {} {
  set pins {}
  foreach flop $::eco_new_flops {
    set name [[find_inst $flop] getName]
    lappend pins [get_pins "$name/D"] [get_pins "$name/SI"]
  }
  foreach changed $::eco_changed_flops {
    lappend pins [get_pins "[[find_inst [lindex $changed 0]] getName]/[lindex $changed 1]"]
  }
  foreach iterm $::scan_pins {
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
  foreach port $::eco_outputs {
    lappend pins [get_ports $port]
  }
  return $pins
}

proc report_new_endpoints {stage} {
  foreach corner {slow fast} delay {max min} {
    foreach pin [new_endpoints] {
      set path [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1]
      if {$path eq ""} {
        puts "eco timing: $stage $corner $delay [get_full_name $pin] unconstrained"
        continue
      }
      puts [format "eco timing: %s %s %s %s %.1f ps" $stage $corner $delay [get_full_name $pin] \
        [get_property $path slack]]
    }
  }
}

# The new paths are timed on the placement estimate of every net, as the
# flow's placement stage times them. Estimating only the changed nets over
# sign-off's extraction (est::estimate_parasitic_net) stops OpenROAD 26Q2
# with a segmentation fault in computeAverageCutResistance.
set changed [changed_nets $block $before]
puts "eco: [llength $changed] nets changed"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_new_endpoints placement
report_step placement_timing

# incremental global route of the changed nets
proc route_changed {block before} {
  set changed [changed_nets $block $before]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts "eco: [llength $changed] nets routed again"
  return $changed
}
route_changed $block $before
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_new_endpoints global_route
report_step global_route

# Hold on the new endpoints only, with delay cells in front of the pin, so
# that no existing cell is resized or moved. A scan input that a splice
# moved sits between neighbours on different clock leaves.
proc hold_slack {pin} {
  set path [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1]
  if {$path eq ""} {
    return 1e9
  }
  return [get_property $path slack]
}

set hold_margin 20.0
set delay_cells {}
set slew_limit 250.0
for {set round 0} {$round < 4} {incr round} {
  set repaired 0
  global_route -start_incremental

  # A weak cell of the patch that drives a long new net gets a buffer at
  # its output, below the flow's 270 ps slew limit.
  foreach net [$block getNets] {
    if {![string match ${prefix}_* [$net getName]]} continue
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set slew 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    if {$slew <= $slew_limit} continue
    set index [llength $delay_cells]
    lassign [location $driver] x y
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name ${prefix}_slew_$index \
      -net_name ${prefix}_slew_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_slew_$index* [$inst getName]] && $inst ni $delay_cells} {
        lappend delay_cells $inst
        lappend added $inst
      }
    }
    incr repaired
    puts [format "eco slew: %s at %.1f ps takes a BUFx4_ASAP7_75t_R" [$net getName] $slew]
  }
  foreach pin [new_endpoints] {
    if {[get_full_name $pin] in $eco_outputs} continue
    set slack [hold_slack $pin]
    if {$slack >= $hold_margin} continue
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    set iterm [[find_inst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set cell [expr {$hold_margin - $slack > 15.0 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
    set index [llength $delay_cells]
    lassign [location $iterm] x y
    insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name ${prefix}_hold_$index \
      -net_name ${prefix}_hold_net_$index -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    foreach inst [$block getInsts] {
      if {[string match ${prefix}_hold_$index* [$inst getName]] && $inst ni $delay_cells} {
        lappend delay_cells $inst
        lappend added $inst
      }
    }
    incr repaired
    puts [format "eco hold: %s at %.1f ps takes %s" [get_full_name $pin] $slack $cell]
  }
  if {$repaired == 0} {
    break
  }
  legalize $block $delay_cells
  route_changed $block $before
  estimate_parasitics -global_routing
}
report_new_endpoints global_route_hold
report_worst_slack -max
report_worst_slack -min
puts "eco: [llength $delay_cells] delay and slew buffers"
report_step hold

# Only the nets without wires are routed: the changed nets lost theirs
# before the incremental global route.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/${stage}_drc.rpt {*}$route_args -verbose 1
report_step detailed_route
set report [open $::env(REPORTS_DIR)/${stage}_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: $markers router violations"
if {$markers > 0} {
  error "eco: the detailed route ended with $markers violations"
}

set rerouted [changed_nets $block $before]
puts "eco: [llength $rerouted] nets rerouted, [llength $added] cells added, [llength $removed] cells removed"
foreach inst $added {
  puts "eco: added [$inst getName] [[$inst getMaster] getName] at [um [$inst getLocation]]"
}
foreach cell $removed {
  puts "eco: removed $cell"
}

# the routed ECO before fill, for the floorplan check
orfs_write_db $::env(RESULTS_DIR)/$stage.odb

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
report_step write

# The new endpoints on an extraction of the routed ECO, in a process of its
# own because extract_parasitics rewrites the wires of the block it reads.
# It takes the platform's via resistances, as sign-off's extraction does,
# in place of the fitted ones that the flow writes into the database.
set script [open $::env(RESULTS_DIR)/${stage}_extract.tcl w]
puts $script {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  set tech [[ord::get_db] getTech]
  set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
  foreach line [split [read $rc] \n] {
    if {[regexp {set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
      [$tech findLayer $via] setResistance [expr {$resistance * 1000.0}]
    }
  }
  close $rc
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$::env(ECO_STAGE).spef
}
close $script
exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
  $::env(RESULTS_DIR)/${stage}_extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/$stage.spef
}
report_worst_slack -max
report_worst_slack -min
report_new_endpoints extraction
report_step extraction
