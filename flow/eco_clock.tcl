# Clock nets to registers, on extraction, for the ECO stage.
# Sign-off allows 60 ps of clock slew at TT at every register clock pin. In
# the development run of commit 17d6a4e, 19 pins were over: 17 on two leaf
# nets of cfg_clk, one of which the global router had taken 150 um round on
# M3 for loads 32 um apart (260 ps), and two behind a lane's clock gate copy
# (60.03 ps; 71.1 ps at SS). The tree's own cells stay as built; this script
# adds to them. For each net whose worst register, SRAM or SRAM gate clock
# pin is over 68 ps at SS on extraction:
# - a clock gate copy (ICGx5) takes ICGx8DC, whose output transition at the
#   same load is about 40% shorter;
# - any other driver gets a BUFx6f next to the loads over 68 ps, driving
#   them, so that the long wire ends at one buffer's input.
# It runs before repair, whose legalization places the new and resized
# cells, and the ECO then routes the changed nets again.
set clock_limit 68
set gate_up [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set clock_buffer BUFx6f_ASAP7_75t_L
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
# An SRAM's clock gate stands beside the SRAM, away from the other loads of
# the leaf feed net that it takes, so its clock input is checked like a
# register's. Run 19 read 71.6 ps at SS at lane 0 bank 0's gate.
proc sram_gate {inst} {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  foreach load [[$output getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set gates_upsized 0
set nets_split 0
foreach net $clock_nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} continue
  set slow_loads {}
  set worst 0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|INV|CKINV)} $cell]} continue
    if {[regexp {^ICG} $cell] && ![sram_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $clock_limit} {
      lappend slow_loads $pin
    }
  }
  if {[llength $slow_loads] == 0} continue
  set driver_inst [$driver getInst]
  set driver_master [[$driver_inst getMaster] getName]
  if {$driver_master eq "ICGx5_ASAP7_75t_L"} {
    puts [format "eco clock: %s at %.1f ps, %s to %s" [$driver_inst getName] $worst $driver_master [$gate_up getName]]
    set kept [$driver_inst isDoNotTouch]
    $driver_inst setDoNotTouch 0
    $driver_inst swapMaster $gate_up
    $driver_inst setDoNotTouch $kept
    incr gates_upsized
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $slow_loads {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set location [$inst getLocation]
    set x [expr {$x + [lindex $location 0] / double($dbu)}]
    set y [expr {$y + [lindex $location 1] / double($dbu)}]
  }
  set x [expr {$x / [llength $slow_loads]}]
  set y [expr {$y / [llength $slow_loads]}]
  incr nets_split
  puts [format "eco clock: %s at %.1f ps, %d of its loads behind a %s at (%.1f, %.1f)" [$net getName] $worst \
    [llength $slow_loads] $clock_buffer $x $y]
  if {[llength $slow_loads] > 1} {
    insert_buffer -buffer_cell $clock_buffer -load_pins $slow_loads -location [list $x $y] \
      -buffer_name eco_clock_buffer_$nets_split -net_name eco_clock_net_$nets_split
    continue
  }

  # insert_buffer refuses a single load kept from repair, such as an SRAM's
  # gate (RSZ-3017 on run 19's lane 0 bank 0 gate), so that buffer is made
  # here and legalized with the repair.
  set pin [lindex $slow_loads 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] eco_clock_buffer_$nets_split]
  set split_net [odb::dbNet_create $block eco_clock_net_$nets_split]
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $split_net
  $iterm connect $split_net
  $inst setDoNotTouch $kept
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  global_connect
}
foreach net [$block getNets] {
  if {[string match eco_clock_net_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "eco clock: $gates_upsized clock gate copies upsized, $nets_split clock nets split"
