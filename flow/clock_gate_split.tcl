# clock gates split by location
# Each lane, heap or list gate drives 500 to 1,400 flops spread over its
# unit. The tree builder hangs a subtree of several levels below each gate
# and then delays the ungated registers to match. Each gate is copied once
# for every group of about GATE_GROUP_SIZE of its flops, and each copy is
# placed at the centre of its group, so that the subtrees are short.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_size [expr {[info exists ::env(GATE_GROUP_SIZE)] ? $::env(GATE_GROUP_SIZE) : 160}]

proc gate_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# k-means on the sink positions, seeded along the longer side
proc location_groups {sinks count} {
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

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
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
  puts "clock gates: [$gate getName] split into $count for [llength $sinks] sinks"
}
global_connect
detailed_placement
puts "clock gates: $copies copies added"
