# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 carries the supply across the whole block and forms its supply pins. TopMetal1 straps feed
# the rows of the top's own cells.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TOP_STRAP_WIDTH) \
  -pitch $::env(TOP_STRAP_PITCH) -offset $::env(TOP_STRAP_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(SUPPLY_STRAP_WIDTH) \
  -pitch $::env(SUPPLY_STRAP_PITCH) -offset $::env(SUPPLY_STRAP_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICES
# Each slice brings its own grid up to TopMetal1 pins, which the TopMetal2 straps join from above.
define_pdn_grid -name slice -macro -cells hpu_slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# LINE BUFFERS
# The buffers' supply pins run upright on Metal4. Metal5 straps cross them and meet the TopMetal1 straps
# that pass over the buffers.
define_pdn_grid -name line_buffer -macro -cells $::env(LINE_BUFFER) -voltage_domains CORE
add_pdn_stripe -grid line_buffer -layer Metal5 -width $::env(LINE_BUFFER_STRAP_WIDTH) \
  -pitch $::env(LINE_BUFFER_STRAP_PITCH) -offset $::env(LINE_BUFFER_STRAP_OFFSET)
add_pdn_connect -grid line_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffer -layers {Metal5 TopMetal1}

pdngen
