source [file join [file dirname [info script]] place_checks.tcl]

# Trial only (make place LANE_FENCES=all or datapath). Each lane's registers,
# and the cells whose loads are all in that lane, are held in a region over
# the lane's channel while the global placer runs. Regions are exclusive, so
# cells shared between lanes cannot stand inside any channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence_mode $::env(LANE_FENCES)

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

# columns and channels
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {g_lane\[(\d)\]\.g_bank\[(\d)\]} [plain_name $inst] -> lane bank_index]} {
    set lane_bank($lane,$bank_index) $inst
  }
}
foreach lane {0 1 2 3} {
  set column_lx($lane) [[$lane_bank($lane,0) getBBox] xMin]
  set column_ux($lane) [[$lane_bank($lane,0) getBBox] xMax]
}
set fence_x(0) [list $column_ux(0) $column_lx(1)]
set fence_x(1) [list $column_ux(1) $middle]
set fence_x(2) [list $middle $column_lx(2)]
set fence_x(3) [list $column_ux(2) $column_lx(3)]

# seeds
# A lane's own registers and clock gates, and those of its column in the
# centroid store: the bank enable registers and gates, the address
# registers, and the column register and its gate. In datapath mode the leaf
# register and its clock gate stay free, as does the word select behind them
# (removed below).
array set ::member {}
array set leaf_cells {}
set queue {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  set master [$inst getMaster]
  if {![regexp {^(?:u_centroid_store\.)?g_lane\[(\d)\]\.} $name -> lane]} continue
  if {[$master getType] eq "BLOCK"} continue
  if {![$master isSequential] && ![string match ICG* [$master getName]]} continue
  if {$fence_mode eq "datapath" && [regexp {u_lane\.(leaf_register|u_leaf_gate)} $name]} {
    set leaf_cells($inst) $lane
    continue
  }
  set ::member($inst) $lane
  lappend queue $inst
}

# leaf fetch logic
# Cells that take only the leaf fetch's registers, the word selects among
# them, stay free with the leaf registers under the read data pins, although
# each word select feeds one lane alone.
array set fetch_cells {}
set fetch_queue {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [string match u_leaf_fetch.* [plain_name $inst]]} {
    set fetch_cells($inst) 1
    lappend fetch_queue $inst
  }
}
while {[llength $fetch_queue]} {
  set next {}
  foreach inst $fetch_queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        set cell [$load getInst]
        set master [$cell getMaster]
        if {![$load isInputSignal] || [info exists fetch_cells($cell)] || [$master isSequential] || [$master getType] eq "BLOCK"} continue
        set fed 1
        foreach input [$cell getITerms] {
          if {![$input isInputSignal]} continue
          set driver ""
          if {[$input getNet] ne "NULL"} {
            foreach candidate [[$input getNet] getITerms] {
              if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
              }
            }
          }
          if {$driver eq "" || ![info exists fetch_cells($driver)]} {
            set fed 0
            break
          }
        }
        if {$fed} {
          set fetch_cells($cell) 1
          lappend next $cell
        }
      }
    }
  }
  set fetch_queue $next
}
set fetch_logic 0
foreach inst [array names fetch_cells] {
  if {![[$inst getMaster] isSequential]} {
    incr fetch_logic
  }
}
puts "lane fences: [expr {[array size fetch_cells] - $fetch_logic}] leaf fetch registers and $fetch_logic cells fed only by them left free"

# lane of a cell whose loads all belong to one lane
proc load_lane {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return "-"
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set other [$load getInst]
      if {![info exists ::member($other)]} {
        return "?"
      }
      set lane $::member($other)
      if {$lane eq "-" || ($found ne "" && $found ne $lane)} {
        return "-"
      }
      set found $lane
    }
  }
  return [expr {$found eq "" ? "-" : $found}]
}

# fan-in cones
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      foreach driver [[$iterm getNet] getITerms] {
        if {![$driver isOutputSignal]} continue
        set source [$driver getInst]
        set master [$source getMaster]
        if {[info exists ::member($source)] || [info exists leaf_cells($source)] || [info exists fetch_cells($source)] || [$master isSequential] || [$master getType] eq "BLOCK"} continue
        set lane [load_lane $source]
        if {$lane eq "?"} continue
        set ::member($source) $lane
        if {$lane ne "-"} {
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

# combinational cells reached from the given cells through members
proc member_cone {sources} {
  array set cone {}
  set queue $sources
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [$load getInst]
          if {![$load isInputSignal] || [info exists cone($other)]} continue
          if {![info exists ::member($other)] || $::member($other) eq "-" || [[$other getMaster] isSequential]} continue
          set cone($other) 1
          lappend next $other
        }
      }
    }
    set queue $next
  }
  return [array names cone]
}

