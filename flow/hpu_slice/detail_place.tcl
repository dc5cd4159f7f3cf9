source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/5_1_global_place.odb $::env(FLOW_SDC_FILE)

# ELECTRICAL REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design
detailed_placement

# BANK CROSSINGS
# Nothing routes upright over a bank, but the placer and repair_design see no banks in their wire lengths,
# so a few cells east of the strip land on the far side of a bank from all their other pins east of the
# strip. Each such cell moves into the band between banks that holds those pins, at the same x.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set column_x [tcl::mathfunc::min {*}[lmap box $banks {$box xMin}]]
set core [$block getCoreArea]
set edges [list [$core yMin]]
foreach box [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks] {
  lappend edges [$box yMin] [$box yMax]
}
lappend edges [$core yMax]
set bands {}
foreach {low high} $edges {
  if {$high > $low} {
    lappend bands [list $low $high]
  }
}

proc band_of {x y} {
  global column_x bands
  if {$x < $column_x} {
    return -1
  }
  set best 0
  set best_distance {}
  set index 0
  foreach band $bands {
    lassign $band low high
    set distance [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc iterm_band {iterm} {
  set box [$iterm getBBox]
  return [band_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set margin [ord::microns_to_dbu 10]
for {set pass 1} {$pass <= 4} {incr pass} {
  set moves {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set own [band_of $x $y]
    if {$own < 0} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET}} continue
      if {[llength [$net getITerms]] > 16} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        set band [iterm_band $other]
        if {$band >= 0} {
          dict incr votes $band
        }
      }
    }
    set others [lsearch -all -inline -not -exact [dict keys $votes] $own]
    if {[llength $others] == 0} continue
    if {[llength [dict keys $votes]] == 1} {
      lassign [lindex $bands [lindex $others 0]] low high
      set target_y [expr {$y < $low ? $low + $margin : $high - $margin - [[$inst getMaster] getHeight]}]
      lappend moves $inst $x $target_y
    }
  }
  puts "bank crossings, pass $pass: [expr {[llength $moves] / 3}] cells moved"
  if {[llength $moves] == 0} break
  foreach {inst x target_y} $moves {
    $inst setLocation $x $target_y
  }
  detailed_placement
}

# DETOUR DRIVERS
# A net whose driver stands in one band and some load in another runs round the column's west end, which
# neither repair_design nor repair_timing sees at placement. A 1x gate then drove up to 0.3 pF into a lane 1
# bank address pin (3.3 ns slew once routed). Each net whose detour exceeds DETOUR_BUFFER_LENGTH gets a
# strong buffer beside its driver.
set limit [ord::microns_to_dbu $::env(DETOUR_BUFFER_LENGTH)]
set detours {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} continue
  set driver_band [iterm_band $driver]
  if {$driver_band < 0} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set detour 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver || [iterm_band $iterm] == $driver_band} continue
    set load_x [lindex [[$iterm getInst] getLocation] 0]
    set detour [expr {max($detour, $driver_x - $column_x + max(0, $load_x - $column_x))}]
  }
  if {$detour > $limit} {
    lappend detours [list [$net getName] $driver_x $driver_y]
  }
}
set index 0
foreach entry $detours {
  lassign $entry name x y
  insert_buffer -net [get_nets $name] -buffer_cell $::env(DETOUR_BUFFER) -buffer_name detour_buffer_$index \
    -net_name detour_net_$index -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  incr index
}
puts "detour drivers: $index nets buffered"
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
set_global_routing_layer_adjustment Metal2 $::env(ROUTE_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ROUTE_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ROUTE_ADJUST_UPPER)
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
