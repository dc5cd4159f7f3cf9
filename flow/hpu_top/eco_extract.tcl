# Extraction and scoring of one ECO round of the routed top, in a session of its own, since extraction
# drops the router's patches.
source flow/scripts/load.tcl
source flow/scripts/parasitics.tcl
set ::clock_tree_built 1
set ::env(CORNERS) $::env(ECO_CORNERS)
set round $::env(ECO_ROUND)
set prefix $::env(RESULTS_DIR)/eco/round_$round
load_stage $prefix.odb $::env(SDC_FILE)
set reports $::env(RESULTS_DIR)/reports
# As at the tree and at routing, the stop gates' generated clocks are dropped, since with both corners in
# one session their latency mixes the corners. Sign-off judges them, one corner a session.
delete_generated_clock [get_clocks slice_clk*]
# SHIFT HOLD
# The tester clocks ring_clk and core_clk in phase, and the ring node's flops are clocked about 1 ns before
# the top's registers, so the paths between the two miss hold in shift, although the functional mode leaves
# them unchecked behind their synchronisers. Here their hold is checked as if the clocks were related, so
# that repair fixes them for shift (sign-off run top-r1a: -0.765 ns at the fast corner, 175 endpoints).
unset_path_exceptions -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# In shift the TDC lanes may change right at their clock's mean arrival at the registers, where the
# functional mode gives them 0.8 ns after the edge at the pin, so their hold is checked the way shift has it
# (sign-off run top-r1a: -0.070 ns at the fast corner).
source /opt/signoff/sdc.tcl
foreach group {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival tdc_clk$group] -min 0.0 [get_ports ev${group}_*]
}

# The DEF comes first, since extraction drops the router's patches.
write_def $prefix.def
extract_corners $prefix

# REPORTS
utl::teeFileBegin $reports/6_eco_extract_$round.rpt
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
# The block skew of core_clk at the slow corner, as the clock report of make checks-top counts it: the top's
# registers and line buffer clock pins, and each slice's registers at its clock pin plus the slice's own
# insertion (make top-abstract). A skew over CORE_SKEW_TARGET keeps the round open, and what it exceeds the
# specification's 0.8 ns by counts as missed slack.
set source [open $::env(SLICE_VIEWS)/hpu_slice_insertion_slow.txt]
lassign [read $source] slice_low slice_mean slice_high
close $source
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "hpu_slice"} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(LINE_BUFFER)" *] \
    -filter "is_register_clock==1"] {
  dict set sinks [get_full_name $pin] $pin
}
set top {}
foreach pin [dict values $sinks] {
  lappend top [get_property $pin arrival_max_rise]
}
set slices {}
foreach slice {0 1 2 3} {
  set pin [get_property [get_pins u_slice$slice/core_clk] arrival_max_rise]
  lappend slices [expr {$pin + $slice_low}] [expr {$pin + $slice_high}]
}
set all [concat $top $slices]
set skew [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
puts [format "eco round %d core_clk: top %d sinks %.3f to %.3f ns, slices %.3f to %.3f ns, block skew %.3f ns" \
  $round [llength $top] [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] [tcl::mathfunc::min {*}$slices] \
  [tcl::mathfunc::max {*}$slices] $skew]
if {$skew > $::env(CORE_SKEW_TARGET)} {
  set open 1
}
set missed [expr {$missed + max(0.0, $skew - 0.8)}]

# A later round can end worse than an earlier one, so the flow keeps the round with the least missed slack
# summed over corners, the block skew's excess included, then the fewest slew and capacitance misses.
puts [format "eco score %d %.4f %d" $round $missed $electrical]
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay max -corner $corner -format end -digits 3
  report_checks -path_delay min -corner $corner -format end -digits 3
}
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -violators
report_design_area
if {$open && $round >= $::env(ECO_ROUNDS)} {
  puts "eco round $round: open after the last round"
} else {
  puts "eco round $round: [expr {$open ? "open" : "clean"}]"
}
utl::teeFileEnd
