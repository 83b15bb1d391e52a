# Slow and fast libraries in one session, so that repair fixes setup at the
# slow corner and hold at the fast one. Blocks need their views of both.
proc read_corner_libraries {} {
  define_corners slow fast
  read_liberty -corner slow $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  if {[llength [setting ADDITIONAL_SLOW_LIBS]]} {
    foreach lib [setting ADDITIONAL_SLOW_LIBS] {
      read_liberty -corner slow $lib
    }
    foreach lib [setting ADDITIONAL_FAST_LIBS] {
      read_liberty -corner fast $lib
    }
  }
}

# Worst slack and total negative slack of setup and hold, in ns
proc slack_figures {} {
  set figures {}
  foreach side {max min} {
    lappend figures [sta::time_sta_ui [sta::worst_slack_cmd $side]] [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  }
  return $figures
}

# Extracted parasitics of each corner. Sign-off scales the capacitance of
# the nominal extraction by 1.12 at the slow corner and by 0.88 at the fast
# one, through the SPEF's capacitance unit, and so does the flow.
proc read_corner_parasitics {spef} {
  set handle [open $spef]
  set nominal [read $handle]
  close $handle
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $scale PF" scaled]} {
      error "$spef has no capacitance unit of 1 PF"
    }
    set corner_spef [file rootname $spef]_$corner.spef
    set handle [open $corner_spef w]
    puts -nonewline $handle $scaled
    close $handle
    read_spef -corner $corner $corner_spef
  }
}
