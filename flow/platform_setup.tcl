#!/usr/bin/env tclsh

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set output_dir [lindex $argv 0]
file mkdir $output_dir

proc read_text {path} {
  set channel [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# kit cells at the slow corner
set cells {}
foreach path [glob [file join $platform_dir lib NLDM asap7sc7p5t_{AO,OA,SIMPLE,INVBUF,SEQ}_{L,R,SL}VT_SS_*]] {
  foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read_text $path]] {
    lappend cells $name
  }
}
set cells [lsort -unique $cells]
if {[llength $cells] < 500} {
  error "only [llength $cells] cells read from $platform_dir"
}

# drive strength by function
set drives {}
foreach cell $cells {
  if {![regexp {^([A-Z0-9]+?)x(p?[0-9]+(?:p[0-9]+)?)(f|DC)?_ASAP7_75t_(L|R|SL)$} $cell -> function drive]} continue
  set strength [expr {double([string map {p .} [regsub {^p} $drive 0p]])}]
  dict set drives $function [regsub {_(L|R|SL)$} $cell {}] $strength
}

# data paths: each function's smallest drive where it has several, the delay
# cells, scan flops and clock gates (placed by the scan and clock-gate
# scripts), and DFFHQx4, which has no scan twin. The platform also bars the
# fractional drives (*xp*, *x1p*), for pin access on its first release;
# those stay in use here.
set data_bars {SDF* ICG* DFFHQx4_ASAP7_75t_* HB*_ASAP7_75t_*}

# NAND5xp2 abutting MAJIxp5 on its left broke M1 spacing at all six router
# markers of run 08, so the five-input NAND, whose only drive it is, is
# barred too
lappend data_bars NAND5xp2_ASAP7_75t_*

# Flops and latches keep every drive. FLOP_DRIVE_BAR=1 bars their smallest
# drive too, so that synthesis maps to DFFHQNx2 and the scan swap makes
# SDFHx2. It is a trial set-up, written to a PLATFORM_SETUP folder of its own.
set full_drive_functions {DFFHQN DFFLQN DFFHQ DFFLQ DHL DLL SDFH SDFL ICG}
if {[info exists ::env(FLOP_DRIVE_BAR)] && $::env(FLOP_DRIVE_BAR) eq "1"} {
  set full_drive_functions {ICG}
}
dict for {function members} $drives {
  if {[string match {TIE*} $function] || [dict size $members] < 2} continue
  if {$function in $full_drive_functions} continue
  set smallest [lindex [lsort -stride 2 -index 1 -real $members] 0]
  lappend data_bars ${smallest}_*
}

# delay cells, kept for hold repair
set hold_cells [lsearch -all -inline -regexp $cells {^HB[0-9]x}]

# clock nets: LVT buffers, inverters and clock gates
set clock_buffers [lsearch -all -inline -regexp $cells {^BUFx[0-9]+f?_ASAP7_75t_L$}]
set clock_inverters [lsearch -all -inline -regexp $cells {^(INV|CKINVDC)x[0-9p]+_ASAP7_75t_L$}]
set clock_gates [lsearch -all -inline -regexp $cells {^ICGx[0-9p]+(DC)?_ASAP7_75t_L$}]

# per-layer R and C from the OpenRCX extraction of this block when it exists,
# else the platform's. M8 and M9 take the extraction rules' resistance,
# without which the drop analysis stops (PSM-0021).
set block_rc [file join [file dirname [info script]] layer_rc.tcl]
if {[file exists $block_rc]} {
  set rc [read_text $block_rc]
} else {
  set rc [read_text [file join $platform_dir setRC.tcl]]
}
set rules [read_text [file join $platform_dir rcx_patterns.rules]]
foreach layer {8 9} {
  if {![regexp "Metal $layer RESOVER 0\\s*\\nDIST\[^\\n\]*\\n\\S+ \\S+ \\S+ (\\S+)" $rules -> resistance]} {
    error "no resistance for M$layer in the extraction rules"
  }
  append rc "set_layer_rc -layer M$layer -resistance $resistance -capacitance 1e-10\n"
}
write_text [file join $output_dir set_rc.tcl] $rc

# signal and supply layers
set tech [read_text [file join $platform_dir lef asap7_tech_1x_201209.lef]]
set routing_layers {}
foreach {match name} [regexp -all -inline {LAYER (\S+)\s*\n\s*TYPE ROUTING} $tech] {
  lappend routing_layers $name
}
set signal_layers [lrange $routing_layers [lsearch $routing_layers M1] [lsearch $routing_layers M7]]
set supply_layers [lrange $routing_layers [lsearch $routing_layers M8] [lsearch $routing_layers M9]]
if {[llength $signal_layers] != 7 || [llength $supply_layers] != 2} {
  error "unexpected routing layers: $routing_layers"
}

write_text [file join $output_dir platform.mk] [join [list \
  "DATA_DONT_USE = [lsort $data_bars]" \
  "HOLD_CELLS = $hold_cells" \
  "CLOCK_BUFFERS = $clock_buffers" \
  "CLOCK_INVERTERS = $clock_inverters" \
  "CLOCK_GATES = $clock_gates" \
  "SIGNAL_LAYERS = $signal_layers" \
  "SUPPLY_LAYERS = $supply_layers" \
  ""] \n]
