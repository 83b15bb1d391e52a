source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
source $::env(FLOW_DIR)/scripts/clock_edit.tcl
source $::env(FLOW_DIR)/scripts/clock_window.tcl
source $::env(FLOW_DIR)/scripts/wire_rc.tcl
read_db $::env(STAGE_INPUT)

# Slow and fast libraries as the route stage reads them, but with the
# blocks' views that sign-off reads (ECO_SLOW_LIBS, ECO_FAST_LIBS).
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
# The repairs estimate the wires of the nets that they change as the route
# stage does (wire_rc.tcl). With the platform's nominal figures, which
# read_constraints sets, r29's fourth loop stage read 1.874 ns on
# placement estimates, 1.562 ns with the corner figures and 1.005 ns on
# the extraction: the rounds' repairs counted on wires faster than the
# router gave them. ECO_WIRE_CAP_SCALE scales the capacitance of those
# estimates further, for the nets that the ECO's repairs route again.
if {[setting ROUTE_CORNER_RC]} {
  set_corner_wire_rc [setting ECO_WIRE_CAP_SCALE]
} elseif {[setting ECO_WIRE_CAP_SCALE] != 1.0} {
  error "ECO_WIRE_CAP_SCALE scales the corner estimates, which ROUTE_CORNER_RC leaves out"
}

set block [ord::get_db_block]
set macro_buffers 0

# The global route of a round counts the routed wires of every other net
# against its capacity, so the overflow that it reports is left to the
# detailed router, which reports what it cannot clear.
set congestion -allow_congestion
set base [file rootname $::env(STAGE_OUTPUT)]

# Extracted parasitics of each corner, as finish.tcl writes them. The
# extraction runs in a session of its own on a copy of the database, since
# it rewrites the router's patches as wires that the detailed router then
# refuses (DRT-1010).
proc extract_corners {name} {
  write_db $name.odb
  set ::env(EXTRACT_INPUT) $name.odb
  set ::env(EXTRACT_OUTPUT) $name.spef
  exec openroad -no_init -no_splash -threads 4 -exit $::env(FLOW_DIR)/scripts/extract.tcl >@ stdout 2>@ stderr
  file delete $name.odb
  # The repairs estimate the wires of each net that they change, and with
  # no estimate set they take none: on r25's routed lane, sizing then saw
  # 0.25 ns more slack at the fourth loop stage than the same cells had on
  # the extracted wires. Placement estimates first, read over by the
  # extraction, give changed nets a wire.
  estimate_parasitics -placement
  read_corner_parasitics $name.spef
}

# What the round compares of each cell: its master, location and
# orientation, and the net on each of its pins
proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] [$net getName]
    }
  }
  return [list [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] $pins]
}

# A buffer that still drives more than its capacitance limit after
# repair_design takes the next drive strength. On r27b's third round the
# input buffer of ahb_hwdata[1], a buf_1 with 0.9 mm of wire to its one
# load, drove 305 fF against 300 fF at slow, and repair_design found the
# miss but neither sized nor buffered it. An SRAM's output gets a buffer
# beside its pin instead. A miss on any other cell stops the stage.
proc resize_capacitance_misses {file} {
  report_check_types -max_capacitance -violators > $file
  set handle [open $file]
  set lines [split [read $handle] \n]
  close $handle
  set strengths {1 2 4 8 16}
  set done {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)\s*$} $line -> pin_name]} continue
    if {$pin_name in $done} continue
    lappend done $pin_name
    set cell [get_cells -of_objects [get_pins $pin_name]]
    set master [get_property $cell ref_name]
    # An SRAM's output over its limit gets a buffer beside its pin, which
    # takes every load of the net: r29a's third round left SRAM 5's
    # A_DOUT[20] over its limit, where the route had detoured the net.
    if {[[[ord::get_db] findMaster $master] isBlock]} {
      set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
      set net [$iterm getNet]
      set box [$iterm getBBox]
      set dbu [$::block getDbUnitsPerMicron]
      set name eco_macro_buffer_[incr ::macro_buffers]
      set inst [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_buf_8] $name]
      $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $inst setPlacementStatus PLACED
      set out [odb::dbNet_create $::block ${name}_net]
      foreach load [$net getITerms] {
        if {$load ne $iterm} {
          $load disconnect
          $load connect $out
        }
      }
      [$inst findITerm A] connect $net
      [$inst findITerm X] connect $out
      global_connect
      puts "capacitance miss at $pin_name ($master): $name (sg13g2_buf_8) inserted beside the pin"
      continue
    }
    if {![regexp {^sg13g2_buf_([0-9]+)$} $master -> strength]
        || [set at [lsearch $strengths $strength]] < 0 || $at == [llength $strengths] - 1} {
      error "capacitance miss at $pin_name ($master) that no larger buffer can take"
    }
    set larger sg13g2_buf_[lindex $strengths [expr {$at + 1}]]
    replace_cell $cell $larger
    puts "capacitance miss at $pin_name: $master replaced by $larger"
  }
  return [llength $done]
}

