# INSERTION DELAY OF THE ROUTED TREE
# Arrivals of core_clk at the sinks of both levels at the slow corner,
# midway between early and late as the insertion delay check measures
# them, from the routed database's extracted parasitics. The route shifts
# the sinks against the root stage's placement estimates, and the root
# stage times late arrivals: on r27 the eight SRAMs came out at 3.691 ns and
# the tiles' registers from 3.829 ns, below the registers' window of 3.9 to
# 4.6 ns, while the latest sink lay at 4.351 ns.

# {kind arrival name} of every sink, kind register, sram or tile. A tile's
# registers are reached through its own tree, whose latency its slow view
# gives as the range of its clock tree paths: a tile's pin counts twice, at
# the pin's arrival plus each end of that range. The view's shortest path is
# an early one and its longest a late one, derated by 0.95 and 1.05 as the
# constraints derate every delay, so each is divided by its derate to lie
# midway between early and late. On r27's routed top this put the tiles'
# earliest register at 3.800 ns, where the flat timing of both levels read
# 3.829 ns; the top's registers and SRAMs matched the flat figures to the
# picosecond.
proc tile_view_latency {tile_view} {
  set handle [open $tile_view]
  set view [read $handle]
  close $handle
  set latency {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $view -> value]} {
      error "the tile's view $tile_view gives no $type"
    }
    lappend latency $value
  }
  return $latency
}

proc clock_window_sinks {tile_view} {
  set latency [tile_view_latency $tile_view]
  set found [::clock_arrival::latencies {}]
  if {![dict exists $found core_clk]} {
    error "core_clk reaches no register"
  }
  set sinks {}
  dict for {pin corners} [dict get $found core_clk] {
    if {![dict exists $corners slow]} {
      error "no slow arrival at [get_full_name $pin]"
    }
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq "msdd_tile"} {
      foreach value $latency derate {0.95 1.05} {
        lappend sinks [list tile [expr {$arrival + $value / $derate}] [get_full_name $pin]]
      }
    } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
      lappend sinks [list sram $arrival [get_full_name $pin]]
    } else {
      lappend sinks [list register $arrival [get_full_name $pin]]
    }
  }
  return $sinks
}

