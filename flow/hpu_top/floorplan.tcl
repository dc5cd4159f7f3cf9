source flow/scripts/load.tcl

# NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(RESULTS_DIR)/1_2_yosys.v
link_design $::env(DESIGN_NAME)
read_sdc_strict $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}] }
proc on_grid {value pitch} { return [expr {round($value / $pitch) * $pitch}] }

# OUTLINE FROM THE SLICE
# The slices sit in a row with channels between them and margins at both ends. The die is one slice high
# plus the south margin, the gap under the keep-out and the keep-out itself.
set x_pitch 0.48
set row_height 3.78
set slice_master [[ord::get_db] findMaster hpu_slice]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set margin [on_grid $::env(SLICE_EDGE_MARGIN) $x_pitch]
set channel [on_grid $::env(SLICE_CHANNEL) $x_pitch]
set keepout $::env(KEEPOUT_SIZE)

set die_width [expr {4 * $slice_width + 3 * $channel + 2 * $margin}]
set die_height [expr {$slice_height + $margin + $::env(KEEPOUT_GAP) + $keepout}]
set die_height [expr {ceil($die_height / $row_height) * $row_height}]
set core_x [expr {10 * $x_pitch}]
set core_y $row_height
puts [format "die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$die_width - $core_x}] [expr {$die_height - $core_y}]]

# Tracks on the cells' own grid, 0.48 um across and 0.42 um up, on every layer the cells reach.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# NETLIST CLEAN-UP
remove_buffers
set tie_lo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_hi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tie_lo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tie_hi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

# SLICES
# Slice n sits under its TDC group, in the order of its instance name.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "hpu_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
set slice_x {}
foreach name $slices {
  set x [expr {$margin + [llength $slice_x] * ($slice_width + $channel)}]
  lappend slice_x $x
  place_macro -macro_name $name -location [list $x $margin] -orientation R0 -exact
}
set slice_top [expr {$margin + $slice_height}]

# KEEP-OUT
# The fuse bank's corner carries no cell, wire or pin of this block.
set keepout_x [expr {$die_width - $keepout}]
set keepout_y [expr {$die_height - $keepout}]
create_blockage -region [list $keepout_x $keepout_y $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  odb::dbObstruction_create $block $layer [expr {round($keepout_x * $dbu)}] [expr {round($keepout_y * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}
puts [format "keep-out from x %.2f, y %.2f, %.2f um above the slices" $keepout_x $keepout_y [expr {$keepout_y - $slice_top}]]

# CHANNELS
# The channels between slices stay plain, so that no cell needs a path around a slice.
for {set n 1} {$n < 4} {incr n} {
  set left [expr {[lindex $slice_x [expr {$n - 1}]] + $slice_width}]
  create_blockage -region [list $left $core_y [lindex $slice_x $n] $slice_top]
}

# LINE BUFFERS
# Both buffers stand against the north edge, pins facing south, east of the merger, which takes the width
# between the fences of receivers 1 and 2. The output unit and the stream pins use the gap between them. In
# the middle of the width that the keep-out leaves, the buffers took Metal3 from over the merger and drew the
# output unit east over slice 2, so that its zone flags crossed the strip with the records of slices 2 and 3.
# Over the merger, they left too few tracks for the records that converge there (run top-p3).
proc north_pin_span {inst_name} {
  global block slice_top
  set low_x 1e9
  set high_x 0
  foreach iterm [[$block findInst $inst_name] getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    if {[microns [$box yMin]] < $slice_top - 2.0} continue
    set low_x [expr {min($low_x, [microns [$box xMin]])}]
    set high_x [expr {max($high_x, [microns [$box xMax]])}]
  }
  return [list $low_x $high_x]
}
set buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LINE_BUFFER)} {
    lappend buffers [$inst getName]
  }
}
set buffers [lsort -dictionary $buffers]
set buffer_master [[ord::get_db] findMaster $::env(LINE_BUFFER)]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set gap $::env(LINE_BUFFER_GAP)
set merger_east [expr {[lindex [north_pin_span [lindex $slices 2]] 0] - $::env(RECEIVER_FENCE_MARGIN) - $::env(FENCE_CLEARANCE)}]
set gap_left [on_grid [expr {$merger_east + $::env(FENCE_CLEARANCE) + $buffer_width}] $x_pitch]
set gap_right [on_grid [expr {$gap_left + $gap}] $x_pitch]
if {$gap_right + $buffer_width > $keepout_x} {
  error "the line buffers reach the keep-out"
}
set buffer_y [expr {floor(($die_height - $core_y - $buffer_height) / $row_height) * $row_height}]
place_macro -macro_name [lindex $buffers 0] -location [list [expr {$gap_left - $buffer_width}] $buffer_y] -orientation R0 -exact
place_macro -macro_name [lindex $buffers 1] -location [list $gap_right $buffer_y] -orientation R0 -exact
foreach name [concat $slices $buffers] {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows

# Rows end at the keep-out, and the channels keep none, so that neither carries cells or rails.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set keepout_left [expr {round($keepout_x * $dbu)}]
set keepout_low [expr {round($keepout_y * $dbu)}]
set channel_top [expr {round($slice_top * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set in_channel [expr {[$box yMax] <= $channel_top && [$box xMin] >= round(($margin + $slice_width) * $dbu) - 1
    && [$box xMax] <= round([lindex $slice_x 3] * $dbu) + 1 && [$box dx] <= round($channel * $dbu) + 1}]
  if {$in_channel} {
    odb::dbRow_destroy $row
  } elseif {[$box yMax] > $keepout_low && [$box xMax] > $keepout_left} {
    set name [$row getName]
    set orient [$row getOrient]
    set sites [expr {($keepout_left - [$box xMin]) / $site_width}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
    }
  }
}

# PINS
proc place_edge_pin {name layer x y size} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
proc pin_center_x {inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set vertical $::env(PIN_LAYER_VERTICAL)
set horizontal $::env(PIN_LAYER_HORIZONTAL)
set upright_size {0.2 0.8}
set flat_size {0.8 0.2}
set south 0.4
set north [expr {$die_height - 0.4}]
set west 0.4

# Each event pin lies straight under its slice's pin.
foreach name $slices group {0 1 2 3} {
  place_edge_pin tdc_clk$group $vertical [on_grid [pin_center_x $name tdc_clk] $x_pitch] $south $upright_size
  foreach port [get_ports ev${group}_*] {
    set port_name [get_name $port]
    set slice_pin [regsub "^ev${group}_" $port_name ev_]
    place_edge_pin $port_name $vertical [on_grid [pin_center_x $name $slice_pin] $x_pitch] $south $upright_size
  }
}

# Stream pins and the clock fill the gap between the line buffers, in the order of the buffers' data pins.
set gap_pins {}
for {set bit 0} {$bit < 32} {incr bit} { lappend gap_pins "out_data\[$bit\]" }
lappend gap_pins out_valid out_frame_start core_clk rst_n out_line_end out_ready
for {set bit 32} {$bit < 64} {incr bit} { lappend gap_pins "out_data\[$bit\]" }
set pitch [expr {floor(($gap_right - $gap_left - 10.0) / [llength $gap_pins] / $x_pitch) * $x_pitch}]
set x [on_grid [expr {($gap_left + $gap_right - $pitch * ([llength $gap_pins] - 1)) / 2}] $x_pitch]
foreach name $gap_pins {
  place_edge_pin $name $vertical $x $north $upright_size
  set x [expr {$x + $pitch}]
}

# Pass control and the ring enter at the west end of the north edge, over the pass sequencer and the ring node.
set x [expr {$margin + 9.6}]
foreach name {pass_start pass_frame ring_in ring_clk ring_out} {
  place_edge_pin $name $vertical $x $north $upright_size
  set x [expr {$x + 9.6}]
}

# Test pins run up the west edge of the top strip, each chain's input beside its output.
set west_pins {test_mode scan_en}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set low [expr {$slice_top + 20.0}]
set pitch [expr {floor(($die_height - 20.0 - $low) / [llength $west_pins] / 0.42) * 0.42}]
set y [on_grid $low 0.42]
foreach name $west_pins {
  place_edge_pin $name $horizontal $west $y $flat_size
  set y [expr {$y + $pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pin [$bterm getName] has no place"
  }
}

# SCAN FLOPS
# Every flop of the top becomes a mux-scan flop before the grid is built. The swap renames the
# cells, so each one takes back its register's name.
set register_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set q [$inst findITerm Q]
  if {$q ne "NULL" && [$q getNet] ne "NULL"} {
    dict set register_names [[$q getNet] getName] [$inst getName]
  }
}
scan_replace
foreach inst [$block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Q] getNet]
  if {$net ne "NULL" && [dict exists $register_names [$net getName]]} {
    $inst rename [dict get $register_names [$net getName]]
  }
}

# UNITS
# Synthesis flattens the top, so only registers and a few gates keep their unit's name. A gate joins a unit
# once every load of its outputs lies in that unit. Gates between units stay free, so that the placer puts
# them between the fences.
set unit_of {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[regexp {^(u_[a-z_]+[0-9]*)\.} [string map {\\ {}} [$inst getName]] -> unit]} {
    dict set unit_of $inst $unit
  }
}
set joined 1
while {$joined} {
  set joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $unit_of $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
    set owner ""
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        set owner none
        break
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set unit [expr {[dict exists $unit_of [$load getInst]] ? [dict get $unit_of [$load getInst]] : "none"}]
        if {$unit eq "none" || ($owner ne "" && $owner ne $unit)} {
          set owner none
          break
        }
        set owner $unit
      }
      if {$owner eq "none"} break
    }
    if {$owner ni {"" none}} {
      dict set unit_of $inst $owner
      set joined 1
    }
  }
}

