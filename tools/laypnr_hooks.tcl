# laypnr's own settings, sourced by flow/common.tcl before each stage runs.
# flow/ calls rdc_pnr_hook STAGE, rdc_pnr_options PURPOSE and rdc_pnr_trial
# ACTION, and nothing else of laypnr's own.
proc rdc_pnr_hook {stage} {
    # normal effort everywhere for now; 'high' costs 2 to 6 times the time
    set_effort normal
}

# laypnr's own options of OpenROAD's commands, for the purpose that the flow
# names; the values are the level's settings (::cfg).
proc rdc_pnr_options {purpose} {
    switch -- $purpose {
        partition_tree {
            # clock_tree_synthesis: the bound on skew, the clock-pin slew
            # limit, and the leaves' slew aim where the level sets one
            set options [list -max_skew $::cfg(cts_max_skew) -max_sink_slew $::cfg(cts_max_sink_slew)]
            if {[info exists ::cfg(cts_max_slew)]} { lappend options -max_slew $::cfg(cts_max_slew) }
            return $options
        }
        top_tree {
            # clock_tree_synthesis: the same bounds, and a tree built without
            # looking at the data paths
            return [list -max_skew $::cfg(cts_max_skew) -max_sink_slew $::cfg(cts_max_sink_slew) -no_timing]
        }
        timing_extraction { return -for_timing }
        setup_few_cells   { return -few_cells }
        drc_check_only    { return -check_only }
        eco_spread        { return -skip_routability }
        antenna_bridges   { return -bridge_antennas }
        default { error "rdc_pnr_options: no options for '$purpose'" }
    }
}

# A trial that can be taken back, wires and all (flow/sizing.tcl).
proc rdc_pnr_trial {action} {
    switch -- $action {
        begin { begin_trial }
        undo  { end_trial -undo }
        default { error "rdc_pnr_trial: no action '$action'" }
    }
}
