read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]

# lane 0 registers moved east by half the core width, into the other lane block
set shift [expr {[$core dx] / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || ![string match {g_lane?0?.u_lane.*} [string map {\\ ""} [$inst getName]]]} continue
  lassign [$inst getLocation] x y
  set x [expr {min($x + $shift, [$core xMax] - [[$inst getMaster] getWidth])}]
  $inst setLocation $x $y
  incr moved
}
if {$moved == 0} {
  error "no lane 0 register in $::env(FAULT_DB)"
}
puts "fault: $moved lane 0 registers moved [format %.1f [expr {$shift / double([$block getDbUnitsPerMicron])}]] um east"
write_db $::env(FAULT_DB)
