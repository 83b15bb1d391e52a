source $::env(FLOW_DIR)/scripts/load.tcl
read_database $::env(STAGE_INPUT)

# DIODES AT THE TILES' EDGES
# The tile's abstract carries no gate or diffusion areas, so the router's
# antenna check cannot see the gates behind a tile's inputs, nor tell how a
# gate that a tile drives is protected. Every tile input therefore gets a
# diode beside its pin, and every gate that a tile drives a diode beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

proc add_diode {net x y} {
  set name "tile_diode_$::count"
  incr ::count
  set inst [odb::dbInst_create $::block $::diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "msdd_tile"} continue
  set outline [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      # The pins face the spine, so the diode stands just outside the edge.
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] <= [$outline yMin]} {
        set y [expr {[$outline yMin] - 4 * $dbu}]
      } else {
        set y [expr {[$outline yMax] + 2 * $dbu}]
      }
      add_diode $net $x $y
    } else {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[[$load getMTerm] getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "added $count diodes at the tiles' edges"

global_connect
detailed_placement
check_placement -verbose
check_supplies 1
write_stage
