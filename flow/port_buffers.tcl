# Output port buffers at their pins, after global placement.
# The block's timing models give each output the clock to output of its
# driver, with the port's load, and not the wire from that driver to the
# edge pin. In run 10 the buffer of s_query_tready stood 152 um from its pin
# and that of m_axi_arvalid 49 um, and the models gave those outputs 18.5 to
# 19.6 ps and up to 7.6 ps earlier than the layout. Each output buffer more
# than 10 um from its pin is moved next to it, inside the core; detailed
# placement then legalizes it, and the wire from its driver becomes part of
# the block's own timing, which the model's arc covers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 1} continue
  set inst [[lindex $drivers 0] getInst]
  if {![string match output* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set master [$inst getMaster]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set location [$inst getLocation]
  set distance [expr {(abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)) / double($dbu)}]
  if {$distance <= 10} continue
  puts [format "port buffers: %s of %s moved %.1f um to its pin" [$inst getName] [$bterm getName] $distance]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers: $moved output buffers moved to their pins"
