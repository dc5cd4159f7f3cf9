kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.3

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "tdc_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[goal]]
figure = "bench_scan_cycles"
max = 1100

# The outline that the specification's starting utilisation of 52% gives:
# the placed scan netlist over the core area that the four banks leave free.
[[goal]]
figure = "die_area_um2"
max = 1170000
