source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(RESULTS_DIR)/1_synth.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]

# OUTLINE
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite

# The kit's tracks miss the cell grid, so Metal1 to Metal5 follow the 0.48 um site and the 0.42 um row pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# BANKS
# Lane L's banks face each other across their channel: A (set 0) is mirrored with its pins up, B (set 1)
# above it with its pins down. Lane 1's pair sits above lane 0's. The column stands on the south edge of the
# core, so that the spare height lies in one margin under the north pins.
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set row_height 3.78
set site_width 0.48

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x32_c2_bm_bist"} continue
  if {![regexp {g_set\\?\[(\d)\\?\]\.g_lane\\?\[(\d)\\?\]} [$inst getName] -> set lane]} {
    error "bank [$inst getName] has no set and lane in its name"
  }
  dict set banks $lane $set $inst
}
if {[dict size $banks] != 2 || [dict size [dict get $banks 0]] != 2 || [dict size [dict get $banks 1]] != 2} {
  error "expected four banks, two lanes of two sets"
}

set bank_master [[dict get $banks 0 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]
set bank_x [expr {$core_x0 + $::env(STRIP_WIDTH)}]
set y $core_y0

foreach lane {0 1} {
  place_macro -macro_name [[dict get $banks $lane 0] getName] -location [list $bank_x $y] -orientation MX
  set y [expr {$y + $bank_height + $::env(BANK_CHANNEL)}]
  set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
  place_macro -macro_name [[dict get $banks $lane 1] getName] -location [list $bank_x $y] -orientation R0
  set y [expr {$y + $bank_height + $::env(BANK_PAIR_GAP)}]
  set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}
foreach lane {0 1} {
  foreach set {0 1} {
    set inst [dict get $banks $lane $set]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "bank lane %d set %d at %.2f %.2f %s" $lane $set \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
  }
}

# ROWS AND KEEP-OUTS
# Rows stop BANK_SIDE_HALO short of each bank's ends, so that filler keeps its N-well clear of the
# bank's, and rows that touch a bank's upper or lower edge go: the B banks' and A1's lower edges fall on row
# boundaries, where a row's Metal1 rail would run over the macro's own Metal1. Along each pin edge two rows
# stay free of cells, so that the bank's 190 used pins and its tied test pins are reached on Metal2 and Metal3 without detours.
cut_rows -halo_width_x $::env(BANK_SIDE_HALO) -halo_width_y $::env(BANK_EDGE_HALO)
set keepout [ord::microns_to_dbu $::env(BANK_PIN_KEEPOUT)]
foreach lane {0 1} {
  foreach set {0 1} {
    set box [[dict get $banks $lane $set] getBBox]
    if {$set == 0} {
      set y0 [$box yMax]
      set y1 [expr {[$box yMax] + $keepout}]
    } else {
      set y0 [expr {[$box yMin] - $keepout}]
      set y1 [$box yMin]
    }
    odb::dbBlockage_create $block [$box xMin] $y0 [$box xMax] $y1
  }
}

# Nothing routes upright over a bank, so cells between the backs of B0 and A1 would reach the channels only
# around the column. The gap stays free of cells and serves as a routing channel.
set lane0_top [[dict get $banks 0 1] getBBox]
set lane1_bottom [[dict get $banks 1 0] getBBox]
odb::dbBlockage_create $block [$lane0_top xMin] [$lane0_top yMax] [$lane0_top xMax] [$lane1_bottom yMin]

# TIE CELLS AND SYNTHESIS BUFFERS
# Each tied pin gets its own tie cell next to it; this must come before the synthesis buffers are removed.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $::env(TIE_SEPARATION) $library/$cell/$port
}
remove_buffers

# PINS
# North edge over the strip, from west to east: test, pass control, configuration, clock and reset, status,
# records. South edge under the strip: lane 0, tdc_clk and the marker, lane 1.
proc pin_group {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_name $port]
    }
    set found [lsort -dictionary $found]
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}$found
  }
  return $names
}

proc place_pin_row {names x edge_y pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer $::env(PIN_LAYER_VERTICAL) -location [list $x $edge_y] \
      -pin_size {0.20 0.72} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

suppress_message PPL 70
set die [$block getDieArea]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set pitch $::env(PIN_PITCH)
set group_gap [expr {5 * $pitch}]

set north_groups [list \
  [pin_group {test_mode scan_en scan_in* scan_out*}] \
  [pin_group {pass_start pass_index* stop_req}] \
  [pin_group {cfg_taps* cfg_amb_start* cfg_amb_log2* cfg_threshold* cfg_conf_shift*}] \
  [pin_group {core_clk rst_n}] \
  [pin_group {stat_ready stat_idle stat_taken stat_lost* stat_discarded*}] \
  [pin_group {rec_ready rec_valid rec_data*}]]
set north_count 0
foreach group $north_groups {
  incr north_count [llength $group]
}
set north_span [expr {($north_count - 1) * $pitch + ([llength $north_groups] - 1) * $group_gap}]
set x [expr {$core_x0 + round(($::env(STRIP_WIDTH) - $north_span) / 2 / $site_width) * $site_width}]
foreach group $north_groups {
  set x [expr {[place_pin_row $group $x $die_y1 $pitch] - $pitch + $group_gap}]
}

set south_names [concat \
  [pin_group {ev_bin[0] ev_bin[1] ev_bin[2] ev_bin[3] ev_bin[4] ev_bin[5] ev_bin[6] ev_bin[7]}] \
  [pin_group {ev_zone[0] ev_valid[0] tdc_clk ev_pass_end ev_valid[1] ev_zone[1]}] \
  [pin_group {ev_bin[8] ev_bin[9] ev_bin[10] ev_bin[11] ev_bin[12] ev_bin[13] ev_bin[14] ev_bin[15]}]]
set south_span [expr {([llength $south_names] - 1) * $pitch}]
set x [expr {$core_x0 + round(($::env(STRIP_WIDTH) - $south_span) / 2 / $site_width) * $site_width}]
place_pin_row $south_names $x 0 $pitch

foreach port [$block getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no pin"
  }
}

write_db $::env(SLICE_BUILD)/2_floorplan.odb