# word select
# cells fed by the leaf register but not by the lane's banks
if {$fence_mode eq "datapath"} {
  foreach lane {0 1 2 3} {
    array unset bank_cone
    foreach inst [member_cone [list $lane_bank($lane,0) $lane_bank($lane,1) $lane_bank($lane,2)]] {
      set bank_cone($inst) 1
    }
    set registers {}
    foreach inst [array names leaf_cells] {
      if {$leaf_cells($inst) eq $lane} {
        lappend registers $inst
      }
    }
    foreach inst [member_cone $registers] {
      if {![info exists bank_cone($inst)] && $::member($inst) eq $lane} {
        unset ::member($inst)
      }
    }
  }
}

# first read-back cells
# a load of a lane's bank output that takes nothing from another lane joins
# the lane (LANE_FENCE_READBACK=1)
if {[info exists ::env(LANE_FENCE_READBACK)] && $::env(LANE_FENCE_READBACK) in {1 central}} {
  set joined 0
  foreach lane {0 1 2 3} {
    foreach bank_index {0 1 2} {
      foreach iterm [$lane_bank($lane,$bank_index) getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set cell [$load getInst]
          if {$load eq $iterm || [[$cell getMaster] getType] eq "BLOCK" || [[$cell getMaster] isSequential]} continue
          if {[info exists ::member($cell)] && $::member($cell) ne "-"} continue
          set foreign 0
          foreach input [$cell getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
            foreach driver [[$input getNet] getITerms] {
              if {![$driver isOutputSignal]} continue
              set source [$driver getInst]
              set other ""
              if {[info exists ::member($source)]} {
                set other $::member($source)
              } elseif {[regexp {g_lane\[(\d)\]\.g_bank} [plain_name $source] -> bank_lane]} {
                set other $bank_lane
              }
              if {$other ne "" && $other ne "-" && $other ne $lane} {
                set foreign 1
              }
            }
          }
          if {!$foreign} {
            set ::member($cell) $lane
            incr joined
          }
        }
      }
    }
  }
  puts "lane fences: $joined read-back cells joined their lanes"
}

# read-back registers in the middle
# With LANE_FENCE_READBACK=central or sink, the table read-back registers and
# the cells whose loads are all among them take a box in the middle of the
# central channel, cut out of the regions of lanes 1 and 2. Only central also
# joins the first read-back cells to their lanes.
set central_ly [expr {([$core yMin] + [$core yMax]) / 2 - 20 * $dbu}]
set central_uy [expr {([$core yMin] + [$core yMax]) / 2 + 20 * $dbu}]
set central_lx [expr {$middle - 8 * $dbu}]
set central_ux [expr {$middle + 8 * $dbu}]
set central [expr {[info exists ::env(LANE_FENCE_READBACK)] && $::env(LANE_FENCE_READBACK) in {central sink}}]
if {$central} {
  set queue {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_registers\.(access_rdata|read_high_q)} [plain_name $inst]]} {
      set ::member($inst) 4
      lappend queue $inst
    }
  }
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set master [$source getMaster]
          if {([info exists ::member($source)] && $::member($source) ne "-") || [$master isSequential] || [$master getType] eq "BLOCK"} continue
          set lane [load_lane $source]
          if {$lane ne "4"} continue
          set ::member($source) 4
          lappend next $source
        }
      }
    }
    set queue $next
  }
  set region [odb::dbRegion_create $block lane_fence_readback]
  odb::dbBox_create $region $central_lx $central_ly $central_ux $central_uy
  set group [odb::dbGroup_create $region lane_fence_readback]
  set count 0
  set area 0.0
  foreach inst [array names ::member] {
    if {$::member($inst) ne "4"} continue
    $group addInst $inst
    $region addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "read-back fence: x %.2f to %.2f um, y %.2f to %.2f um, %d cells, %.0f um2" \
    [expr {$central_lx / double($dbu)}] [expr {$central_ux / double($dbu)}] \
    [expr {$central_ly / double($dbu)}] [expr {$central_uy / double($dbu)}] $count $area]
}

