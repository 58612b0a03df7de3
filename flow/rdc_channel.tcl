# ------------------------------------------------------------------ every stage
set cfg(sdc_func)   constraints/rdc_channel.func.sdc
set cfg(sdc_shift)  constraints/rdc_channel.shift.sdc
set cfg(sdc_capture) constraints/rdc_channel.capture.sdc
set cfg(modes)      {func shift capture}
set cfg(macro_lefs) {}
set cfg(macro_libs) {}
# Signal routing Metal1 to Metal4: Metal1 holds the rails and the cells' pins,
# so routes run on Metal2 to Metal4; Metal5 and TopMetal1 are the grid's.
set cfg(route_min)  Metal2
set cfg(route_max)  Metal4
set cfg(supply_nets) {VDD VSS}
# net, pin pattern and kind of the global connections
set cfg(supply_pins) {
    VDD {^VDD$} power
    VSS {^VSS$} ground
}
set cfg(write_def)  1

# ------------------------------------------------------------------ floorplan
# A strip of fixed height, four of which stack with three 30 um channels in
# the top's 1.45 mm (4 x 330 + 3 x 30 = 1,410 um, 20 um margins).
set cfg(die_height)    330.0
# Its width followed from release 1.3's synthesized cells with their scan
# flip-flops at the starting utilization, and the top is floorplanned around
# it, so the width stays. What the trees and repairs add shows in the routed
# utilization.
set cfg(utilization)   0.58
set cfg(die_width)     1708.8
# core to die: room for the pins' access at the edges (um; the core's corner
# goes to the next site and row from there)
set cfg(core_margin_x) 4.8
set cfg(core_margin_y) 3.78
# Pins by edge of the partition in R0. Patterns go to the first edge that
# names them; '*' takes the rest.
set cfg(pin_edges) {
    left   {sample_data* sample_valid}
    top    {nbr_n_in_* nbr_n_out_*}
    bottom {nbr_s_in_* nbr_s_out_*}
    right  {*}
}
# Pins at a place of their own: edge and the span of it (share of the edge)
set cfg(pin_spans) {
    sclk {bottom 0.48 0.52}
}
# Groups kept together in the given order, so that the neighbour pins on
# north and south stand at the same places (a strip's south faces the next
# strip's north across the channel).
set cfg(pin_groups) {
    {top    0.40 0.60 {nbr_n_in_valid nbr_n_in_dec nbr_n_in_delay* nbr_n_out_valid nbr_n_out_dec nbr_n_out_delay*}}
    {bottom 0.40 0.60 {nbr_s_out_valid nbr_s_out_dec nbr_s_out_delay* nbr_s_in_valid nbr_s_in_dec nbr_s_in_delay*}}
}
set cfg(pin_hor_layer) Metal3
set cfg(pin_ver_layer) Metal2
set cfg(macro_halo)    {}

# ------------------------------------------------------------------ scan
# Chain number, clock, scan-in port, scan-out port: chain 0 holds the sclk
# registers, chain 1 the rclk registers (specification, "Test").
set cfg(scan_enable) scan_en
set cfg(scan_chains) {
    0 sclk {scan_in[0]} {scan_out[0]}
    1 rclk {scan_in[1]} {scan_out[1]}
}

# ------------------------------------------------------------------ power grid
# Rails on Metal1; straps on Metal5 and TopMetal1; the supply pins are the
# TopMetal1 straps, which the top joins from TopMetal2.
set cfg(pdn_pins) {TopMetal1}
set cfg(pdn_core) {
    {stripe Metal1    -width 0.44 -followpins}
    {stripe Metal5    -width 2.2 -pitch 37.8 -offset 9.45}
    {stripe TopMetal1 -width 2.2 -pitch 16.8 -offset 4.2}
    {connect Metal1 TopMetal1}
    {connect Metal5 TopMetal1}
}
set cfg(pdn_macros) {}
set cfg(ir_limit_pct) 1.5

# ------------------------------------------------------------------ placement
# test inputs and their value in func (the func SDC's case analysis), which
# the electrical repair buffers with the hold lifted
set cfg(test_inputs) {test_mode 0 scan_en 0}
set cfg(place_density) 0.65
set cfg(place_seed)    1
set cfg(place_timing_driven) 1
set cfg(place_routability_driven) 1
# band width of the chains' order by place (um)
set cfg(scan_band) 20.0
set cfg(sync_stages) 2

