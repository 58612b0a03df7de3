source flow/common.tcl
rdc::begin 6_final
rdc::load_corners $rdc::build/5_4_repair.odb $cfg(corners)
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)

# ------------------------------------------------------------------ fill
filler_placement $cfg(fill_cells)
rdc::connect_supplies

# ------------------------------------------------------------------ checks
rdc::check_legal
rdc::check_supplies
rdc::check_grid
rdc::check_fanout
set violations $rdc::build/reports/6_final.drc.rpt
file delete $violations
detailed_route {*}[rdc::tool_options drc_check_only] -output_drc $violations
set markers [rdc::router_markers $violations]
rdc::log "router violations: $markers"
if {$markers} { rdc::fail "$markers router violations after the fill (see $violations)" }
set antennas [check_antennas -report_file $rdc::build/reports/6_final.antenna.txt]
if {$antennas} { rdc::fail "$antennas antenna violations" }

rdc::save 6_final
write_verilog $rdc::build/6_final.v

# ------------------------------------------------------------------ timing
rdc::read_extracted
rdc::report_stage "extracted: "

# ------------------------------------------------------------------ electrical limits
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
rdc::log "electrical limits broken on the extracted layout: $electrical"
if {$electrical} { rdc::fail "$electrical electrical limits broken (see reports/6_final.electrical.txt)" }
rdc::stop_on_failures
