source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/5_1_global_place.odb $::env(FLOW_SDC_FILE)

# ELECTRICAL REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Legalisation costs the worst paths about 0.25 ns, so setup is repaired on the legal placement, with a
# small margin, and the changed cells are legalised again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS
# Timing at the slow corner with scan flops, the SDC's OCV derates and uncertainty, and placement parasitics.
estimate_parasitics -placement
set reports $::env(SLICE_BUILD)/reports
file mkdir $reports
utl::teeFileBegin $reports/5_place_timing.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3
report_design_area
utl::teeFileEnd

write_db $::env(SLICE_BUILD)/5_place.odb

# CONGESTION PROBE
# A global route with the adjustments that the detailed router will get shows the overflow that this
# placement leaves; its routes are not kept.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
utl::teeFileBegin $reports/5_place_congestion.txt
global_route -allow_congestion -verbose -congestion_report_file $reports/5_place_congestion.rpt
utl::teeFileEnd

# PICTURE
# Cells are coloured by the unit of their name; logic that synthesis left unnamed stays grey.
set boxes [open $::env(SLICE_BUILD)/5_place_boxes.txt w]
proc box_line {kind box} {
  return "$kind [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]\
 [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
puts $boxes [box_line die [[ord::get_db_block] getDieArea]]
foreach inst [[ord::get_db_block] getInsts] {
  set kind [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {[[$inst getMaster] isBlock]} {
    set kind bank
  }
  puts $boxes [box_line $kind [$inst getBBox]]
}
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        puts $boxes [box_line strap $wire]
      }
    }
  }
}
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  puts $boxes [box_line pin [$port getBBox]]
}
close $boxes
exec $::env(PYTHON_EXE) [file join [file dirname [info script]] picture.py] \
  $::env(SLICE_BUILD)/5_place_boxes.txt $::env(SLICE_BUILD)/5_place.png 800
