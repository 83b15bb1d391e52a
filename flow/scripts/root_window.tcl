source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clock_edit.tcl
source $::env(FLOW_DIR)/scripts/clock_window.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
read_db $::env(STAGE_INPUT)

# ROOT DELAY ON THE ECO'S OUTPUT
# The ECO stage sets the root delay in its first round, on the route's
# extraction, and its rounds then route again the nets that they change,
# clock nets among them. On r36c's route the first round's extraction put
# the latest sink at 4.711 ns after the balance, so the window swapped all
# three fine delay cells of the root chain for buffers; after the rounds
# the latest sink lay at 4.294 ns and the earliest register at 3.745 ns,
# under the window's 3.9 ns. This stage measures the sinks again on the
# extraction of the ECO's output and moves the root chain by single steps,
# each a swap of one chain cell for the next cell of the same width on the
# ladder below, which moves every sink by the same delay and changes no
# path between two registers.
set ladder {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Libraries as the ECO stage reads them, with the blocks' sign-off views
define_corners slow fast
read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach {corner name} {slow ECO_SLOW_LIBS fast ECO_FAST_LIBS} {
  foreach lib [setting $name] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_constraints
set_routing_resources
if {[setting ROUTE_CORNER_RC]} {
  set_corner_wire_rc
}

set block [ord::get_db_block]
set base [file rootname $::env(STAGE_OUTPUT)]
set tile_view [lsearch -inline [setting ECO_SLOW_LIBS] *msdd_tile_slow*]
if {$tile_view eq ""} {
  error "ECO_SLOW_LIBS names no slow view of the tile"
}
if {[llength [setting ECO_CLOCK_WINDOW]] != 4} {
  error "ECO_CLOCK_WINDOW gives no window"
}
lassign [setting ECO_CLOCK_WINDOW] floor ceiling margin spread

# The extraction runs in a session of its own on a copy of the database,
# as in the ECO stage, since it rewrites the router's patches as wires.
proc extract_window {name} {
  write_db $name.odb
  set ::env(EXTRACT_INPUT) $name.odb
  set ::env(EXTRACT_OUTPUT) $name.spef
  exec openroad -no_init -no_splash -threads 4 -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
  file delete $name.odb
  estimate_parasitics -placement
  read_corner_parasitics $name.spef
}

# The window's rule is the ECO's (advance_clock_root): where the latest
# sink lies within the margin of the window's end, or past it, the chain is
# made shorter until it lies inside; otherwise it is made longer until the
# registers' range (the tiles' by their view) lies within 0.04 ns of the
# window's middle, and a step that takes the latest sink within the margin
# is taken back. A longer step takes a buffer first (about 0.1 ns), and
# after a step taken back a fine delay cell (about 0.08 ns); a shorter step
# takes the longest cell first. Returns the report lines and the swapped
# cells.
proc move_root_chain {tile_view floor ceiling margin ladder} {
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_root_delay_* [$inst getName]] && [[$inst getMaster] getName] in $ladder} {
      lappend chain $inst
    }
  }
  set target [expr {($floor + $ceiling) / 2.0}]
  set lines {}
  set swapped {}
  set direction ""
  set steps 0
  set excluded {}
  while {1} {
    set sinks [clock_window_sinks $tile_view]
    set registers [lmap sink $sinks {expr {[lindex $sink 0] ne "sram" ? [lindex $sink 1] : [continue]}}]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set centre [expr {($low + $high) / 2.0}]
    foreach line [clock_window_summary $sinks] {
      lappend lines "core_clk at slow, $steps steps: $line"
    }
    lappend lines [format "registers from %.3f ns, latest sink %.3f ns: centre %.3f ns against %.3f ns" $low $high $centre $target]
    if {$high > $ceiling - $margin} {
      if {$direction eq "later"} {
        lassign [lindex $swapped end] inst master
        replace_cell [get_cells [$inst getName]] $master
        lappend lines [format "latest sink within %.2f ns of %.2f ns: %s back to %s" $margin $ceiling [$inst getName] $master]
        set swapped [lrange $swapped 0 end-1]
        lappend excluded [lsearch $ladder $master]
        continue
      }
      set direction earlier
      set step -1
    } elseif {$direction ne "earlier" && $centre < $target - 0.04} {
      set direction later
      set step 1
    } else {
      break
    }
    # The cell to swap: for a longer chain the one lowest on the ladder,
    # for a shorter one the highest, each with a step left.
    set choice ""
    set best ""
    foreach inst $chain {
      set rank [lsearch $ladder [[$inst getMaster] getName]]
      set next [expr {$rank + $step}]
      if {$next < 0 || $next >= [llength $ladder] || ($step > 0 && $rank in $excluded)} continue
      if {$best eq "" || ($step > 0 && $rank < $best) || ($step < 0 && $rank > $best)} {
        set choice $inst
        set best $rank
      }
    }
    if {$choice eq ""} {
      lappend lines "no step left in the root chain"
      break
    }
    set master [[$choice getMaster] getName]
    set new_master [lindex $ladder [expr {$best + $step}]]
    replace_cell [get_cells [$choice getName]] $new_master
    lappend swapped [list $choice $master]
    lappend lines "[$choice getName]: $master swapped for $new_master"
    incr steps
  }
  return [list $lines [lsort -unique [lmap item $swapped {lindex $item 0}]]]
}

