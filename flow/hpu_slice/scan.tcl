source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/2_floorplan.odb $::env(FLOW_SDC_FILE)

# SCAN FLOPS
# The kit's scan_replace fails once the power grid exists, so flops are replaced before it.
scan_replace

# CHAIN PLAN
# Chains stay in one clock domain: three for core_clk and one for tdc_clk. The longest chain sets max_length.
set counts [dict create core_clk 0 tdc_clk 0]
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![string match sg13g2_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  foreach clock [get_property $pin clocks] {
    dict incr counts [get_name $clock]
  }
}
set core_length [expr {int(ceil([dict get $counts core_clk] / double($::env(SCAN_CORE_CHAINS))))}]
set tdc_length [expr {int(ceil([dict get $counts tdc_clk] / double($::env(SCAN_TDC_CHAINS))))}]
set_dft_config -clock_mixing no_mix -max_length [expr {max($core_length, $tdc_length)}] \
  -scan_enable_name_pattern scan_en -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
puts "registers by clock: $counts"
file mkdir $::env(SLICE_BUILD)/reports
utl::teeFileBegin $::env(SLICE_BUILD)/reports/3_scan_plan.txt
report_dft_plan
utl::teeFileEnd

write_db $::env(SLICE_BUILD)/3_scan.odb
