source flow/scripts/load.tcl
source flow/hpu_top/fanout_tree.tcl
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
# The global placer counts the core's row-free area (channels and keep-out) as fixed inside every fence,
# reaches a negative utilisation there and stops with GPL-0305. The fences are therefore lifted while it
# runs, and their members are then spread over their boxes in the order the placer gave them.
set fences {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set fences [$region getName] [list [$region getRegionType] [$group getName] $boxes [$group getInsts]]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend placement_options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

# Members keep their order along each axis and are spread evenly over the fence's larger box, so that each
# logic cone stays together at the fence's density. They are cut by x into columns of equal cell area, each
# column FENCE_COLUMN wide, and each column's members are stacked by y over the box's height in proportion to
# their cell area. Spread in proportion to their placed coordinates instead, the receivers came out packed
# near 100% over the slices' pin rows, where the placer had drawn them together, and the detailed router
# stalled there at over a thousand violations (trial top-p4).
proc spread_members {members box} {
  lassign $box low_x low_y high_x high_y
  set column_width [expr {round($::env(FENCE_COLUMN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set columns [expr {max(1, int(($high_x - $low_x) / $column_width))}]
  set column_width [expr {($high_x - $low_x) / $columns}]
  set keyed {}
  set total 0.0
  foreach inst $members {
    set cell [$inst getBBox]
    set area [expr {double([$cell getDX]) * [$cell getDY]}]
    set total [expr {$total + $area}]
    lappend keyed [list [$cell xMin] [$cell yMin] $area $inst]
  }
  set share [expr {$total / $columns}]
  set column 0
  set filled 0.0
  set groups [dict create]
  foreach item [lsort -integer -index 0 $keyed] {
    if {$filled >= $share * ($column + 1) && $column < $columns - 1} {
      incr column
    }
    dict lappend groups $column $item
    set filled [expr {$filled + [lindex $item 2]}]
  }
  dict for {column items} $groups {
    set column_area 0.0
    foreach item $items {
      set column_area [expr {$column_area + [lindex $item 2]}]
    }
    set xs {}
    foreach item $items {
      lappend xs [lindex $item 0]
    }
    set first_x [tcl::mathfunc::min {*}$xs]
    set span_x [expr {max([tcl::mathfunc::max {*}$xs] - $first_x, 1)}]
    set column_low [expr {$low_x + $column * $column_width}]
    set below 0.0
    foreach item [lsort -integer -index 1 $items] {
      lassign $item x y area inst
      set cell [$inst getBBox]
      set room_x [expr {max($column_width - [$cell getDX], 0)}]
      set room_y [expr {$high_y - $low_y - [$cell getDY]}]
      set fraction_y [expr {($below + $area / 2.0) / $column_area}]
      set below [expr {$below + $area}]
      $inst setLocation [expr {round($column_low + double($x - $first_x) / $span_x * $room_x)}] \
        [expr {round($low_y + $fraction_y * $room_y)}]
    }
  }
}

dict for {name entry} $fences {
  lassign $entry type group_name boxes members
  set box {}
  set largest 0
  foreach candidate $boxes {
    lassign $candidate low_x low_y high_x high_y
    if {($high_x - $low_x) * ($high_y - $low_y) > $largest} {
      set largest [expr {($high_x - $low_x) * ($high_y - $low_y)}]
      set box $candidate
    }
  }
  spread_members $members $box
}

# The buffers that the timing-driven placer kept were placed for the members' old places, so all of them
# go. An incremental pass then places the other cells around the members, which hold still.
remove_buffers
dict for {name entry} $fences {
  foreach inst [lindex $entry 3] {
    $inst setPlacementStatus FIRM
  }
}
global_placement -incremental -density $::env(PLACE_DENSITY)
dict for {name entry} $fences {
  foreach inst [lindex $entry 3] {
    $inst setPlacementStatus PLACED
  }
}

# The legaliser settles the members inside their fences and moves every other cell out. Repair and clock
# buffers join no fence, and with the fences in force the legaliser searched for their places for over ten
# minutes without an end, so the fences are lifted for good once the units stand where they belong.
dict for {name entry} $fences {
  lassign $entry type group_name boxes members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $group_name]
  foreach inst $members {
    $group addInst $inst
  }
}
# A cell left inside the merger fence escapes only sideways, up to half the fence's width.
detailed_placement -max_displacement {1000 100}
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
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

# A flop's domain is the clock that the timer finds at its clock pin, so the ring node's flops behind the
# ring clock gate count as ring_clk.
set domains [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
  set clock [get_name [get_property [get_pins "[$inst getName]/CLK"] clocks]]
  if {![dict exists $domains $clock]} {
    error "scan flop [$inst getName] is clocked by '$clock'"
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
# The kit's Liberty allows 2.5 ns of slew, which let a weak gate drive a millimetre of wire across the strip,
# so repair works to a tighter slew and buffers every long wire. It also strung the load enables of the
# configuration registers as chains of sg13g2_buf_1, so that buffer is left out.
estimate_parasitics -placement
buffer_ports
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
set_dont_use $::env(REPAIR_DONT_USE)

# repair_design strings a net of many loads as a chain of buffers, each taking up to eight loads and the
# next buffer, which put seven buffers on the load enable of a control's configuration registers. Every
# signal net past the fanout limit gets a balanced tree first. Clock nets wait for the clock tree.
set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[[$iterm getMTerm] getName] in {CLK A_CLK core_clk tdc_clk}} {
      set clocked 1
    }
  }
  if {!$clocked && $loads > $::env(TREE_FANOUT)} {
    lappend wide_nets $net
  }
}
foreach net $wide_nets {
  build_fanout_tree $net fanout_tree[lsearch $wide_nets $net] $::env(TREE_BUFFER) SIGNAL
}
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $::env(REPAIR_MAX_WIRE)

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
# A global route with the adjustments above shows the overflow that this placement leaves. Ten rounds of
# rip-up show whether it clears: with twenty, the overflow of these placements grew tenfold instead. The
# routes are not kept.
global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $::env(RESULTS_DIR)/reports/3_place_congestion.rpt
