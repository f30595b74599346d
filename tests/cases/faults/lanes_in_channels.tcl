read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# every lane register moved to 4 um from its column's pin edge, inside the channel
set moved 0
foreach lane {0 1 2 3} {
  set macro [$block findInst "u_centroid_store.g_lane\\\[$lane\\\].g_bank\\\[0\\\].u_bank.u_macro"]
  if {$macro eq "NULL"} {
    error "lane $lane column not found in $::env(FAULT_DB)"
  }
  set master [$macro getMaster]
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
  set west [expr {$pin_x / $pin_count < [$master getWidth] / 2}]
  if {[$macro getOrient] in {MY R180}} {
    set west [expr {!$west}]
  }
  set column [$macro getBBox]
  set offset [expr {4 * $dbu}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![string match "g_lane?$lane?.u_lane.*" [string map {\\ ""} [$inst getName]]]} continue
    lassign [$inst getLocation] x y
    if {$west} {
      set x [expr {[$column xMin] - $offset - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$column xMax] + $offset}]
    }
    $inst setLocation $x $y
    incr moved
  }
}
puts "good input: $moved lane registers moved beside their columns"
write_db $::env(FAULT_DB)
