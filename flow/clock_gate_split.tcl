# clock leaves by location
# Every register is driven by a leaf cell placed at the centre of its group:
# each gate is copied once for every group of about GATE_GROUP_SIZE of its
# flops, and the ungated registers get leaf buffers in groups of the same
# size. The leaf nets are left out of the tree builder, which then builds one
# tree to the leaf cells, so that gated and ungated registers are the same
# number of levels from the root and no delay buffers are needed to balance
# them. Groups of 24 leave a few registers over 70 ps of clock slew at the
# slow corner. Groups of 20 clear them, but the extra leaf cells make more
# clusters for the tree builder, and its skew rose by 30 ps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size [expr {[info exists ::env(GATE_GROUP_SIZE)] ? $::env(GATE_GROUP_SIZE) : 24}]

proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# k-means on the sink positions, seeded along the longer side
proc kmeans_groups {sinks count} {
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set wide [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0]}]
  set ordered [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    lappend centres [lindex $ordered [expr {int(($index + 0.5) * [llength $ordered] / $count)}]]
  }
  for {set pass 0} {$pass < 12} {incr pass} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance -1
      for {set centre 0} {$centre < $count} {incr centre} {
        lassign [lindex $centres $centre] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $centre
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres {}
    foreach group $members {
      if {![llength $group]} {
        lappend centres [lindex $points 0]
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach index $group {
        incr sum_x [lindex $points $index 0]
        incr sum_y [lindex $points $index 1]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set groups {}
  foreach group $members centre $centres {
    if {[llength $group]} {
      lappend groups [list $centre [lmap index $group {lindex $sinks $index}]]
    }
  }
  return $groups
}

# cut across the longer side of the box, in proportion to the groups on
# either side
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set lower [expr {$count / 2}]
  set cut [expr {([llength $points] * $lower + $count / 2) / $count}]
  return [concat [split_points [lrange $points 0 [expr {$cut - 1}]] $lower] \
    [split_points [lrange $points $cut end] [expr {$count - $lower}]]]
}

# k-means leaves some groups half as large again as the rest, and their
# leaf cells miss the slew limit: a group over a quarter above the nominal
# size is cut again
proc location_groups {sinks count} {
  set nominal [expr {([llength $sinks] + $count - 1) / $count}]
  set limit [expr {($nominal * 5 + 3) / 4}]
  set groups {}
  foreach group [kmeans_groups $sinks $count] {
    lassign $group centre members
    if {[llength $members] <= $limit} {
      lappend groups $group
      continue
    }
    set points {}
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $x $y $iterm]
    }
    foreach part [split_points $points [expr {([llength $members] + $nominal - 1) / $nominal}]] {
      set sum_x 0
      set sum_y 0
      foreach point $part {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      set size [llength $part]
      lappend groups [list [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]] [lmap point $part {lindex $point 2}]]
    }
  }
  return $groups
}

# the SRAMs' own gates stay whole and off the tree builder, and
# flow/clock_tree_repair.tcl joins them to the register tree
set sram_gates {}
foreach entry $::sram_clock_gates {
  dict set sram_gates [lindex $entry 0] 1
}
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_gates [$inst getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [gate_output $gate]
  set net [$output getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  set count [expr {([llength $sinks] + $group_size - 1) / $group_size}]
  if {$count < 2} continue
  set master [$gate getMaster]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set index 0
  foreach group [location_groups $sinks $count] {
    lassign $group centre members
    lassign $centre x y
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $master "[$gate getName]_copy$index"]
      foreach {pin input_net} $inputs {
        [$copy findITerm $pin] connect $input_net
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [gate_output $copy] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
    $copy setPlacementStatus PLACED
    incr index
  }
  puts "clock gates: [$gate getName] split into $index for [llength $sinks] sinks"
}
puts "clock gates: $copies copies added"

# ungated registers on leaf buffers
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set root_net [$block findNet core_clk_root]
set registers {}
foreach iterm [$root_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$iterm getIoType] eq "INPUT" && [$master isSequential] && ![string match ICG* [$master getName]]} {
    lappend registers $iterm
  }
}
set count [expr {([llength $registers] + $group_size - 1) / $group_size}]
set index 0
foreach group [location_groups $registers $count] {
  lassign $group centre members
  lassign $centre x y
  set buffer [odb::dbInst_create $block $leaf_master core_clk_leaf_buffer_$index]
  set net [odb::dbNet_create $block core_clk_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {$x - [$leaf_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  incr index
}
puts "clock leaves: [llength $registers] ungated registers on $index leaf buffers"
global_connect
detailed_placement

# leaf nets out of the tree builder
set leaves 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match core_clk_leaf_buffer_* [$inst getName]] || ([string match ICG* $name] && ![dict exists $sram_gates [$inst getName]])} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        cts::set_skip_clock_nets [$iterm getNet]
        incr leaves
      }
    }
  }
}
puts "clock leaves: $leaves leaf nets left out of the tree builder"
