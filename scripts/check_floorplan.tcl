set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

proc expect {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $message
  } else {
    fail $message
  }
}

proc read_settings {path} {
  set channel [open $path]
  set settings {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc plain_name {object} {
  return [string map {\\ "" / .} [$object getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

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
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    return [expr {[clock_port [$inst findITerm CLK]] ne $domain}]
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

# the scan flop whose SI this net reaches, through repair buffers, and the ports it reaches
proc scan_loads {net} {
  set next ""
  set ports {}
  foreach bterm [$net getBTerms] {
    lappend ports [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      set next $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      # hold cells stand in scan paths from the clock tree stage on
      lassign [scan_loads [[$inst findITerm Y] getNet]] found more
      if {$found ne ""} {
        set next $found
      }
      lappend ports {*}$more
    }
  }
  return [list $next $ports]
}

proc pin_side {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# the side of the core that an SRAM's pins face, from its master and orientation
proc macro_pin_side {inst} {
  set master [$inst getMaster]
  set pin_x 0
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr pin_count
      }
    }
  }
  set native [expr {$pin_x / $pin_count < [$master getWidth] / 2 ? "west" : "east"}]
  switch [$inst getOrient] {
    R0 - MX { return $native }
    MY - R180 { return [expr {$native eq "west" ? "east" : "west"}] }
    default { return "rotated" }
  }
}

if {[catch {
  set settings [read_settings flow/config.mk]
  set platform [read_settings $::env(PLATFORM_SETUP)/platform.mk]
  set start [open_block $::env(FLOORPLAN_DB)]
  set block [open_block $::env(PLACED_DB)]

  # utilization at the start of placement
  set target [dict get $settings CORE_UTILIZATION_TARGET]
  set core [$start getCoreArea]
  set used 0.0
  foreach inst [$start getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  expect {abs($utilization - $target) <= 1.0} \
    "utilization at the start of placement [format %.2f $utilization]% (target $target% within 1 point)"

  # outline
  set core [$block getCoreArea]
  set core_lx [microns $block [$core xMin]]
  set core_ly [microns $block [$core yMin]]
  set core_ux [microns $block [$core xMax]]
  set core_uy [microns $block [$core yMax]]
  set ratio [expr {($core_ux - $core_lx) / ($core_uy - $core_ly)}]
  expect {abs($ratio - 1.5) <= 0.02} \
    "core [format %.2f [expr {$core_ux - $core_lx}]] x [format %.2f [expr {$core_uy - $core_ly}]] um, ratio [format %.3f $ratio] (3:2 within 0.02)"
  set middle [expr {($core_lx + $core_ux) / 2}]

  # macros by name
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    dict set macros [plain_name $inst] [list $inst \
      [microns $block [$box xMin]] [microns $block [$box yMin]] \
      [microns $block [$box xMax]] [microns $block [$box yMax]]]
  }
  expect {[dict size $macros] == 13} "[dict size $macros] macros (13 expected)"
  foreach {name entry} $macros {
    expect {[[lindex $entry 0] getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed"
  }

  # centroid bank columns
  set lane_side {0 east 1 east 2 west 3 west}
  foreach lane {0 1 2 3} {
    set columns {}
    foreach bank {0 1 2} {
      set name u_centroid_store.g_lane\[$lane\].g_bank\[$bank\].u_bank.u_macro
      if {![dict exists $macros $name]} {
        fail "$name missing"
        continue
      }
      lassign [dict get $macros $name] inst lx ly ux uy
      lappend columns $lx
      set height [expr {$uy - $ly}]
      expect {abs($ly - ($core_ly + $bank * ($height + 2.16))) < 0.01} "lane $lane bank $bank stacked from the south edge, 2.16 um apart, at y [format %.3f $ly]"
      expect {[macro_pin_side $inst] eq [dict get $lane_side $lane]} \
        "lane $lane bank $bank orientation [$inst getOrient], pins facing [macro_pin_side $inst]"
      set lane_box($lane) [list $lx $ux]
    }
    expect {[llength [lsort -unique $columns]] == 1} "lane $lane banks in one column at x [lsort -unique $columns]"
  }
  lassign $lane_box(0) lane0_lx lane0_ux
  lassign $lane_box(1) lane1_lx lane1_ux
  lassign $lane_box(2) lane2_lx lane2_ux
  lassign $lane_box(3) lane3_lx lane3_ux
  set channel0 [expr {$lane1_lx - $lane0_ux}]
  set channel3 [expr {$lane3_lx - $lane2_ux}]
  set middle_gap [expr {$lane2_lx - $lane1_ux}]
  set middle_gap_centre [expr {($lane2_lx + $lane1_ux) / 2}]
  expect {$channel0 >= 18 && $channel0 <= 22} "lane 0 channel [format %.2f $channel0] um (about 20)"
  expect {$channel3 >= 18 && $channel3 <= 22} "lane 3 channel [format %.2f $channel3] um (about 20)"
  expect {$middle_gap >= 52 && $middle_gap <= 60} \
    "lane 1 and 2 channels with the central channel [format %.2f $middle_gap] um (about 20 + 16 + 20)"
  expect {abs($middle_gap_centre - $middle) <= 0.5} "central channel centred [format %.2f [expr {$middle_gap_centre - $middle}]] um off the midline"
  set west_band [expr {$lane0_lx - $core_lx}]
  set east_band [expr {$core_ux - $lane3_ux}]
  expect {$west_band >= 14 && abs($west_band - $east_band) <= 1} "west band [format %.2f $west_band] um, east band [format %.2f $east_band] um"

  # bucket table
  lassign [dict get $macros u_bucket_table.u_bank.u_macro] inst lx ly ux uy
  expect {abs($ux - $core_ux) < 0.01 && $core_uy - $uy < 0.1} "bucket table in the north-east corner"
  expect {[macro_pin_side $inst] eq "west"} "bucket table pins facing west"

  # channels are at least 14 um wide or closed
  # A gap that the row keep-outs of both sides cover holds no row, so it
  # is closed to the cells and needs no taps.
  set rowless_x [expr {2 * [dict get $settings MACRO_ROWS_HALO_X]}]
  set rowless_y [expr {2 * [dict get $settings MACRO_ROWS_HALO_Y]}]
  set narrow 0
  foreach {name_a entry_a} $macros {
    lassign $entry_a inst alx aly aux auy
    set gaps [list "the west core edge" [expr {$alx - $core_lx}] x "the east core edge" [expr {$core_ux - $aux}] x \
      "the south core edge" [expr {$aly - $core_ly}] y "the north core edge" [expr {$core_uy - $auy}] y]
    foreach {name_b entry_b} $macros {
      lassign $entry_b inst blx bly bux buy
      if {$aly < $buy && $bly < $auy} {
        lappend gaps $name_b [expr {$blx - $aux}] x
      } elseif {$alx < $bux && $blx < $aux} {
        lappend gaps $name_b [expr {$bly - $auy}] y
      }
    }
    foreach {name_b gap axis} $gaps {
      set rowless [expr {$axis eq "x" ? $rowless_x : $rowless_y}]
      if {$gap > 0.1 && $gap < 14 && !($name_b ni {"the west core edge" "the east core edge" "the south core edge" "the north core edge"} && $gap <= $rowless + 0.01)} {
        fail "channel of [format %.2f $gap] um between $name_a and $name_b"
        incr narrow
      }
    }
  }
  expect {$narrow == 0} "every channel at least 14 um wide or closed"

  # keep-outs: no row and no cell within the halo of a macro
  set halo_x [dict get $settings MACRO_ROWS_HALO_X]
  set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
  set intruders 0
  set dbu [$block getDbUnitsPerMicron]
  foreach {name entry} $macros {
    lassign $entry inst lx ly ux uy
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMax] > ($lx - $halo_x) * $dbu + 1 && [$box xMin] < ($ux + $halo_x) * $dbu - 1 &&
          [$box yMax] > ($ly - $halo_y) * $dbu + 1 && [$box yMin] < ($uy + $halo_y) * $dbu - 1} {
        if {[incr intruders] <= 10} {
          fail "row [$row getName] inside the keep-out of $name"
        }
      }
    }
  }
  # global placement is not legal yet, so its cells are judged after detailed placement only
  set legal [expr {![info exists ::env(PLACEMENT_STAGE)] || $::env(PLACEMENT_STAGE) ne "global"}]
  set cells_inside 0
  foreach inst [expr {$legal ? [$block getInsts] : {}}] {
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    set box [$inst getBBox]
    foreach {name entry} $macros {
      lassign $entry macro lx ly ux uy
      if {[$box xMax] > ($lx - $halo_x) * $dbu + 1 && [$box xMin] < ($ux + $halo_x) * $dbu - 1 &&
          [$box yMax] > ($ly - $halo_y) * $dbu + 1 && [$box yMin] < ($uy + $halo_y) * $dbu - 1} {
        if {[incr cells_inside] <= 10} {
          fail "cell [$inst getName] inside the keep-out of $name"
        }
      }
    }
  }
  expect {$intruders == 0 && $cells_inside == 0} \
    "macro keep-outs of $halo_x x $halo_y um free of rows[expr {$legal ? " and cells" : ""}] ($intruders rows, $cells_inside cells inside)"

  # pins by edge
  set edges {s_query_* west reg_* west cfg_clk west cfg_rst_n west m_axi_* north m_result_* east
    core_clk south core_rst_n south scan_* south}
  set misplaced 0
  set bterm_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr bterm_count
    set side ""
    foreach {pattern edge} $edges {
      if {[string match $pattern [$bterm getName]]} {
        set side $edge
        break
      }
    }
    set layers [expr {$side in {west east} ? {M4 M6} : {M5 M7}}]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
      }
    }
    if {$side eq "" || [pin_side $block $bterm] ne $side || $layer ni $layers} {
      fail "pin [$bterm getName] on the [pin_side $block $bterm] edge on $layer, $side on $layers expected"
      incr misplaced
    }
  }
  expect {$misplaced == 0 && $bterm_count == 924} "$bterm_count signal pins on their edges and layers (924 expected)"
  set clock_box [[$block findBTerm core_clk] getBBox]
  set clock_x [microns $block [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
  expect {abs($clock_x - $middle) <= 1.0 && $clock_x > $lane1_ux && $clock_x < $lane2_lx} \
    "core_clk at x [format %.2f $clock_x], [format %.2f [expr {$clock_x - $middle}]] um off the midline, under the central channel"
  set rdata_wrong 0
  for {set bit 0} {$bit < 512} {incr bit} {
    set bterm [$block findBTerm m_axi_rdata\[$bit\]]
    set layer ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
      }
    }
    set box [$bterm getBBox]
    set x [microns $block [$box xMin]]
    if {$layer ni {M5 M7} || $x < $lane0_lx || $x > $lane3_ux} {
      incr rdata_wrong
    }
  }
  expect {$rdata_wrong == 0} "m_axi_rdata on M5 and M7 over both lane blocks ($rdata_wrong misplaced)"

  # scan flops and chains
  set plain_flops 0
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQN|^DFFHQx4} $master]} {
      incr plain_flops
    }
    if {[string match SDFH* $master]} {
      dict set scan_flops [$inst getName] 0
    }
  }
  expect {$plain_flops == 0} "$plain_flops plain DFFHQN or DFFHQx4 flops left"
  set lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set domain [expr {$chain < 8 ? "core_clk" : "cfg_clk"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set last ""
    set wrong_clock 0
    set ends_at_port 0
    while {1} {
      lassign [scan_loads $net] next ports
      if {$next eq ""} {
        set ends_at_port [expr {"scan_out\[$chain\]" in $ports}]
        break
      }
      if {[dict get $scan_flops [$next getName]]} {
        fail "chain $chain loops at [$next getName]"
        break
      }
      dict set scan_flops [$next getName] 1
      incr length
      set last $next
      if {[clock_port [$next findITerm CLK]] ne $domain} {
        incr wrong_clock
      }
      set net [[$next findITerm QN] getNet]
    }
    expect {$length > 0 && $ends_at_port} "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    expect {$wrong_clock == 0} "chain $chain: every flop on $domain"
    if {$last ne ""} {
      expect {![crossing_input [$last findITerm D] $domain 4]} "chain $chain ends on [$last getName], which takes no data from another clock"
    }
    if {$chain < 8} {
      lappend lengths $length
    }
  }
  set unchained 0
  dict for {name seen} $scan_flops {
    if {!$seen} {
      incr unchained
    }
  }
  expect {$unchained == 0} "every scan flop on a chain ($unchained left out)"
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  expect {$longest - $shortest <= 1} "core_clk chains of $shortest to $longest flops"

  # threshold voltage mix
  set counts {L 0 R 0 SL 0}
  foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
      dict incr counts $vt
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  set slvt [expr {100.0 * [dict get $counts SL] / $total}]
  expect {$slvt <= 32.0} "SLVT [format %.1f $slvt]% of $total cells (at most 32%), LVT [dict get $counts L], RVT [dict get $counts R]"

  # routing layers
  set signal_layers [dict get $platform SIGNAL_LAYERS]
  expect {$signal_layers eq "M1 M2 M3 M4 M5 M6 M7"} "signal layers $signal_layers"
  set top_layer [dict get $settings MAX_ROUTING_LAYER]
  set bottom_layer [dict get $settings MIN_ROUTING_LAYER]
  expect {$top_layer eq [lindex $signal_layers end] && $bottom_layer in $signal_layers} "flow routes signals on $bottom_layer to $top_layer"
  set high_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni $signal_layers} {
          incr high_pins
        }
      }
    }
  }
  expect {$high_pins == 0} "signal pins only on M1 to M7 ($high_pins above)"
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        if {[[$wire getTechLayer] getName] in {M8 M9}} {
          dict set supply_layers [[$wire getTechLayer] getName] 1
        }
      }
    }
  }
  expect {[info exists supply_layers] && [dict size $supply_layers] == 2} "supply straps on M8 and M9"

  # lane register spread and channel density
  # A lane's channel runs from its column's pin edge to the next column or
  # to the central channel, which no macro bounds. The spread is judged on
  # the placed database, as the keep-outs are, and only reported after
  # global placement, so that CI, which stops there, does not hold landings
  # on it. The bound counts the registers and clock gate of g_lane[L].u_lane,
  # the lane's pipeline from its source select onward. The leaf registers
  # belong to the leaf fetch and stand together under the read data pins,
  # and the centroid store's registers of each column serve the banks and
  # the table read-back, so neither is counted.
  set center_lx [expr {$middle - 8.0}]
  set center_ux [expr {$middle + 8.0}]
  set spread_margin 8.0
  foreach lane {0 1 2 3} {
    lassign $lane_box($lane) lx ux
    if {[dict get $lane_side $lane] eq "east"} {
      set channel_lx $ux
      set channel_ux [expr {$ux < $center_lx ? $center_lx : $core_ux}]
      foreach {name entry} $macros {
        set other_lx [lindex $entry 1]
        if {$other_lx >= $ux && $other_lx < $channel_ux} {
          set channel_ux $other_lx
        }
      }
    } else {
      set channel_ux $lx
      set channel_lx [expr {$lx > $center_ux ? $center_ux : $core_lx}]
      foreach {name entry} $macros {
        set other_ux [lindex $entry 3]
        if {$other_ux <= $lx && $other_ux > $channel_lx} {
          set channel_lx $other_ux
        }
      }
    }
    set column_top [lindex [dict get $macros u_centroid_store.g_lane\[$lane\].g_bank\[2\].u_bank.u_macro] 4]
    set xs {}
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "BLOCK"} continue
      set box [$inst getBBox]
      set x [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$x >= $channel_lx && $x < $channel_ux && $y < $column_top} {
        set area [expr {$area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
      }
      if {[$master isSequential] && [string match "g_lane?$lane?.u_lane.*" [plain_name $inst]]} {
        lappend xs $x
      }
    }
    puts [format "note lane %d channel: %.1f%% of its area beside the column in cells" \
      $lane [expr {100 * $area / (($channel_ux - $channel_lx) * ($column_top - $core_ly))}]]
    if {[llength $xs] == 0} {
      fail "lane $lane has no registers"
      continue
    }
    set xs [lsort -real $xs]
    set low [lindex $xs [expr {int(0.1 * ([llength $xs] - 1))}]]
    set high [lindex $xs [expr {int(ceil(0.9 * ([llength $xs] - 1)))}]]
    set spread [format "lane %d registers at x %.1f to %.1f um (10th to 90th percentile of %d), channel %.1f to %.1f um and %.0f um either side" \
      $lane $low $high [llength $xs] $channel_lx $channel_ux $spread_margin]
    if {$legal} {
      expect {$low >= $channel_lx - $spread_margin && $high <= $channel_ux + $spread_margin} $spread
    } else {
      puts "note $spread"
    }
  }
} message]} {
  fail "could not complete the check: $message"
}

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAILED: [llength $failures] problems"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
