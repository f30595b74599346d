read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set marked $::env(PICTURE_CELLS)
set out [open $::env(PICTURE_DUMP) w]
set die [$block getDieArea]
puts $out "D [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getType] eq "BLOCK"} {
    puts $out [format "M %.3f %.3f %.3f %.3f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
    set kind [expr {[$inst getName] in $marked ? "E" : "-"}]
    puts $out [format "C %.3f %.3f %s" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $kind]
  }
}
close $out
