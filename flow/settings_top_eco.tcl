# Top timing ECO settings

# Timing ECO on the extracted layout
# The ECO repairs the registers' hold on sign-off's parasitics of the routed top. Its detailed route
# reroutes every net, as the lane's does. With the untouched routes held (the record 'ECO with held
# routes') the route of commit 22b1bf7 ended its 16 iterations with 6 violations after 78 minutes,
# and the router then stopped on "double free or corruption" before the ECO could write its
# database (the record 'Top ECO and sign-off of the repeater build'); the held route has not yet
# finished a top ECO. Hold keeps 10 ps. On the routed top
# of the record 'Build of the two-entry skid RTL', 156 endpoints lay under 10 ps and 807 under 15 ps, most of them scan
# links that the tree stage had left at its 12 ps margin, and each buffer frees the nets around it
# for the router.
set eco_pass_through 0
set eco_hold_routes 0
set eco_setup_margin_ps 5
set eco_hold_margin_ps 10
# Clock pins are held to 60 ps less 5 ps for the rerouted clock wires: a lane pin whose leaf the
# ECO had resized read 61.7 to 79.0 ps at TT after the reroute.
set eco_clock_slew_ps 55
# Setup repair stops after this many moves, as after the tree. On the clean build it had not made
# its tenth move after 25 minutes on sign-off's parasitics (2,012 endpoints, -282 ps); on the
# routed top of the record 'Build of the two-entry skid RTL' one endpoint failed, by 7.6 ps.
set eco_repair_iterations 50
# The hold repair reached 5% of the cells in buffers (2,856) at -125.8 ps on the gather skids
set eco_hold_buffer_percent 15
# Each hold endpoint is first delayed on its own pin where its setup slack at SS keeps 15 ps per
# delay cell on that pin, as in the lane, and hold repair takes what is left. On the routed top of
# commit e9ce3c5, hold repair alone (188 buffers, each shared by a driver's hold loads) took setup
# at SS from +8.3 ps after its repair to -14.1 ps, from res_ready into the result skid's read
# pointers, and left -3.2 ps of hold at FF; delaying pins first delayed 253 pins and read +5.0 ps
# of setup at SS and -6.7 ps of hold at FF (res_valid) on sign-off's parasitics, before routing.
set eco_hold_pin_setup_margin_ps 15
# The repairs time the nets that the ECO makes on a placement estimate (flow/eco_estimate.tcl)
set eco_estimate_new_nets 1
# Buffer for the drivers that the slew repair leaves over the limit (flow/eco_estimate.tcl)
set eco_slew_buffer BUFx6f_ASAP7_75t_L
