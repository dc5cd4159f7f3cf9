# The flow times scan_en both ways, so that shift paths are repaired together with the functional ones.
source [file join [file dirname [info script]] hpu_slice.sdc]
unset_case_analysis [get_ports scan_en]

# SHIFT HOLD (physical design)
# The tester clocks tdc_clk and core_clk in phase, and core_clk arrives about 1 ns after tdc_clk, so the
# paths between the two miss hold in shift although function leaves them unchecked. The flow checks their
# hold as if the clocks were related, so that every repair stage fixes them.
unset_path_exceptions -hold -from [get_clocks tdc_clk] -to [get_clocks core_clk]
unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks tdc_clk]