# ------------------------------------------------------------------ spares
# Groups of spare cells after global placement (spares.tcl), for later
# metal-only changes; the specification's "Spare cells" derives the mix and grid.
set cfg(spare_prefix) spare_
set cfg(spare_mix) {
    inv0 sg13g2_inv_1      inv1 sg13g2_inv_1
    nand0 sg13g2_nand2_1   nand1 sg13g2_nand2_1
    nor0 sg13g2_nor2_1     nor1 sg13g2_nor2_1
    aoi sg13g2_a22oi_1     oai sg13g2_o21ai_1
    xor sg13g2_xor2_1      mux sg13g2_mux2_1
    buf sg13g2_buf_4
    flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1
}
set cfg(spare_delay_mix) {dly0 sg13g2_dlygate4sd3_1 dly1 sg13g2_dlygate4sd3_1}
set cfg(spare_high_pins)  {RESET_B}
set cfg(spare_tie_fanout) 8
# every row point within this of a group's planned centre (um), 3 um under
# the 100 um rule for the group's own extent and legal places
set cfg(spare_reach)      97.0
set cfg(spare_pitch)      113.28
# free spans shorter than this are left to the spans around them (um)
set cfg(spare_span_least) 50.0
# a gate's group stays within this of its centre (um)
set cfg(spare_gate_reach) 60.0
set cfg(spare_delay_groups) {}
set cfg(spare_gates) {}

# ------------------------------------------------------------------ clock tree
# Corners of the stages from the tree on: setup at slow, hold at both.
set cfg(corners) {slow fast}
# The top gives a region 0.3 ns of skew, and the fan-out limit of 8 binds the
# leaves. The clock-pin slew limit (150 ps at typical) is asked of the tree at
# the slow corner, so typical keeps a margin.
set cfg(cts_max_skew)      0.3
set cfg(cts_cluster_size)  8
set cfg(cts_max_sink_slew) 0.15
# The leaves aim at the most that this limit lets the tree aim at (4/5 of
# it), not at the libraries' pace of 84 ps: a tree of smaller leaf cells,
# which draws less of the partition's power on the workload.
set cfg(cts_max_slew)      0.12
# Both trees end at the same mean latency, so that tck, balanced at the
# ports by the top, is balanced at the registers too.
set cfg(equal_trees)       {sclk rclk}
set cfg(tree_tolerance)    0.02
set cfg(tree_pads)         {sg13g2_dlygate4sd3_1 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
# In shift the paths between sclk and rclk registers are repaired to 0.35 ns
# of hold (the 0.05 ns uncertainty and 0.3 ns for the top's derate on its two
# branches to the clock ports)
set cfg(crossing_hold_margin) {{rclk sclk sclk rclk} shift 0.35}
# Hold is repaired with a margin for the extracted wires to come (0.03 ns left
# nothing at sign-off on IHP).
set cfg(cts_setup_margin)  0.0
set cfg(cts_hold_margin)   0.08
# the stage stops at a setup slack under this, in any scene
set cfg(cts_setup_floor)   -0.05
set cfg(cts_hold_floor)    0.0

# ------------------------------------------------------------------ global route
# Capacity taken off each layer: Metal2 most, which takes the pins' access
# and halved the detailed route on IHP. Metal3 is the only horizontal routing
# layer here (Metal4 is the top), so it keeps 0.15 like the layers above it.
set cfg(grt_adjustments) {Metal2 0.65 Metal3 0.15 Metal4 0.15}
set cfg(antenna_diode)        sg13g2_antennanp
set cfg(antenna_ratio_margin) 30
set cfg(grt_setup_margin)     0.0
set cfg(grt_hold_margin)      0.08
# detailed route starts only from a layout this close to timing
set cfg(grt_setup_floor)      -0.05
set cfg(grt_hold_floor)       0.0

# ------------------------------------------------------------------ hold on sign-off's parasitics
# The ends under this take hold cells after the route (hold.tcl): the
# specification's 0.05 ns at sign-off, and the 5 ps by which flat timing
# reads less.
set cfg(hold_stage_margin) 0.055
# rounds of repair, each checked on sign-off's extraction of its layout
set cfg(hold_stage_rounds) 3

# ------------------------------------------------------------------ finish
# Filler cells alone: the kit's decap cells break rule M1.b.
set cfg(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
