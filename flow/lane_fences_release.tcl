# fences out after global placement
set block [ord::get_db_block]
foreach group [$block getGroups] {
  if {![string match lane_fence_* [$group getName]]} continue
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  if {![string match lane_fence_* [$region getName]]} continue
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}
if {[llength [$block getRegions]] || [llength [$block getGroups]]} {
  error "lane fences left in the database"
}

# placement again from the fenced result (LANE_FENCE_RELEASE=1)
if {[info exists ::env(LANE_FENCE_RELEASE)] && $::env(LANE_FENCE_RELEASE) eq "1"} {
  global_placement -skip_initial_place -density [place_density_with_lb_addon] -pad_left 0 -pad_right 0 \
    -routability_driven -timing_driven -min_phi_coef 0.95 -max_phi_coef 1.05
  estimate_parasitics -placement
}

source [file join [file dirname [info script]] scan_stitch.tcl]
