# Lane routing and finishing settings

# Routing
# Global routing reads 20 to 45 ps worse than the extracted layout, so repair there keeps a small
# margin, and detailed routing goes ahead within a limit that an ECO can close.
set route_setup_margin_ps 10
set route_repair_passes 10
set route_repair_tns_percent 100
set route_slack_limit_ps 80
set global_route_iterations 50
set max_global_overflow 0
set detail_route_iterations 64

# Finishing
# Fill goes in after routing, so decap cells are left out to avoid M1 spacing faults to the wires.
# Each flavour needs its own fillers, because rows of one implant are filled with that implant.
set filler_cells {}
foreach flavour {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
