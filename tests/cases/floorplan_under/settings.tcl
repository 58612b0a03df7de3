# The channel partition's own settings: the bad layout is held to them.
source flow/rdc_channel.tcl
