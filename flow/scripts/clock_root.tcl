source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(STAGE_INPUT)
read_corner_libraries

# A buffer taken out by hand: its loads move to its input net. The tool's
# remove_buffers strips every buffer in the design when a name does not
# match, and names with brackets do not match, so it is not used here.
proc remove_buffer {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if {[llength [$output_net getBTerms]]} {
    return 0
  }
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  return 1
}
set ::clock_tree_built 1
read_constraints
set_routing_resources
estimate_parasitics -placement

# Late arrival of core_clk at each sink at the slow corner. A tile's
# registers are reached through its own tree, whose latency its view
# gives as the range of its clock tree paths.
proc sink_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "msdd_tile"} {
      lappend arrivals [list tile [expr {$arrival + $::tile_latency_min}] [get_full_name $pin]]
      lappend arrivals [list tile [expr {$arrival + $::tile_latency_max}] [get_full_name $pin]]
    } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend arrivals [list sram $arrival [get_full_name $pin]]
    } else {
      lappend arrivals [list register $arrival [get_full_name $pin]]
    }
  }
  return $arrivals
}

proc arrival_summary {arrivals} {
  set values [lmap sink $arrivals {lindex $sink 1}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set lines {}
  foreach kind {register sram tile} {
    set kind_values [lmap sink $arrivals {expr {[lindex $sink 0] eq $kind ? [lindex $sink 1] : [continue]}}]
    if {[llength $kind_values]} {
      lappend lines [format "  %-8s %5d sinks, %.3f to %.3f ns" $kind [llength $kind_values] \
        [tcl::mathfunc::min {*}$kind_values] [tcl::mathfunc::max {*}$kind_values]]
    }
  }
  lappend lines [format "  all      %.3f to %.3f ns, skew %.3f ns" $low $high [expr {$high - $low}]]
  return [list $low $high [join $lines \n]]
}

# TILE LATENCY
# The tile's slow view carries its clock tree paths from core_clk.
set tile_view [lsearch -inline [setting ADDITIONAL_SLOW_LIBS] *msdd_tile_slow.lib]
set handle [open $tile_view]
set view [read $handle]
close $handle
foreach {bound type} {min min_clock_tree_path max max_clock_tree_path} {
  set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $view -> value]} {
    error "the tile's view gives no $type"
  }
  set ::tile_latency_$bound $value
}

set arrivals [sink_arrivals]
lassign [arrival_summary $arrivals] low high before
puts "core_clk arrivals after the clock tree, slow corner:\n$before"

# SRAM CLOCKS AHEAD OF THE REGISTERS
# An SRAM's inputs need about 0.85 ns of hold at slow, and the tree builder
# clocks the SRAMs no earlier than the registers that drive them, so hold
# repair filled the streets with delay cells. Each SRAM's clock pin moves up
# its branch to the last net whose arrival is still no earlier than the
# earliest register's, which keeps the skew and takes the rest of the hold
# margin from the clock. The delay cells of the first hold repair are then
# taken out, and hold is repaired again below.
set block [ord::get_db_block]
set register_arrivals [lmap sink $arrivals {expr {[lindex $sink 0] eq "register" ? [lindex $sink 1] : [continue]}}]
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set moved 0
foreach clock_pin [all_registers -rise_clock core_clk -clock_pins] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $clock_pin] ref_name]]} continue
  set original [get_nets -of_objects $clock_pin]
  set net $original
  while {1} {
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} break
    set driver_cell [get_cells -of_objects $drivers]
    if {![string match sg13g2_buf_* [get_property $driver_cell ref_name]]} break
    set input [get_pins -of_objects $driver_cell -filter "direction == input"]
    if {[get_property $input arrival_max_rise] < $earliest} break
    set net [get_nets -of_objects $input]
  }
  if {[get_full_name $net] ne [get_full_name $original]} {
    set iterm [sta::sta_to_db_pin $clock_pin]
    $iterm disconnect
    $iterm connect [sta::sta_to_db_net $net]
    incr moved
  }
}
puts "SRAM clock pins moved up their branches: $moved"

set removed 0
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
    incr removed [remove_buffer $inst]
  }
}
puts "hold delay cells removed: $removed"
estimate_parasitics -placement
set arrivals [sink_arrivals]
lassign [arrival_summary $arrivals] low high advanced
puts "core_clk arrivals with the SRAMs moved, slow corner:\n$advanced"

