source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/4_pdn.odb $::env(FLOW_SDC_FILE)
set block [ord::get_db_block]

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered

# CHANNEL DENSITY
# Nothing routes upright over a bank, so a net from a lane channel to the strip or the area above the
# column detours round the banks' west ends, up to 800 um. The placer counts no detour and filled the
# channels with detector and FIFO logic, whose nets then missed setup by up to 1.9 ns at global route. A
# partial blockage beyond each channel's mouth leaves room for the lane's own logic only. The detailed
# placer reads a partial blockage as a hard one, so they go again after global placement.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [$inst getBBox]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $banks]
set mouth [ord::microns_to_dbu $::env(CHANNEL_MOUTH)]
set core [$block getCoreArea]
set channel_blockages {}
foreach {lower upper} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
  set blockage [odb::dbBlockage_create $block [expr {[$lower xMin] + $mouth}] [$lower yMax] [$core xMax] \
    [$upper yMin]]
  $blockage setMaxDensity $::env(CHANNEL_DENSITY)
  lappend channel_blockages $blockage
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
global_connect

write_db $::env(SLICE_BUILD)/5_1_global_place.odb
