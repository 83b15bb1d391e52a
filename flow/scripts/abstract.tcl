source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_INPUT)

# LIBRARIES OF THE VIEW'S CORNER
# The blocks inside this level are read at the same corner as its own cells.
set corner $::env(VIEW_CORNER)
set names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_[dict get $names $corner].lib
# VIEW_EXTRACTION names the parasitics that the view is timed on:
# "nominal" reads the extraction as written, as the level above places and
# routes with; "signoff" scales its capacitance as sign-off does (1.12 at
# slow, 0.88 at fast) for the views that sign-off and the hand-off read. A
# block's view of that kind, where one lies beside its nominal one, is read
# in its place.
set extraction $::env(VIEW_EXTRACTION)
if {$extraction ni {nominal signoff}} {
  error "VIEW_EXTRACTION must be nominal or signoff, not '$extraction'"
}
foreach lib [setting [dict get {slow ADDITIONAL_SLOW_LIBS typ TYPICAL_LIBS fast ADDITIONAL_FAST_LIBS} $corner]] {
  if {$extraction eq "signoff" && [file exists [file rootname $lib]_signoff.lib]} {
    set lib [file rootname $lib]_signoff.lib
  }
  read_liberty $lib
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the driving cell of the clock port into
# every arc, and the top's own cells drive these pins, so the views are
# written from a copy of the constraints without set_driving_cell.
set handle [open [setting FLOW_SDC]]
set constraints [read $handle]
close $handle
regsub -all -line {^\s*set_driving_cell\M.*$} $constraints {} constraints
set views_sdc [file rootname $::env(STAGE_OUTPUT)]_views.sdc
set handle [open $views_sdc w]
puts -nonewline $handle $constraints
close $handle

foreach {name value} [setting SDC_VARIABLES] {
  set ::$name $value
}
set ::clock_tree_built 1
read_sdc $views_sdc
set spef [file rootname $::env(STAGE_INPUT)].spef
set suffix ""
if {$extraction eq "signoff"} {
  set scales {slow 1.12 fast 0.88}
  if {![dict exists $scales $corner]} {
    error "no sign-off scale of the extraction at corner $corner"
  }
  set handle [open $spef]
  set nominal [read $handle]
  close $handle
  if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT [dict get $scales $corner] PF" scaled]} {
    error "$spef has no capacitance unit of 1 PF"
  }
  set spef [file rootname $::env(STAGE_OUTPUT)]_${corner}_signoff.spef
  set handle [open $spef w]
  puts -nonewline $handle $scaled
  close $handle
  set suffix _signoff
}
read_spef $spef

# INPUT SLEW OF THE SIGN-OFF VIEWS
# A timing model's setup and hold constraints at an input are scalars for
# the input slew that the model was written at, which is ideal without a
# driving cell. On r27's top the tiles' inputs were driven with slews of up
# to 1.7 ns (core_rst_n up to 1.24 ns at slow), and flat timing read the
# reset's recovery into two tiles 0.147 ns short where the top's sign-off,
# on the tile's view, passed it. The sign-off views are therefore written
# with every data input at VIEW_INPUT_SLEW at slow, where setup binds and a
# slower input gives a larger setup constraint, and at an ideal slew at
# fast, where hold binds and a faster input gives the larger hold
# constraint. Both carry VIEW_INPUT_SLEW as the inputs' max_transition, so
# that the level above must drive them within it.
set inputs [all_inputs -no_clocks]
if {$extraction eq "signoff" && $corner eq "slow"} {
  set_input_transition [setting VIEW_INPUT_SLEW] $inputs
}

# Worst setup and hold slack of the paths from each port, with the
# arrival of the launch clock at the register that the port's delay counts
# from (at_mean_arrival), {} where none
proc port_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach {side check} {max setup min hold} {
      set path_ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set found {}
      if {[llength $path_ends]} {
        set path_end [lindex $path_ends 0]
        set slack [sta::time_sta_ui [$path_end slack]]
        if {![regexp {^\S+ \S+ \S+ (\S+) } [[$path_end path] tag] -> clock]} {
          error "no launch clock in the path from [get_full_name $port]"
        }
        set found [list $slack [reference_arrival $clock $side]]
      }
      dict set slacks [get_full_name $port] $check $found
    }
  }
  return $slacks
}

proc reference_arrival {clock side} {
  set names [array names ::clock_arrival::chosen $clock,*]
  if {[llength $names] != 1} {
    error "no single reference register for $clock"
  }
  return [get_property $::clock_arrival::chosen([lindex $names 0]) arrival_${side}_rise]
}

