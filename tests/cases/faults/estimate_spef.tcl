# The correlation check's own global-route estimate, written as a SPEF. Read
# back as the extraction, it gives the estimate's wire delay on every net.
set corner slow
source [file join [file dirname [info script]] .. .. .. scripts read_corner.tcl]
read_db $::env(CORRELATION_DB)

set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_SETUP)/set_rc.tcl
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
# The flow's layer ranges, read from its global-route hook: the rest of
# that hook repairs and places, which a check on the final database must not.
set hook [open [file join [file dirname [info script]] .. .. .. flow global_route.tcl]]
foreach line [split [read $hook] "\n"] {
  if {[string match "set_routing_layers *" $line]} {
    eval $line
  }
}
close $hook
global_route
file mkdir [file dirname $::env(ESTIMATE_SPEF)]
estimate_parasitics -global_routing -spef_file $::env(ESTIMATE_SPEF)
puts [exec python3 [file join [file dirname [info script]] complete_spef.py] $::env(ESTIMATE_SPEF)]
