source $::env(FLOW_DIR)/scripts/load.tcl
read_database $::env(STAGE_INPUT)

# DIODES AT THE TILES' EDGES
# The tile's abstract gives the gate and diffusion areas behind each pin,
# but not the tile's own wires on the net, which the GDS's antenna deck
# adds to the top's. Every tile input therefore gets a diode beside its
# pin, and every gate that a tile drives a diode beside it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0

# A diode placed for one pin names it in a property antenna_pin, so that
# a cell that the ECO inserts ahead of the pin takes the diode with the
# pin (pin_and_diodes in clock_edit.tcl).
proc add_diode {net x y {prefix tile_diode} {pin ""}} {
  set name "${prefix}_$::count"
  incr ::count
  set inst [odb::dbInst_create $::block $::diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  if {$pin ne ""} {
    odb::dbStringProperty_create $inst antenna_pin $pin
  }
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

# DIODES AT THE SRAMS' INPUTS
# The SRAM's abstract gives each input far less metal of its own than the
# kit's antenna deck finds in its layout, so the router can leave a long
# wire on an input that the deck then fails. Every SRAM input that logic
# drives gets a diode beside its pin, on the street's side. The clock pins
# get one too: on r33 the strict copy of the deck read 221.0 against 220
# at SRAM 1's clock input, whose net, about 200 um from the ECO's balance
# delay, had no diode; the router's check passed it at 199.5 on Metal3,
# since it lets the driver's diffusion raise the limit. A delay that the
# ECO puts ahead of an SRAM pin takes the pin's diode with it.
set tile_diodes $count
foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock] || [[$sram getMaster] getName] eq "msdd_tile"} continue
  set outline [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set driver [lindex [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]
    if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
      set y [expr {[$outline yMin] - 14 * $dbu}]
    } else {
      set y [expr {[$outline yMax] + 12 * $dbu}]
    }
    add_diode $net $x $y sram_diode "[$sram getName]/[[$iterm getMTerm] getName]"
  }
}
puts "added [expr {$count - $tile_diodes}] diodes at the SRAMs' inputs"

global_connect
detailed_placement
check_placement -verbose
check_supplies 1
write_stage
