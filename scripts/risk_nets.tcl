read_db $::env(RISK_NETS_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc percentile {values share} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]]
}

# routed length by layer and the vias of one wire
proc wire_shapes {wire} {
  set lengths [dict create]
  set vias 0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        incr vias
        continue
      }
      if {![$box isSegment]} continue
      set length [expr {max([$box getDX], [$box getDY]) - min([$box getDX], [$box getDY])}]
      dict incr lengths [[$box getTechLayer] getName] $length
    }
  }
  return [list $lengths $vias]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# logic reached from the given cells, up to the next registers
proc forward_cone {sources} {
  array set cone {}
  set queue $sources
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          set master [$cell getMaster]
          if {![$load isInputSignal] || [info exists cone($cell)] || [$master isSequential] || [$master isBlock]} continue
          set cone($cell) 1
          lappend next $cell
        }
      }
    }
    set queue $next
  }
  return [array names cone]
}

set leaf_registers {}
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend banks $inst
  } elseif {[$master isSequential] && [string match *leaf_register* [$inst getName]]} {
    lappend leaf_registers $inst
  }
}
if {[llength $leaf_registers] == 0} {
  error "no leaf register found"
}

# capture register to leaf registers
# Each leaf register's data input is traced back through repair buffers and
# the inverter behind each scan flop's QN output to the capture register, and
# every net on the way belongs to the leaf bus.
set captures 0
foreach inst $leaf_registers {
  set net [[$inst findITerm D] getNet]
  set driver ""
  while {$net ne "NULL"} {
    set capture_net($net) 1
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [[$driver getMaster] isSequential]} {
    incr captures
  }
}
if {$captures != [llength $leaf_registers]} {
  error "[expr {[llength $leaf_registers] - $captures}] of [llength $leaf_registers] leaf registers not fed from a register"
}

# word selects
# A word select is the logic that the leaf registers feed and the banks do
# not, and the source select is where the two meet. Both are found on the
# netlist, so that the same nets are taken where the word select stands in
# the lane and where it stands in the leaf fetch. A leaf word net runs from
# a word select to a source select, and the repair buffers on it count with
# it. Hold buffers on the scan path from a leaf register reach no source
# select and are left out.
foreach inst [forward_cone $banks] {
  set bank_cone($inst) 1
}
foreach inst [forward_cone $leaf_registers] {
  if {[info exists bank_cone($inst)]} {
    set source_select($inst) 1
  } else {
    set word_select($inst) 1
  }
}
set pending {}
foreach inst [array names word_select] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [info exists source_select([$load getInst])]} {
        lappend pending [$iterm getNet]
        break
      }
    }
  }
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[info exists word_net($net)]} continue
  set word_net($net) 1
  set driver [net_driver $net]
  if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL" && [info exists word_select([net_driver $input])]} {
      lappend pending $input
    }
  }
}

# the net sets of the specification's known risks
# The leaf bus runs from the capture register to the leaf registers, and on
# to the lanes as each lane's 64-bit leaf word.
set classes {sram capture word}
foreach class $classes {
  set detours($class) {}
  set densities($class) {}
  set upper($class) 0
  set total($class) 0
  set count($class) 0
  set all_length($class) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set class ""
  set driver [net_driver $net]
  if {$driver eq ""} continue
  if {[[$driver getMaster] getName] eq "fakeram_256x64"} {
    set class sram
  } elseif {[info exists capture_net($net)]} {
    set class capture
  } elseif {[info exists word_net($net)]} {
    set class word
  }
  if {$class eq ""} continue
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is not routed"
  }

  lassign [wire_shapes [$net getWire]] lengths vias
  set length 0
  dict for {layer part} $lengths {
    incr length $part
  }
  incr count($class)
  incr all_length($class) $length
  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {$span < 20 * $dbu} continue
  dict for {layer part} $lengths {
    if {$layer in {M4 M5 M6 M7}} {
      incr upper($class) $part
    }
  }
  incr total($class) $length
  lappend detours($class) [expr {double($length) / $span}]
  lappend densities($class) [expr {100.0 * $vias * $dbu / $length}]
}
foreach key {detours densities} {
  set ${key}(leaf) [concat [set ${key}(capture)] [set ${key}(word)]]
}
foreach key {upper total count all_length} {
  set ${key}(leaf) [expr {[set ${key}(capture)] + [set ${key}(word)]}]
}

set names [dict create sram "SRAM outputs to the lanes" leaf "leaf bus" \
  capture "leaf bus, capture register to leaf registers" word "leaf bus, leaf words"]
foreach class {sram leaf capture word} {
  set name [dict get $names $class]
  if {$count($class) == 0} {
    error "no $name net"
  }
  puts [format "risk_nets: %s, %d nets, %.0f um routed" $name $count($class) [expr {$all_length($class) / $dbu}]]
  if {[llength $detours($class)] == 0} {
    puts "risk_nets: $name, no net over 20 um"
    continue
  }
  puts [format "risk_nets: %s, %d nets over 20 um, %.0f um routed, %.1f%% on M4 to M7" \
    $name [llength $detours($class)] [expr {$total($class) / $dbu}] \
    [expr {100.0 * $upper($class) / $total($class)}]]
  puts [format "risk_nets: %s, routed length over pin box half-perimeter %.2f median, %.2f at the 90th percentile, %.2f at most" \
    $name [percentile $detours($class) 0.5] [percentile $detours($class) 0.9] [percentile $detours($class) 1.0]]
  puts [format "risk_nets: %s, vias per 100 um %.1f median, %.1f at the 90th percentile" \
    $name [percentile $densities($class) 0.5] [percentile $densities($class) 0.9]]
}