# ROOT DELAY
# The neighbours' registers are clocked 3.9 to 4.6 ns after the chip's root,
# and our port budgets count from our own registers, so the whole tree is
# delayed at its root until its sinks lie in that window. A chain of delay
# cells at the clock pin adds the same delay to every sink, so it changes no
# path between our registers.
set target [expr {(3.9 + 4.6) / 2.0}]
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set dbu [$block getDbUnitsPerMicron]
set chain_x [expr {double([[$block getCoreArea] xMin]) / $dbu + 20.0}]
set chain_y [expr {double([$port_box yMin] + [$port_box yMax]) / 2 / $dbu}]

# Each cell goes in right after the pin, so the first one drives the tree.
# The long delay cell (about 1.6 ns at slow) sets the coarse steps and the
# short one (about 0.2 ns) the fine ones. A cell that takes the latest sink
# past 4.6 ns, the limit, comes out again: a coarse one gives way to fine
# ones, and a fine one ends the chain.
set limit 4.6
set chain {}
set coarse 1
set deficit [expr {$target - ($low + $high) / 2.0}]
while {$deficit > 0.1} {
  if {[llength $chain] == 0} {
    set cell sg13g2_buf_8
  } elseif {$coarse && $deficit > 1.2} {
    set cell sg13g2_dlygate4sd3_1
  } else {
    set cell sg13g2_dlygate4sd1_1
  }
  if {[llength $chain] >= 16} {
    error "the root delay chain needs more than 16 cells"
  }
  set stage [expr {[llength $chain] + 1}]
  insert_buffer -buffer_cell $cell -net [[$port getNet] getName] -location [list [expr {$chain_x + 8.0 * $stage}] $chain_y] \
    -buffer_name clock_root_delay_$stage -net_name clock_root_$stage
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  lassign [arrival_summary $arrivals] low high summary
  if {$high > $limit && [llength $chain] > 0} {
    set newest [lindex [[$port getNet] getITerms] 0]
    remove_buffer [$newest getInst]
    estimate_parasitics -placement
    set arrivals [sink_arrivals]
    lassign [arrival_summary $arrivals] low high summary
    if {$cell eq "sg13g2_dlygate4sd3_1"} {
      set coarse 0
      continue
    }
    break
  }
  lappend chain $cell
  set deficit [expr {$target - ($low + $high) / 2.0}]
}
set chain_text "root delay: [llength $chain] cells, [join $chain {, }]"
puts $chain_text

# CLOCK NET RULES
# The tree builder gives its upper nets double spacing, which the narrow
# west end and the streets cannot carry: the global router overflowed there
# and dropped the rules net by net. The nets are short and the kit asks for
# no such rule, so every net takes the default rule.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "default rule restored on $cleared clock nets"
detailed_placement

# PORT BUDGETS ON THE DELAYED TREE
read_constraints
estimate_parasitics -placement
set before_repair [slack_figures]

# Setup repair after the tree can string rebuffer chains along a side path
# and then fail on it, so the chains are taken out before the next repair.
set removed 0
foreach inst [$block getInsts] {
  if {[string match rebuffer* [lindex [split [$inst getName] /] end]]} {
    incr removed [remove_buffer $inst]
  }
}
puts "rebuffer cells removed: $removed"
estimate_parasitics -placement
repair_setup 0.3
repair_timing -hold -hold_margin 0.1
repair_setup 0.3
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies 1

# REPORTS
estimate_parasitics -placement
set arrivals [sink_arrivals]
lassign [arrival_summary $arrivals] low high after
set sorted [lsort -real -index 1 $arrivals]
set summary [open [report_file clock_root_summary.rpt] w]
foreach channel [list stdout $summary] {
  puts $channel "core_clk arrivals after the clock tree, slow corner:\n$before"
  puts $channel "core_clk arrivals with the SRAMs moved up their branches, slow corner:\n$advanced"
  puts $channel $chain_text
  puts $channel "core_clk arrivals with the root delay, slow corner:\n$after"
  puts $channel "earliest sinks:"
  foreach sink [lrange $sorted 0 4] {
    puts $channel [format "  %.3f ns %s (%s)" [lindex $sink 1] [lindex $sink 2] [lindex $sink 0]]
  }
  puts $channel "latest sinks:"
  foreach sink [lrange $sorted end-4 end] {
    puts $channel [format "  %.3f ns %s (%s)" [lindex $sink 1] [lindex $sink 2] [lindex $sink 0]]
  }
  puts $channel [format "before repair: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" {*}$before_repair]
  puts $channel [format "after repair: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" {*}[slack_figures]]
}
close $summary
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [report_file clock_root_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [report_file clock_root_hold_$corner.rpt]
}

write_stage
