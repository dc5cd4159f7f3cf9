include = "signoff/hpu_top.limits.toml"
design = "designs/hpu_top.json"

[files]
synth = "build/hpu_top/1_2_yosys.v"
odb = "build/hpu_top/6_final.odb"
gds = "build/hpu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpu_top_shift.sdc"]

# GATED SLICE CLOCKS
# Each stop gate's output is a clock of its own in the SDC, with core_clk's period and uncertainty.
[[timing.clock]]
name = "slice_clk*"
modes = ["func"]
period_ns = 7.30
uncertainty_ns = [0.05, 0.22]

# PORT BUDGETS
# The specification's budgets bind every functional port that carries data. The scan ports carry nothing in
# func and get 40% of the core period against their chain's clock, and in shift every other port gets the
# scan ports' 10 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.92]
output_ns = [0.0, 2.92]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the top's four chains are stitched in the layout"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's own views of the line buffer, as the flow reads them: the platform's Liberty copy gives the
# data outputs a capacitance limit a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The slice's views are written by make top-abstract from its placed or later database.
[[macro]]
name = "hpu_slice"
lef = "build/hpu_top/slice/hpu_slice.lef"
gds = "build/hpu_slice/6_final.gds"
lib = { slow = "build/hpu_top/slice/hpu_slice_slow.lib", typical = "build/hpu_top/slice/hpu_slice_typ.lib", fast = "build/hpu_top/slice/hpu_slice_fast.lib" }
