source flow/scripts/load.tcl
load_stage $::env(RESULTS_DIR)/2_floorplan.odb $::env(SDC_FILE)

set block [ord::get_db_block]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }

# ROUTING LAYERS
# Every signal between the slices and the top's units crosses the strip along the north edge, where only
# Metal3 and Metal5 run across. The top's cells fill a sixth of the free core, so the layers keep less
# reserve for pin access than in the slice, and the placer works with the capacity that the router sees.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)

# GLOBAL PLACEMENT
# The global placer counts every other cell as fixed inside a region, so the receiver regions are lifted
# while it runs. Their members are then moved into their boxes, keeping their order, and the legaliser
# keeps them there.
set regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  dict set regions [$region getName] [list [$region getRegionType] [$group getName] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend placement_options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

dict for {name entry} $regions {
  lassign $entry type group_name box members
  lassign $box low_x low_y high_x high_y
  set xs {}
  set ys {}
  foreach inst $members {
    lappend xs [[$inst getBBox] xMin]
    lappend ys [[$inst getBBox] yMin]
  }
  set first_x [tcl::mathfunc::min {*}$xs]
  set first_y [tcl::mathfunc::min {*}$ys]
  set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $first_x, 1)}]
  set span_y [expr {max([tcl::mathfunc::max {*}$ys] - $first_y, 1)}]
  foreach inst $members x $xs y $ys {
    set cell [$inst getBBox]
    set room_x [expr {$high_x - $low_x - [$cell getDX]}]
    set room_y [expr {$high_y - $low_y - [$cell getDY]}]
    $inst setLocation [expr {$low_x + round(double($x - $first_x) / $span_x * $room_x)}] \
      [expr {$low_y + round(double($y - $first_y) / $span_y * $room_y)}]
  }
}

# The buffers that the timing-driven placer kept were placed for the cells' old places, so all of them go.
# An incremental pass then places the other cells around the members, which stay where they were put.
remove_buffers
dict for {name entry} $regions {
  foreach inst [lindex $entry 3] {
    $inst setPlacementStatus FIRM
  }
}
global_placement -incremental -density $::env(PLACE_DENSITY)
dict for {name entry} $regions {
  foreach inst [lindex $entry 3] {
    $inst setPlacementStatus PLACED
  }
}

dict for {name entry} $regions {
  lassign $entry type group_name box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members {
    $group addInst $inst
  }
}

# SCAN CHAINS
# Chains stay inside one clock domain and are stitched in placement order: the core_clk flops in
# west-to-east groups, each threaded up and down columns, and the ring_clk flops in one chain.
proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc thread_columns {flops width} {
  set keyed {}
  foreach inst $flops {
    lassign [flop_center $inst] x y
    set column [expr {int($x / $width)}]
    set height [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $height $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A chain that ended on a synchroniser's first stage would give that stage a second load, so such a
# flop is moved one place back.
proc stitch_chain {flops port} {
  set block [ord::get_db_block]
  set last [lindex $flops end]
  if {[string match "*stage1*" [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }

  set scan_enable [port_net scan_en]
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $flops {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  set output [$block findBTerm "scan_out\[$port\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $previous
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in [list [lindex $::env(TIELO_CELL_AND_PORT) 0] [lindex $::env(TIEHI_CELL_AND_PORT) 0]] &&
          [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts "scan_in\[$port\] to scan_out\[$port\]: [llength $flops] flops"
}

set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
  set clock [[[$inst findITerm CLK] getNet] getName]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked by $clock"
  }
  dict lappend domains $clock $inst
}

set core_flops {}
foreach inst [dict get $domains core_clk] {
  lappend core_flops [list [lindex [flop_center $inst] 0] $inst]
}
set core_flops [lsort -real -index 0 $core_flops]
set chains $::env(SCAN_CORE_CHAINS)
set size [expr {int(ceil([llength $core_flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set group {}
  foreach item [lrange $core_flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
    lappend group [lindex $item 1]
  }
  stitch_chain [thread_columns $group 40.0] [expr {$::env(SCAN_FIRST_PORT) + $chain}]
}
stitch_chain [thread_columns [dict get $domains ring_clk] 40.0] [expr {$::env(SCAN_FIRST_PORT) + $chains}]

# PORT BUFFERS AND REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -buffer_gain 4.0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format end
report_checks -corner slow -path_delay max -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -format end -group_path_count 5
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

set cell_area 0.0
set cells 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set keepout_area [expr {$::env(KEEPOUT_SIZE) * ($::env(KEEPOUT_SIZE) - 3.78)}]
puts [format "top cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts [format "utilisation %.1f%% of the core that the slices, line buffers and keep-out leave free" \
  [expr {100.0 * $cell_area / ($core_area - $macro_area - $keepout_area)}]]

write_db $::env(RESULTS_DIR)/3_place.odb

# CONGESTION PROBE
# A global route with the adjustments above shows the overflow that this placement leaves. The routes are
# not kept.
global_route -allow_congestion -verbose -congestion_report_file $::env(RESULTS_DIR)/reports/3_place_congestion.rpt
