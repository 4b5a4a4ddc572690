# Caisson-SMA unit top: limits from the specification
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Row and credit ports
[[timing.port]]
name = "row_*"
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Result and overflow ports
[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ovf_*"
modes = ["func", "mbist"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Register ring ports, against ring_clk
[[timing.port]]
name = "ring_in*"
modes = ["func", "mbist"]
input_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_out*"
modes = ["func", "mbist"]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput, drain rate and MBIST length from the testbench
[[goal]]
figure = "bench_rows_per_cycle"
min = 7.99

[[goal]]
figure = "bench_drain_groups_per_cycle"
min = 0.99

[[goal]]
figure = "bench_mbist_cycles"
max = 2000

# Outline at RTL freeze: lanes at 53% utilization in a 4.5:1 strip, 619.92 x 137.70 um
[[goal]]
figure = "die_area_um2"
max = 85500
