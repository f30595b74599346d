set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# clock nets below a root, as {net kind registers}: trunk nets feed only
# buffers, inverters and gates, leaf nets reach registers or SRAMs
proc clock_nets {root {through_gates 1}} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set kind trunk
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      if {[regexp {^(BUF|INV|CKINV)} $name] || ($through_gates && [string match ICG* $name])} {
        set next [output_net $inst]
        if {$next ne ""} {
          lappend pending $next
        }
      } elseif {[string match ICG* $name]} {
        continue
      } elseif {[$master isSequential] || [$master isBlock]} {
        set kind leaf
        if {[$master isSequential]} {
          incr registers
        }
      }
    }
    lappend found [list $net $kind $registers]
  }
  return $found
}

# SRAMs on the register tree
# Each SRAM is clocked at the leaf level from the net that feeds the nearest
# ungated leaf buffer, without the long leaf wire to the macro edge. A gated
# SRAM's own gate takes the place of that leaf cell beside the clock pin, and
# any other SRAM gets a buffer of its own there.
set sram_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set halo [expr {2 * [$block getDbUnitsPerMicron]}]
set sram_clocks {}
foreach entry $::sram_clock_gates {
  lassign $entry gate_name inst_name pin_name root_name
  lappend sram_clocks [list $inst_name $pin_name $root_name $gate_name]
}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  lappend sram_clocks [list $inst_name $pin_name $root_name ""]
}
set index 0
foreach entry $sram_clocks {
  lassign $entry inst_name pin_name root_name gate_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [clock_nets [$block findNet $root_name] 0] {
    lassign $leaf net kind registers
    if {$kind ne "leaf" || $registers == 0} continue
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate getIoType] eq "OUTPUT"} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf of $root_name for $inst_name"
  }
  set feed [[$best findITerm A] getNet]
  if {$gate_name ne ""} {
    set cell [$block findInst $gate_name]
    [$cell findITerm CLK] connect $feed
  } else {
    set cell [odb::dbInst_create $block $sram_buffer_master sram_clock_buffer_$index]
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$cell findITerm A] connect $feed
    [$cell findITerm Y] connect $net
    $iterm connect $net
    incr index
  }
  set box [$inst getBBox]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - [[$cell getMaster] getWidth] - $halo}]
  } else {
    set x [expr {[$box xMax] + $halo}]
  }
  $cell setLocation $x $pin_y
  $cell setPlacementStatus PLACED
  puts "clock tree: $inst_name/$pin_name on [$cell getName] ([[$cell getMaster] getName]), fed from [$feed getName]"
}
global_connect

# clock buffers and inverters out of timing repair, which would swap them
# to SLVT. The clock gates stay open to it, so that their enable nets, which
# reach every copy of a split gate, can be buffered; no other gate master
# is allowed, so they are not resized.
set clock_cells 0
foreach clock_port {core_clk cfg_clk} {
  foreach entry [clock_nets [[$block findBTerm $clock_port] getNet]] {
    foreach iterm [[lindex $entry 0] getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        [$iterm getInst] setDoNotTouch 1
        incr clock_cells
      }
    }
  }
}
puts "clock tree: $clock_cells clock cells kept from repair"

# The tree builder's fanout limit cannot be removed from the session, so it
# is raised out of reach before repair reads it. The written SDC of the stage
# keeps the raised value.
set_max_fanout 100000 [current_design]

# constraints again, now with port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# leaf cells up to a drive that meets the clock slew limit
# Each leaf net whose worst load is over 60 ps on placement parasitics gets
# the next drive of its cell until it is under or the list ends, so that the
# stage's repair already times the leaves that the layout keeps. The 10 ps
# under the 70 ps limit are left for the routed wire. On run 13's tree 87
# register clock pins read over 70 ps here before the global route hook
# resized their leaves.
set next_drive {
  BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  ICGx5_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
}
set leaf_target 60.0
set resized 0
foreach clock_port {core_clk cfg_clk} {
  foreach entry [clock_nets [[$block findBTerm $clock_port] getNet]] {
    lassign $entry net kind
    if {$kind ne "leaf"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} continue
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    while {[dict exists $next_drive [[$driver getMaster] getName]]} {
      set worst 0.0
      foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $leaf_target} break
      set master [[ord::get_db] findMaster [dict get $next_drive [[$driver getMaster] getName]]]
      puts [format "clock tree: %s at %.1f ps, %s to %s" [$driver getName] $worst [[$driver getMaster] getName] [$master getName]]
      set kept [$driver isDoNotTouch]
      $driver setDoNotTouch 0
      $driver swapMaster $master
      $driver setDoNotTouch $kept
      incr resized
    }
  }
}
puts "clock tree: $resized leaf cells resized"

# the swaps leave the estimate stale (EST-0104 in repair)
estimate_parasitics -placement

report_clock_skew
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_worst_slack -max
report_worst_slack -min

# slew and capacitance first: the split gates' enable nets now reach every
# copy, and one NAND5xp2 drove six of them at a 2 ns slew
repair_design
estimate_parasitics -placement

# setup, then hold with the delay cells
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_CELLS)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# trunk rule on M5 to M7
# Only the spacing is doubled: the kit's width tables allow one or five
# times the minimum width on these layers, and twice breaks M5.W.3 and M6.W.3.
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set widths {}
set spacings {}
foreach name {M5 M6 M7} {
  set layer [$tech findLayer $name]
  lappend widths $name [expr {[$layer getWidth] / double($dbu)}]
  lappend spacings $name [expr {2 * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunks 0
foreach clock_port {core_clk cfg_clk} {
  foreach entry [clock_nets [[$block findBTerm $clock_port] getNet]] {
    lassign $entry net kind
    if {$kind eq "trunk"} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock tree: trunk rule on $trunks nets"

report_clock_skew
report_clock_min_period
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