# CLOCK SLEW AT THE REGISTERS
# The register clock pins over ECO_CLOCK_SINK_SLEW at the typical corner,
# from a session of their own on the extraction of name (clock_slew.tcl),
# as {pin slew net} lists.
proc clock_slew_misses {name} {
  write_db $name.odb
  set ::env(SLEW_INPUT) $name.odb
  set ::env(SLEW_SPEF) $name.spef
  set ::env(SLEW_LIMIT) [setting ECO_CLOCK_SINK_SLEW]
  set ::env(SLEW_OUTPUT) $name.clock_slew
  exec openroad -no_init -no_splash -threads 4 -exit $::env(FLOW_DIR)/scripts/clock_slew.tcl >@ stdout 2>@ stderr
  file delete $name.odb
  set handle [open $name.clock_slew]
  set rows [lmap line [split [string trim [read $handle]] \n] {expr {$line eq "" ? [continue] : $line}}]
  close $handle
  return $rows
}

# A leaf net whose registers' clock pins miss the slew gives those
# registers a buffer of their own at their centre, which the leaf's driver
# then drives in their place. r29's sign-off read 162 ps at typical on three
# registers of the AHB counters' snapshot, whose leaf net of six pins the
# router had laid over 866 um for 337 um of HPWL. Returns the buffers.
proc split_clock_sinks {misses} {
  set by_net [dict create]
  foreach row $misses {
    lassign $row pin slew net_name
    set at [string last / $pin]
    set inst [$::block findInst [string range $pin 0 [expr {$at - 1}]]]
    if {$inst eq "NULL"} {
      error "clock slew: no cell for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$at + 1}] end]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $net_name} {
      error "clock slew: $pin is not on $net_name"
    }
    dict lappend by_net $net_name $iterm
  }
  set dbu [$::block getDbUnitsPerMicron]
  set buffers {}
  dict for {net_name loads} $by_net {
    set net [$::block findNet $net_name]
    if {[net_driver $net] eq "NULL"} {
      error "clock slew: $net_name has no driver"
    }
    set x 0.0
    set y 0.0
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    set n [llength $loads]
    set name clock_eco_sink_[incr ::clock_sink_buffers]
    lappend buffers [insert_clock_cell $net sg13g2_buf_8 $name [expr {$x / $n}] [expr {$y / $n}] $loads]
    puts "clock slew: $name (sg13g2_buf_8) takes $n of the loads of $net_name"
  }
  return $buffers
}
set clock_sink_buffers 0

