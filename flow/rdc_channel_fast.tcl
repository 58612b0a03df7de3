# ------------------------------------------------------------------ every stage
# The 128 MHz grade of the partition: the 115.2 MHz partition's settings, with
# the grade's constraints, and its outline and pins, so that both grades share
# one footprint.
source flow/rdc_channel.tcl
set cfg(module)      rdc_channel
set cfg(sdc_func)    constraints/rdc_channel_fast.func.sdc
set cfg(sdc_shift)   constraints/rdc_channel_fast.shift.sdc
set cfg(sdc_capture) constraints/rdc_channel_fast.capture.sdc
# The grade's tree aims at the libraries' pace, as in the layout that it
# was released with.
unset cfg(cts_max_slew)

# ------------------------------------------------------------------ floorplan
set cfg(pin_places) flow/rdc_channel_fast.pins.tcl
