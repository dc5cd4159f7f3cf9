source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join [file dirname [info script]] .. scripts trees.tcl]
set ::clock_tree_built 1
load_stage $::env(SLICE_BUILD)/7_2_reset.odb $::env(FLOW_SDC_FILE)
set reports $::env(SLICE_BUILD)/reports

proc timing_summary {} {
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  foreach corner $::env(CORNERS) {
    puts "corner $corner"
    report_checks -path_delay max -corner $corner -format end -digits 3
    report_checks -path_delay min -corner $corner -format end -digits 3
  }
}

# TIMING WITH THE BUILT TREES
# The SDC is read again with the trees built, so that its port delays count from the registers' mean arrival.
estimate_parasitics -placement
utl::teeFileBegin $reports/7_cts_before_repair.rpt
timing_summary
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
utl::teeFileEnd

# TIMING REPAIR
repair_setup_without_chains $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
utl::teeFileBegin $reports/7_cts_timing.rpt
tree_report
reset_report
timing_summary
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3
report_design_area
utl::teeFileEnd

write_db $::env(SLICE_BUILD)/7_cts.odb
