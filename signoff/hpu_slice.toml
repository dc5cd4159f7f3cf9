include = "signoff/hpu_slice.limits.toml"
design = "designs/hpu_slice.json"

[files]
synth = "build/hpu_slice/1_synth.v"
odb = "build/hpu_slice/9_final.odb"
def = "build/hpu_slice/9_final.def"
gds = "build/hpu_slice/9_final.gds"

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.write_pointer_gray", "u_event_fifo.markers_written_gray", "u_event_fifo.read_pointer_gray"]
reason = "the event FIFO's Gray-coded pointers and marker count, each bit through a two-stage synchroniser into the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_fifo.lane_drops_gray", "u_event_fifo.marker_drops_gray"]
reason = "the event FIFO's Gray-coded drop counts, which step by at most one a tdc_clk edge, each bit through a two-stage synchroniser into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_pass_control.ready"]
reason = "the ready flag, a level that reaches tdc_clk through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_event_fifo.memory"]
reason = "FIFO words, which core_clk reads only below the synchronised write pointer, so each entry has been stable for two core_clk edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.*", "u_tdc_enable_sync.*"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the core_clk reset synchroniser and the tdc_clk gate's enable synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_event_fifo.*"]
modes = ["func"]
reason = "the tdc_clk flops are released directly while u_tdc_gate holds their clock low, and its enable synchroniser opens the gate on the third tdc_clk edge after the release at the earliest"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode every reset follows the rst_n pin through the bypass, and the tester changes rst_n only between shift sequences"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["rec_data[118]", "rec_data[119]", "rec_data[127]"]
reason = "the record format keeps the top's fields in the slice's record: the slice writes 0 to column bits 5:4, which the receiver replaces with the slice number, and to the nodata flag, which only the top sets (Balaka-HPU specification, Record format)"
