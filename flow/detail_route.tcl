source flow/common.tcl
rdc::begin 5_2_route
rdc::load_corners $rdc::build/5_1_grt.odb $cfg(corners)
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)

# ------------------------------------------------------------------ route
set violations $rdc::build/reports/5_2_route.drc.rpt
file delete $violations
detailed_route -output_drc $violations -verbose 1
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
# Only after the save: extraction drops the router's patches.
extract_parasitics -ext_model_file $kit::rcx_rules {*}[rdc::tool_options timing_extraction]
rdc::report_stage "extracted: "
