# SLICE VIEWS
# Each session loads one corner, because with several corners loaded every timing view gets the slow
# corner's clock-to-output. The slow session also writes the abstract LEF.
set corner $::env(SLICE_CORNER)
set views $::env(SLICE_VIEWS)
set kit_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set bank_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$kit_corner.lib
read_liberty $sram_views/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$bank_corner.lib
read_db $::env(SLICE_DATABASE)

# The slice's own constraints are read without their input drivers, because write_timing_model would
# count the driving cell of the clock port into every arc and so hide hold at the top.
set source [open $::env(SLICE_SDC)]
set constraints [read $source]
close $source
file mkdir $views
set view_sdc $views/hpu_slice_views.sdc
set target [open $view_sdc w]
puts $target [regsub -all -line {^set_driving_cell .*$} $constraints {}]
close $target
read_sdc $view_sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name hpu_slice_$corner -cell_name hpu_slice $views/hpu_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hpu_slice.lef
}