# A pin group's constraint tables with delta added to each value, by the
# check of each timing group: setup and recovery, or hold and removal
proc shift_constraints {text deltas} {
  set groups [split [string map [list "timing() \{" \x01] $text] \x01]
  set result [lindex $groups 0]
  foreach group [lrange $groups 1 end] {
    if {![regexp {timing_type : (setup|recovery|hold|removal)_} $group -> kind]} {
      append result "timing() \{" $group
      continue
    }
    set delta [dict get $deltas [expr {$kind in {setup recovery} ? "setup" : "hold"}]]
    set shifted ""
    set at 0
    while {[regexp -indices -start $at {values\(([^)]*)\)} $group whole inner]} {
      lassign $inner first last
      append shifted [string range $group $at [expr {$first - 1}]]
      set numbers [string range $group $first $last]
      set out ""
      set from 0
      while {[regexp -indices -start $from -- {-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?} $numbers number]} {
        lassign $number number_first number_last
        append out [string range $numbers $from [expr {$number_first - 1}]]
        append out [format %.5g [expr {[string range $numbers $number_first $number_last] + $delta}]]
        set from [expr {$number_last + 1}]
      }
      append out [string range $numbers $from end]
      append shifted $out
      set at [expr {$last + 1}]
    }
    append shifted [string range $group $at end]
    append result "timing() \{" $shifted
  }
  return $result
}

# VIEWS FOR THE TOP
# Each corner's timing model is written in a session of its own, since with
# several corners loaded every model takes the slow clock-to-output. The
# models keep the tile's clock tree paths, which the top's tree balances
# against its own registers.
set name [setting DESIGN_NAME]
write_timing_model -library_name ${name}_$corner$suffix -cell_name $name [file rootname $::env(STAGE_OUTPUT)]_$corner$suffix.lib
if {$extraction eq "signoff"} {
  file delete $spef
  set lib [file rootname $::env(STAGE_OUTPUT)]_$corner$suffix.lib
  set handle [open $lib]
  set view [read $handle]
  close $handle
  foreach port $inputs {
    set pin_name [get_full_name $port]
    set start [string first "pin(\"$pin_name\")" $view]
    set direction "direction : input;"
    set at [string first $direction $view $start]
    set next [string first "pin(" $view [expr {$start + 1}]]
    if {$start < 0 || $at < 0 || ($next >= 0 && $next < $at)} {
      error "the view $lib has no input pin $pin_name"
    }
    set at [expr {$at + [string length $direction]}]
    set view [string replace $view $at $at "\n      max_transition : [setting VIEW_INPUT_SLEW];[string index $view $at]"]
  }

  # DERATES IN THE INPUTS' CONSTRAINTS
  # write_timing_model leaves the constraints' 5% derates out. A delay arc
  # takes the derates of the level above, which derates the model's arcs as
  # its own cells', but a constraint arc takes none: on r32a's top the slow
  # view read the channelizer inputs' setup 0.322 ns better than the routed
  # top (scripts/view_check.py). Each input's setup and recovery
  # constraints therefore rise by what the derates take from the slack of
  # its worst path here, and its hold and removal constraints likewise. The
  # input delays count from a register's clock pin inside the level, whose
  # arrival the derates move too; that part belongs to the level above and
  # is left out.
  set derated [port_slacks $inputs]
  unset_timing_derate
  set nominal [port_slacks $inputs]
  set raised {setup 0.0 hold 0.0}
  foreach port $inputs {
    set pin_name [get_full_name $port]
    set deltas {}
    foreach check {setup hold} {
      set with [dict get $derated $pin_name $check]
      set without [dict get $nominal $pin_name $check]
      if {[llength $with] != [llength $without]} {
        error "the input $pin_name is timed for $check with or without the derates alone"
      }
      if {![llength $with]} {
        dict set deltas $check 0.0
        continue
      }
      lassign $with slack latency
      lassign $without nominal_slack nominal_latency
      set delta [expr {$nominal_slack - $slack}]
      if {$check eq "setup"} {
        set delta [expr {$delta + $nominal_latency - $latency}]
      } else {
        set delta [expr {$delta - ($nominal_latency - $latency)}]
      }
      dict set deltas $check $delta
      dict set raised $check [expr {max([dict get $raised $check], [dict get $deltas $check])}]
    }
    set start [string first "pin(\"$pin_name\")" $view]
    set end [string first "\n    pin(" $view [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $view]
    }
    set pin_text [string range $view $start [expr {$end - 1}]]
    set view [string replace $view $start [expr {$end - 1}] [shift_constraints $pin_text $deltas]]
  }
  puts [format "derates: the inputs' setup constraints raised by up to %.3f ns, hold constraints by up to %.3f ns" \
    [dict get $raised setup] [dict get $raised hold]]
  set handle [open $lib w]
  puts -nonewline $handle $view
  close $handle
  exit
}
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT)

