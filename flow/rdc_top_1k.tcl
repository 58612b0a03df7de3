# ------------------------------------------------------------------ every stage
# The derivative rdc_top_1k: release 1.3's top settings around the same
# partition, with four 1024x32 SRAMs in two columns and one logic channel,
# and an outline derived again.
source flow/rdc_top.tcl
set cfg(module)      rdc_top_1k
set cfg(sdc_func)    constraints/rdc_top_1k.func.sdc
set cfg(sdc_shift)   constraints/rdc_top_1k.shift.sdc
set cfg(sdc_capture) constraints/rdc_top_1k.capture.sdc
set cfg(sram)        RM_IHPSG13_2P_1024x32_c2_bm_bist
set cfg(macro_lefs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$cfg(sram).lef \
                         build/rdc_channel/rdc_channel.lef]
set cfg(macro_libs) [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$cfg(sram)_slow_1p08V_125C.lib \
                         build/rdc_channel/rdc_channel_slow_1p08V_125C.lib]
set cfg(corner_views) [list $cfg(sram)_fast_1p32V_m40C $cfg(sram)_fast_1p32V_m55C]

# ------------------------------------------------------------------ floorplan
# The outline is derived from the synthesized cells at the starting
# utilization, with one logic channel between the two SRAM columns. The
# derivative's first synthesis (207,867 um2 with the scan flops, 399,744 um2
# of free rows at 0.52) gave a channel of 314.9 um, whose layout left 478,006
# um2 free, and the correction took it to 260.18 um: a die of 2,840.16 by
# 1,432.62 um at a planned 0.520. The channel keeps that width.
set cfg(channel_width_kept) 260.18
set cfg(logic_channels) 1
# Two columns of two turned SRAMs whose pin edges face the channel: column 0
# R90, column 1 R270; heads 0 and 1 north, heads 2 and 3 south. The instance
# u_sram_<head> holds both of the head's buffers (buffer 0 below).
set cfg(sram_column_orients) {R90 R270}
set cfg(sram_places) {
    0 0 0 north    1 0 1 north
    2 0 0 south    3 0 1 south
}
set cfg(macro_orient) {
    u_channel_0 R0  u_channel_1 R0  u_channel_2 MX  u_channel_3 MX
    u_sram_0.*  R90 u_sram_2.*  R90 u_sram_1.* R270 u_sram_3.* R270
}
# Release 1.3's pins (cfg(pin_places)) where release 1.3 put them, but for
# the two edges that move: the east pins follow the east edge at their
# heights, and the north and south pins over release 1.3's first logic
# channel move with that channel's west edge, which stands wider SRAMs
# farther east. Release 1.3's die width and the width of its turned SRAM (um):
set cfg(released_die_width) 3022.56
set cfg(released_sram_width) 219.77

# Geometry of the top in um, from the partition's and the SRAM's sizes: two
# SRAM columns with the logic channel between them.
proc cfg_geometry {} {
    global cfg
    set db [ord::get_db]
    set p [$db findMaster $cfg(partition)]
    set s [$db findMaster $cfg(sram)]
    set pw [rdc::um [$p getWidth]];  set ph [rdc::um [$p getHeight]]
    # turned: the SRAM's height becomes its width
    set sw [rdc::um [$s getHeight]]; set sh [rdc::um [$s getWidth]]
    set hp [rdc::macro_halo u_channel_0]
    set hs [rdc::macro_halo u_sram_0.u_macro]
    set stack [expr {4 * $ph + 3 * $cfg(partition_gap)}]
    set srams [expr {2 * $sh + 2 * $hs}]
    set height [expr {max($stack, $srams) + 2 * $cfg(margin_ns)}]
    set g1 [expr {$hp + $hs + 10.0}]
    set g2 [expr {2 * $hs}]
    set fixed [expr {$cfg(margin_west) + $pw + $g1 + 2 * $sw + $cfg(margin_east)}]
    return [dict create pw $pw ph $ph sw $sw sh $sh hp $hp hs $hs stack $stack height $height g1 $g1 g2 $g2 fixed $fixed]
}

