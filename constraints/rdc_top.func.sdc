source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- grade
# sclk's period and setup uncertainty, from the grade's clock file
if {![info exists ::sclk_period]} {
    source [file join [file dirname [info script]] sclk.sdc]
}

# ---------------------------------------------------------------- clocks
# SDC names equal the port names. Each reaches its registers through its
# clock mux (u_sclk_mux, u_dclk_mux, u_rclk_mux) and the regional gates.
create_clock -name sclk -period $::sclk_period [get_ports sclk]
create_clock -name dclk -period 10.0 [get_ports dclk]
create_clock -name rclk -period 40.0 [get_ports rclk]

# ---------------------------------------------------------------- mode
# func: test mode off, so each clock mux passes its functional clock and the
# reset synchronizers are in the path (specification, "Clocks, modes and resets")
set_case_analysis 0 [get_ports test_mode]
# func: no scan shift; every scan flop takes its functional D input and the
# clock gates' test enables are off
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
set_clock_uncertainty -setup 0.300 [get_clocks dclk]
set_clock_uncertainty -hold  0.050 [get_clocks dclk]
set_clock_uncertainty -setup 1.200 [get_clocks rclk]
set_clock_uncertainty -hold  0.050 [get_clocks rclk]

# ---------------------------------------------------------------- sclk interface
# Locked budgets (signoff/rdc_top.limits.toml), from the mean clock arrival.
set sclk_io [at_mean_arrival sclk]
set_input_delay {*}$sclk_io -max 4.3 [get_ports {sample*}]
set_input_delay {*}$sclk_io -min 0.0 [get_ports {sample*}]
set_input_delay {*}$sclk_io -max 4.6 [get_ports head_switch]
set_input_delay {*}$sclk_io -min 0.0 [get_ports head_switch]

# ---------------------------------------------------------------- dclk interface (read port)
set dclk_io [at_mean_arrival dclk]
set_input_delay {*}$dclk_io -max 4.0 [get_ports {rd_*} -filter "direction == input"]
set_input_delay {*}$dclk_io -min 0.0 [get_ports {rd_*} -filter "direction == input"]
set_output_delay {*}$dclk_io -max 4.5 [get_ports {rd_*} -filter "direction == output"]
set_output_delay {*}$dclk_io -min 0.0 [get_ports {rd_*} -filter "direction == output"]

# ---------------------------------------------------------------- rclk interface (register ring)
set rclk_io [at_mean_arrival rclk]
set_input_delay {*}$rclk_io -max 16.0 [get_ports {ring_in_*}]
set_input_delay {*}$rclk_io -min 0.0  [get_ports {ring_in_*}]
set_output_delay {*}$rclk_io -max 16.0 [get_ports {ring_out_*}]
set_output_delay {*}$rclk_io -min 0.0  [get_ports {ring_out_*}]

# ---------------------------------------------------------------- asynchronous resets
# Each reset pin is asserted asynchronously and released through the two-stage
# synchronizer of its own domain (rdc_reset_sync). It keeps a bound of one
# period of its own clock to the synchronizer's clear pins, latency ignored, so
# that the assertion reaches both stages within a cycle.
set_max_delay $::sclk_period -ignore_clock_latency -from [get_ports sclk_rst_n]
# no hold relation to any clock: the release is synchronized inside
set_false_path -hold -from [get_ports sclk_rst_n]
set_max_delay 10.0 -ignore_clock_latency -from [get_ports dclk_rst_n]
# no hold relation to any clock: the release is synchronized inside
set_false_path -hold -from [get_ports dclk_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports rclk_rst_n]
# no hold relation to any clock: the release is synchronized inside
set_false_path -hold -from [get_ports rclk_rst_n]

# ---------------------------------------------------------------- scan ports
# Each chain stays in one clock domain (specification, "Test"): scan_in[2h] and
# [2h+1] feed chains 0 (sclk) and 1 (rclk) of partition h, and [8], [9], [10]
# the top's own sclk, dclk and rclk registers. In func a chain's links are paths
# of its own domain (scan_en only selects the data pin), so its ports are timed
# on that clock at 20% of its period, the share that mode shift gives them on tck.
# The sclk chains keep release 1.3's 1.736 ns in every grade.
foreach {bits clock budget} {
    {0 2 4 6 8} sclk 1.736
    {9}         dclk 2.0
    {1 3 5 7 10} rclk 8.0
} {
    set io [at_mean_arrival $clock]
    set ins  [get_ports [lmap b $bits { string cat scan_in\[ $b \] }]]
    set outs [get_ports [lmap b $bits { string cat scan_out\[ $b \] }]]
    set_input_delay  {*}$io -max $budget $ins
    set_input_delay  {*}$io -min 0.0     $ins
    set_output_delay {*}$io -max $budget $outs
    set_output_delay {*}$io -min 0.0     $outs
}

# ---------------------------------------------------------------- crossings
# sclk, dclk and rclk are asynchronous to each other. Every crossing passes a
# two-stage synchronizer (ownership flags, configuration request and
# acknowledge, cfg_pending) or is data held stable under such a handshake
# (descriptors, configuration index and data). Each keeps a bound of one period
# of the faster clock of its pair: the flag takes at least one full period of
# the receiving clock after the data were launched, and that bound lies within
# the receiving period in both directions, so the held data have settled before
# they are used. Latency is ignored, as the trees are unrelated.
foreach {from to bound} [subst {
    sclk dclk $::sclk_period   dclk sclk $::sclk_period
    sclk rclk $::sclk_period   rclk sclk $::sclk_period
    dclk rclk 10.0   rclk dclk 10.0
}] {
    # the bound of this crossing, as above
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    # hold between unrelated clocks has no meaning; the bound above stays
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
