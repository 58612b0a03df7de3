source flow/common.tcl
rdc::begin 5_1_grt
rdc::load_corners $rdc::build/4_1_cts.odb $cfg(corners)
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)

foreach {layer share} $cfg(grt_adjustments) {
    set_global_routing_layer_adjustment $layer $share
}

# ------------------------------------------------------------------ route
# An overflow stops the stage here, with its congestion report. Detailed
# routing starts only from a route without overflow and with timing nearly
# met (cfg(grt_setup_floor)).
set congestion $rdc::build/reports/5_1_grt.congestion.rpt
if {[catch { global_route -congestion_report_file $congestion } why]} {
    rdc::fail "global route: $why (see $congestion)"
    rdc::save 5_1_grt
}
estimate_parasitics -global_routing
foreach line [rdc::scene_slacks] { rdc::log "routed: $line" }

# ------------------------------------------------------------------ antennas
global_route -start_incremental
repair_antennas $cfg(antenna_diode) -ratio_margin $cfg(antenna_ratio_margin)
rdc::connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ------------------------------------------------------------------ repair
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup_margin $cfg(grt_setup_margin) -hold_margin $cfg(grt_hold_margin)
rdc::connect_supplies
detailed_placement
global_route -end_incremental -congestion_report_file $congestion

# ------------------------------------------------------------------ antennas again
# The repair's buffers split and move nets, which can leave a new antenna
# (a reset port's net on the top did), and the incremental route that
# follows a repair can lay a net that passed along a new path (a ring port's
# net of the 128 MHz top did), so the repair is repeated while one is left.
for {set round 1} {$round <= 3} {incr round} {
    global_route -start_incremental
    repair_antennas $cfg(antenna_diode) -ratio_margin $cfg(antenna_ratio_margin)
    rdc::connect_supplies
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    if {![check_antennas]} break
    rdc::log "antenna round $round left a violation, repairing again"
}
estimate_parasitics -global_routing

# ------------------------------------------------------------------ checks
rdc::check_legal
rdc::check_supplies
rdc::check_fanout
set antennas [check_antennas -report_file $rdc::build/reports/5_1_grt.antenna.txt]
if {$antennas} { rdc::fail "$antennas antenna violations after the repair" }
rdc::check_slack $cfg(grt_setup_floor) $cfg(grt_hold_floor)

rdc::report_stage

rdc::save 5_1_grt