# With LANE_FENCE_TOP=columns the regions end at the top of the bank
# columns, so that the strip above them stays free for the leaf fetch under
# the read data pins; a number ends them at that height in um.
set fence_uy [$core yMax]
if {[info exists ::env(LANE_FENCE_TOP)] && $::env(LANE_FENCE_TOP) eq "columns"} {
  set fence_uy 0
  foreach key [array names lane_bank] {
    set fence_uy [expr {max($fence_uy, [[$lane_bank($key) getBBox] yMax])}]
  }
} elseif {[info exists ::env(LANE_FENCE_TOP)] && [string is double -strict $::env(LANE_FENCE_TOP)]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set fence_uy [expr {[$core yMin] + int(($::env(LANE_FENCE_TOP) * $dbu - [$core yMin]) / $row_height) * $row_height}]
} elseif {[info exists ::env(LANE_FENCE_TOP)] && $::env(LANE_FENCE_TOP) ne ""} {
  error "LANE_FENCE_TOP must be columns or a height in um, not $::env(LANE_FENCE_TOP)"
}

# leaf strip
# With LANE_FENCE_LEAF=strip the capture register, the leaf registers, their
# gates and the word selects take a region of their own over the strip above
# the lane regions, under the read data pins (x 41.9 to 205.1 um), so that
# each lane's leaf register stays beside the capture register instead of
# following its lane down the channel.
if {[info exists ::env(LANE_FENCE_LEAF)] && $::env(LANE_FENCE_LEAF) eq "strip"} {
  if {$fence_uy >= [$core yMax]} {
    error "LANE_FENCE_LEAF=strip needs LANE_FENCE_TOP below the core top"
  }
  array set strip_cells {}
  foreach inst [array names fetch_cells] {
    if {[regexp {^u_leaf_fetch\.(g_leaf\[\d\]\.|capture_data_q|capture_error_q|u_capture_gate|word_index_q)} [plain_name $inst]]} {
      set strip_cells($inst) 1
    }
  }
  set grown 1
  while {$grown} {
    set grown 0
    foreach inst [array names fetch_cells] {
      if {[info exists strip_cells($inst)] || [[$inst getMaster] isSequential]} continue
      set fed 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        foreach candidate [[$input getNet] getITerms] {
          if {[$candidate isOutputSignal] && ![info exists strip_cells([$candidate getInst])]} {
            set fed 0
          }
        }
      }
      if {$fed} {
        set strip_cells($inst) 1
        set grown 1
      }
    }
  }
  set strip_lx [expr {max([$core xMin], int(41.9 * $dbu))}]
  set strip_ux [expr {min([$core xMax], int(205.1 * $dbu))}]
  set region [odb::dbRegion_create $block lane_fence_leaf]
  odb::dbBox_create $region $strip_lx $fence_uy $strip_ux [$core yMax]
  set group [odb::dbGroup_create $region lane_fence_leaf]
  set area 0.0
  foreach inst [array names strip_cells] {
    $group addInst $inst
    $region addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "leaf strip fence: x %.2f to %.2f um, y %.2f to %.2f um, %d cells, %.0f um2" \
    [expr {$strip_lx / double($dbu)}] [expr {$strip_ux / double($dbu)}] [expr {$fence_uy / double($dbu)}] \
    [expr {[$core yMax] / double($dbu)}] [array size strip_cells] $area]
}

# regions
foreach lane {0 1 2 3} {
  lassign $fence_x($lane) lx ux
  set region [odb::dbRegion_create $block lane_fence_$lane]
  if {$central && $lane in {1 2}} {
    odb::dbBox_create $region $lx [$core yMin] $ux $central_ly
    odb::dbBox_create $region $lx $central_uy $ux $fence_uy
    if {$lane == 1} {
      odb::dbBox_create $region $lx $central_ly $central_lx $central_uy
    } else {
      odb::dbBox_create $region $central_ux $central_ly $ux $central_uy
    }
  } else {
    odb::dbBox_create $region $lx [$core yMin] $ux $fence_uy
  }
  set group [odb::dbGroup_create $region lane_fence_$lane]
  set count 0
  set area 0.0
  foreach inst [array names ::member] {
    if {$::member($inst) ne $lane} continue
    $group addInst $inst
    $region addInst $inst
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  puts [format "lane fence %d (%s): x %.2f to %.2f um, y to %.2f um, %d cells, %.0f um2" $lane $fence_mode \
    [expr {$lx / double($dbu)}] [expr {$ux / double($dbu)}] [expr {$fence_uy / double($dbu)}] $count $area]
}
