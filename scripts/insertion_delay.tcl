set clock [get_clocks [input FLAT_SINK_CLOCK]]
set clock_name [get_full_name $clock]
set rise_time [$clock time rise]

# Early and late arrival of the clock's rising edge at a pin, as the tags of
# its clock paths give them, and whether that edge arrives inverted.
proc rise_arrival {vertex side} {
  set found {}
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> name mark kind]} continue
      if {$name ne $::clock_name || $mark ne "^"} continue
      if {$kind ne "prop"} {
        error "$::clock_name is ideal at [get_full_name [$vertex pin]]"
      }
      set time [expr {[$path arrival] - $::rise_time}]
      if {![llength $found] || ($side eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
        set found [list $time $edge]
      }
    }
    $paths finish
  }
  return $found
}

# SINKS
# Every register and SRAM clock pin of both levels. A pin that this clock
# does not reach is listed with the clocks that do, so that a stopped or
# lost branch shows instead of dropping out.
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set cell [[[$pin instance] cell] name]
  set vertex [lindex [$pin vertices] 0]
  set early [rise_arrival $vertex min]
  set late [rise_arrival $vertex max]
  if {![llength $early] || ![llength $late]} {
    set others [lsort -unique [lmap other [get_property $pin clocks] {get_full_name $other}]]
    if {$clock_name in $others} {
      error "cannot read the arrival of $clock_name at $name"
    }
    emit other_sink $name $cell [join $others ,]
    continue
  }
  emit sink $name $cell [ns [lindex $early 0]] [ns [lindex $late 0]] [lindex $late 1]
}

# SRAMS
set srams 0
foreach instance [sta::network_leaf_instances] {
  if {[[$instance cell] name] eq [input FLAT_SRAM]} {
    incr srams
  }
}
emit srams $srams
