set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port behind a clock pin
proc clock_port {iterm} {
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
}

# fed by a flop of another clock within a few gates
proc crossing_input {iterm domain depth} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    set clock_pin [$inst findITerm CLK]
    return [expr {$clock_pin ne "NULL" && [clock_port $clock_pin] ne $domain}]
  }
  if {$depth == 0} {
    return 0
  }
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [crossing_input $input $domain [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# scan flops by clock
set flops(core_clk) {}
set flops(cfg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_port [$inst findITerm CLK]]
  if {![info exists flops($domain)]} {
    error "scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  lappend flops($domain) [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# up the west half and down the east half, in bands of eight rows
proc order_chain {members} {
  set members [lsort -real -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set ordered {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {up down} {
    set bands {}
    foreach member $part {
      dict lappend bands [expr {int([lindex $member 2] / 2.16)}] $member
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_keys [lreverse $band_keys]
    }
    set flip 0
    foreach key $band_keys {
      set band [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set band [lreverse $band]
      }
      lappend ordered {*}$band
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

# eight core_clk chains in strips of equal count from west to east, one cfg_clk chain
set core_flops [lsort -real -index 1 $flops(core_clk)]
set chains {}
set count [llength $core_flops]
for {set chain 0} {$chain < 8} {incr chain} {
  set first [expr {$chain * $count / 8}]
  set last [expr {($chain + 1) * $count / 8 - 1}]
  lappend chains $chain core_clk [order_chain [lrange $core_flops $first $last]]
}
lappend chains 8 cfg_clk [order_chain $flops(cfg_clk)]

# scan_out must not load a synchronizer's first stage, so a flop that takes
# data from another clock is moved off the end of its chain.
proc safe_end {members domain} {
  for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $members $index 0]
    if {![crossing_input [$inst findITerm D] $domain 4]} {
      return [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }
  }
  error "no flop of the $domain chain can end it"
}

# stitch through QN, which inverts the shifted data
foreach {chain domain members} $chains {
  set members [safe_end $members $domain]
  set core_bottom [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]

  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  set in_net [odb::dbNet_create $block scan_in_buffered_$chain]
  [$in_buffer findITerm A] connect [[$block findBTerm scan_in\[$chain\]] getNet]
  [$in_buffer findITerm Y] connect $in_net
  $in_buffer setLocation [[[$block findBTerm scan_in\[$chain\]] getBBox] xMin] $core_bottom
  $in_buffer setPlacementStatus PLACED

  set previous $in_net
  foreach member $members {
    set inst [lindex $member 0]
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # the RTL ties scan_out low
  set out_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set tie [driver_of $out_net]
  if {$tie ne ""} {
    set tie_inst [$tie getInst]
    $tie disconnect
    if {[string match TIE* [[$tie_inst getMaster] getName]]} {
      odb::dbInst_destroy $tie_inst
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  $out_buffer setLocation [[[$block findBTerm scan_out\[$chain\]] getBBox] xMin] $core_bottom
  $out_buffer setPlacementStatus PLACED
  puts "scan chain $chain ($domain): [llength $members] flops"
}

global_connect

# output port buffers next to their pins
source [file join [file dirname [info script]] port_buffers.tcl]
