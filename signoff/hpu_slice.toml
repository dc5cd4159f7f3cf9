include = "signoff/hpu_slice.limits.toml"
design = "designs/hpu_slice.json"

[files]
synth = "build/hpu_slice/1_synth.v"
odb = "build/hpu_slice/8_route.odb"
def = "build/hpu_slice/8_route.def"
gds = "build/hpu_slice/8_route.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpu_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpu_slice_shift.sdc"]

# PORT BUDGETS
# The top registers both sides of every core_clk port, and each side gets 45% of the period. The event lanes
# keep the TDC group's window at the pins. In shift every port gets 10 ns.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.8, 3.6]
against = "pin"

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.1, 3.285]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.1, 3.285]

[[timing.port]]
name = "stop_req"
modes = ["func"]
input_ns = [0.1, 3.285]

[[timing.port]]
name = "rec_ready"
modes = ["func"]
input_ns = [0.1, 3.285]

[[timing.port]]
name = "rec_data*"
modes = ["func"]
output_ns = [0.0, 3.285]

[[timing.port]]
name = "rec_valid"
modes = ["func"]
output_ns = [0.0, 3.285]

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 3.285]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 3.285]
output_ns = [0.0, 3.285]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "pass_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "stop_req"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "rec_ready"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "rec_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "rec_valid"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "stat_*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains are stitched by location after placement from scan_in to scan_out, which the RTL leaves unread and tied low"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
