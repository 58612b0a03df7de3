source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
# In shift the top's clock muxes put tck on every clock pin of the partition,
# so the one clock tck enters on both clock ports.
create_clock -name tck -period 40.0 [get_ports {sclk rclk}]

# ---------------------------------------------------------------- mode
# shift: test mode on (specification, "Clocks, modes and resets")
set_case_analysis 1 [get_ports test_mode]
# shift: every scan flop takes its scan-data input, and every clock gate is
# held open by its test enable
set_case_analysis 1 [get_ports scan_en]

# ---------------------------------------------------------------- ports: electrical
if {![info exists ::rdc_no_driving_cell] || !$::rdc_no_driving_cell} {
    source [file join [file dirname [info script]] drivers.sdc]
}
set_load 0.010 [all_outputs]
# the library's own limit (default_max_fanout 8), which binds clocks too
set_max_fanout 8 [current_design]

# ---------------------------------------------------------------- derates
# 5% on-chip variation, early and late, on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------- uncertainty
# setup 3% of the period, hold 50 ps (specification)
set_clock_uncertainty -setup 1.200 [get_clocks tck]
set_clock_uncertainty -hold  0.050 [get_clocks tck]

# ---------------------------------------------------------------- tck interface
# Scan ports: 8 ns each way, 20% of the tck period (the project's choice).
set tck_io [at_mean_arrival tck]
set_input_delay {*}$tck_io -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tck_io -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tck_io -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tck_io -min 0.0 [get_ports {scan_out[*]}]
# scan_en too, though the case analysis above holds it here: the delay times it
# in a session that leaves it free.
set_input_delay {*}$tck_io -max 8.0 [get_ports scan_en]
set_input_delay {*}$tck_io -min 0.0 [get_ports scan_en]
# The other ports are held by the tester in shift, but they still reach the
# registers' data pins and the resets: they keep the same 8 ns on tck rather
# than an exception.
set shift_held_in [get_ports {sample_data[*] sample_valid on_tape sclk_rst_n rclk_rst_n
                              nbr_n_in_* nbr_s_in_* ring_in_* node_id[*]}]
set shift_held_out [get_ports {dec_data dec_valid nbr_n_out_* nbr_s_out_* ring_out_* cfg_pending}]
set_input_delay {*}$tck_io -max 8.0 $shift_held_in
set_input_delay {*}$tck_io -min 0.0 $shift_held_in
set_output_delay {*}$tck_io -max 8.0 $shift_held_out
set_output_delay {*}$tck_io -min 0.0 $shift_held_out
