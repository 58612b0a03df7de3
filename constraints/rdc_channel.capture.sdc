source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- clocks
# In capture, as in shift, the top's clock muxes put tck on every clock pin of
# the partition, so the one clock tck enters on both clock ports.
create_clock -name tck -period 40.0 [get_ports {sclk rclk}]

# ---------------------------------------------------------------- mode
# capture: test mode on (specification, "Clocks, modes and resets")
set_case_analysis 1 [get_ports test_mode]
# scan_en has no case analysis here: the tester switches it between shift and
# capture cycles, so its tree to every scan flop's SCE and every clock gate's
# test enable is timed on tck, and each gate's functional enable is timed with
# the gate no longer held open.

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
# those of shift: setup 3% of the period, hold 50 ps (specification)
set_clock_uncertainty -setup 1.200 [get_clocks tck]
set_clock_uncertainty -hold  0.050 [get_clocks tck]

# ---------------------------------------------------------------- tck interface
# Scan ports: 8 ns each way, 20% of the tck period, as in shift.
set tck_io [at_mean_arrival tck]
set_input_delay {*}$tck_io -max 8.0 [get_ports {scan_in[*]}]
set_input_delay {*}$tck_io -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$tck_io -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$tck_io -min 0.0 [get_ports {scan_out[*]}]
set_input_delay {*}$tck_io -max 8.0 [get_ports scan_en]
set_input_delay {*}$tck_io -min 0.0 [get_ports scan_en]
# The tester holds the other ports, but they reach the registers' data pins
# and the resets. They keep the 8 ns on tck of shift rather than an exception.
set capture_held_in [get_ports {sample_data[*] sample_valid on_tape sclk_rst_n rclk_rst_n
                                nbr_n_in_* nbr_s_in_* ring_in_* node_id[*]}]
set capture_held_out [get_ports {dec_data dec_valid nbr_n_out_* nbr_s_out_* ring_out_* cfg_pending}]
set_input_delay {*}$tck_io -max 8.0 $capture_held_in
set_input_delay {*}$tck_io -min 0.0 $capture_held_in
set_output_delay {*}$tck_io -max 8.0 $capture_held_out
set_output_delay {*}$tck_io -min 0.0 $capture_held_out
