set routed_db $::env(ROUTED_DB)
set output $::env(LAYER_RC_OUTPUT)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set signal_layers {M2 M3 M4 M5 M6 M7}

read_db $routed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]

# routed length by layer and via count by cut layer of each signal net
set via_layers {V1 V2 V3 V4 V5 V6}
set samples {}
set clock_lengths [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set lengths [dict create]
  set vias [dict create]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        dict incr vias V[string range [[$via getBottomLayer] getName] 1 end]
        continue
      }
      if {![$shape isSegment]} continue
      set layer [[$shape getTechLayer] getName]
      set length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      dict incr lengths $layer $length
    }
  }
  set total 0
  dict for {layer length} $lengths {
    incr total $length
  }
  if {[$net getSigType] eq "CLOCK"} {
    dict for {layer length} $lengths {
      dict incr clock_lengths $layer $length
    }
  }
  if {$total < 20 * $dbu} continue
  lappend samples [list $lengths [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}] [$net getTotalResistance] $vias]
}
if {[llength $samples] < 1000} {
  error "only [llength $samples] routed nets over 20 um in $routed_db"
}

# least squares for per-micron values on the signal layers
proc solve {matrix vector} {
  set size [llength $vector]
  for {set column 0} {$column < $size} {incr column} {
    set pivot $column
    for {set row $column} {$row < $size} {incr row} {
      if {abs([lindex $matrix $row $column]) > abs([lindex $matrix $pivot $column])} {
        set pivot $row
      }
    }
    if {abs([lindex $matrix $pivot $column]) < 1e-12} {
      error "layer lengths are not independent enough to fit"
    }
    set swap [lindex $matrix $column]
    lset matrix $column [lindex $matrix $pivot]
    lset matrix $pivot $swap
    set swap [lindex $vector $column]
    lset vector $column [lindex $vector $pivot]
    lset vector $pivot $swap
    for {set row [expr {$column + 1}]} {$row < $size} {incr row} {
      set factor [expr {[lindex $matrix $row $column] / [lindex $matrix $column $column]}]
      for {set k $column} {$k < $size} {incr k} {
        lset matrix $row $k [expr {[lindex $matrix $row $k] - $factor * [lindex $matrix $column $k]}]
      }
      lset vector $row [expr {[lindex $vector $row] - $factor * [lindex $vector $column]}]
    }
  }
  set result [lrepeat $size 0.0]
  for {set row [expr {$size - 1}]} {$row >= 0} {incr row -1} {
    set sum [lindex $vector $row]
    for {set k [expr {$row + 1}]} {$k < $size} {incr k} {
      set sum [expr {$sum - [lindex $matrix $row $k] * [lindex $result $k]}]
    }
    lset result $row [expr {$sum / [lindex $matrix $row $row]}]
  }
  return $result
}

proc fit {samples layers index dbu {via_layers {}}} {
  set size [expr {[llength $layers] + [llength $via_layers]}]
  set matrix {}
  for {set i 0} {$i < $size} {incr i} {
    lappend matrix [lrepeat $size 0.0]
  }
  set vector [lrepeat $size 0.0]
  foreach sample $samples {
    set lengths [lindex $sample 0]
    set value [lindex $sample $index]
    set row_lengths {}
    foreach layer $layers {
      lappend row_lengths [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] / double($dbu) : 0.0}]
    }
    set vias [lindex $sample 3]
    foreach via $via_layers {
      lappend row_lengths [expr {[dict exists $vias $via] ? double([dict get $vias $via]) : 0.0}]
    }
    for {set i 0} {$i < $size} {incr i} {
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + [lindex $row_lengths $i] * [lindex $row_lengths $j]}]
      }
      lset vector $i [expr {[lindex $vector $i] + [lindex $row_lengths $i] * $value}]
    }
  }
  return [solve $matrix $vector]
}

# capacitance in fF, resistance in ohm from the extraction; kohm and fF per um
# out. Net resistance includes the vias, so each cut layer is a term of its
# own in the resistance fit, and the flow then counts vias once.
set capacitances [fit $samples $signal_layers 1 $dbu]
set resistances [fit $samples $signal_layers 2 $dbu $via_layers]
set via_resistances [lrange $resistances [llength $signal_layers] end]
set resistances [lrange $resistances 0 [expr {[llength $signal_layers] - 1}]]
set clock_resistances $resistances

