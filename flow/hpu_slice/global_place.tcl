source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/4_pdn.odb $::env(FLOW_SDC_FILE)

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so test_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
global_connect

write_db $::env(SLICE_BUILD)/5_1_global_place.odb
