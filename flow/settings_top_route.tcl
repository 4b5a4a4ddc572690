# Top routing and finishing settings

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
# The repair after global routing keeps no slew margin (route_slew_margin_percent) and splits no
# long net (repair_max_wire_length_um, which the routing and ECO stages drop here): on the top of
# commit 49cc138 its repair_design ran for over 35 minutes without reporting progress with a 20%
# margin, and over 10 minutes with the 130 um spacing alone, rerouting each repaired net in the
# incremental global route, where the skid build's had taken a minute. The repeaters placed at
# 130 um from placement to the tree take the long nets that sign-off had found over the limit.
unset -nocomplain repair_max_wire_length_um
set route_hold_buffer_percent 0
# Paths from the input ports get hold delay cells here, since their hold is set by the tree's
# insertion delay against the port budget (ovf_ready missed by 56.4 ps at SS after the route of
# the record 'Build of the two-entry skid RTL'). Between registers the global route reads hold far worse than sign-off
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

# Finishing
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
