# Edits of a built clock tree, shared by the root stage and the ECO stage.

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

# The driver's input on the clock path: a buffer's A, a clock gate's CLK.
proc clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
    return [$inst findITerm A]
  }
  if {[string match sg13g2_*lgcp* $master]} {
    return [$inst findITerm CLK]
  }
  return NULL
}

# A cell inserted on a net: it takes the given loads of the net, or every
# load, and the net's driver then drives the cell in their place. Made in
# the database, since the timer's names of escaped nets do not always
# match.
proc insert_clock_cell {net master_name name x y {loads {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  # The net takes a name of its own: a SPEF names a net's nodes
  # NET:N, which a reader takes for pin N of an instance of the net's name
  # (STA-1652 on r29c's clock_trunk_1).
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType [$net getSigType]
  if {![llength $loads]} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  return $inst
}

# A pin with the antenna diodes that protect it, for a cell inserted ahead
# of the pin: the diodes within 30 um of the pin on its net, and those that
# the diode stage placed for the pin (a property antenna_pin that names
# it; the SRAMs' diodes stand about 45 um from their pins, below the
# macros' placement halo, where registers of the same clock net can stand
# nearer). They then stay on the pin's own net, which they were placed to
# protect, where left on the driver's side they would leave the new net
# from the inserted cell to the pin bare.
proc pin_and_diodes {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set loads [list $iterm]
  foreach other [[$iterm getNet] getITerms] {
    set diode [$other getInst]
    if {[[$diode getMaster] getName] ne "sg13g2_antennanp"} continue
    lassign [$diode getLocation] diode_x diode_y
    set tag [odb::dbStringProperty_find $diode antenna_pin]
    if {abs($diode_x - $x) + abs($diode_y - $y) < 30 * $dbu || ($tag ne "NULL" && [$tag getValue] eq $name)} {
      lappend loads $other
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock nets from a net up to the root: each driver's clock input
# leads to the next, up to a port or a cell that is neither a buffer, a
# delay cell nor a clock gate.
proc clock_path {net} {
  set path {}
  while {$net ne "NULL"} {
    lappend path $net
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set input [clock_input [$driver getInst]]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $path
}

# {net {depth low high}} over the sinks below each clock net, from a list
# of {iterm low high}; depth counts from the root.
proc clock_spans {sinks} {
  set spans [dict create]
  foreach sink $sinks {
    lassign $sink iterm low high
    set path [clock_path [$iterm getNet]]
    set depth [llength $path]
    foreach net $path {
      incr depth -1
      set key [$net getName]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] d l h
        dict set spans $key [list $depth [expr {min($l, $low)}] [expr {max($h, $high)}]]
      } else {
        dict set spans $key [list $depth $low $high]
      }
    }
  }
  return $spans
}

# The nets to delay: those whose earliest sink lies under the floor and
# whose latest one stays at least the delay ahead of the ceiling, nearest
# the root first, none below another chosen one, none in held.
proc clock_branches_to_delay {spans floor ceiling delay held} {
  set block [ord::get_db_block]
  set chosen {}
  foreach {key span} [lsort -stride 2 -integer -index {1 0} $spans] {
    lassign $span depth low high
    if {$low >= $floor - 0.02 || $high + $delay > $ceiling || $key in $held} continue
    set net [$block findNet $key]
    if {[net_driver $net] eq "NULL"} continue
    set below 0
    foreach up [lrange [clock_path $net] 1 end] {
      if {[$up getName] in $chosen} {
        set below 1
        break
      }
    }
    if {!$below} {
      lappend chosen $key
    }
  }
  return $chosen
}

# A delay on a branch: a delay cell (or the given cell) driving a buffer as
# strong as the branch's driver (a buffer), or sg13g2_buf_16, beside the
# driver. Takes the given loads, or all. Returns the buffer.
proc delay_clock_branch {net name {loads {}} {first sg13g2_dlygate4sd1_1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set driver [[net_driver $net] getInst]
  set box [$driver getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set strength [[$driver getMaster] getName]
  if {![string match sg13g2_buf_* $strength]} {
    set strength sg13g2_buf_16
  }
  set buffer [insert_clock_cell $net $strength $name $x $y $loads]
  insert_clock_cell $net $first ${name}_delay $x $y [list [$buffer findITerm A]]
  return $buffer
}
