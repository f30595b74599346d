# Clock nets take the same layers as signals. Held to M5 to M7, the tree's
# nets detoured on the first global route of the frozen RTL, and the slow
# corner's WNS at global route was -266 ps against -162 ps with M2 to M7
# (func constraints, no repair). The trunks keep their spacing rule.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Repair after global routing aims at this stage's margin of +35 ps, not the
# +120 ps of placement, and works the worst tenth of the failing endpoints
# for TNS. On the first pass (runs/clock_tree_first_pass.rst) repair with the
# placement margin worked all 11,600 failing endpoints and had not finished
# after 17 minutes.
set ::env(SETUP_SLACK_MARGIN) 35
set ::env(TNS_END_PERCENT) 10

# The clock gates' enable nets reach more copies than the tree stage saw, and
# repair must be able to buffer them at the gates' ENA pins. No other clock
# gate master is allowed, so repair cannot resize the gates themselves.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}
