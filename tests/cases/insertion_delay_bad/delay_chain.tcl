# Delay cells between one clock leaf net and its flops, about 4.4 ns at the
# slow corner, past both the 4.6 ns insertion and the 0.7 ns skew limits
set chain_cell sg13g2_dlygate4sd3_1
set chain_length 8

# LEAF NET
# The leaf that clocks the first register by name, so the run repeats.
set first [lindex [lsort [lmap pin [all_registers -clock_pins] {get_full_name $pin}]] 0]
set leaf [get_nets -of_objects [get_pins $first]]
set leaf_loads {}
foreach pin [get_pins -of_objects $leaf] {
  if {[get_property $pin direction] eq "input"} {
    lappend leaf_loads $pin
  } else {
    emit edited [get_full_name $pin]
  }
}

# CHAIN
set from $leaf
for {set stage 0} {$stage < $chain_length} {incr stage} {
  make_instance self_test_chain_$stage $chain_cell
  make_net self_test_chain_$stage
  connect_pin $from self_test_chain_$stage/A
  connect_pin self_test_chain_$stage self_test_chain_$stage/X
  emit edited self_test_chain_$stage/X
  set from self_test_chain_$stage
}
foreach pin $leaf_loads {
  disconnect_pin $leaf $pin
  connect_pin $from $pin
}
puts "self-test: $chain_length x $chain_cell ahead of [llength $leaf_loads] clock pins on [get_full_name $leaf]"
