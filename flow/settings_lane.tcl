# Lane settings

set design sma_lane

# Synthesis
set clock_period_ps 937
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# Outline at 53% utilization, with width over height fixed by the strip
# At 2.18 the strip of 4.5:1 leaves about 55 um for the two ends, which the top's west logic
# needs. Cells that placement adds (taps, the scan swap and repair) are counted ahead, so that
# the placed lane lands on the target.
set target_utilization 0.53
set lane_aspect 2.18
set placement_growth 0.03
set placement_grid_x 0.432
set site_width 0.054
set row_height 0.27

# Keep the edge rails inside the die, so that their vias are not dropped
set core_margin 0.54

# Macros along the outer edge, as fractions of the lane width
# The tag store stands at the middle, and each data store faces the middle with its pins.
set macro_halo 2.0
set data_store_columns {0.0 0.22 0.72 1.0}
set tag_store_column 0.5

# Pins on the spine edge, in this order from west to east
set pin_layer M5
set pin_groups {
  {scan_in* ring_in* node_id* clk ring_clk test_mode scan_en mbist_mode rst_n ring_rst_n cross_rst_n ring_cross_rst_n bist_start drain_start}
  {in_valid in_row* in_credit idle}
  {res_valid res_group* res_last res_ready group_count*}
  {ovf_valid ovf_row* ovf_ready}
  {ring_out* scan_out*}
}

# Power grid
set supply_layer M5
set strap_pitch 2.7
set strap_width 0.12
set strap_spacing 0.072
set strap_offset 1.35

# Placement
# Port buffers are RVT, like most of the logic at the ports.
set port_buffer BUFx4_ASAP7_75t_R
# Placement parasitics read better than global routing, so setup is repaired with a margin.
set place_setup_margin_ps 40
set place_density 0.62
set routing_layers M2-M5
set clock_layer M5

# Clock tree
# Buffers are LVT, the flavour of the flops. Clock wires are estimated on M5 because the
# platform's default clock resistance is nearly three times that layer's.
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Leaves are kept small and strong, because the clock pins must stay under 60 ps of slew at TT
# with extracted wires, which leaves of 20 sinks on BUFx4 and BUFx8 missed.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 25

# Delay chains on the SRAM branches and the ring tree
# Each macro clock pin loads 25 fF, so the chains use the largest clock buffer. The macros are
# clocked after the flop median because the write data through the accumulate is the longest
# path into them, and the read paths out of them keep about 60 ps at global route.
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_latency_tolerance_ps 10
set sram_branch_max_buffers 12
set sram_branch_room_ps 40
set sram_clock_skew_ps 25
set ring_delay_max_buffers 14

# Timing repair after the tree and after global routing
# Placement parasitics read 100 to 170 ps better than global routing on this lane, so the tree
# stage repairs setup with a margin. Hold keeps a margin for routing and for flat timing at the top.
set setup_margin_ps 50
set hold_margin_ps 12
set setup_repair_passes 6
set setup_repair_tns_percent 50

# Routing layers and global route capacity
set clock_routing_layers M4-M5
set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}
