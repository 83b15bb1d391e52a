proc input {name} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

set out [input FLAT_OUT]
set facts [open $out/result.tsv w]

proc emit {args} {
  puts $::facts [join $args \t]
}

# Seconds since the start, for the log
set started [clock milliseconds]
proc step {name} {
  emit step $name [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

if {[catch {

# LIBRARIES AND NETLISTS
foreach lib [input FLAT_LIBERTY] {
  read_liberty $lib
}
foreach netlist [input FLAT_NETLISTS] {
  read_verilog $netlist
}
link_design [input FLAT_TOP]

# The tiles must stand as their own netlists, never as the tile's Liberty
# model, or the paths inside them would drop out of the flat run.
set blocks [input FLAT_BLOCKS]
foreach block $blocks {
  set instance [get_cells -quiet $block]
  if {[llength $instance] != 1} {
    error "no instance $block in [input FLAT_TOP]"
  }
  if {![get_property $instance is_hierarchical] || [get_property $instance ref_name] ne [input FLAT_BLOCK_MODULE]} {
    error "$block is a [get_property $instance ref_name] leaf, not the netlist of [input FLAT_BLOCK_MODULE]"
  }
}

# A cell without a timing model links as an empty box and hides its paths.
set boxes {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance cell]
  if {[$cell liberty_cell] eq "NULL" && [$cell name] ni $boxes} {
    lappend boxes [$cell name]
  }
}
if {[llength $boxes]} {
  error "no Liberty model for [join $boxes {, }]"
}
emit cells [llength [sta::network_leaf_instances]]
step linked

# PARASITICS
# The SPEF divider is | and the names keep their slashes as characters. sta
# matches them to the netlist's escaped names only with its own divider left
# at /, unlike the database session of the sign-off run.
proc read_parasitics {} {
  set spef [input FLAT_SPEF]
  if {$spef ne ""} {
    read_spef $spef
  }
  foreach block [input FLAT_BLOCKS] {
    read_spef -path $block [input FLAT_BLOCK_SPEF]
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE [input FLAT_MODE] SIGNOFF_CORNER [input FLAT_CORNER] SIGNOFF_ROLE [input FLAT_ROLE]] {
  set ::$name $value
  set ::env($name) $value
}

# The SDC counts the ports from the mean clock arrival at the top's own
# registers, and the top's sign-off run sees neither the tiles' registers
# nor the SRAMs' clock pins. While the SDC is read, the register query of
# the mean arrival leaves both out here too.
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set pins [sta::all_registers_flat {*}$args]
  if {[uplevel 1 {namespace current}] ne "::clock_arrival"} {
    return $pins
  }
  set own {}
  foreach pin $pins {
    if {[regexp {^([^/]+)/} [get_full_name $pin] -> instance] && $instance in [input FLAT_BLOCKS]} continue
    if {[[[$pin instance] cell] name] eq [input FLAT_SRAM]} continue
    lappend own $pin
  }
  return $own
}
cd [input FLAT_ROOT]
foreach sdc [input FLAT_SDC] {
  source $sdc
}
cd $out
rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The mean clock arrival in the SDC fixes each net's reduced load model, and
# the loads that the SDC sets later reach the nets only through a second read.
read_parasitics
step constrained

# The registers that the SDC took for the mean clock arrival of the ports
if {[array exists ::clock_arrival::chosen]} {
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock_name label
    emit reference $clock_name $label
  }
}

# SELF-TEST EDIT
# A self-test changes the netlist only now, after the parasitics are read,
# and lists every driver that it made or moved.
set edit [input FLAT_EDIT]
if {$edit ne ""} {
  source $edit
}

# ANNOTATION
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]

# Drivers stand one space in, under the count of their kind, and the pins
# that a partial driver misses two spaces in.
set kind ""
array set listed {unannotated {} partial {}}
foreach line [split $text \n] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count(unannotated)]} {
    set kind unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count(partial)]} {
    set kind partial
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend listed($kind) $name
  } elseif {$kind ne "partial" || ![regexp {^  \S+$} $line]} {
    if {[string trim $line] ne ""} {
      error "cannot read the line '$line' of report_parasitic_annotation"
    }
  }
}
foreach kind {unannotated partial} {
  if {![info exists count($kind)] || [llength $listed($kind)] != $count($kind)} {
    error "cannot read report_parasitic_annotation: no count, or a count that differs from the list, of $kind drivers"
  }
  foreach name $listed($kind) {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "cannot find the driver $name of report_parasitic_annotation"
    }
    # A driver with no load has no net to annotate.
    set loads 0
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          incr loads
        }
      }
      $edges finish
    }
    emit $kind $name $loads
  }
}

step annotation

# SLACKS
set_cmd_units -time ns -capacitance fF -resistance kohm
foreach {side check} {max setup min hold} {
  emit wns $check [ns [sta::worst_slack_cmd $side]]
  emit tns $check [ns [sta::total_negative_slack_cmd $side]]
  emit violations $check [sta::endpoint_violation_count $side]
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$check.rpt
}

step slacks

# PATHS ACROSS THE TILE BOUNDARY
if {[llength $blocks] && [input FLAT_PATHS]} {
  set into {}
  set out_of {}
  foreach pin [get_pins [lmap block $blocks {string cat $block /*}]] {
    if {[get_property $pin direction] eq "input"} {
      lappend into $pin
    } else {
      lappend out_of $pin
    }
  }
  foreach {side check} {max setup min hold} {
    foreach {direction pins} [list into $into out_of $out_of] {
      foreach end [sta::find_timing_paths -path_delay $side -through $pins -group_path_count 50 -endpoint_path_count 1 -sort_by_slack] {
        emit crossing $check $direction [ns [$end slack]] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]
      }
    }
    report_checks -path_delay $side -through [concat $into $out_of] -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $out/$check.boundary.rpt
  }
}
step boundary

# CLOCK SINKS
if {[input FLAT_SINKS]} {
  source [file join [file dirname [info script]] insertion_delay.tcl]
}

step sinks
emit end
close $facts

} message]} {
  puts "Error: $message"
  exit 1
}
