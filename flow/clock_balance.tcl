# Ring clock insertion matched to the core clock

# mean clock arrival at the registers of a clock, in ps
proc register_latency {clock_name} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival > 1e9} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {!$count} {
    utl::error FLW 912 "no register of $clock_name has a clock arrival"
  }
  expr {$total / $count}
}

# In shift both clocks come from the tester on the same edge, so the ring registers, whose
# tree is short, launch about 200 ps ahead of the core registers that capture from them.
# Delay the ring tree at its pin until its registers are clocked with the core registers,
# rather than pad every ring-to-core path with hold buffers.
set block [ord::get_db_block]
set ring_port [$block findBTerm ring_clk]
set delay_master BUFx2_ASAP7_75t_L
set pin_box [[lindex [$ring_port getBPins] 0] getBBox]
set location [list [expr {double([$pin_box xMin]) / [$block getDefUnits]}] \
  [expr {double([$pin_box yMax]) / [$block getDefUnits] + 1.0}]]

estimate_parasitics -placement
set core_latency [register_latency clk]
set ring_latency [register_latency ring_clk]
puts [format "balance: clk registers at %.1f ps, ring_clk registers at %.1f ps" $core_latency $ring_latency]
set stages 0
set step 0.0
while {$core_latency - $ring_latency > $step / 2 && $stages < 40} {
  set buffer [insert_buffer -buffer_cell $delay_master -net [[$ring_port getNet] getName] \
    -location $location -buffer_name ring_clock_delay -net_name ring_clock_delay]
  [[[$block findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  incr stages
  estimate_parasitics -placement
  set latency [register_latency ring_clk]
  set step [expr {$latency - $ring_latency}]
  set ring_latency $latency
}
puts [format "balance: %d %s on the ring_clk pin, ring_clk registers at %.1f ps, %.1f ps a stage" \
  $stages $delay_master $ring_latency $step]