proc clock_window_summary {sinks} {
  set lines {}
  foreach kind {register sram tile} {
    set values [lmap sink $sinks {expr {[lindex $sink 0] eq $kind ? [lindex $sink 1] : [continue]}}]
    if {[llength $values]} {
      lappend lines [format "%-8s %5d sinks, %.3f to %.3f ns" $kind [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
  }
  return $lines
}

# ROOT DELAY ON ROUTED PARASITICS
# The root stage's delay chain is built on placement estimates and late
# arrivals. Here its fine cells (sg13g2_dlygate4sd1_1, about 0.2 ns at slow)
# are swapped one at a time for a cell of the same width, which keeps every
# net and moves every sink by the same delay. Where the latest sink lies
# within the margin of the window's end, or past it, a fine cell becomes a
# buffer (sg13g2_buf_4, about 0.15 ns less), until the latest sink lies
# inside that margin: r28e's route detoured the trunk and took the latest
# sink to 4.738 ns. Otherwise a fine cell becomes the next longer delay
# cell (sg13g2_dlygate4sd2_1, about 0.08 ns more) until the registers'
# range lies within half a step of the window's middle, and a swap that
# takes the latest sink within the margin of the window's end is taken
# back. The registers of both levels count (the tiles' by their view, as
# above); the SRAMs may be clocked early within the skew limit (the
# architecture, Timing budgets), so they count at the latest end only.
# Returns the report lines and sets ::clock_window_swapped to the swapped
# cells.
proc advance_clock_root {tile_view floor ceiling margin} {
  set ::clock_window_swapped {}
  set chain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_root_delay_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_dlygate4sd1_1"} {
      lappend chain $inst
    }
  }
  set target [expr {($floor + $ceiling) / 2.0}]
  set lines {}
  set last 0
  set direction ""
  while {1} {
    set sinks [clock_window_sinks $tile_view]
    set registers [lmap sink $sinks {expr {[lindex $sink 0] ne "sram" ? [lindex $sink 1] : [continue]}}]
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
    set centre [expr {($low + $high) / 2.0}]
    foreach line [clock_window_summary $sinks] {
      lappend lines "core_clk at slow, [llength $::clock_window_swapped] cells swapped: $line"
    }
    lappend lines [format "registers from %.3f ns, latest sink %.3f ns: centre %.3f ns against %.3f ns" $low $high $centre $target]
    if {$last} break
    if {$high > $ceiling - $margin} {
      if {$direction eq "later"} {
        set inst [lindex $::clock_window_swapped end]
        replace_cell [get_cells [$inst getName]] sg13g2_dlygate4sd1_1
        set ::clock_window_swapped [lrange $::clock_window_swapped 0 end-1]
        lappend lines [format "latest sink within %.2f ns of %.2f ns: %s taken back" $margin $ceiling [$inst getName]]
        set last 1
        continue
      }
      set inst [lindex $chain [llength $::clock_window_swapped]]
      if {$inst eq ""} {
        lappend lines "no fine delay cell left to take out"
        break
      }
      replace_cell [get_cells [$inst getName]] sg13g2_buf_4
      lappend ::clock_window_swapped $inst
      lappend lines "[$inst getName]: sg13g2_dlygate4sd1_1 swapped for sg13g2_buf_4"
      set direction earlier
      continue
    }
    if {$direction eq "earlier" || $centre >= $target - 0.04} break
    set inst [lindex $chain [llength $::clock_window_swapped]]
    if {$inst eq ""} {
      lappend lines "no fine delay cell left to swap"
      break
    }
    replace_cell [get_cells [$inst getName]] sg13g2_dlygate4sd2_1
    lappend ::clock_window_swapped $inst
    lappend lines "[$inst getName]: sg13g2_dlygate4sd1_1 swapped for sg13g2_dlygate4sd2_1"
    set direction later
  }
  return $lines
}

# BRANCH BALANCE ON ROUTED PARASITICS
# The root stage's tree is built on placement estimates, and the route
# moves single branches: r29b's route took the output FIFO's latest
# registers to 4.428 ns while the rest of the tree came out 0.25 to 0.35 ns
# faster than estimated, a skew of 0.845 ns at the ECO's first round. Here,
# on the round's extraction, each branch whose earliest register (the
# tiles' registers counted) lies more than SPREAD under the latest sink,
# and whose latest stays ahead of it with the delay, takes a delay at its
# root net, nearest the root first: a buffer driving a buffer as
# strong as the branch's driver (about 0.2 ns at slow, 0.25 ns counted)
# where its earliest sink lies up to 0.22 ns under that floor, else a delay
# cell driving that buffer (about 0.35 ns, 0.4 ns counted). An SRAM or a
# tile under the floor whose branch cannot take one gets a delay of its
# own. A delay that takes its sinks past the latest one comes out again.
# The delays are the smallest that reach the floor, since a branch that
# is moved moves the paths between it and the rest: r29c's balance to
# 0.5 ns moved part of the reprocessor lane's registers against the rest.
# Returns the report lines and sets ::clock_balance_cells to the cells that
# stay.
proc balance_routed_branches {tile_view spread spef} {
  set block [ord::get_db_block]
  lassign [tile_view_latency $tile_view] latency_min latency_max
  set ::clock_balance_cells {}
  set lines {}
  set held {}
  set names 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set found [::clock_arrival::latencies {}]
    set sinks {}
    set pins {}
    dict for {pin corners} [dict get $found core_clk] {
      set arrival [sta::time_sta_ui [dict get $corners slow]]
      set master [get_property [get_cells -of_objects $pin] ref_name]
      set iterm [sta::sta_to_db_pin $pin]
      if {$master eq "msdd_tile"} {
        set low [expr {$arrival + $latency_min / 0.95}]
        set high [expr {$arrival + $latency_max / 1.05}]
        lappend sinks [list $iterm $low $high]
        lappend pins [list $iterm tile $low $high]
      } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
        lappend pins [list $iterm sram $arrival $arrival]
      } else {
        lappend sinks [list $iterm $arrival $arrival]
      }
    }
    set spans [clock_spans $sinks]
    set latest [tcl::mathfunc::max {*}[lmap {key span} $spans {lindex $span 2}]]
    set earliest [tcl::mathfunc::min {*}[lmap {key span} $spans {lindex $span 1}]]
    set sram_earliest [tcl::mathfunc::min {*}[lmap pin $pins {expr {[lindex $pin 1] eq "sram" ? [lindex $pin 2] : [continue]}}]]
    lappend lines [format "balance pass %d: registers and tiles %.3f to %.3f ns, SRAMs from %.3f ns, %d delays so far" \
      $pass $earliest $latest $sram_earliest [expr {[llength $::clock_balance_cells] / 2}]]
    set floor [expr {$latest - $spread}]
    set ceiling [expr {$latest - 0.03}]
    set chosen [clock_branches_to_delay $spans $floor $ceiling 0.25 $held]
    set added {}
    foreach key $chosen {
      lassign [dict get $spans $key] depth low high
      set first [expr {$floor - $low > 0.22 && $high + 0.4 <= $ceiling ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      lappend added [delay_clock_branch [$block findNet $key] clock_eco_balance_[incr names] {} $first] $key
    }
    foreach pin $pins {
      lassign $pin iterm kind low high
      set key [[$iterm getNet] getName]
      if {$low >= $floor - 0.02 || $high + 0.25 > $ceiling || "pin:$key" in $held} continue
      set below 0
      foreach up [clock_path [$iterm getNet]] {
        if {[$up getName] in $chosen} {
          set below 1
          break
        }
      }
      if {$below} continue
      set first [expr {$floor - $low > 0.22 && $high + 0.4 <= $ceiling ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      lappend added [delay_clock_branch [$iterm getNet] clock_eco_balance_[incr names] [pin_and_diodes $iterm] $first] pin:$key
    }
    if {![llength $added]} {
      lappend lines "balance: no branch left that a delay keeps ahead of the latest sink"
      break
    }
    estimate_parasitics -placement
    read_corner_parasitics $spef
    # The latest sink behind each new delay
    set worst [dict create]
    foreach {buffer key} $added {
      dict set worst [$buffer getName] 0.0
    }
    set found [::clock_arrival::latencies {}]
    dict for {pin corners} [dict get $found core_clk] {
      set arrival [sta::time_sta_ui [dict get $corners slow]]
      if {[get_property [get_cells -of_objects $pin] ref_name] eq "msdd_tile"} {
        set arrival [expr {$arrival + $latency_max / 1.05}]
      }
      foreach net [clock_path [[sta::sta_to_db_pin $pin] getNet]] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} continue
        set name [[$driver getInst] getName]
        if {[dict exists $worst $name]} {
          dict set worst $name [expr {max([dict get $worst $name], $arrival)}]
        }
      }
    }
    set taken 0
    foreach {buffer key} $added {
      set delay_cell [[net_driver [[$buffer findITerm A] getNet]] getInst]
      set worst_sink [dict get $worst [$buffer getName]]
      if {$worst_sink > $latest} {
        lappend lines [format "balance: %s took its sinks to %.3f ns, past %.3f ns: taken out" [$buffer getName] $worst_sink $latest]
        remove_buffer $buffer
        remove_buffer $delay_cell
        lappend held $key
        incr taken
      } else {
        lappend ::clock_balance_cells $delay_cell $buffer
        lappend lines "balance: [$buffer getName] on [string map {pin: {pin of }} $key]"
      }
    }
    if {$taken} {
      estimate_parasitics -placement
      read_corner_parasitics $spef
    }
  }
  return $lines
}