# The fit gives each layer's resistance along the detailed route, but the
# flow estimates a net on its global route, which is shorter and has fewer
# cuts than the detailed route's detours and pin access. With the fitted
# values unscaled, the global-route estimate of run 10's wire delays over 20
# um was a median 0.78 of extraction on every layer (0.71 on M2), and the
# check's own estimate with every resistance times 1.3 gave the same median
# (doc/flow.rst, Correlation). Signal wires and cuts are therefore written at
# 1.3 times the fit; the clock tree's wire estimate keeps the fit, since the
# tree's inner nets route on M6 and M7, where the estimate was near (0.87 and
# 1.06 in run 10).
set route_scale 1.3
set resistances [lmap resistance $resistances {expr {$resistance * $route_scale}}]
set via_resistances [lmap resistance $via_resistances {expr {$resistance * $route_scale}}]

set layer_length [dict create]
foreach sample $samples {
  dict for {layer length} [lindex $sample 0] {
    dict incr layer_length $layer $length
  }
}

# platform values stay for M1, whose wires are too short to fit, and for the
# cut layers above V6, which signal nets do not use
set platform_rc [open [file join $platform_dir setRC.tcl]]
set platform_lines [split [read $platform_rc] \n]
close $platform_rc

set channel [open $output w]
puts $channel "# Generated by flow/extract_layer_rc.tcl from an OpenRCX extraction of [file tail $routed_db]."
puts $channel "# [llength $samples] routed nets over 20 um, signal resistance times $route_scale; do not edit, run make layer-rc instead."
foreach line $platform_lines {
  if {[regexp {^set_layer_rc -layer M1 } $line] || ([regexp {^set_layer_rc -via (V[0-9]+) } $line -> via] && $via ni $via_layers)} {
    puts $channel $line
  }
}
foreach via $via_layers resistance $via_resistances {
  if {$resistance <= 0} {
    error "fit for $via is not physical: [format "%.4g" $resistance] ohm"
  }
  puts $channel [format "set_layer_rc -via %s -resistance %.5E" $via [expr {$resistance / 1000.0}]]
  puts [format "%s: %.2f ohm a via" $via $resistance]
}
set weighted_r 0.0
set weighted_c 0.0
set weight 0
foreach layer $signal_layers capacitance $capacitances resistance $resistances {
  if {$capacitance <= 0 || $resistance <= 0} {
    error "fit for $layer is not physical: [format "%.4g" $resistance] ohm/um, [format "%.4g" $capacitance] fF/um"
  }
  puts $channel [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer [expr {$resistance / 1000.0}] $capacitance]
  set length [expr {[dict exists $layer_length $layer] ? [dict get $layer_length $layer] : 0}]
  set weighted_r [expr {$weighted_r + $resistance * $length}]
  set weighted_c [expr {$weighted_c + $capacitance * $length}]
  incr weight $length
  puts [format "%s: %.2f ohm/um, %.4f fF/um, %.0f um routed" $layer $resistance $capacitance [expr {$length / double($dbu)}]]
}
puts $channel [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" [expr {$weighted_r / $weight / 1000.0}] [expr {$weighted_c / $weight}]]

# clock wires from the layers that the clock routes on, weighted by the
# routed clock length on each
set clock_layers {M3 M4 M5 M6 M7}
set weighted_r 0.0
set weighted_c 0.0
set weight 0
foreach layer $signal_layers capacitance $capacitances resistance $clock_resistances {
  if {$layer ni $clock_layers || ![dict exists $clock_lengths $layer]} continue
  set length [dict get $clock_lengths $layer]
  set weighted_r [expr {$weighted_r + $resistance * $length}]
  set weighted_c [expr {$weighted_c + $capacitance * $length}]
  incr weight $length
}
if {$weight == 0} {
  error "no routed clock wire on $clock_layers"
}
puts $channel [format "set_wire_rc -clock -resistance %.5E -capacitance %.5E" [expr {$weighted_r / $weight / 1000.0}] [expr {$weighted_c / $weight}]]
close $channel
puts "layer RC written to $output"
