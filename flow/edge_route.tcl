source flow/common.tcl
rdc::begin 5_2_route
rdc::load_corners $rdc::build/5_1_grt.odb $cfg(corners)
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)
source flow/trunk_lib.tcl
source flow/edge_antennas.tcl
free_rows

# ------------------------------------------------------------------ antennas at the partitions' edges
# The global routes of the nets that gain a cell, or whose cells move in the
# legalization, are made again.
global_route -start_incremental
edge_antennas
rdc::stop_on_failures
rdc::connect_supplies
detailed_placement
set congestion $rdc::build/reports/5_2_route.congestion.rpt
global_route -end_incremental -congestion_report_file $congestion

# Detailed routing starts from the same floors as after the global route.
# The legalization around the new cells moves others, and their hold is
# repaired again as at global route where it falls under the floor.
estimate_parasitics -global_routing
set least_hold [tcl::mathfunc::min {*}[lmap scene [get_scenes] { worst_slack -min -scene [$scene name] }]]
if {$least_hold < $cfg(grt_hold_floor)} {
    rdc::log [format "hold %.3f ns after the antenna cells: repaired to %.2f ns" $least_hold $cfg(grt_hold_margin)]
    global_route -start_incremental
    repair_timing -hold -hold_margin $cfg(grt_hold_margin)
    rdc::connect_supplies
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
}
foreach line [rdc::scene_slacks] { rdc::log "antennas placed: $line" }
rdc::check_legal
rdc::check_supplies
rdc::check_fanout
rdc::check_slack $cfg(grt_setup_floor) $cfg(grt_hold_floor)
rdc::stop_on_failures

# ------------------------------------------------------------------ route
set violations $rdc::build/reports/5_2_route.drc.rpt
file delete $violations
detailed_route -output_drc $violations -top_routing_layer $cfg(route_max) -verbose 1
rdc::connect_supplies

# ------------------------------------------------------------------ checks
set markers [rdc::router_markers $violations]
rdc::log "router violations: $markers"
if {$markers} { rdc::fail "$markers router violations (see $violations)" }
set antennas [check_antennas -report_file $rdc::build/reports/5_2_route.antenna.txt]
if {$antennas} { rdc::fail "$antennas antenna violations after routing" }
rdc::check_legal
rdc::check_supplies
rdc::save 5_2_route

# ------------------------------------------------------------------ routed timing
# Only after the save: extraction drops the router's patches. The repair
# after routing reads the SPEF written here.
rdc::read_extracted
rdc::report_stage "extracted: "
