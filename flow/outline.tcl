# plain flops count at the area of their scan replacements
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}

# taps every 25 um in each row, plus an end cap at each row end and macro side
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / 1e6}]
set row_height 0.27
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set core_area [expr {$cell_area / $utilization}]
foreach pass {1 2} {
  set height [expr {sqrt($core_area / 1.5)}]
  set width [expr {1.5 * $height}]
  set taps [expr {$height / $row_height * ($width / 25.0 + 8)}]
  set core_area [expr {($cell_area + $taps * $tap_area) / $utilization}]
}

# The outline is pinned at run 10's, whose views the chip places: a core of
# 242.784 x 162.000 um, whole rows and x on the site and M5 track grid. The
# area above gives the utilization at which the pinned core stands; a
# synthesis that would fill it more than one point over the target stops
# here.
set width 242.784
set height 162.000
set pinned_utilization [expr {100.0 * $utilization * $core_area / ($width * $height)}]
puts [format "outline: %.2f%% of the pinned core at the target's count" $pinned_utilization]
if {$pinned_utilization > $::env(CORE_UTILIZATION_TARGET) + 1} {
  error [format "outline: the pinned core would stand at %.2f%%, over %s%% and one point" \
    $pinned_utilization $::env(CORE_UTILIZATION_TARGET)]
}
set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
unset -nocomplain ::env(CORE_UTILIZATION)
puts "outline: cells and macros [format %.0f $cell_area] um2, core [format %.2f $width] x [format %.2f $height] um"