# BLOCKAGE OVER THE WHOLE OUTLINE
# The abstract blocks only the span of the tile's own wiring and leaves the
# core margins open, where the top's router would run wires between the
# tile's cells and its edge. Each routing obstruction is widened to the
# outline.
set handle [open $::env(STAGE_OUTPUT)]
set abstract [read $handle]
close $handle
if {![regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $abstract -> width height]} {
  error "the abstract gives no size"
}
set obstruction_start [string first "\n  OBS" $abstract]
set obstruction_end [string first "\n  END" $abstract $obstruction_start]
if {$obstruction_start < 0 || $obstruction_end < 0} {
  error "the abstract has no obstruction section"
}
set obstructions [string range $abstract $obstruction_start $obstruction_end]
set widened [regsub -all {RECT +[0-9.]+ +[0-9.]+ +[0-9.]+ +[0-9.]+ ;} $obstructions "RECT 0 0 $width $height ;" obstructions]
if {$widened == 0} {
  error "the abstract's obstruction section has no rectangles"
}
set abstract [string replace $abstract $obstruction_start $obstruction_end $obstructions]

# ANTENNA AREAS OF THE PINS
# write_abstract_lef gives the pins no antenna values, so neither the level
# above (its router, its antenna check and sign-off) nor the chip could
# judge a net that crosses the edge. Each pin gets the gate area of the
# inputs on its net inside the level (oxide model 1) and the diffusion area
# of the outputs and diodes on it, summed from the cells' and blocks' LEFs
# and written on the pin's layer as the kit's cells write theirs. The metal
# inside the level is left out, since the level's own antenna check covers
# it up to the pin.
proc lef_antenna_areas {path} {
  set areas {}
  set handle [open $path]
  set macro ""
  set pin ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
      set pin ""
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.eE+-]+)} $line -> kind value]} {
      # A value for each layer names the same device: the largest stands.
      set key [list $macro $pin [string tolower $kind]]
      if {![dict exists $areas $key] || [dict get $areas $key] < $value} {
        dict set areas $key $value
      }
    }
  }
  close $handle
  return $areas
}
set cell_areas [lef_antenna_areas $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef]
if {[dict size $cell_areas] == 0} {
  error "the standard cells' LEF gives no antenna areas"
}
# The blocks inside this level (the top's SRAMs and tiles) count by their
# own LEFs' values.
foreach lef [setting ADDITIONAL_LEFS] {
  set cell_areas [dict merge $cell_areas [lef_antenna_areas $lef]]
}
set written 0
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  set totals {gate 0.0 diff 0.0}
  foreach iterm [$net getITerms] {
    set key [list [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]
    foreach kind {gate diff} {
      if {[dict exists $cell_areas [list {*}$key $kind]]} {
        dict set totals $kind [expr {[dict get $totals $kind] + [dict get $cell_areas [list {*}$key $kind]]}]
      }
    }
  }
  set name [$bterm getName]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
    }
  }
  if {$layer eq ""} {
    error "the pin $name has no shape"
  }
  set lines {}
  if {[dict get $totals diff] > 0} {
    lappend lines [format "    ANTENNADIFFAREA %.4f LAYER %s ;" [dict get $totals diff] $layer]
  }
  if {[dict get $totals gate] > 0} {
    lappend lines "    ANTENNAMODEL OXIDE1 ;" [format "      ANTENNAGATEAREA %.4f LAYER %s ;" [dict get $totals gate] $layer]
  }
  if {![llength $lines]} {
    lappend bare $name
    continue
  }
  set start [string first "\n  PIN $name\n" $abstract]
  set use [string first "\n    USE " $abstract $start]
  set end [string first "\n  END $name\n" $abstract $start]
  if {$start < 0 || $use < 0 || $end < 0 || $use > $end} {
    error "the abstract has no pin $name with a USE statement"
  }
  set at [string first "\n" $abstract [expr {$use + 1}]]
  set abstract [string replace $abstract $at $at "\n[join $lines \n]\n"]
  incr written
}
puts "antenna areas written on $written pins; pins that reach no gate or diffusion: [expr {[llength $bare] ? [join $bare {, }] : {none}}]"
if {$written == 0} {
  error "no pin of the abstract got antenna areas"
}
set handle [open $::env(STAGE_OUTPUT) w]
puts -nonewline $handle $abstract
close $handle
