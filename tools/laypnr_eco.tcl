# laypnr's own commands for the metal-only ECO stage (flow/metal_eco.tcl),
# which calls these procs and nothing else of laypnr's own.

# Routing layers for chosen nets, which the incremental route and the
# detailed router keep to.
proc rdc_pnr_route_layers {nets low high} {
    set_net_routing -layers $low-$high $nets
}
