# Holds the placed slice to its floorplan and scan targets. Run from the project root:
#   FLOW_VARS=<ORFS vars.tcl> CHECK_DB=build/hpu_slice/5_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
# Any miss exits with 1. CHECK_DB=build/hpu_slice/2_floorplan.odb, whose cells are not placed yet, must fail.
source flow/scripts/load.tcl
load_stage $::env(CHECK_DB) $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]
set misses 0

proc result {ok text} {
  puts "[expr {$ok ? {PASS} : {MISS}}] $text"
  if {!$ok} {
    incr ::misses
  }
}

proc value_or {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc overlap {box x0 y0 x1 y1} {
  set dx [expr {min([um [$box xMax]], $x1) - max([um [$box xMin]], $x0)}]
  set dy [expr {min([um [$box yMax]], $y1) - max([um [$box yMin]], $y0)}]
  return [expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}]
}

# BANKS
set core [$block getCoreArea]
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_set\\?\[(\d)\\?\]\.g_lane\\?\[(\d)\\?\]} [$inst getName] -> set lane]} {
    dict set banks $lane$set $inst
  }
}
result [expr {[lsort [dict keys $banks]] eq {00 01 10 11}}] "four banks, lanes 0 and 1, sets A and B"
if {$misses > 0} {
  exit 1
}

set bank_x [um [[[dict get $banks 00] getBBox] xMin]]
foreach key [lsort [dict keys $banks]] {
  set inst [dict get $banks $key]
  set box [$inst getBBox]
  set expected [expr {[string index $key 1] == 0 ? "MX" : "R0"}]
  result [expr {[$inst getOrient] eq $expected && [$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "bank lane [string index $key 0] set [string index $key 1]: [$inst getOrient] [$inst getPlacementStatus], pins toward its channel"
  result [expr {[um [$box xMin]] == $bank_x && $bank_x >= $core_x0 + $::env(STRIP_WIDTH) - 1 &&
    [um [$box xMax]] <= $core_x1 && [um [$box yMin]] >= $core_y0 && [um [$box yMax]] <= $core_y1 &&
    [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}] \
    [format "bank lane %s set %s at %.2f %.2f: east column, inside the core, on the 5 nm grid" \
      [string index $key 0] [string index $key 1] [um [$box xMin]] [um [$box yMin]]]
}

# Bottom to top: A0, channel, B0, gap, A1, channel, B1.
set edges {}
foreach key {00 01 10 11} {
  set box [[dict get $banks $key] getBBox]
  lappend edges [um [$box yMin]] [um [$box yMax]]
}
set channel0 [expr {[lindex $edges 2] - [lindex $edges 1]}]
set gap [expr {[lindex $edges 4] - [lindex $edges 3]}]
set channel1 [expr {[lindex $edges 6] - [lindex $edges 5]}]
result [expr {$channel0 >= $::env(BANK_CHANNEL) && $channel1 >= $::env(BANK_CHANNEL) && $gap >= $::env(BANK_PAIR_GAP)}] \
  [format "channels %.2f and %.2f um (at least %s), gap between pairs %.2f um (at least %s)" \
    $channel0 $channel1 $::env(BANK_CHANNEL) $gap $::env(BANK_PAIR_GAP)]

# UTILISATION
# Standard-cell area over the core that the banks leave free. The band is 48 to 56%: the tree and the repairs
# still to come add 15 to 20%, which ends near 65% at routing, and less than 48% would waste the outline.
set region_names {strip south_margin lane0_channel pair_gap lane1_channel north_margin}
set regions [dict create \
  strip [list $core_x0 $core_y0 $bank_x $core_y1] \
  south_margin [list $bank_x $core_y0 $core_x1 [lindex $edges 0]] \
  lane0_channel [list $bank_x [lindex $edges 1] $core_x1 [lindex $edges 2]] \
  pair_gap [list $bank_x [lindex $edges 3] $core_x1 [lindex $edges 4]] \
  lane1_channel [list $bank_x [lindex $edges 5] $core_x1 [lindex $edges 6]] \
  north_margin [list $bank_x [lindex $edges 7] $core_x1 $core_y1]]
set cell_area 0.0
set unplaced 0
set region_area {}
set region_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  dict for {name bounds} $regions {
    lassign $bounds x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict incr region_cells $name
      dict set region_area $name [expr {[value_or $region_area $name 0.0] + $area}]
      break
    }
  }
}
result [expr {$unplaced == 0}] "$unplaced cells not placed"

set macro_area 0.0
dict for {key inst} $banks {
  set macro_area [expr {$macro_area + [overlap [$inst getBBox] $core_x0 $core_y0 $core_x1 $core_y1]}]
}
set free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area}]
set utilisation [expr {100.0 * $cell_area / $free}]
result [expr {$utilisation >= 48.0 && $utilisation <= 56.0}] \
  [format "utilisation %.1f%% (%.0f um2 of cells over %.0f um2 free), band 48 to 56%%" $utilisation $cell_area $free]

