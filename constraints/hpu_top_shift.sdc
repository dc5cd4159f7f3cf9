# CLOCKS
# Every clock pin carries the tester's 25 MHz clock in phase, so all six clocks are timed as related.
set shift_period 40.0
set shift_waveform [list 0 [expr {$shift_period / 2}]]

foreach clock {core_clk tdc_clk0 tdc_clk1 tdc_clk2 tdc_clk3 ring_clk} {
  create_clock -name $clock -period $shift_period -waveform $shift_waveform [get_ports $clock]
}

# SLICE CLOCKS
# Each stop gate's output is named as a clock of its own, so that a path into a slice shows which slice it
# reaches. Slice n's gate is the clock gate cell inside its control unit.
foreach slice {0 1 2 3} {
  set gate [get_full_name [get_cells -filter "ref_name == sg13g2_slgcp_1" u_control$slice.*]]
  # Generated clock on slice n's stop gate, with core_clk as its master.
  create_generated_clock -name slice_clk$slice -combinational -source [get_ports core_clk] [get_pins $gate/GCLK]
}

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
# Shift mode holds both test inputs high: every stop gate and the ring clock gate are open, every flop takes
# its scan input and every reset follows rst_n.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Scan ports have 10 ns each way. The functional ports get the same budget, because the tester's clock times
# the whole chip in this mode.
set shift_port_max 10.0

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set core_inputs [get_ports {pass_* out_ready}]
set core_outputs [get_ports {out_data* out_valid out_frame_start out_line_end}]
foreach bit $core_chains {
  lappend core_inputs [get_ports "scan_in\[$bit\]"]
  lappend core_outputs [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core_reference -max $shift_port_max $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max $shift_port_max $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

foreach group {0 1 2 3} {
  set bit [expr {4 * $group + 3}]
  set tdc_reference [at_mean_arrival tdc_clk$group]
  set tdc_inputs [get_ports [list ev${group}_* "scan_in\[$bit\]"]]
  set_input_delay {*}$tdc_reference -max $shift_port_max $tdc_inputs
  set_input_delay {*}$tdc_reference -min 0.0 $tdc_inputs
  set_output_delay {*}$tdc_reference -max $shift_port_max [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$tdc_reference -min 0.0 [get_ports "scan_out\[$bit\]"]
}

set ring_inputs [get_ports {ring_in scan_in[19]}]
set ring_outputs [get_ports {ring_out scan_out[19]}]
set_input_delay {*}$ring_reference -max $shift_port_max $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max $shift_port_max $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# RESETS
# With the synchronisers bypassed, rst_n reaches every flop of the top and every slice's rst_n pin directly.
# The tester holds it for many cycles, so one core_clk period of the functional mode bounds it.
set_max_delay 7.30 -ignore_clock_latency -from [get_ports rst_n]
# The tester changes rst_n only between shift sequences, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
