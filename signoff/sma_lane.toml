include = "signoff/sma_lane.limits.toml"
design = "designs/sma_lane.json"

# The timing ECO takes the routed lane's parasitics from a run with stage = "route"
[vars]
stage = "final"

[files]
synth = "build/sma_lane/synth.v"
odb = "build/sma_lane/$stage.odb"
gds = "build/sma_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sma_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sma_lane/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sma_lane/mbist.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement"

# Lane port budgets, derived once for all eight placements in the specification

# Register ring ports, against ring_clk
[[timing.port]]
name = "ring_*"
modes = ["func", "mbist"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "node_id*"
modes = ["func", "mbist"]
input_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Core ports, against clk: the station side takes 55% of the period
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_pct = [0, 55]
output_pct = [0, 55]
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

# Crossings between the core and ring clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.acknowledge", "u_status_sync.armed", "u_status_sync.request"]
reason = "toggle handshake of the status copy: request, armed and acknowledge each enter a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.held"]
to = ["ring_status"]
reason = "status word held under the handshake, loaded on the ring side only after the synchronised request"