# Each region's free area leaves out the banks and the keep-outs along their pin edges.
foreach name $region_names {
  lassign [dict get $regions $name] x0 y0 x1 y1
  set blocked 0.0
  dict for {key inst} $banks {
    set blocked [expr {$blocked + [overlap [$inst getBBox] $x0 $y0 $x1 $y1]}]
  }
  foreach blockage [$block getBlockages] {
    set blocked [expr {$blocked + [overlap [$blockage getBBox] $x0 $y0 $x1 $y1]}]
  }
  set room [expr {($x1 - $x0) * ($y1 - $y0) - $blocked}]
  if {$room < 1.0} {
    result [expr {[value_or $region_cells $name 0] == 0}] "region $name has no room for cells and holds none"
    continue
  }
  set density [expr {100.0 * [value_or $region_area $name 0.0] / $room}]
  result [expr {$density <= 65.0}] [format "region %-13s %6.1f%% of %.0f um2, %d cells (at most 65%%)" \
    $name $density $room [value_or $region_cells $name 0]]
}

# PINS
set die [$block getDieArea]
set strip_x1 [expr {$core_x0 + $::env(STRIP_WIDTH)}]
foreach {side patterns} {north {core_clk rst_n pass_* cfg_* stop_req rec_* stat_* scan_* test_mode} south {ev_* tdc_clk}} {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set bterm [$block findBTerm [get_name $port]]
      set box [$bterm getBBox]
      set edge [expr {$side eq "north" ? [$box yMax] == [$die yMax] : [$box yMin] == [$die yMin]}]
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {!$edge || [um [$box xMax]] > $strip_x1 || $layer ne $::env(PIN_LAYER_VERTICAL)} {
        lappend wrong [get_name $port]
      }
      incr count
    }
  }
  result [expr {[llength $wrong] == 0}] "$count pins on the $side edge over the strip on $::env(PIN_LAYER_VERTICAL) [lrange $wrong 0 5]"
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm eq "NULL"} {
    result 0 "$net has no pins"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  result [expr {[lsort -unique $layers] eq "TopMetal1"}] "$net pins on [lsort -unique $layers]"
}

# ROUTING LAYERS
result [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal routing $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (top Metal5)"
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired
  }
}
puts "signal nets with wires: $wired (none before routing)"

# SCAN
set scan {core_clk 0 tdc_clk 0}
set plain 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_* $cell]} continue
  if {![string match sg13g2_sdf* $cell]} {
    incr plain
  }
  foreach clock [get_property $pin clocks] {
    dict incr scan [get_name $clock]
  }
}
result [expr {$plain == 0}] "every flop is a scan flop ($plain are not)"
set chains [expr {$::env(SCAN_CORE_CHAINS) + $::env(SCAN_TDC_CHAINS)}]
result [expr {[llength [get_ports scan_in*]] == $chains && [llength [get_ports scan_out*]] == $chains}] \
  "$chains chain ports each way: $::env(SCAN_CORE_CHAINS) for core_clk, $::env(SCAN_TDC_CHAINS) for tdc_clk"
puts [format "scan flops: core_clk %d (chains of %d), tdc_clk %d (chain of %d), not stitched yet" \
  [dict get $scan core_clk] [expr {int(ceil([dict get $scan core_clk] / double($::env(SCAN_CORE_CHAINS))))}] \
  [dict get $scan tdc_clk] [dict get $scan tdc_clk]]

puts "floorplan check: $misses misses"
exit [expr {$misses > 0}]