# FENCES
# Each fence holds one unit, or a receiver with its slice's control and stop gate, and most are sized for
# the unit's cells at FENCE_DENSITY. A receiver's fence spans its slice's north pins and RECEIVER_FENCE_MARGIN
# at each side. The units that carry the records sit where the records flow: each
# receiver over its slice's north pins, the merger between receivers 1 and 2, and the register file between
# receivers 0 and 1. Left to the placer, the merger split into clusters at both ends of the strip, so that
# its nets crossed the middle of the strip twice.
set fenced_units {u_merger merger u_register_file registers}
foreach group {0 1 2 3} {
  lappend fenced_units u_receiver$group receivers$group u_control$group receivers$group
}
set members {}
dict for {inst unit} $unit_of {
  if {[dict exists $fenced_units $unit]} {
    dict lappend members [dict get $fenced_units $unit] $inst
  }
}
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set area [expr {$area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
  return $area
}
proc add_fence {name boxes} {
  global members block dbu x_pitch
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    lassign $box low_x low_y high_x high_y
    odb::dbBox_create $region [expr {round([on_grid $low_x $x_pitch] * $dbu)}] [expr {round($low_y * $dbu)}] \
      [expr {round([on_grid $high_x $x_pitch] * $dbu)}] [expr {round($high_y * $dbu)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $name] {
    $group addInst $inst
  }
}

set density $::env(FENCE_DENSITY)
set clearance $::env(FENCE_CLEARANCE)
set fence_x {}
foreach name $slices group {0 1 2 3} {
  lassign [north_pin_span $name] low_x high_x
  set low_x [expr {$low_x - $::env(RECEIVER_FENCE_MARGIN)}]
  set high_x [expr {$high_x + $::env(RECEIVER_FENCE_MARGIN)}]
  set height [expr {[cell_area [dict get $members receivers$group]] / $density / ($high_x - $low_x)}]
  add_fence receivers$group [list [list $low_x $slice_top $high_x [expr {$slice_top + $height}]]]
  dict set fence_x $group [list $low_x $high_x]
}

# The merger takes the width between the fences of receivers 1 and 2 and the strip's whole height, since no
# line buffer stands over it. The output unit is left to the placer, which puts it between the line buffers'
# read pins and the stream pins. Fenced beside the merger or above it, the output unit packed the middle of
# the strip beyond what its tracks carry (runs top-p2 and top-p3).
set middle_left [expr {[lindex [dict get $fence_x 1] 1] + $clearance}]
set middle_right [expr {[lindex [dict get $fence_x 2] 0] - $clearance}]
add_fence merger [list [list $middle_left $slice_top $middle_right [expr {$die_height - $core_y - $clearance / 2}]]]

set west_left [expr {[lindex [dict get $fence_x 0] 1] + $clearance}]
set west_right [expr {[lindex [dict get $fence_x 1] 0] - $clearance}]
set registers_top [expr {$slice_top + [cell_area [dict get $members registers]] / $density / ($west_right - $west_left)}]
add_fence registers [list [list $west_left $slice_top $west_right $registers_top]]

foreach group [$block getGroups] {
  set area [cell_area [$group getInsts]]
  set region_area 0.0
  set text {}
  foreach box [[$group getRegion] getBoundaries] {
    set region_area [expr {$region_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    lappend text [format "x %.1f to %.1f, y %.1f to %.1f" [microns [$box xMin]] [microns [$box xMax]] \
      [microns [$box yMin]] [microns [$box yMax]]]
  }
  puts [format "fence %s: %s, %d cells, %.0f%% of its area" [$group getName] [join $text "; "] \
    [llength [$group getInsts]] [expr {100.0 * $area / $region_area}]]
}
set free 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
    incr free
  }
}
puts "cells outside fences: $free"

# POWER GRID
# The slice's abstract leaves TopMetal1 free between the slice's straps, where the core grid would run the
# top's TopMetal1 straps across the slices. An obstruction over each slice keeps them off while the grid is
# built, since the TopMetal2 straps feed each slice through its own TopMetal1 pins.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set held {}
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  lappend held [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
source flow/hpu_top/pdn.tcl
foreach obstruction $held {
  odb::dbObstruction_destroy $obstruction
}

# REPORTS
report_design_area
puts "cells: [llength [$block getInsts]]"
write_db $::env(RESULTS_DIR)/2_floorplan.odb
