# ------------------------------------------------------------------ functional ECO
# Settings of the patch on the released top, over those of flow/rdc_top.tcl.
set cfg(eco_prefix) eco_

# The new cells spread into the room around the read port at this density;
# the released layout's own is 0.67 after routing.
set cfg(eco_density) 0.8

# A group of new loads joins a net of its signal's buffer tree whose driver
# stands within this reach (um); else a new buffer of this kind drives it.
set cfg(eco_tap_reach)  60.0
set cfg(eco_tap_buffer) sg13g2_buf_4
# groups smaller than this join the nearest net with room, however far
set cfg(eco_tap_group)  4

# The repair on the extracted layout brings setup to this margin (ns) where
# new cells allow it; the released layout had 1.5 ns.
set cfg(eco_setup_margin) 1.0
