# CLOCKS
set core_period 7.30
set tdc_period 8.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name tdc_clk -period $tdc_period [get_ports tdc_clk]
# The clock gate in front of the tdc_clk flops passes tdc_clk on unchanged, so its output needs no clock of its own.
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
# Functional mode holds both test inputs low, so the reset bypass and the scan muxes carry no functional path.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
# The top's port registers drive every input, and its receiver registers sit within about 100 um of the outputs.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# CORE_CLK PORTS
# Both sides of each port are registered, so each side gets 45% of the period and 10% is left for
# uncertainty and skew. The earliest change is the fast corner's clock-to-output of the top's register.
set core_port_max [expr {0.45 * $core_period}]
set core_port_min 0.1

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

set core_inputs [get_ports {pass_* cfg_* stop_req rec_ready scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$core_reference -max $core_port_max $core_inputs
set_input_delay {*}$core_reference -min $core_port_min $core_inputs

set core_outputs [get_ports {rec_data* rec_valid stat_* scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core_reference -max $core_port_max $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# TDC_CLK PORTS
# The TDC group changes the event lanes 0.8 to 3.6 ns after the tdc_clk edge at the pins.
set event_early 0.8
set event_late 3.6

set event_inputs [get_ports ev_*]
set_input_delay -clock tdc_clk -max $event_late $event_inputs
set_input_delay -clock tdc_clk -min $event_early $event_inputs

set tdc_port_max [expr {0.45 * $tdc_period}]
set tdc_reference [at_mean_arrival tdc_clk]
set_input_delay {*}$tdc_reference -max $tdc_port_max [get_ports {scan_in[3]}]
set_input_delay {*}$tdc_reference -min $core_port_min [get_ports {scan_in[3]}]
set_output_delay {*}$tdc_reference -max $tdc_port_max [get_ports {scan_out[3]}]
set_output_delay {*}$tdc_reference -min 0.0 [get_ports {scan_out[3]}]

# CROSSINGS
# Half a core_clk period keeps every bit of a Gray pointer well inside one capture period.
set crossing_bound [expr {0.5 * $core_period}]

# FIFO words and the write-side Gray pointers reach core_clk within half a core_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tdc_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks tdc_clk] -to [get_clocks core_clk]

# The read-side Gray pointers and the ready flag reach tdc_clk within half a core_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tdc_clk]
# Hold has no meaning between asynchronous clocks; the bound above keeps the setup side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tdc_clk]

# RESET
# rst_n reaches the core_clk reset synchroniser, the enable synchroniser of the tdc_clk gate and the reset pins of
# the flops behind that gate. The bound keeps both synchronisers within half a core_clk period of the pin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]

# The flops behind the tdc_clk gate are released by rst_n directly, while the gate is closed. The gate opens no
# earlier than the third tdc_clk edge after the release, so the bound above leaves more than a tdc_clk period
# between the release at every reset pin and the first gated edge. The slice testbench, built with its
# internal monitors, asserts that no gated edge comes within two tdc_clk periods of the release.

# Every release is either synchronised or made while its clock is gated, so the asynchronous input has no hold check.
set_false_path -hold -from [get_ports rst_n]
