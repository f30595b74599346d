set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops, so they are joined to register leaves afterwards.
# An SRAM behind its own clock gate keeps its pin on the gate, and the gate's
# clock input is held off the tree instead.
set ::sram_clock_pins {}
set ::sram_clock_gates {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "clk" && [$iterm getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver ""
    set loads 0
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      } else {
        incr loads
      }
    }
    if {$driver ne "" && $loads == 1 && [string match ICG* [[$driver getMaster] getName]]} {
      set clock_input [$driver findITerm CLK]
      if {[$clock_input getNet] eq "NULL"} {
        error "clock gate [$driver getName] of [$inst getName] has no clock"
      }
      lappend ::sram_clock_gates [list [$driver getName] [$inst getName] [[$iterm getMTerm] getName] [[$clock_input getNet] getName]]
      $clock_input disconnect
    } else {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
if {[llength $::sram_clock_pins] + [llength $::sram_clock_gates] != $macros} {
  error "[llength $::sram_clock_pins] clock pins and [llength $::sram_clock_gates] clock gates found on $macros SRAMs"
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins and [llength $::sram_clock_gates] SRAM clock gates held off the tree"

# clock gates at a drive that reaches their subtrees
# Synthesis leaves the smallest gate, whose slow branch the tree builder then
# matches with delay buffers on every other branch. An SRAM's own gate
# drives only its 25 fF clock pin and takes ICGx8DC, 38 ps and 44 ps of slew
# at SS, because ICGx5 gives 68 ps of slew there against the 70 ps limit.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set sram_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
set sram_gates {}
foreach entry $::sram_clock_gates {
  dict set sram_gates [lindex $entry 0] 1
}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[dict exists $sram_gates [$inst getName]]} {
    $inst swapMaster $sram_gate_master
  } elseif {[regexp {^ICGx[0-9p]+_ASAP7_75t_L$} [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
  }
}

# root buffers at the clock pins
# The port's driver is weak and would otherwise pull a wire of about 100 um
# to the tree's centre, the slowest stage of the tree. On run 13's layout the
# cfg_clk pin, which had none, reached its first tree buffer at 98 ps of slew
# at SS over 79 um of wire, against the 70 ps clock slew limit. Each buffer
# is placed at the point of the core nearest its pin.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach clock_port {core_clk cfg_clk} {
  set port_net [[$block findBTerm $clock_port] getNet]
  set loads [$port_net getITerms]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] ${clock_port}_root_buffer]
  set root_net [odb::dbNet_create $block ${clock_port}_root]
  $root_net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set pin_box [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
  set width [[$root getMaster] getWidth]
  set x [expr {min(max([$pin_box xCenter] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - $row_height)}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
}
global_connect

# clock gates split by location
source [file join [file dirname [info script]] clock_gate_split.tcl]

# tree builder's fanout
# The builder ends the H-tree once a branch holds at most 15 clusters. On run
# 13's layout its last branches took 8 to 12 cluster buffers over 130 to 180
# um of wire, and their inputs read up to 103 ps of slew at SS after
# extraction. A design fanout limit is the builder's only handle on that stop,
# and 8 gives one level more. flow/clock_tree_repair.tcl lifts it before repair.
set_max_fanout 8 [current_design]
