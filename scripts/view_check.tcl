proc input {name} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
  return $::env($name)
}

set out [input HANDOFF_OUT]
set facts [open $out/result.tsv w]

proc emit {args} {
  puts $::facts [join $args \t]
}

set started [clock milliseconds]
proc step {name} {
  emit step $name [format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

# PINS OF THE DATABASE
proc database_pins {} {
  read_db [input HANDOFF_DATABASE]
  set block [ord::get_db_block]
  emit units [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  emit die [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    emit pin $name [$bterm getIoType] [$bterm getSigType]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          error "a shape of pin $name has no layer"
        }
        emit box $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Every leaf instance must have a timing model, or its paths drop out.
proc check_models {} {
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
}

proc set_mode_variables {} {
  set values [list SIGNOFF_MODE [input HANDOFF_MODE] SIGNOFF_CORNER [input HANDOFF_CORNER] SIGNOFF_ROLE [input HANDOFF_CORNER_ROLE]]
  foreach {name value} $values {
    set ::$name $value
    set ::env($name) $value
  }
}

# CONSTRAINTS OF THE MODEL
# The SDC counts every port delay from the register nearest the mean clock
# arrival, with that register's late arrival under -max and its early
# arrival under -min, at inputs and outputs alike. The model's arcs count
# from its clock pin, which stands at the chip's root, and carry the
# block's own insertion delay. The wrapper has no register for the SDC to
# pick, so the SDC is read before the clocks are propagated, which gives
# plain -clock delays, and each of them gets the routed top's reference
# arrival at this corner added at an input and subtracted at an output.
# Both sides then see the same arrival and required times at the pins.
namespace eval ::handoff {
  variable references {}
  variable left_out {}
}

proc ::handoff::split_delay {arguments} {
  set flags {}
  set positional {}
  set clock ""
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    switch -- $word {
      -clock {
        incr i
        set clock [lindex $arguments $i]
        lappend flags -clock $clock
      }
      -reference_pin {
        error "a port delay with its own -reference_pin cannot be moved to the model"
      }
      -max - -min - -add_delay - -rise - -fall - -clock_fall - -network_latency_included - -source_latency_included {
        lappend flags $word
      }
      default {
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2} {
    error "cannot read the port delay '$arguments'"
  }
  if {$clock eq ""} {
    error "a port delay without -clock cannot be moved to the model"
  }
  return [list $flags {*}$positional $clock]
}

proc ::handoff::reference {clock side} {
  variable references
  if {![dict exists $references $clock]} {
    error "the routed top gave no reference arrival of $clock"
  }
  return [dict get $references $clock $side]
}

proc ::handoff::port_delay {command sign arguments} {
  lassign [split_delay $arguments] flags value objects clock
  set sides {}
  if {"-max" in $flags} {
    lappend sides max
  }
  if {"-min" in $flags} {
    lappend sides min
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  set flags [lsearch -all -inline -not -regexp $flags {^-(max|min)$}]
  foreach side $sides {
    set shift [reference $clock [expr {$side eq "max" ? "late" : "early"}]]
    set words [concat [list ::handoff::$command] $flags [list -$side [expr {$value + $sign * $shift}] $objects]]
    eval $words
  }
}

proc ::handoff::set_input_delay {args} {
  port_delay original_set_input_delay 1 $args
}

proc ::handoff::set_output_delay {args} {
  port_delay original_set_output_delay -1 $args
}

# A command with its object lists by name, for the log
proc ::handoff::describe {command arguments} {
  set words [list $command]
  foreach argument $arguments {
    if {![llength $argument]} {
      lappend words "{}"
    } elseif {[lsearch -not -regexp $argument {^_[0-9a-f]+_p_[A-Za-z]+$}] < 0} {
      set names [lmap object $argument {get_full_name $object}]
      set more [expr {[llength $names] > 3 ? " and [expr {[llength $names] - 3}] more" : ""}]
      lappend words "{[join [lrange $names 0 2] { }]$more}"
    } else {
      lappend words $argument
    }
  }
  return [join $words " "]
}

# The wrapper has no inner cells, so an exception that names them has
# nothing to time and is left out, and listed.
proc ::handoff::get_cells {args} {
  variable left_out
  lappend left_out "get_cells $args"
  return {}
}

proc ::handoff::exception {command arguments} {
  variable left_out
  foreach key {-from -to -through} {
    set at [lsearch -exact $arguments $key]
    if {$at >= 0 && [llength [lindex $arguments $at+1]] == 0} {
      lappend left_out [describe $command $arguments]
      return
    }
  }
  if {$command eq "set_max_delay" && "-ignore_clock_latency" in $arguments} {
    set arguments [bound_from_pin $arguments]
  }
  # The SDC commands read each caller's command line as a list to name the
  # file and line, which fails on a literal argument expansion.
  set words [linsert $arguments 0 ::handoff::original_$command]
  eval $words
}

# A bound with -ignore_clock_latency from a port excludes the capture
# register's clock latency, which the model's check at that pin includes.
# The bound is therefore moved by the late reference arrival of the clock
# that the model times the pin against, as an input delay is.
proc ::handoff::bound_from_pin {arguments} {
  variable model_cell
  set at [lsearch -exact $arguments -from]
  set value_at [lsearch -regexp $arguments {^[0-9.]+$}]
  if {$at < 0 || $value_at < 0 || [lsearch -exact $arguments -through] >= 0} {
    error "cannot move the bound '$arguments' to the model"
  }
  set clocks {}
  foreach port [lindex $arguments $at+1] {
    lappend clocks {*}[check_clocks $model_cell [get_full_name $port]]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    error "the bound '$arguments' reaches checks of [llength $clocks] clocks in the model"
  }
  set value [lindex $arguments $value_at]
  return [lreplace $arguments $value_at $value_at [expr {$value - [reference [lindex $clocks 0] late]}]]
}

foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  proc ::handoff::$command {args} "exception $command \$args"
}

proc ::handoff::swap {commands} {
  foreach command $commands {
    if {[info commands ::handoff::original_$command] eq ""} {
      rename ::$command ::handoff::original_$command
      interp alias {} ::$command {} ::handoff::$command
    } else {
      interp alias {} ::$command {}
      rename ::handoff::original_$command ::$command
    }
  }
}

# DRIVING CELLS AND INPUT SLEW
# The abstract stage writes the views without the SDC's driving cells, and
# at slow with every data input at VIEW_INPUT_SLEW, for which its setup and
# hold checks are scalars. Both sides are timed under those conditions, so
# that a difference is the model's own. With the SDC's drivers the tile's
# slow view read its input setup about 0.3 ns worse than its layout, from
# that slew alone.
proc ::handoff::set_driving_cell {args} {
  variable left_out
  lappend left_out [describe set_driving_cell $args]
}

proc source_constraints {commands} {
  ::handoff::swap $commands
  set here [pwd]
  cd [input HANDOFF_ROOT]
  set failed [catch {
    foreach sdc [input HANDOFF_SDC] {
      source $sdc
    }
  } message options]
  cd $here
  ::handoff::swap $commands
  if {$failed} {
    return -options $options $message
  }
  foreach line $::handoff::left_out {
    emit left_out $line
  }

  set slew [input HANDOFF_INPUT_SLEW]
  if {$slew ne ""} {
    set_input_transition $slew [all_inputs -no_clocks]
  }
  # Under an ideal clock OpenSTA takes a model's clock tree delay out of its
  # clock to output arcs, so the wrapper's clocks are propagated too.
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
}

# Early and late arrival of a clock's rising edge at a pin, from the tags of
# its clock paths
proc rise_arrivals {pin clock_name} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set vertex [lindex [$pin vertices] 0]
  set rise_time [[sta::find_clock $clock_name] time rise]
  set found {}
  foreach side {min max} {
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
      if {$name ne $clock_name || $mark ne "^"} continue
      if {$kind ne "prop"} {
        error "$clock_name is ideal at [get_full_name $pin]"
      }
      lappend times [expr {[$path arrival] - $rise_time}]
    }
    $paths finish
    if {![llength $times]} {
      error "no $side arrival of $clock_name at [get_full_name $pin]"
    }
    lappend found [tcl::mathfunc::$side {*}$times]
  }
  return $found
}

# SLACKS AT THE PORTS
# The worst slack of the paths from an input or to an output, of any kind
# of check, by a path search for each port. The slack that a port's vertex
# holds is no use here: a port that reaches no check reads the negative of
# its arrival there.
proc port_slack {port side} {
  set key [expr {[sta::port_direction $port] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [ns $worst]}]
}

proc port_slacks {} {
  foreach port [get_ports *] {
    emit port [get_full_name $port] [sta::port_direction $port]
  }
  foreach {group patterns} [input HANDOFF_GROUPS] {
    foreach port [get_ports $patterns] {
      emit slack [get_full_name $port] [port_slack $port max] [port_slack $port min]
    }
  }
}

# WORST PATH OF EACH GROUP
# A search over all ports of a group, as a second reading of the ports'
# slacks, with a report of the path beside the results

# A search's path ends last only until the next search, so the worst is
# read and reported at once.
proc worst_path {key ports side file} {
  set worst ""
  foreach end [find_timing_paths $key $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  sta::redirect_file_begin $file
  sta::report_path_end $worst
  sta::redirect_file_end
  return [list [$worst slack] [get_full_name [get_property $worst startpoint]] [get_full_name [$worst pin]]]
}

proc group_paths {} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 4
  foreach {group patterns} [input HANDOFF_GROUPS] {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
      if {[sta::port_direction $port] eq "input"} {
        lappend inputs $port
      } else {
        lappend outputs $port
      }
    }
    foreach {side check} {max setup min hold} {
      set report $::out/$group.$check.rpt
      set worst {}
      foreach {key ports} [list -from $inputs -to $outputs] {
        if {![llength $ports]} continue
        set found [worst_path $key $ports $side $report$key]
        if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 0])} {
          set worst $found
          file copy -force $report$key $report
        }
        file delete $report$key
      }
      if {![llength $worst]} {
        emit group $group $check none - -
        continue
      }
      lassign $worst slack start end
      emit group $group $check [ns $slack] $start $end
    }
  }
}

