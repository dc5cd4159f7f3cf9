source [file join [file dirname [info script]] .. scripts load.tcl]
load_stage $::env(SLICE_BUILD)/3_scan.odb $::env(FLOW_SDC_FILE)

# SUPPLY NETS
# The banks' array supply joins the logic supply, since the slice has a single 1.2 V rail.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join upright TopMetal1 straps, which are the slice's supply pins for the top's TopMetal2.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) -pitch $::env(TOP_STRAP_PITCH) \
  -offset $::env(TOP_STRAP_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' VDD!, VDDARRAY! and VSS! pins run upright on Metal4 over their whole height, so flat Metal5 straps
# across each bank reach all three and meet the TopMetal1 straps above.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -halo 0
add_pdn_stripe -grid banks -layer Metal5 -width $::env(BANK_STRAP_WIDTH) -pitch $::env(BANK_STRAP_PITCH) \
  -offset $::env(BANK_STRAP_OFFSET)
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so only the grid itself is checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(SLICE_BUILD)/4_pdn.odb
