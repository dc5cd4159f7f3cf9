source [file join [file dirname [info script]] .. scripts load.tcl]
source [file join [file dirname [info script]] .. scripts trees.tcl]
source [file join [file dirname [info script]] .. scripts parasitics.tcl]
set ::clock_tree_built 1
set ::env(CORNERS) $::env(ECO_CORNERS)
set round $::env(ECO_ROUND)
set prefix $::env(SLICE_BUILD)/eco/round_$round
load_stage $prefix.odb $::env(FLOW_SDC_FILE)
set reports $::env(SLICE_BUILD)/reports

# The DEF comes first, since extraction drops the router's patches.
write_def $prefix.def
extract_corners $prefix

# REPORTS
utl::teeFileBegin $reports/9_eco_extract_$round.rpt
set open 0
set missed 0.0
foreach corner $::env(CORNERS) {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "eco round %d %s: setup %.3f ns, hold %.3f ns" $round $corner $setup $hold]
  if {$setup < 0 || $hold < 0} {
    set open 1
  }
  set missed [expr {$missed + max(0.0, -$setup) + max(0.0, -$hold)}]
}
report_tns -max -digits 3
report_tns -min -digits 3
# Fanout does not change after routing, and the timer's fanout count crashes in this session.
set electrical 0
foreach kind {slew capacitance} {
  set count [sta::max_${kind}_violation_count]
  puts "eco round $round $kind violations: $count"
  if {$count > 0} {
    set open 1
  }
  incr electrical $count
}
# CORE CLOCK SKEW
# core_clk's skew at the slow corner over the registers' and the banks' clock pins, as the tree report and the
# clock report of make checks-slice count it. A skew over the specification's keeps the round open, and its
# excess counts as missed slack.
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "eco round %d core_clk skew: %.3f ns over %d sinks" $round $skew [llength $arrivals]]
if {$skew > $::env(CORE_SKEW_SPEC)} {
  set open 1
}
set missed [expr {$missed + max(0.0, $skew - $::env(CORE_SKEW_SPEC))}]
# A later round can end worse than an earlier one, so the flow keeps the round with the least missed slack
# summed over corners, the skew's excess included, then the fewest slew and capacitance misses.
puts [format "eco score %d %.4f %d" $round $missed $electrical]
tree_report
reset_report
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -digits 3
  report_checks -path_delay min -corner $corner -format end -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -violators
report_design_area
if {$open && $round >= $::env(ECO_ROUNDS)} {
  puts "eco round $round: open after the last round"
} else {
  puts "eco round $round: [expr {$open ? "open" : "clean"}]"
}
utl::teeFileEnd