# PARASITIC ANNOTATION
# Drivers stand one space in, under the count of their kind, and the pins
# that a partial driver misses two spaces in.
proc annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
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
}

# ROUTED TOP
proc layout_session {} {
  read_db [input HANDOFF_DATABASE]
  foreach lib [input HANDOFF_LIBERTY] {
    read_liberty $lib
  }
  check_models
  step linked

  read_spef [input HANDOFF_SPEF]
  set ::clock_tree_built 1
  set_mode_variables
  source_constraints set_driving_cell

  # The mean clock arrival in the SDC fixes each net's reduced load model,
  # and the loads that the SDC sets later reach the nets only through a
  # second read.
  read_spef [input HANDOFF_SPEF]
  step constrained

  # The registers that the SDC took for the mean clock arrival, with the
  # early and late arrival that the port delays count from
  if {![array exists ::clock_arrival::chosen]} {
    error "the SDC chose no register for the mean clock arrival"
  }
  foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock_name label
    lassign [rise_arrivals $::clock_arrival::chosen($key) $clock_name] early late
    emit reference $clock_name $label [ns $early] [ns $late]
  }

  annotation
  step annotation
}

# MODEL IN A WRAPPER
# One instance of the model, each pin tied to a wrapper port of its name
proc wrapper {cell_name} {
  set cells [get_lib_cells */$cell_name]
  if {[llength $cells] != 1} {
    error "[llength $cells] Liberty cells are named $cell_name"
  }
  set cell [lindex $cells 0]
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [$port name]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} {
      error "the model's pin $name is $direction"
    }
    set range ""
    if {[$port is_bus]} {
      set indices {}
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        if {![regexp {\[(\d+)\]$} [$member name] -> index]} {
          error "cannot read the bus bit [$member name]"
        }
        lappend indices $index
        emit model_pin [$member name] $direction
      }
      $members finish
      set range "\[[lindex $indices 0]:[lindex $indices end]\] "
    } else {
      emit model_pin $name $direction
    }
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish
  set names [lmap connection $connections {regsub {^\.(\S+)\(.*$} $connection {\1}}]
  set file $::out/wrapper.v
  set handle [open $file w]
  puts $handle "module ${cell_name}_wrapper ([join $names {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  $cell_name u_block ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $file
  link_design ${cell_name}_wrapper
  return $cell
}