# HOLD ON THE EXTRACTION
# repair_timing estimates the wires again before it repairs, so its hold
# repair reads placement estimates where the extraction lies. Their
# capacitance, raised for setup (ECO_WIRE_CAP_SCALE), delays the data more
# than the routed wires do: on r32a's last round an SRAM address input read
# 0.003 ns of hold on the extraction, the repair timed it at 0.037 ns
# before inserting anything, left it, and reported the round repaired to
# 0.030 ns. After the last round, each endpoint under the target at fast
# alone on the extraction, in any of sign-off's modes (ECO_HOLD_SDC,
# hold_check.tcl), gets a delay cell in front of its pin, a size larger
# while the delay that it adds stays under the miss. An endpoint with less
# than ECO_HOLD_SETUP_ROOM of setup slack, or a port, is left and listed.
proc fast_hold_misses {name target} {
  write_db $name.odb
  set ::env(HOLD_INPUT) $name.odb
  set ::env(HOLD_SPEF) ${name}_fast.spef
  set ::env(HOLD_TARGET) $target
  set ::env(HOLD_OUTPUT) $name.hold
  set worst [dict create]
  foreach sdc [setting ECO_HOLD_SDC] {
    set ::env(HOLD_SDC) $sdc
    exec openroad -no_init -no_splash -threads 4 -exit $::env(FLOW_DIR)/scripts/hold_check.tcl >@ stdout 2>@ stderr
    set handle [open $name.hold]
    foreach line [split [string trim [read $handle]] \n] {
      if {$line eq ""} continue
      lassign $line cell_name pin_name slack
      set key [list $cell_name $pin_name]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    close $handle
  }
  file delete $name.odb
  set rows {}
  dict for {key slack} $worst {
    lappend rows [list {*}$key $slack]
  }
  return [lsort -real -index 2 $rows]
}

proc hold_patches {misses target spef} {
  set dbu [$::block getDbUnitsPerMicron]
  set delays {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
  set patched {}
  foreach row $misses {
    lassign $row cell_name pin_name slack
    if {$cell_name eq "port"} {
      puts [format "hold: port %s at %.3f ns left" $pin_name $slack]
      continue
    }
    set inst [$::block findInst $cell_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    set pin [sta::find_pin $cell_name/$pin_name]
    if {$iterm eq "NULL" || $pin eq "NULL" || $pin eq ""} {
      error "hold: no pin $cell_name/$pin_name"
    }
    set setup [get_property $pin slack_max]
    if {$setup < [setting ECO_HOLD_SETUP_ROOM]} {
      puts [format "hold: %s/%s at %.3f ns left, with %.3f ns of setup slack" $cell_name $pin_name $slack $setup]
      continue
    }
    # The pin's antenna diodes go with it.
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set loads [pin_and_diodes $iterm]
    set before [get_property $pin slack_min]
    set delay_name eco_hold_[incr ::hold_delays]
    set delay [insert_clock_cell $net [lindex $delays 0] $delay_name [expr {$x / $dbu}] [expr {$y / $dbu}] $loads]
    lappend patched [list $pin "$cell_name/$pin_name" $slack $before $delay]
  }
  if {[llength $patched]} {
    estimate_parasitics -placement
    read_corner_parasitics $spef
  }
  foreach row $patched {
    lassign $row pin name slack before delay
    foreach master [lrange $delays 1 end] {
      if {$slack + [get_property $pin slack_min] - $before >= $target} break
      replace_cell [get_cells [$delay getName]] $master
    }
    puts [format "hold: %s at %.3f ns gets %s (%s), which adds %.3f ns on estimates" $name $slack [$delay getName] \
      [[$delay getMaster] getName] [expr {[get_property $pin slack_min] - $before}]]
  }
  return [lmap row $patched {lindex $row 4}]
}
set hold_delays 0

# Slew, capacitance and fanout misses at either corner
proc electrical_misses {file} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set handle [open $file]
  set misses [regexp -all -line {\(VIOLATED\)\s*$} [read $handle]]
  close $handle
  return $misses
}

# SETUP REPAIR OF A ROUND
# The first ECO_BUFFER_ROUNDS rounds repair setup by sizing, pin swaps,
# buffer removal and buffering; the later rounds do not buffer. Each of
# r30p's three rounds, which all buffered, lifted the lane's fourth loop
# stage to its target on its estimates and left it lower on the extraction
# (from 1.188 ns to 0.989, -0.092 and -1.498 ns): the stage's worst path
# ended through series of up to nine single-load rebuffers
# (sg13g2_buf_1, about 0.1 ns each) on nets of 7 to 100 um of HPWL.
# The setup margin covers what the routing of the repaired nets adds to
# their estimates (ECO_SETUP_MARGIN).
proc repair_round_setup {round} {
  set options {}
  if {$round > [setting ECO_BUFFER_ROUNDS]} {
    lappend options -skip_buffering
  }
  repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN] -skip_gate_cloning -skip_last_gasp {*}$options
}

# LOOP BALANCE TARGETS
# ECO_LOOP_STAGES names the register patterns of a loop's stages, and
# ECO_LOOP_SPREAD the spread of their worst setup slacks at slow that the
# round's setup repair aims at (the loop balance allows 1.0 ns). The flow's
# constraints capture stages 3 and 4 early for the repairs before routing;
# here every stage is first timed without uncertainty on its clock pins,
# which moves all stages alike and leaves their spread as sign-off's. A
# stage whose worst slack lies more than the spread below the best one's
# then gets the difference as setup uncertainty, so that it alone fails
# until repair lifts it.
proc loop_stage_slacks {stages} {
  set slacks {}
  foreach pattern $stages {
    set pins [get_pins $pattern/D]
    if {![llength $pins]} {
      error "ECO_LOOP_STAGES: no data pins match $pattern/D"
    }
    set worst 1e30
    foreach pin $pins {
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    lappend slacks $worst
  }
  return $slacks
}

proc set_loop_targets {} {
  set stages [setting ECO_LOOP_STAGES]
  if {![llength $stages]} {
    return {}
  }
  foreach pattern $stages {
    set_clock_uncertainty -setup 0 [get_pins $pattern/CLK]
  }
  set slacks [loop_stage_slacks $stages]
  set target [expr {[tcl::mathfunc::max {*}$slacks] - [setting ECO_LOOP_SPREAD]}]
  set lines {}
  foreach pattern $stages slack $slacks {
    if {$slack < $target} {
      set_clock_uncertainty -setup $target [get_pins $pattern/CLK]
      lappend lines [format "loop stage %s: worst slack %.3f ns without uncertainty, repaired to %.3f ns" $pattern $slack $target]
    } else {
      lappend lines [format "loop stage %s: worst slack %.3f ns without uncertainty" $pattern $slack]
    }
  }
  return $lines
}

# Legalization of the cells that are new or resized since before, and of
# those in swapped; the others are locked while it runs.
proc legalize_changes {before swapped} {
  set locked {}
  if {[setting ECO_LOCK_PLACEMENT]} {
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED" || $inst in $swapped} continue
      if {[lindex [dict get $before $name] 0 0] ne [[$inst getMaster] getName]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# LEGALIZATION AND ROUTING OF A ROUND'S CHANGES
# before is each cell's state ahead of the changes (cell_state), swapped
# lists cells whose nets are routed again whatever their state, and tag
# names the round's reports; a repair on the legalized cells is that of
# round (repair_round_setup). Returns the lines for the summary.
proc reroute_changes {before swapped label tag {repair_passes 0} {round 1}} {
  set lines {}
  # Only new and resized cells, and the cells that the clock window swapped
  # or added, move in legalization, so that the wires of their neighbours
  # stay. On r22 the first round's legalization moved cells
  # by up to 46 um, and the 200 nets that it touched took 80 minutes to
  # route again.
  # Legalization can move a repair's cells far from where the repair put
  # them: in r29's third round it moved 36 cells by 50 um on average and
  # one by 178 um, in the reprocessor's lane, where the street's rows are
  # 80 to 100% full in squares of 25 um. The moved cells' nets are estimated
  # again, and while setup misses, the repair runs once more on the
  # legalized cells, up to repair_passes times. A move alone leaves a net's
  # extracted parasitics in place (its slack stayed as it was on r29's
  # database with a gate moved 100 um), and a pin connected again marks
  # them stale, so each moved cell's pins are connected again.
  set placed [dict create]
  foreach inst [$::block getInsts] {
    dict set placed [$inst getName] [$inst getLocation]
  }
  legalize_changes $before $swapped
  for {set pass 1} {$pass <= $repair_passes} {incr pass} {
    set moved 0
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {![dict exists $placed $name] || [dict get $placed $name] eq [$inst getLocation]} continue
      incr moved
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
    lappend lines [format "%s: setup WNS %.3f ns after legalization %d, which moved %d cells" $label $wns $pass $moved]
    puts [lindex $lines end]
    if {$wns >= 0} break
    repair_round_setup $round
    foreach inst [$::block getInsts] {
      dict set placed [$inst getName] [$inst getLocation]
    }
    legalize_changes $before $swapped
  }
  check_placement -verbose

  # Every net on a pin of a cell that was added, removed, resized or moved
  # loses its wire, as it was before the repairs and as it is after them;
  # of a cell that kept its master and place, only the nets of the pins
  # whose net changed (a pin swap, a load moved behind a new buffer or
  # delay cell). On r34b every net of a cell with one pin patched was
  # routed again, 730 nets for 35 delay cells, the SRAMs' clock nets among
  # them, and six endpoints that had been over the hold target came out
  # under it, the worst at 0.028 ns.
  set touched [dict create]
  foreach inst $swapped {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set now [dict create]
  foreach inst [$::block getInsts] {
    dict set now [$inst getName] [cell_state $inst]
  }
  foreach states [list $before $now] others [list $now $before] {
    dict for {name state} $states {
      set kept {}
      if {[dict exists $others $name]} {
        set other [dict get $others $name]
        if {$other eq $state} continue
        if {[lindex $other 0] eq [lindex $state 0]} {
          set kept [lindex $other 1]
        }
      }
      foreach {pin net_name} [lindex $state 1] {
        if {[dict exists $kept $pin] && [dict get $kept $pin] eq $net_name} continue
        set net [$::block findNet $net_name]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched $net_name $net
        }
      }
    }
  }
  lappend lines "$label: [dict size $touched] nets routed again"
  puts [lindex $lines end]
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # A full global route gives guides to the nets without a wire and counts
  # the wires of the others against the capacity.
  global_route {*}$::congestion
  global_connect

  set drc_report [report_file eco_drc_$tag.rpt]
  detailed_route -output_drc $drc_report -verbose 1
  if {[check_antennas]} {
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10 {*}$::congestion
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  }
  if {![design_is_routed]} {
    error "nets are left unrouted after $label"
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  set antennas [check_antennas -report_file [report_file eco_antennas_$tag.rpt]]
  lappend lines "$label: detailed route with $markers violations, $antennas nets over the antenna ratio"
  puts [lindex $lines end]
  return $lines
}

# ECO ROUNDS
# Each round repairs on the extracted parasitics of both corners, which the
# route stage only estimated: the bank read data and the output FIFO's
# entries missed hold and capacitance at sign-off where the global route
# had passed them (r19). Cells that a repair adds, resizes or moves lose the
# wires of their nets, and only those nets are routed again.
set history {}
for {set round 1} {$round <= [setting ECO_ROUNDS]} {incr round} {
  extract_corners ${base}_round$round
  foreach line [set_loop_targets] {
    lappend history $line
    puts $line
  }
  # The first round sets the root delay on the routed parasitics
  # (clock_window.tcl). The swapped cells join the cells whose nets are
  # routed again, since their pins' shapes differ a little.
  set swapped {}
  if {$round == 1 && [llength [setting ECO_CLOCK_WINDOW]]} {
    lassign [setting ECO_CLOCK_WINDOW] floor ceiling margin spread
    foreach line [balance_routed_branches [lsearch -inline [setting ECO_SLOW_LIBS] *msdd_tile_slow*] $spread ${base}_round$round.spef] {
      lappend history $line
      puts $line
    }
    foreach line [advance_clock_root [lsearch -inline [setting ECO_SLOW_LIBS] *msdd_tile_slow*] $floor $ceiling $margin] {
      lappend history $line
      puts $line
    }
    set swapped [concat $::clock_window_swapped $::clock_balance_cells]
    # A swap marks its nets' parasitics as stale, and the repairs then stop
    # (EST-0104, inconsistent parasitics state). The nets and their pins are
    # the same, so the round's extraction is read again over new estimates.
    if {[llength $swapped]} {
      estimate_parasitics -placement
      read_corner_parasitics ${base}_round$round.spef
    }
  }
  set figures [slack_figures]
  set misses [electrical_misses [report_file eco_electrical_round$round.rpt]]
  lappend history [format "round %d on extracted parasitics: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d electrical misses" \
    $round {*}$figures $misses]
  puts [lindex $history end]
  if {[lindex $figures 0] >= 0 && [lindex $figures 2] >= 0 && $misses == 0 && ![llength $swapped]} break

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # The repairs run outside an incremental global route. Inside one, the
  # resizer takes each net's route from guides that the router derives from
  # its detailed wires, and on a rebuild of r26's layout it stopped on the
  # first net whose wire ends off a pin's position (GRT-0703); with the
  # window opened after the repairs, 17 new nets got no guides.
  # As in the route stage, the case analysis of REPAIR_CASE_PORTS is lifted
  # for the electrical repair, which leaves constant nets alone: with the
  # tiles' sign-off views limiting their inputs' slew, test_mode reached two
  # tiles at 0.64 and 0.59 ns against 0.5 ns, and its input buffer drove
  # 307 fF, after two rounds that had kept the case analysis (r27).
  if {"electrical" in [setting ECO_REPAIRS]} {
    foreach {port value} [setting REPAIR_CASE_PORTS] {
      unset_case_analysis [get_ports $port]
    }
    # The slew margin covers the rerouting of the nets that the repair
    # buffers, which it times on placement estimates: with 5%, the third
    # round's repaired tile inputs came out of routing at up to 0.56 ns
    # against the 0.475 ns aimed at (r27c).
    repair_design -slew_margin 25 -cap_margin 5
    resize_capacitance_misses [report_file eco_capacitance_round$round.rpt]
    foreach {port value} [setting REPAIR_CASE_PORTS] {
      set_case_analysis $value [get_ports $port]
    }
  }
  if {"setup" in [setting ECO_REPAIRS]} {
    repair_round_setup $round
  }
  if {"sizing" in [setting ECO_REPAIRS]} {
    repair_timing -setup -setup_margin 0.1 -skip_gate_cloning -skip_last_gasp -skip_buffering -skip_buffer_removal
  }
  if {"hold" in [setting ECO_REPAIRS]} {
    repair_timing -hold -hold_margin 0.03
  }

  foreach line [reroute_changes $before $swapped "round $round" round$round [setting ECO_LEGALIZED_REPAIRS] $round] {
    lappend history $line
  }
}

# SUMMARY
# This part runs however the rounds ended. A round whose extraction meets
# setup and hold with no electrical miss ends them early, and on the build
# of 3ac631e's flow the third round did so at a hold WNS of +0.027 ns,
# which skipped the hold check at fast alone and its delay cells below.
extract_corners ${base}_final
if {[llength [setting ECO_LOOP_STAGES]]} {
  foreach pattern [setting ECO_LOOP_STAGES] {
    set_clock_uncertainty -setup 0 [get_pins $pattern/CLK]
  }
  foreach pattern [setting ECO_LOOP_STAGES] slack [loop_stage_slacks [setting ECO_LOOP_STAGES]] {
    lappend history [format "after the last round: loop stage %s: worst slack %.3f ns without uncertainty" $pattern $slack]
  }
}
set figures [slack_figures]
set misses [electrical_misses [report_file eco_electrical_final.rpt]]
lappend history [format "after the last round: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d electrical misses" \
  {*}$figures $misses]

# FINAL SIZING AND CLOCK SLEW
# The last round's routing can leave a buffer just over its capacitance
# limit: on r28b the input buffer of ahb_hwdata[1], a buf_1 with 0.9 mm of
# wire to its one load, drove 0.31 pF against 0.30 pF after the third
# round. Buffers over their limit then take the next drive strength, and
# their nets alone are routed again; a miss on any other cell stops the
# stage. Register clock pins over ECO_CLOCK_SINK_SLEW at typical get a
# buffer beside them (split_clock_sinks).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
set resized 0
if {$misses > 0 && "electrical" in [setting ECO_REPAIRS]} {
  foreach {port value} [setting REPAIR_CASE_PORTS] {
    unset_case_analysis [get_ports $port]
  }
  set resized [resize_capacitance_misses [report_file eco_capacitance_final.rpt]]
  foreach {port value} [setting REPAIR_CASE_PORTS] {
    set_case_analysis $value [get_ports $port]
  }
  lappend history "final sizing: $resized buffers over their capacitance limit"
}
set split {}
if {[llength [setting ECO_CLOCK_SINK_SLEW]]} {
  set slew_misses [clock_slew_misses ${base}_final]
  lappend history [format "after the last round: %d register clock pins over %s ns at typical%s" [llength $slew_misses] \
    [setting ECO_CLOCK_SINK_SLEW] [expr {[llength $slew_misses] ? ", worst [lindex $slew_misses 0 1] ns at [lindex $slew_misses 0 0]" : ""}]]
  set split [split_clock_sinks $slew_misses]
  if {[llength $split]} {
    estimate_parasitics -placement
    read_corner_parasitics ${base}_final.spef
  }
  lappend history "clock slew: [llength $split] leaf nets split"
}
set patches {}
if {"hold" in [setting ECO_REPAIRS] && [llength [setting ECO_HOLD_TARGET]]} {
  set hold_misses [fast_hold_misses ${base}_final [setting ECO_HOLD_TARGET]]
  set patches [hold_patches $hold_misses [setting ECO_HOLD_TARGET] ${base}_final.spef]
  lappend history [format "after the last round: %d endpoints under %s ns of hold at fast alone%s, %d got a delay cell" \
    [llength $hold_misses] [setting ECO_HOLD_TARGET] \
    [expr {[llength $hold_misses] ? ", worst [lindex $hold_misses 0 2] ns at [join [lrange [lindex $hold_misses 0] 0 1] /]" : ""}] \
    [llength $patches]]
}
if {$resized > 0 || [llength $split] || [llength $patches]} {
  foreach line [reroute_changes $before {} "final sizing" final] {
    lappend history $line
  }
  extract_corners ${base}_sized
  if {[llength $patches]} {
    set hold_misses [fast_hold_misses ${base}_sized [setting ECO_HOLD_TARGET]]
    lappend history [format "after the final sizing: %d endpoints under %s ns of hold at fast alone%s" \
      [llength $hold_misses] [setting ECO_HOLD_TARGET] \
      [expr {[llength $hold_misses] ? ", worst [lindex $hold_misses 0 2] ns at [join [lrange [lindex $hold_misses 0] 0 1] /]" : ""}]]
  }
  set figures [slack_figures]
  set misses [electrical_misses [report_file eco_electrical_sized.rpt]]
  lappend history [format "after the final sizing: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns, %d electrical misses" \
    {*}$figures $misses]
  foreach pattern [setting ECO_LOOP_STAGES] slack [loop_stage_slacks [setting ECO_LOOP_STAGES]] {
    lappend history [format "after the final sizing: loop stage %s: worst slack %.3f ns without uncertainty" $pattern $slack]
  }
  if {[llength [setting ECO_CLOCK_SINK_SLEW]]} {
    set slew_misses [clock_slew_misses ${base}_sized]
    lappend history [format "after the final sizing: %d register clock pins over %s ns at typical%s" [llength $slew_misses] \
      [setting ECO_CLOCK_SINK_SLEW] [expr {[llength $slew_misses] ? ", worst [lindex $slew_misses 0 1] ns at [lindex $slew_misses 0 0]" : ""}]]
  }
}
if {[llength [setting ECO_CLOCK_WINDOW]]} {
  foreach line [clock_window_summary [clock_window_sinks [lsearch -inline [setting ECO_SLOW_LIBS] *msdd_tile_slow*]]] {
    lappend history "at the end: core_clk at slow: $line"
  }
}
set summary [open [report_file eco_summary.rpt] w]
foreach channel [list stdout $summary] {
  puts $channel [join $history \n]
}
close $summary

write_stage
