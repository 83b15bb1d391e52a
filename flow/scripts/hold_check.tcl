# HOLD AT THE FAST CORNER ALONE, IN ONE MODE
# Sign-off times each corner and each mode in a session of its own, where
# the ECO's session loads both corners and the flow's constraints. This
# session reads HOLD_INPUT with the fast corner's extraction (HOLD_SPEF,
# scaled as sign-off scales it), the fast libraries and one mode's
# constraints (HOLD_SDC), and writes to HOLD_OUTPUT each endpoint whose
# hold slack is under HOLD_TARGET (ns) as "cell pin slack", one a line, the
# worst first; a port is written with the cell "port".
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(HOLD_INPUT)
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach lib [setting ECO_FAST_LIBS] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
read_spef $::env(HOLD_SPEF)
set target $::env(HOLD_TARGET)

# The path ends go stale once another timing query runs, so each is read
# at once.
set rows {}
foreach path_end [find_timing_paths -path_delay min -slack_max $target -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [$path_end pin]
  set slack [sta::time_sta_ui [$path_end slack]]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    lappend rows [list port [get_full_name $pin] $slack]
  } else {
    lappend rows [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  }
}
set handle [open $::env(HOLD_OUTPUT) w]
foreach row $rows {
  puts $handle $row
}
close $handle
puts [format "hold at fast alone, %s: worst %.3f ns, %d endpoints under %s ns" [file tail $::env(HOLD_SDC)] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [llength $rows] $target]
