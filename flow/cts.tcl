source flow/common.tcl
rdc::begin 4_1_cts
rdc::load_corners $rdc::build/3_4_scan_order.odb $cfg(corners)
rdc::read_modes func
estimate_parasitics -placement

# ------------------------------------------------------------------ trees
# The bound on skew (cfg(cts_max_skew)), the clock-pin slew limit
# (cfg(cts_max_sink_slew)) and, where the level sets one, the leaves' slew
# aim (cfg(cts_max_slew)) are the tool's own options; without an aim the tree
# builder aims at the libraries' own pace.
clock_tree_synthesis -sink_clustering_size $cfg(cts_cluster_size) {*}[rdc::tool_options partition_tree]
rdc::connect_supplies
report_cts -out_file $rdc::build/reports/4_1_cts.tree.txt

# ------------------------------------------------------------------ equal trees
# In shift tck enters every clock port at the same time, so each tree gets
# pads at its port until its registers' mean latency is that of the latest.
if {[info exists cfg(equal_trees)]} {
    source flow/trunk_lib.tcl
    set ::clock_cells {}
    set block [rdc::block]
    free_rows
    estimate_parasitics -placement
    unset_timing_derate
    proc mean_latency {clock} {
        set pins [all_registers -clock $clock -clock_pins]
        set times [lmap pin $pins { get_property $pin arrival_max_rise }]
        expr {[tcl::mathop::+ {*}$times] / double([llength $times])}
    }
    set target [tcl::mathfunc::max {*}[lmap clock $cfg(equal_trees) { mean_latency $clock }]]
    foreach clock $cfg(equal_trees) {
        set port [$block findBTerm $clock]
        set before [mean_latency $clock]
        set pads [pad ${clock}_tree_pad [$port getNet] [loads_of [$port getNet]] [list mean_latency $clock] \
            $target $cfg(tree_tolerance) $cfg(tree_pads)]
        rdc::log [format "tree %s %.3f ns, %d pads: %.3f ns (latest %.3f ns)" $clock $before [llength $pads] \
            [mean_latency $clock] $target]
    }
    rdc::connect_supplies
    detailed_placement
    foreach inst $::clock_cells { $inst setPlacementStatus FIRM; set_dont_touch [get_cells [$inst getName]] }
}

# ------------------------------------------------------------------ budgets against the tree
# The SDC again, now that the mean arrival at the registers exists: each port
# delay gets its reference pin.
set ::clock_tree_built 1
rdc::read_modes $cfg(modes)
rdc::check_mode_constraints $cfg(modes)
estimate_parasitics -placement
foreach line [rdc::scene_slacks] { rdc::log "before repair: $line" }

# ------------------------------------------------------------------ repair
repair_timing -setup_margin $cfg(cts_setup_margin) -hold_margin $cfg(cts_hold_margin)
rdc::connect_supplies
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------ checks
rdc::check_legal
rdc::check_supplies
rdc::check_fanout
rdc::check_slack $cfg(cts_setup_floor) $cfg(cts_hold_floor)

rdc::report_stage

rdc::save 4_1_cts
