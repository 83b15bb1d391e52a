source $::env(FLOW_DIR)/scripts/load.tcl
read_database $::env(STAGE_INPUT)
read_constraints
set_routing_resources

# REGIONS
# The global placer counts every blockage of the core against the free
# area of each region. While it runs, the blockages are lifted and each
# macro in a region joins that region's group, which keeps the group's
# cells off it, and the blockages are put back afterwards.
set block [ord::get_db_block]
set blockages {}
set options {}
if {[llength [$block getGroups]]} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach group [$block getGroups] {
      foreach area [[$group getRegion] getBoundaries] {
        if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
          $group addInst $inst
        }
      }
    }
  }

  # Buffers from the timing-driven repair would belong to no region and
  # find no room outside them, so that repair only weights the nets here.
  lappend options -keep_resize_below_overflow 0
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density [setting PLACE_DENSITY] {*}$options

# The detailed placer keeps a cell out of every region that it does not
# belong to, and the repair, clock and hold buffers of the later stages
# belong to none, so the regions end with global placement.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
foreach blockage $blockages {
  lassign $blockage left lower right upper soft density
  set restored [odb::dbBlockage_create $block $left $lower $right $upper]
  if {$soft} {
    $restored setSoft
  }
  $restored setMaxDensity $density
}

write_stage
