# Functional mode of the 1.12 GHz speed grade

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 892 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_en low, because shift paths are timed in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram_256x128}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# base-triangle stream
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 420 [get_ports {bt_valid bt_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {bt_valid bt_data[*]}]
set_output_delay {*}$core_clock -max 420 [get_ports bt_ready]
set_output_delay {*}$core_clock -min 0 [get_ports bt_ready]

# compressed-block stream
set_input_delay {*}$core_clock -max 500 [get_ports {cb_valid cb_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {cb_valid cb_data[*]}]
set_output_delay {*}$core_clock -max 500 [get_ports cb_ready]
set_output_delay {*}$core_clock -min 0 [get_ports cb_ready]

# vertex and triangle ports
set send_ports [get_ports {vtx0_valid vtx0_data[*] vtx1_valid vtx1_data[*] tri0_valid tri0_data[*] tri1_valid tri1_data[*]}]
set credit_ports [get_ports {vtx0_credit vtx1_credit tri0_credit tri1_credit}]
set_output_delay {*}$core_clock -max 380 $send_ports
set_output_delay {*}$core_clock -min 0 $send_ports
set_input_delay {*}$core_clock -max 380 $credit_ports
set_input_delay {*}$core_clock -min 0 $credit_ports

# scan ports, idle in this mode
set_input_delay {*}$core_clock -max 500 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max 420 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# register ring
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 1600 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_clock -max 1600 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# The resets are asynchronous and reach only the reset synchronizers. Bound
# their delay to one core period and drop the hold check.
set_max_delay 892 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring to core: the request lines enter two-flop synchronizers, and the
# hold register is stable from request to acknowledge. Bound the delay to
# one core period and drop the hold check.
set_max_delay 892 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: acknowledges, loaded and STATUS enter two-flop
# synchronizers. Bound the delay to one core period and drop the hold check.
set_max_delay 892 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
