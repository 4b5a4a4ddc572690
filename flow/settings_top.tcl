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
set lane_gap 2.592
set spine_height 9.72
set lane_halo 0.54
# Grid halo above and below the lanes: the spine's outer rails lie 0.54 um from the lanes' edges
set lane_grid_halo_y 0.36
set west_end_share 0.8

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
# M7 carries the mesh's current down to M6 over the lanes, and few signals
set m7_pitch 5.4

# Bump mesh, VDD and VSS interleaved so that each net has a 2 um strap every 6.08 um
# Straps are at the layers' 2 um width limit, and 1.04 um apart, above the 1 um spacing that
# long M8 and M9 edges need.
set bump_mesh_width 2.0
set bump_mesh_spacing 1.04
set bump_mesh_pitch 6.08
set bump_mesh_offset 2.0

# Placement
# Port buffers are RVT, like most of the logic at the ports.
set port_buffer BUFx4_ASAP7_75t_R
# Repeaters: every net longer than this is split when its slew is repaired, from placement on
# (the specification's section on repeaters derives the spacing from M2's resistance and
# capacitance and a BUFx4's drive at SS). Without it the scan inputs ran 477 um from the west
# edge to lanes 6 and 7 on one BUFx4 and read up to 434 ps at SS in the sign-off of the two-entry
# skid build (the record 'Build of the two-entry skid RTL').
set repair_max_wire_length_um 130
# Placement parasitics read better than global routing, so setup is repaired with a margin.
set place_setup_margin_ps 20
set place_density 0.66
set routing_layers M2-M7
set clock_layer M5

# Clock tree
# The tree's repair and the route stage read the constraints on a placement estimate, so that the
# input ports' budgets refer to a register picked on wire, as sign-off picks it. Read before any
# wire, the build of commit bdac084 picked a register of a station's overflow skid, and sign-off one
# of the result skid.
set budget_reference_on_wire 1
# The top's own flops get the lane's tree settings. Each lane pair hangs on a tap of a trunk of
# large buffers along the spine. The top's flops hang on a head beside the tap of their region
# (the west end, a station or the east end), and each head and tap is delayed by whole buffers
# to one latency.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 12
set clock_cluster_diameter 25

# The tree builder clusters clock gates as macro sinks, by default 270 um wide, which left leaf
# nets of 230 ps under the west end's gates
set clock_gate_cluster_size 12
set clock_gate_cluster_diameter 25
set clock_mux_buffer BUFx16f_ASAP7_75t_L

# Clock gates whose flops spread wider than this are copied, one copy to each cluster
set clock_gate_split_span 40
set clock_gate_split_minimum 16
set trunk_buffer BUFx12f_ASAP7_75t_L
# The tree builder skips a net whose driver is one of its own buffers, so the region heads are a
# size that it does not use
set branch_head_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx12f_ASAP7_75t_L
set clock_latency_tolerance_ps 10
# A region's head may take up to this many delay buffers: the west end sits next to the root and
# waits for the farthest lane
set region_max_buffers 48
set lane_branch_max_buffers 32
set clock_max_wire_length_um 120
# Rounds of balancing on clock arrivals corrected by the global routes (flow/cts_top.tcl)
set balance_routed_rounds 1

# Timing repair after the tree and after global routing
set setup_margin_ps 30
set hold_margin_ps 12

# Setup repair works on the worst path alone and stops after a fixed number of moves. A pass over
# 5% of the 1,800 failing endpoints after the tree had made 250 moves in 40 minutes, and 150 moves
# on the worst path took 98 s (-246.7 to -206.7 ps).
set setup_repair_passes 3
set setup_repair_tns_percent 0
set setup_repair_iterations 150

# Routing layers and global route capacity
set clock_routing_layers M4-M7
# M6 and M7 keep a 10% reserve. Over the lanes they are the only layers left to the top, and at
# 20% the global route left 158 tiles there one or two tracks short, most of them on M6 over
# lanes 0 and 2 (the record 'Top global-route congestion').
set global_route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.1 M7 0.1}

# Bumps over the strip, in a checkerboard of VDD and VSS
set bump_columns 16
set bump_rows 3
set bump_edge 12.0
set bump_row_pitch 48.0
set bump_size 24.0
