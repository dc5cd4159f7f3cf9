set ::clock_tree_built 1
source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join [file dirname [info script]] .. scripts trees.tcl]
load_stage $::env(SLICE_BUILD)/7_cts.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set reports $::env(SLICE_BUILD)/reports

proc timing_summary {title} {
  puts "$title"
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

# GLOBAL ROUTE
# Metal2 carries the cells' pin access, so it gets the largest adjustment. The route must close without
# overflow, since global_route stops on congestion here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
pin_access
utl::teeFileBegin $reports/8_global_route.txt
global_route -congestion_report_file $reports/8_congestion.rpt -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
utl::teeFileBegin $reports/8_global_route_timing.rpt
timing_summary "global route, before repair"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3
utl::teeFileEnd

# REPAIR AT GLOBAL ROUTE
# Global-route parasitics read worse than placement's, so the paths that they break are repaired here, with
# a margin for the extracted wires, which read worse again. An incremental route of the changed nets ended
# congested, which the detailed router refuses, so the whole slice is routed again; that takes under a minute.
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -verbose
detailed_placement
global_route -congestion_report_file $reports/8_congestion_repair.rpt

estimate_parasitics -global_routing
utl::teeFileAppendBegin $reports/8_global_route_timing.rpt
timing_summary "global route, after repair"
utl::teeFileEnd

# ANTENNAS
repair_antennas_on_trees -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose

# FILL
# Filler goes in before detailed routing, so that the router sees the final rows.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(SLICE_BUILD)/8_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/8_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

# Diodes that the routed antennas still need cost one more detailed route each round, and room among the
# filler.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas_on_trees
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/8_route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/8_antennas.log

write_db $::env(SLICE_BUILD)/8_route.odb
write_def $::env(SLICE_BUILD)/8_route.def

# REPORTS
# The router's patches are gone after extraction, so the database and DEF are written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SLICE_BUILD)/8_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SLICE_BUILD)/8_route.spef
}
utl::teeFileBegin $reports/8_route_timing.rpt
timing_summary "routed, extracted"
tree_report
reset_report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
