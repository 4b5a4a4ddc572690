# Top routing, ECO and finishing settings

# Routing
set route_setup_margin_ps 10
set route_repair_passes 3
set route_repair_tns_percent 0
set route_repair_iterations 150
# The top repairs slew and setup after its global route, since its ECO's detailed route would
# repeat the whole detailed route. With the stage's rounds and leave to overflow (flow/route.tcl),
# slew repair took a minute and setup repair about ten. The hold repair is skipped: it reroutes
# each buffer's nets through the congested tiles at once, and reported no progress in 20 minutes
# on 3,691 failing endpoints. The legalizer's window is widened for repeaters that land over a
# lane; with the default window it failed on one of them (DPL-0036), and with this one it moved
# that buffer 53.5 um.
set route_repair 1
set route_hold_buffer_percent 0
# Paths from the input ports get hold delay cells here, since their hold is set by the tree's
# insertion delay against the port budget (ovf_ready missed by 56.4 ps at SS after the route of
# runs/skid-build.rst). Between registers the global route reads hold far worse than sign-off
# does on the detailed routes (-43.6 ps at FF and 2.4 ns of negative slack, where sign-off found
# misses on ovf_ready alone), so that hold is left to the ECO.
set route_port_hold_rounds 3
set route_repair_max_displacement {2000 400}
# Detailed routing goes ahead within a limit that the timing ECO is meant to close. The first
# full pass routes the top with its setup misses recorded (-282 ps on sign-off's parasitics of
# the routed top), so the limit is wide for now.
set route_slack_limit_ps 500
# The first full pass routes the top through its congestion. Fifty rounds of global rerouting
# had reached the twelfth after 23 minutes, so the rounds are cut to eight, the overflow is
# recorded instead of stopping the stage, and detailed routing stops after 16 iterations.
set global_route_iterations 8
set max_global_overflow 1000000
set detail_route_iterations 16

# Timing ECO on the extracted layout
# The ECO repairs the registers' hold on sign-off's parasitics of the routed top, and its detailed
# route holds the untouched routes (runs/eco-held-routes.rst). Hold keeps 10 ps. On the routed top
# of runs/skid-build.rst, 156 endpoints lay under 10 ps and 807 under 15 ps, most of them scan
# links that the tree stage had left at its 12 ps margin, and each buffer frees the nets around it
# for the router.
set eco_pass_through 0
set eco_hold_routes 1
set eco_setup_margin_ps 5
set eco_hold_margin_ps 10
# Clock pins are held to 60 ps less 5 ps for the rerouted clock wires: a lane pin whose leaf the
# ECO had resized read 61.7 to 79.0 ps at TT after the reroute.
set eco_clock_slew_ps 55
# Setup repair stops after this many moves, as after the tree. On the clean build it had not made
# its tenth move after 25 minutes on sign-off's parasitics (2,012 endpoints, -282 ps); on the
# routed top of runs/skid-build.rst one endpoint failed, by 7.6 ps.
set eco_repair_iterations 50
# The hold repair reached 5% of the cells in buffers (2,856) at -125.8 ps on the gather skids
set eco_hold_buffer_percent 15

# Finishing
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
