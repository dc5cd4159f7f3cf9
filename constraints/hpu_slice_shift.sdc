# CLOCKS
# Every clock pin carries the tester's 25 MHz clock in phase, so the two clocks are timed as related.
set shift_period 40.0

create_clock -name core_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports core_clk]
create_clock -name tdc_clk -period $shift_period -waveform [list 0 [expr {$shift_period / 2}]] [get_ports tdc_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST INPUTS
# Shift mode holds both test inputs high: every flop takes its scan input, the tdc_clk gate is held open and every
# reset follows rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Scan ports have 10 ns each way. The functional ports get the same budget, because the tester's clock
# times the whole chip in this mode.
set shift_port_max 10.0

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set tdc_reference [at_mean_arrival tdc_clk]

set core_inputs [get_ports {pass_* cfg_* stop_req rec_ready scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_reference -max $shift_port_max $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs

set core_outputs [get_ports {rec_data* rec_valid stat_* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_reference -max $shift_port_max $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

set tdc_inputs [get_ports {ev_* scan_in[3]}]
set_input_delay {*}$tdc_reference -max $shift_port_max $tdc_inputs
set_input_delay {*}$tdc_reference -min 0.0 $tdc_inputs

set_output_delay {*}$tdc_reference -max $shift_port_max [get_ports {scan_out[3]}]
set_output_delay {*}$tdc_reference -min 0.0 [get_ports {scan_out[3]}]

# RESET
# With the synchronisers bypassed, rst_n reaches every flop through the reset tree. The tester holds it for
# many cycles, so it gets the longest bound that the specification allows.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]
# The tester changes rst_n only between shift sequences, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
