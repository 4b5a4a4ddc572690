# Lane timing ECO settings

# Timing ECO on the extracted layout
# The ECO times the rerouted nets without parasitics, and sign-off read hold up to 19.1 ps worse
# than the ECO after the reroute (-7.1 ps at FF against a 12 ps margin), so hold keeps 20 ps.
set eco_setup_margin_ps 5
set eco_hold_margin_ps 20
# Hold endpoints take a delay cell on their own pin first, where it leaves this much setup slack
# at SS for each such cell on the pin. The ECO times the cell's new nets without wires, so the
# margin is wider than the setup repair's: on the lane of commit 288459f two HB1 cells in a row on
# one pin cost 22 ps more in sign-off than in the ECO (+14.2 against -8.0 ps).
set eco_hold_pin_setup_margin_ps 15
# New delay cells take no padding (eco_delay_cell_padding_sites): with one site on each side the
# legalizer moved 1,040 cells, and the router still left 57 violations around new delay cells on
# the lane of commit 288459f, against 62 without it.
# Clock pins are held to 60 ps less 5 ps for the rerouted clock wires: a lane pin whose leaf the
# ECO had resized read 61.7 to 79.0 ps at TT after the reroute.
set eco_clock_slew_ps 55
# The lane reroutes every net in its ECO's detailed route: 8.5 minutes, against about 20 with the
# routes held, where the router took many more iterations around the held wires.
set eco_hold_routes 0