# The clocks whose pins on the model time a pin's checks
proc check_clocks {cell pin_name} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      dict set sources [get_full_name $source] [get_name $clock]
    }
  }
  set clocks {}
  foreach arcs [$cell timing_arc_sets] {
    if {[[$arcs to] name] ne $pin_name || [$arcs role] ni {setup hold}} continue
    set clock_pin [[$arcs from] name]
    if {![dict exists $sources $clock_pin]} {
      error "the model times $pin_name against its pin $clock_pin, which no clock enters"
    }
    lappend clocks [dict get $sources $clock_pin]
  }
  return [lsort -unique $clocks]
}

proc model_session {} {
  foreach lib [input HANDOFF_LIBERTY] {
    read_liberty $lib
  }
  set ::handoff::model_cell [wrapper [input HANDOFF_CELL]]
  step linked

  foreach {clock early late} [input HANDOFF_REFERENCES] {
    dict set ::handoff::references $clock [dict create early $early late $late]
  }
  set ::clock_tree_built 0
  set_mode_variables
  source_constraints {set_driving_cell set_input_delay set_output_delay get_cells
    set_max_delay set_min_delay set_false_path set_multicycle_path}
  step constrained
}

if {[catch {
  switch [input HANDOFF_SESSION] {
    pins {
      database_pins
    }
    layout {
      layout_session
    }
    model {
      model_session
    }
    default {
      error "unknown session [input HANDOFF_SESSION]"
    }
  }
  if {[input HANDOFF_SESSION] ne "pins"} {
    set_cmd_units -time ns -capacitance pF
    port_slacks
    group_paths
    step slacks
  }
  emit end
  close $facts
} message]} {
  puts "Error: $message"
  puts $::errorInfo
  exit 1
}
