# Run as: openroad -no_init -no_splash -exit scripts/clock_gate_sites.tcl
# with GATE_DB (a database of the top), and for timing GATE_LIBS (Liberty
# files of one corner), GATE_SDC, GATE_SPEF and GATE_LIMIT (um).
read_db $::env(GATE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set timed [info exists ::env(GATE_SPEF)]
if {$timed} {
  foreach lib $::env(GATE_LIBS) {
    read_liberty $lib
  }
  set sdc_mode func
  set clock_tree_built 1
  read_sdc $::env(GATE_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(GATE_SPEF)
}

# SINKS OF A GATE
# The registers and SRAMs behind the gate's output, through the tree's
# buffers and inverters
proc gate_sinks {inst} {
  set sinks {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]]} {
        foreach pin [$load getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend nets [$pin getNet]
          }
        }
        continue
      }
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e6} {
    return "-"
  }
  return [format "%.3f" $value]
}

# GATES
set limit [expr {[info exists ::env(GATE_LIMIT)] ? $::env(GATE_LIMIT) : 100.0}]
set rows 0
set far 0
puts [format "%-48s %8s %8s %6s %8s %8s %8s %9s %9s" gate x y sinks sinks_x sinks_y distance insertion enable]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set sinks [gate_sinks $inst]
  if {![llength $sinks]} {
    error "the clock gate [$inst getName] reaches no register"
  }
  lassign [centre $inst] x y
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    lassign [centre [$sink getInst]] sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
  }
  set mean_x [expr {$sum_x / [llength $sinks]}]
  set mean_y [expr {$sum_y / [llength $sinks]}]
  set distance [expr {hypot($x - $mean_x, $y - $mean_y)}]
  set insertion "-"
  set enable "-"
  if {$timed} {
    # Mean arrival of the clock's rise at the sinks, and the worst setup
    # slack at the gate's enable
    set total 0.0
    foreach sink $sinks {
      set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set insertion [format "%.3f" [expr {$total / [llength $sinks]}]]
    set enable [slack_text [get_property [get_pins [$inst getName]/GATE] slack_max]]
  }
  set flag ""
  if {$distance > $limit} {
    set flag " far"
    incr far
  }
  puts [format "%-48s %8.1f %8.1f %6d %8.1f %8.1f %8.1f %9s %9s%s" [$inst getName] $x $y [llength $sinks] $mean_x $mean_y \
    $distance $insertion $enable $flag]
  incr rows
}
if {$rows == 0} {
  error "the database has no clock gate"
}
puts "$rows clock gates, $far more than $limit um from the mean of their sinks"