# SLEW AT THE BLOCKS' INPUTS
# The ECO's electrical repair times a net's wire as a Steiner tree, and
# leaves a net that the router detoured: on r36c, where the global route
# left its overflow to the detailed router, bc_start's net to u_tile3 took
# 1,752 um of wire for 711 um of half-perimeter, by way of x 938 um, and
# reached the tile's pin at 0.78 ns against the tile's 0.5 ns through all
# three rounds. Each input pin of a tile or an SRAM over its slew limit on
# the extraction gets a buffer beside it, which drives the pin and its
# antenna diodes, as the ECO puts one beside an SRAM output that misses
# its capacitance limit. Any other miss is reported and left to sign-off.
proc block_input_slew_misses {file} {
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set pins {}
  set others {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> pin_name]} continue
    if {$pin_name in $pins || $pin_name in $others} continue
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin]} {
      lappend others $pin_name
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[[[ord::get_db] findMaster $master] isBlock] && [get_property $pin direction] eq "input"} {
      lappend pins $pin_name
    } else {
      lappend others $pin_name
    }
  }
  return [list $pins $others]
}

set history {}
extract_window ${base}_start
lassign [block_input_slew_misses [report_file window_slew_start.rpt]] slew_pins slew_others
set buffers {}
foreach pin_name $slew_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  set box [$iterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name window_slew_buffer_[expr {[llength $buffers] + 1}]
  lappend buffers [insert_clock_cell [$iterm getNet] sg13g2_buf_8 $name $x $y [pin_and_diodes $iterm]]
  lappend history "slew miss at $pin_name: $name (sg13g2_buf_8) inserted beside the pin"
  puts [lindex $history end]
}
foreach pin_name $slew_others {
  lappend history "slew miss at $pin_name left to sign-off"
  puts [lindex $history end]
}
if {[llength $buffers]} {
  # Only the new buffers move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
  # The changed nets' parasitics are stale: estimates first, read over by
  # the extraction, as after the ECO's swaps.
  estimate_parasitics -placement
  read_corner_parasitics ${base}_start.spef
}

# ROOT CHAIN
lassign [move_root_chain $tile_view $floor $ceiling $margin $ladder] lines swapped
foreach line $lines {
  lappend history $line
  puts $line
}

# The swapped cells keep their place, but their pins' shapes differ a
# little, so every net on their pins loses its wire and is routed again,
# and so does every net on a new buffer.
if {[llength $swapped] || [llength $buffers]} {
  set touched [dict create]
  foreach inst [concat $swapped $buffers] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  lappend history "root window: [llength $swapped] cells swapped, [llength $buffers] buffers inserted, [dict size $touched] nets routed again"
  puts [lindex $history end]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -allow_congestion
  global_connect
  set drc_report [report_file window_drc.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  if {![design_is_routed]} {
    error "nets are left unrouted after the root window"
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  set antennas [check_antennas -report_file [report_file window_antennas.rpt]]
  lappend history "root window: detailed route with $markers violations, $antennas nets over the antenna ratio"
  puts [lindex $history end]
  extract_window ${base}_end
} else {
  lappend history "root window: no cell swapped and no buffer inserted"
}
lassign [block_input_slew_misses [report_file window_slew_end.rpt]] slew_pins slew_others
lappend history "at the end: [llength $slew_pins] block input pins and [llength $slew_others] other pins over their slew limit"

# The port delays count from the mean arrival that the constraints found
# when they were read, before the swaps, so only the sinks are reported
# here; sign-off times the ports on the final database.
foreach line [clock_window_summary [clock_window_sinks $tile_view]] {
  lappend history "at the end: core_clk at slow: $line"
}
set summary [open [report_file window_summary.rpt] w]
foreach channel [list stdout $summary] {
  puts $channel [join $history \n]
}
close $summary

write_stage
