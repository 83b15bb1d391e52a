# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 40.0
  set fab_period 40.0
} else {
  set core_period 8.51
  set fab_period 20.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# Every input is driven by a register or a tree buffer of the chip, and every
# output goes to a register of a neighbouring block.
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fab_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
# Port delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fab_arrival [at_mean_arrival fab_clk]

# Channelizer and FEC decoder
# The neighbours' registers see core_clk 4.6 ns after the chip root, and ours
# between 3.9 and 4.6 ns after our pin. Our registers may therefore be clocked
# up to 0.7 ns early, which the inputs' setup and the outputs' hold carry.
set tree_window [expr {4.6 - 3.9}]
set channelizer_budget 3.4
set decoder_budget 3.8
set_input_delay {*}$core_arrival -max [expr {$channelizer_budget + $tree_window}] [get_ports {ch_valid ch_i* ch_q* ch_start ch_end ch_tag*}]
set_input_delay {*}$core_arrival -min 0.0 [get_ports {ch_valid ch_i* ch_q* ch_start ch_end ch_tag*}]
set_output_delay {*}$core_arrival -max $channelizer_budget [get_ports ch_ready]
set_output_delay {*}$core_arrival -min [expr {-$tree_window}] [get_ports ch_ready]
set_input_delay {*}$core_arrival -max [expr {$decoder_budget + $tree_window}] [get_ports fec_ready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports fec_ready]
set_output_delay {*}$core_arrival -max $decoder_budget [get_ports {fec_valid fec_header fec_slot* fec_data*}]
set_output_delay {*}$core_arrival -min [expr {-$tree_window}] [get_ports {fec_valid fec_header fec_slot* fec_data*}]

# AHB-Lite, with HRESETn released on a fab_clk edge by the fabric
set ahb_budget 11.0
set_input_delay {*}$fab_arrival -max $ahb_budget [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fab_rst_n}]
set_input_delay {*}$fab_arrival -min 0.0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready fab_rst_n}]
set_output_delay {*}$fab_arrival -max $ahb_budget [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_output_delay {*}$fab_arrival -min 0.0 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Scan
# Chains 0 to 11 run through the tiles and 12 to 14 through the top on
# core_clk, chain 15 on fab_clk. The top takes a quarter of the period at
# each end, which leaves the tiles their own half.
set core_scan_budget [expr {0.25 * $core_period}]
set fab_scan_budget [expr {0.25 * $fab_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_arrival -max $core_scan_budget $core_scan_in
set_input_delay {*}$core_arrival -min 0.0 $core_scan_in
set_output_delay {*}$core_arrival -max $core_scan_budget $core_scan_out
set_output_delay {*}$core_arrival -min 0.0 $core_scan_out
set_input_delay {*}$fab_arrival -max $fab_scan_budget [get_ports {scan_in[15]}]
set_input_delay {*}$fab_arrival -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$fab_arrival -max $fab_scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$fab_arrival -min 0.0 [get_ports {scan_out[15]}]

# Core reset
if {$sdc_mode eq "shift"} {
  # In shift mode the reset synchronizer is bypassed and the tester holds
  # core_rst_n in step with the shift clock, so it is a timed input.
  set_input_delay {*}$core_arrival -max $core_scan_budget [get_ports core_rst_n]
  set_input_delay {*}$core_arrival -min 0.0 [get_ports core_rst_n]
} else {
  # core_rst_n is asserted at any time and released through the reset
  # synchronizer, so its delay is bounded to about one core period.
  set_max_delay [expr {$core_period - 0.5}] -ignore_clock_latency -from [get_ports core_rst_n]
  if {$sdc_mode eq "flow"} {
    # The flow repairs removal at the synchronizer's first stage as shift
    # mode times it.
    set_input_delay {*}$core_arrival -min 0.0 [get_ports core_rst_n]
  } else {
    # The reset synchronizer times the release, so core_rst_n has no hold check.
    set_false_path -hold -from [get_ports core_rst_n]
  }
}

# Scan enable and test mode in the flow
if {$sdc_mode eq "flow"} {
  # The flow times the reset synchronizer in use, as in functional mode.
  set_case_analysis 0 [get_ports test_mode]

  # The flow leaves scan_en free, so that shift paths get hold repair. Each
  # clock times it against its own registers.
  set_input_delay {*}$core_arrival -max $core_scan_budget [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0.0 [get_ports scan_en]
  set_input_delay {*}$fab_arrival -max $fab_scan_budget [get_ports scan_en] -add_delay
  set_input_delay {*}$fab_arrival -min 0.0 [get_ports scan_en] -add_delay
  # A scan_en launch on one clock and a capture on the other is no path of any test.
  set_false_path -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
  # A scan_en launch on one clock and a capture on the other is no path of any test.
  set_false_path -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

  # The reprocessor's loop stages 3 and 4 are captured 1.5 ns early in the
  # flow only, so that repair lifts their slack to within 1.0 ns of stages 1
  # and 2, as the loop balance requires. Sign-off's modes leave them at the
  # clock's own uncertainty.
  set_clock_uncertainty -setup 1.75 [get_pins {u_reproc/u_lane/loop_s3_*/CLK u_reproc/u_lane/loop_s4_*/CLK}]
}

# CLOCK DOMAIN CROSSINGS
# The commit and snapshot requests enter two-stage synchronizers on core_clk.
# Half a core period keeps the first stage's settling time.
set fab_requests [get_cells {u_control/u_ahb_regs/req$* u_control/u_ahb_regs/snap_req$*}]
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from $fab_requests -to [get_clocks core_clk]
# The synchronizers stand between the two clocks, so hold has no meaning here.
set_false_path -hold -from $fab_requests -to [get_clocks core_clk]

# The committed set is read by the core's copy only while the synchronized
# request holds it still, at least two core cycles after it last changed.
set committed_set [get_cells {u_control/u_ahb_regs/committed_*}]
set_max_delay [expr {$core_period - 0.5}] -ignore_clock_latency -from $committed_set -to [get_clocks core_clk]
# The committed set is still whenever the core samples it.
set_false_path -hold -from $committed_set -to [get_clocks core_clk]

# The acknowledge, reload, snapshot acknowledge and snapshot valid flops enter
# two-stage synchronizers on fab_clk.
set core_requests [get_cells {u_control/u_cfg_seq/ack$* u_control/u_cfg_seq/reload$* u_control/u_counters/snap_ack$* u_control/u_counters/snap_valid$*}]
set_max_delay [expr {0.5 * $core_period}] -ignore_clock_latency -from $core_requests -to [get_clocks fab_clk]
# The synchronizers stand between the two clocks, so hold has no meaning here.
set_false_path -hold -from $core_requests -to [get_clocks fab_clk]

# The snapshot registers have no reset and are loaded only between the rise
# of snap_req and the synchronized acknowledge, or while a fabric reset that
# lowered snap_req in that window is still low, since it lasts at least its
# shortest low time (specification, Resets). The AHB side samples them only
# outside those times, at least one fab_clk cycle after they last changed.
set snapshot [get_cells {u_control/u_counters/snapshot*}]
set_max_delay [expr {$fab_period - 0.5}] -ignore_clock_latency -from $snapshot -to [get_clocks fab_clk]
# The snapshot registers are still whenever the AHB side samples them.
set_false_path -hold -from $snapshot -to [get_clocks fab_clk]
