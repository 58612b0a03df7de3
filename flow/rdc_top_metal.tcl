# ------------------------------------------------------------------ metal-only ECO
# Release 1.3.1 on release 1.3's routed top, over the settings of
# flow/rdc_top.tcl. The specification's "Release 1.3.1" gives the logic.
set cfg(eco_net_prefix) eco_read_hold

# An ECO net runs this far (um), the reach on which the spare grid is sized.
# A new net with a load further from its driver takes a spare buffer beside
# the driver, and a clock leaf further from its new sinks is not used.
set cfg(eco_reach) 100.0

# Changed nets are routed on these layers, with Metal1 in the ways into pins
# as in the flow's own routing. The held layers and every base layer must
# come out unchanged.
set cfg(eco_route_layers) {Metal2 Metal4}
set cfg(eco_held_layers) {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

# Nets of release 1.3's netlist that the change joins, as its synthesis
# names them (the equivalence check of the patched RTL proves each join):
#   ctrl_keep     CTRL's load enable, low while a ring write to 0x00 lands
#   address_zero  the decode of ring address 0x00 that gates CTRL's read-back
#   readback      bit 4 of the read-back value, into the ring output stage
set cfg(eco_ctrl_keep)    _04480_
set cfg(eco_address_zero) _03636_
set cfg(eco_readback)     _03809_
#   data_bit_n    bit 4 of the ring's last stage, inverted for the ring output
#                 stage; the fourth partition's own net runs on Metal5, so
#                 the master's load takes this copy through a spare inverter
set cfg(eco_data_bit_n)   _03810_
# and the read port's segment select, at its loading register
set cfg(eco_select) {u_read_port.loading$_DFF_PP0_ D}

# A register of each domain whose clock tree, synchronized reset and scan
# enable the change's registers share, and the scan chain they join.
set cfg(eco_domains) {
    rclk {u_ring_node.ctrl[0]$_DFFE_PP0P_ 10}
    dclk {u_read_port.loading$_DFF_PP0_   9}
}
