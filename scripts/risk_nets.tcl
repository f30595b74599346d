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

# the two net sets of the specification's known risks
set classes {sram leaf}
foreach class $classes {
  set detours($class) {}
  set densities($class) {}
  set upper($class) 0
  set total($class) 0
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set class ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set class sram
    } elseif {[string match {u_leaf_fetch.leaf_data*} [$inst getName]]} {
      set class leaf
    }
  }
  if {$class eq ""} continue
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is not routed"
  }

  set box [$net getTermBBox]
  set span [expr {[$box dx] + [$box dy]}]
  if {$span < 20 * $dbu} continue
  lassign [wire_shapes [$net getWire]] lengths vias
  set length 0
  dict for {layer part} $lengths {
    incr length $part
    if {$layer in {M4 M5 M6 M7}} {
      incr upper($class) $part
    }
  }
  incr total($class) $length
  lappend detours($class) [expr {double($length) / $span}]
  lappend densities($class) [expr {100.0 * $vias * $dbu / $length}]
}

set names [dict create sram "SRAM outputs to the lanes" leaf "leaf bus"]
foreach class $classes {
  if {[llength $detours($class)] == 0} {
    error "no [dict get $names $class] net over 20 um"
  }
  puts [format "risk_nets: %s, %d nets over 20 um, %.0f um routed, %.1f%% on M4 to M7" \
    [dict get $names $class] [llength $detours($class)] [expr {$total($class) / $dbu}] \
    [expr {100.0 * $upper($class) / $total($class)}]]
  puts [format "risk_nets: %s, routed length over pin box half-perimeter %.2f median, %.2f at the 90th percentile, %.2f at most" \
    [dict get $names $class] [percentile $detours($class) 0.5] [percentile $detours($class) 0.9] [percentile $detours($class) 1.0]]
  puts [format "risk_nets: %s, vias per 100 um %.1f median, %.1f at the 90th percentile" \
    [dict get $names $class] [percentile $densities($class) 0.5] [percentile $densities($class) 0.9]]
}
