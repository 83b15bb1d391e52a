source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/corners.tcl
read_db $::env(STAGE_INPUT)
read_corner_libraries
set ::clock_tree_built 1
read_constraints

# FILL
# Plain fill only: the kit's decap cells break M1.b beside routed wires.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies 1

# FINAL DATABASE, DEF AND NETLIST
# These are written ahead of extraction, which drops the router's patches.
set final [file rootname $::env(STAGE_OUTPUT)]
write_stage
write_def $final.def
write_verilog -remove_cells $fillers $final.v

# GDS
# The stream is the DEF with the cells' own layouts merged in. KLayout reads
# relative LEF paths from the DEF's folder and drops the vias of any LEF it
# misses, so the technology file names them by absolute path.
set technology [file join [file dirname $final] klayout.lyt]
set handle [open $::env(PLATFORM_DIR)/sg13g2.lyt]
set template [read $handle]
close $handle
set lefs [list $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef {*}[setting ADDITIONAL_LEFS]]
set lef_entries [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""]
regsub {<lef-files>[^<]*</lef-files>} $template $lef_entries template
regsub {<map-file>[^<]*</map-file>} $template "<map-file>$::env(PLATFORM_DIR)/sg13g2.map</map-file>" template
set handle [open $technology w]
puts -nonewline $handle $template
close $handle

set streams [list $::env(PLATFORM_DIR)/gds/sg13g2_stdcell.gds]
if {[info exists ::env(ADDITIONAL_GDS)]} {
  lappend streams {*}[setting ADDITIONAL_GDS]
}
# The SRAM's stream holds empty placeholder cells of its bit array.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=[setting DESIGN_NAME] -rd in_def=$final.def -rd in_files=[join $streams] \
  -rd seal_file= -rd out_file=$final.gds -rd tech_file=$technology -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final.spef
read_corner_parasitics $final.spef

# REPORTS
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [report_file final_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > [report_file final_hold_$corner.rpt]
  report_clock_latency -clocks [all_clocks] -scenes $corner -digits 3 > [report_file final_latency_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_electrical.rpt]
with_output_to_variable usage { report_cell_usage }
set handle [open [report_file final_cells.rpt] w]
puts $handle $usage
close $handle

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $fillers} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

set summary [open [report_file final_summary.rpt] w]
foreach channel [list stdout $summary] {
  puts $channel [format "cells %d, cell area %.0f um2 without fill" $cells $area]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $channel [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
close $summary