# The die {width height}: the channel as wide as the top's cells need.
proc cfg_die_area {cell_area scan_area} {
    global cfg
    set g [cfg_geometry]
    dict with g {}
    set need [expr {($cell_area + $scan_area) / $cfg(utilization)}]
    set core_h [expr {$height - 2 * $cfg(core_margin_y)}]
    set stack_box [expr {($pw + 2 * $hp) * ($stack + 2 * $hp)}]
    set sram_box [expr {4 * ($sw + 2 * $hs) * ($sh + 2 * $hs)}]
    set width_need [expr {($need + $stack_box + $sram_box) / $core_h + 2 * $cfg(core_margin_x)}]
    set channel [expr {max($cfg(channel_least), $width_need - $fixed)}]
    if {[info exists cfg(channel_width_kept)]} { set channel $cfg(channel_width_kept) }
    set cfg(channel_width) $channel
    rdc::log [format "top: partitions %.2f x %.2f, channel %.1f um (%.0f um2 of cells at %.2f need %.0f um2 free)" \
        $pw $ph $channel [expr {$cell_area + $scan_area}] $cfg(utilization) $need]
    return [list [expr {$fixed + $channel}] $height]
}

# Release 1.3's pins, moved with the east edge and the channel (see above).
proc cfg_place_pins {path} {
    global cfg
    set die [[rdc::block] getDieArea]
    set die_w [rdc::um [$die xMax]]
    set die_h [rdc::um [$die yMax]]
    set g [cfg_geometry]
    set pitch [lindex [dict get $kit::tracks Metal2] 1]
    set channel_shift [expr {round(([dict get $g sw] - $cfg(released_sram_width)) / $pitch) * $pitch}]
    set east_shift [expr {$die_w - $cfg(released_die_width)}]
    set count 0
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} continue
        if {![regexp {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\} -placed_status$} \
                  $line -> name layer x y w h]} {
            rdc::fail "$path: unparsed line '$line'"
            continue
        }
        if {$x > $cfg(released_die_width) - 1.0} {
            set x [expr {$x + $east_shift}]
        } elseif {$y < 1.0 || $y > $die_h - 1.0} {
            set x [expr {$x + $channel_shift}]
        }
        place_pin -pin_name $name -layer $layer -location [list [format %.3f $x] $y] -pin_size [list $w $h] -placed_status
        incr count
    }
    close $stream
    rdc::log [format "pins: %d from %s, east %+.2f um, north and south %+.2f um" $count $path $east_shift $channel_shift]
}

# The soft blockage over the partitions' stack reaches the die's west edge
# here. Release 1.3's ended at the partitions' halo, and the placer drew the
# ring node's registers that feed the first partition into that margin and
# into the channel between the first two partitions, 1.7 mm from the ring
# pins, where global routing overflowed. The trunk's cells and the regional
# gates with their enable registers are placed by the flow, not the placer.
rename cfg_place_macros cfg_place_macros_released
proc cfg_place_macros {} {
    cfg_place_macros_released
    set block [rdc::block]
    set core [$block getCoreArea]
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} continue
        set box [$blockage getBBox]
        if {[$box xMin] <= [$core xMin]} continue
        set soft [odb::dbBlockage_create $block [$core xMin] [$box yMin] [$box xMin] [$box yMax]]
        $soft setSoft
        rdc::log [format "soft blockage over the west margin, %.2f to %.2f um" [rdc::um [$core xMin]] [rdc::um [$box xMin]]]
    }
}

# ------------------------------------------------------------------ spares
# The channel's west and east rows hold the capture registers at the SRAMs'
# read data pins, and a group planned beside them stands a few um inward.
# Release 1.3's reach left 3 um for that; the derivative plans with 6.
set cfg(spare_reach) 94.0

# ------------------------------------------------------------------ clock trees
# The tree stage's repair keeps the buffers behind the input ports: its
# remapping took rd_ready's into the logic behind it.
set cfg(keep_port_buffers) sg13g2_buf_*
