# clock trunks on M5 to M7
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M5-$::env(MAX_ROUTING_LAYER)

# Repair after global routing aims at this stage's margin of +35 ps, not the
# +120 ps of placement, and works the worst tenth of the failing endpoints
# for TNS. On the first pass (runs/clock_tree_first_pass.rst) repair with the
# placement margin worked all 11,600 failing endpoints and had not finished
# after 17 minutes.
set ::env(SETUP_SLACK_MARGIN) 35
set ::env(TNS_END_PERCENT) 10
