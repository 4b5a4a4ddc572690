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
set strap_pitch 5.4
set strap_width 0.12
set strap_spacing 0.072
set strap_offset 2.7

# Placement
set place_density 0.62
set routing_layers M2-M5
set clock_layer M5
