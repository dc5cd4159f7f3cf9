set ::clock_tree_built 1
source flow/scripts/load.tcl
load_stage $::env(RESULTS_DIR)/4_cts.odb $::env(SDC_FILE)
set block [ord::get_db_block]
set reports $::env(RESULTS_DIR)/reports
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
set_dont_use $::env(REPAIR_DONT_USE)

# The stop gates' generated clocks are dropped for this stage. With both corners in one session, each takes
# its latency from whichever corner is worse for the check, so repair saw up to 0.9 ns of false hold at the
# slice pins and 1.3 ns of false setup into them. core_clk reaches the slices through the gates all the same.
delete_generated_clock [get_clocks slice_clk*]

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

# SLICE ANTENNAS
# The slice's abstract has no antenna values, so check_antennas cannot see a net that breaks the rule at a
# slice pin. Each slice input gets a diode beside its pin, and each gate that a slice output drives gets one
# beside it.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master slice_antenna_$diodes]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hpu_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set y [expr {[$box yMax] > [[$inst getBBox] yMax] - 1000 ? [[$inst getBBox] yMax] + 4000 : [[$inst getBBox] yMin] - 8000}]
      add_diode $net [$box xMin] $y
    } else {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[$load getInst] getMaster] eq [$inst getMaster]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "slice antenna diodes: $diodes"
detailed_placement
global_connect

# GLOBAL ROUTE
# Metal2 carries the cells' pin access, so it gets the largest adjustment. The route must close without
# overflow, since global_route stops on congestion here.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ROUTE_ADJUST_UPPER)
pin_access
utl::teeFileBegin $reports/5_global_route.txt
global_route -congestion_report_file $reports/5_congestion.rpt -verbose
utl::teeFileEnd

estimate_parasitics -global_routing
utl::teeFileBegin $reports/5_global_route_timing.rpt
timing_summary "global route, before repair"
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew capacitance fanout} -digits 3
utl::teeFileEnd

# REPAIR AT GLOBAL ROUTE
global_route -start_incremental
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0 -max_buffer_percent 50
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt

estimate_parasitics -global_routing
utl::teeFileAppendBegin $reports/5_global_route_timing.rpt
timing_summary "global route, after repair"
utl::teeFileEnd

# ANTENNAS
repair_antennas -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose

# FILL
# Filler goes in before detailed routing, so that the router sees the final rows.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_1_global_route.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

# Diodes that the routed antennas still need cost one more detailed route each round, and room among the
# filler.
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $reports/5_route_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1
}
check_antennas -report_file $reports/5_antennas.log

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def

# REPORTS
# The router's patches are gone after extraction, so the database and DEF are written first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
utl::teeFileBegin $reports/5_route_timing.rpt
timing_summary "routed, extracted"
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
