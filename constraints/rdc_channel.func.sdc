source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- grade
# sclk's period and setup uncertainty, from the grade's clock file
if {![info exists ::sclk_period]} {
    source [file join [file dirname [info script]] sclk.sdc]
}

# ---------------------------------------------------------------- clocks
# SDC names equal the port names.
create_clock -name sclk -period $::sclk_period [get_ports sclk]
create_clock -name rclk -period 40.0 [get_ports rclk]

# ---------------------------------------------------------------- mode
# func: the test inputs are held at 0 (specification, "Clocks, modes and
# resets"), so the scan muxes pass functional data and the clock gates'
# test enables are off.
set_case_analysis 0 [get_ports test_mode]
# func: no scan shift; every scan flop takes its functional D input.
set_case_analysis 0 [get_ports scan_en]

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
# setup 3% of each period, hold 50 ps (specification)
set_clock_uncertainty -setup $::sclk_setup_uncertainty [get_clocks sclk]
set_clock_uncertainty -hold  0.050 [get_clocks sclk]
set_clock_uncertainty -setup 1.200 [get_clocks rclk]
set_clock_uncertainty -hold  0.050 [get_clocks rclk]

# ---------------------------------------------------------------- sclk interface
# Budgets are the project's, derived from the top's paths (doc/interface.rst);
# each counts from the mean clock arrival at the registers. The top's own
# paths outside the partition (on_tape, the reset, the neighbours, dec_*) were
# derived at release 1.3's 8.68 ns and take the same share of a grade's
# period; the samples' budget comes from the board and stays in ns.
set sclk_io [at_mean_arrival sclk]
set sclk_share [expr {$::sclk_period / 8.68}]
# sample_data, sample_valid 5.0 ns: the top's budget of 4.3 ns at its west pins,
# plus the top's port buffer and the short route into this west edge (0.7 ns).
# The partition keeps 3.4 ns to its input register.
set_input_delay {*}$sclk_io -max 5.0 [get_ports {sample_data[*] sample_valid}]
set_input_delay {*}$sclk_io -min 0.0 [get_ports {sample_data[*] sample_valid}]
# on_tape 3.5 ns: launched by the top's burst controller register (ungated sclk),
# clock to output plus the top's route to this east edge.
set_input_delay {*}$sclk_io -max [format %.2f [expr {3.5 * $sclk_share}]] [get_ports on_tape]
set_input_delay {*}$sclk_io -min 0.0 [get_ports on_tape]
# sclk_rst_n 4.0 ns: released by the top's reset synchronizer, clock to output
# plus the top's buffer tree to the four partitions; 4.4 ns stay for the
# partition's own reset tree to its recovery checks.
set_input_delay {*}$sclk_io -max [format %.2f [expr {4.0 * $sclk_share}]] [get_ports sclk_rst_n]
set_input_delay {*}$sclk_io -min 0.0 [get_ports sclk_rst_n]
# nbr_*_in 6.0 ns: the neighbour's output register drives them across the 30 um
# channel; registered on both sides, so 2.4 ns to the input register is ample.
set_input_delay {*}$sclk_io -max [format %.2f [expr {6.0 * $sclk_share}]] [get_ports {nbr_n_in_* nbr_s_in_*}]
set_input_delay {*}$sclk_io -min 0.0 [get_ports {nbr_n_in_* nbr_s_in_*}]
# nbr_*_out 6.0 ns: the mirror of the inputs; 2.4 ns inside for the output
# register's clock to output and its port buffer.
set_output_delay {*}$sclk_io -max [format %.2f [expr {6.0 * $sclk_share}]] [get_ports {nbr_n_out_* nbr_s_out_*}]
set_output_delay {*}$sclk_io -min 0.0 [get_ports {nbr_n_out_* nbr_s_out_*}]
# dec_data, dec_valid 4.0 ns: the top's route from this east edge to the
# packer's registers and their setup; 4.4 ns inside from the output register.
set_output_delay {*}$sclk_io -max [format %.2f [expr {4.0 * $sclk_share}]] [get_ports {dec_data dec_valid}]
set_output_delay {*}$sclk_io -min 0.0 [get_ports {dec_data dec_valid}]

# ---------------------------------------------------------------- rclk interface
# The ring passes one register per node, so each side of a pin takes half of
# the 40 ns period (20 ns).
set rclk_io [at_mean_arrival rclk]
# rclk_rst_n: released by the top's synchronizer in the rclk domain.
set_input_delay {*}$rclk_io -max 20.0 [get_ports {rclk_rst_n ring_in_* node_id[*]}]
set_input_delay {*}$rclk_io -min 0.0  [get_ports {rclk_rst_n ring_in_* node_id[*]}]
set_output_delay {*}$rclk_io -max 20.0 [get_ports ring_out_*]
set_output_delay {*}$rclk_io -min 0.0  [get_ports ring_out_*]
# cfg_pending: read by a two-stage synchronizer in the top's sclk domain, whose
# bound the top sets; here half of the rclk period as for the ring.
set_output_delay {*}$rclk_io -max 20.0 [get_ports cfg_pending]
set_output_delay {*}$rclk_io -min 0.0  [get_ports cfg_pending]

# ---------------------------------------------------------------- scan ports
# Chain 0 holds the sclk registers and chain 1 the rclk registers (specification,
# "Test"). In func a chain's links are paths of its own domain (scan_en only
# selects the data pin), so its ports are timed on that clock at 20% of its
# period, the share that mode shift gives them on tck.
set_input_delay  {*}$sclk_io -max 1.736 [get_ports {scan_in[0]}]
set_input_delay  {*}$sclk_io -min 0.0   [get_ports {scan_in[0]}]
set_output_delay {*}$sclk_io -max 1.736 [get_ports {scan_out[0]}]
set_output_delay {*}$sclk_io -min 0.0   [get_ports {scan_out[0]}]
set_input_delay  {*}$rclk_io -max 8.0   [get_ports {scan_in[1]}]
set_input_delay  {*}$rclk_io -min 0.0   [get_ports {scan_in[1]}]
set_output_delay {*}$rclk_io -max 8.0   [get_ports {scan_out[1]}]
set_output_delay {*}$rclk_io -min 0.0   [get_ports {scan_out[1]}]

# ---------------------------------------------------------------- crossings
# sclk and rclk are asynchronous. The configuration copy (rclk to sclk: index
# and data under a four-phase request) and its acknowledge (sclk to rclk) pass
# two-stage synchronizers. Each crossing keeps a bound of one period of the
# faster clock (sclk): the request or acknowledge takes at least one full
# period of the receiving clock through its synchronizer after the data were
# launched, and sclk's period is within the receiving period in both directions,
# so the held data have settled before they are used. Latency is ignored, as
# the two trees are unrelated.
set_max_delay $::sclk_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks sclk]
# hold between unrelated clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks rclk] -to [get_clocks sclk]
set_max_delay $::sclk_period -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks rclk]
# hold between unrelated clocks has no meaning; the bound above stays
set_false_path -hold -from [get_clocks sclk] -to [get_clocks rclk]
