# Top settings

set design sma_top

# Synthesis
set clock_period_ps 937
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
set black_boxes {sma_lane}

# Strip of two rows of four lanes around the spine
# The two ends take whatever width brings the outline to the strip ratio. The west end holds
# the port registers, ingress buffers and crossbar, about three quarters of the top's own cells.
set strip_ratio 4.5
set lanes_per_row 4
set row_height 0.27
set core_margin 1.08

# Gaps in whole placement grids of 0.432 um, a multiple of both the site and the M5 pitch,
# so that every lane copy lands on the same tracks
set placement_grid_x 0.432
set lane_gap 5.184
set spine_height 9.72
set lane_halo 0.54
set west_end_share 0.75

# Pins, rows and ring at the west end, results and overflow at the east end
set pin_layers_horizontal {M4 M6}
set west_pins {clk ring_clk scan_clk rst_n ring_rst_n test_mode mbist_mode scan_en scan_in* scan_out* ring_in* ring_out* row_valid* row_data* row_credit* row_up}
set east_pins {res_valid res_data* res_ready ovf_valid ovf_data* ovf_ready}

# Power grid
set strap_pitch 5.4
set strap_width 0.12
set strap_spacing 0.072
set strap_offset 2.7
set mesh_pitch 10.8
set mesh_offset 2.0

# Placement
set place_density 0.55
set routing_layers M2-M7
set clock_layer M5
