include = "signoff/hpu_top.limits.toml"
design = "designs/hpu_top.json"
# The kit's latch-up rules (the DRC deck's part extra4, LU.c) run flat on one thread, and on the top's
# GDS they did not end within the 180 minutes that the default patience of 3 allows (run top-r1e). Every
# tool's time-out is 8 times its base here.
patience = 8

# A run on an earlier stage's database takes -D stage=3_place, for example.
[vars]
stage = "6_final"

[files]
synth = "build/hpu_top/1_2_yosys.v"
odb = "build/hpu_top/$stage.odb"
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

# CROSSINGS
# The ring node and the register file exchange one request and one acknowledge, each through a two-stage
# synchroniser, and the data of an access is held on both sides until the other has taken it.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_file.acknowledge", "u_ring_node.request"]
reason = "the request and acknowledge of a ring access, each taken through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_address", "u_ring_node.access_data", "u_ring_node.access_write"]
reason = "held by the ring node from its request until the acknowledge; the register file loads them only on its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register_file.read_data"]
to = ["u_ring_node.shift"]
reason = "held by the register file from its acknowledge on; the ring node loads its shift register only on its synchronised acknowledge"

# The slice's view has no registers, so its record outputs show as unclocked. They are launched on the slice's
# gated core_clk, which the top times as a generated clock of core_clk.
[[crossing]]
scheme = "other"
from = ["u_slice*.rec_data"]
to = ["u_receiver*.record"]
reason = "synchronous: the slice launches its records on its stop gate's output, a gated core_clk, and the path is timed as such"

# RESETS
# The slice releases its reset pin through its own synchronisers, and the ring node's flops take rst_n while
# the ring clock gate is still closed. Every other flop that rst_n reaches is a synchroniser's stage.
[[crossing]]
scheme = "other"
from = ["rst_n", "u_control*.soft_reset"]
to = ["u_slice*.rst_n"]
modes = ["func"]
reason = "the chip reset combined with the slice's soft reset; the slice releases it through a synchroniser in each of its domains"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_ring_node.*"]
modes = ["func"]
reason = "the ring node's flops are released while the ring clock gate is closed; the gate opens on the third ring_clk edge after the release"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the chip reset, released through the two-stage synchroniser of each domain"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The kit's own views of the line buffer, as the flow reads them: the platform's Liberty copy gives the
# data outputs a capacitance limit a thousand times too small.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The slice's views are written by make top-abstract from its final database, and its GDS is the one that
# its own flow streams from that database.
[[macro]]
name = "hpu_slice"
lef = "build/hpu_top/slice/hpu_slice.lef"
gds = "build/hpu_slice/9_final.gds"
lib = { slow = "build/hpu_top/slice/hpu_slice_slow.lib", typical = "build/hpu_top/slice/hpu_slice_typ.lib", fast = "build/hpu_top/slice/hpu_slice_fast.lib" }
