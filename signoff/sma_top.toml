include = ["signoff/sma_top.limits.toml", "signoff/sma_top_bumps.toml"]
design = "design.json"

# A run with stage = "cts_tree" reads the tree stage's database, to draft crossings early
[vars]
stage = "final"

[files]
synth = "build/sma_top/synth.v"
odb = "build/sma_top/$stage.odb"
gds = "build/sma_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sma_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sma_top/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sma_top/mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# The top reads a run-time copy of the lane abstract, with the lane's M5 obstruction moved into the
# top's database except along the pin strip (flow/lane_abstract_copy.tcl)
[[macro]]
name = "sma_lane"
lef = "build/sma_top/sma_lane_top.lef"
gds = "build/sma_lane/final.gds"
lib = { slow = "build/sma_lane/sma_lane_slow.lib", typical = "build/sma_lane/sma_lane_typical.lib", fast = "build/sma_lane/sma_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Scan ports outside shift, bounded at 10% of each clock's period
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_pct = [0, 10]
output_pct = [0, 10]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and static test inputs
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in shift, against scan_clk
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Reserved result bits
[[allow]]
what = "constant_output"
names = ["res_data[280]", "res_data[281]", "res_data[282]", "res_data[283]", "res_data[284]", "res_data[285]", "res_data[286]", "res_data[287]"]
reason = "the result port is 288 bits wide and bits 280 to 287 of every beat are zero, as the interface document's result beat table states"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["bist_busy", "drain_busy", "row_up", "control_acknowledge", "control_request"]
reason = "status levels and the control handshake's request and acknowledge each enter a two-flop synchroniser of the other domain"

[[crossing]]
scheme = "qualified"
from = ["control_data"]
to = ["command_data"]
reason = "the control word is held under the handshake and loaded on the core side only after the synchronised request"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_root.u_core_sync.first_stage", "u_reset_root.u_core_in_ring_sync.first_stage"]
reason = "the core reset pin enters a reset synchroniser in each domain"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["gen_lane[*].u_lane.scan_in"]
modes = ["func", "mbist"]
reason = "scan_en is held at 0 outside shift, so the scan inputs carry no data into the lanes' chains there, and their setup paths are false paths in those modes; in shift they are timed against scan_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_root.u_ring_sync.first_stage", "u_reset_root.u_ring_in_core_sync.first_stage"]
reason = "the ring reset pin enters a reset synchroniser in each domain"
