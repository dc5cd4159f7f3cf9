# CLOCKS
set core_period 7.30
set tdc_period 8.0
set ring_period 50.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach group {0 1 2 3} {
  create_clock -name tdc_clk$group -period $tdc_period [get_ports tdc_clk$group]
}
# ring_clk reaches the ring node's flops through a clock gate and keeps its name past it, so every ring_clk
# constraint below covers the gated flops as well.
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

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
# Sign-off holds both test inputs low in functional mode, so the reset bypass and the scan muxes carry no
# functional path. The flow leaves them free, so that the chains' shift paths also get hold repair, and gives
# them the reset's bound because both are static.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {test_mode scan_en}]
  # Static inputs in the flow only: the bound above keeps their setup side.
  set_false_path -hold -from [get_ports {test_mode scan_en}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# EVENT BUSES
# Each TDC group changes its lanes 0.8 to 3.6 ns after its tdc_clk edge at the pins.
foreach group {0 1 2 3} {
  set_input_delay -clock tdc_clk$group -max 3.6 [get_ports ev${group}_*]
  set_input_delay -clock tdc_clk$group -min 0.8 [get_ports ev${group}_*]
}

# OUTPUT STREAM
set stream_outputs [get_ports {out_data* out_valid out_frame_start out_line_end}]
set_output_delay {*}$core_reference -max 3.3 $stream_outputs
set_output_delay {*}$core_reference -min 0.0 $stream_outputs
set_input_delay {*}$core_reference -max 3.6 [get_ports out_ready]
set_input_delay {*}$core_reference -min 0.0 [get_ports out_ready]

# PASS CONTROL
set_input_delay {*}$core_reference -max 4.0 [get_ports pass_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports pass_*]

# REGISTER RING
set_input_delay -clock ring_clk -max 20.0 [get_ports ring_in]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in]
set_output_delay -clock ring_clk -max 20.0 [get_ports ring_out]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out]

# SCAN PORTS
# The chains carry nothing in functional mode. Each chain's pins still get a budget of 40% of the core
# period against the chain's own clock, so that no port is left unconstrained.
set scan_budget [expr {0.4 * $core_period}]
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set core_scan_in {}
set core_scan_out {}
foreach bit $core_chains {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_reference -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_reference -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_out]

foreach group {0 1 2 3} {
  set bit [expr {4 * $group + 3}]
  set tdc_reference [at_mean_arrival tdc_clk$group]
  set_input_delay {*}$tdc_reference -max $scan_budget [get_ports "scan_in\[$bit\]"]
  set_input_delay {*}$tdc_reference -min 0.0 [get_ports "scan_in\[$bit\]"]
  set_output_delay {*}$tdc_reference -max $scan_budget [get_ports "scan_out\[$bit\]"]
  set_output_delay {*}$tdc_reference -min 0.0 [get_ports "scan_out\[$bit\]"]
}

set_input_delay {*}$ring_reference -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ring_reference -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_reference -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ring_reference -min 0.0 [get_ports {scan_out[19]}]

# CROSSINGS
# The ring node and the register file exchange one request/acknowledge pair through synchronisers, and the
# held address and data are stable for at least two cycles of the receiving clock. One core_clk period bounds
# every path between the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks: the bound above keeps the setup side.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The read data held for the ring node crosses back the same way, under the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks: the bound above keeps the setup side.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# RESETS
# rst_n is asynchronous and reaches the top's reset synchronisers, the ring clock gate's enable stages and,
# combined with each soft reset, the slices' own synchronisers. One core_clk period bounds the assertion
# across the die.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# The release is synchronised or reaches gated flops whose gate is closed, so the asynchronous input has no
# hold check.
set_false_path -hold -from [get_ports rst_n]

# The ring node's flops take rst_n directly, and its release reaches them while the ring clock gate is closed.
# The gate's enable is cleared by the same reset and set through two ungated ring_clk stages, so it opens no
# earlier than the third ring_clk edge after the release, and the top bench, built with its internal monitors,
# asserts that. The core_clk period above bounds the release at those flops, far inside the two ring_clk
# periods that the gate leaves.

# A slice's rst_n pin is asynchronous to its clocks, and its soft reset comes from a core_clk register.
set_max_delay $core_period -ignore_clock_latency -to [get_pins u_slice*/rst_n]
# The slice synchronises the release, so the pin has no hold check.
set_false_path -hold -to [get_pins u_slice*/rst_n]
