source flow/common.tcl
rdc::begin reset_crossing

set findings {}
proc finding {text} {
    lappend ::findings $text
    puts "FAIL: $text"
}
proc finish {} {
    if {[llength $::findings]} { exit 1 }
    exit 0
}
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# ------------------------------------------------------------------ INPUTS
set netlist [setting RDC_NETLIST $rdc::build/synth.v]
set blocks  [setting RDC_BLOCK_NETLISTS {}]
set sdc     [setting RDC_SDC $cfg(sdc_func)]
set top     [setting RDC_TOP $rdc::design]
set resets  [setting RDC_RESETS {}]

set lefs [list $kit::tech_lef $kit::cell_lef]
set libs [list $kit::cell_lib]
if {[info exists cfg(sram)]} {
    lappend lefs [kit::sram_lef $cfg(sram)]
    lappend libs [kit::sram_lib $cfg(sram)]
}
foreach file [list $netlist {*}$blocks] {
    if {![file readable $file]} { finding "cannot read netlist $file" }
}
foreach file [list $sdc {*}$lefs {*}$libs] {
    if {![file readable $file]} { finding "cannot read $file" }
}
if {![llength $resets]} { finding "no reset ports given (RDC_RESETS)" }
if {[llength $findings]} finish

# ------------------------------------------------------------------ DESIGN
foreach lef $lefs { read_lef $lef }
foreach lib $libs { read_liberty $lib }
# The partitions are read from their own netlists, so that the crossings at
# their pins are seen; pairs inside one partition are left to its own run.
if {[catch {
    foreach file [list {*}$blocks $netlist] { read_verilog $file }
    link_design $top
} why]} {
    finding "cannot link $top from $netlist: $why"
    finish
}
if {[catch { read_sdc $sdc } why]} {
    finding "$sdc: $why"
    finish
}

# each reset port and the clock of its domain (sclk_rst_n belongs to sclk)
set clock_of_reset {}
foreach reset $resets {
    set clock [regsub {_rst_n$} $reset {}]
    if {![llength [get_ports -quiet $reset]]} {
        finding "reset $reset is no port of $top"
    } elseif {![llength [get_clocks -quiet $clock]]} {
        finding "reset $reset has no clock $clock in $sdc"
    } else {
        dict set clock_of_reset $reset $clock
    }
}
if {[llength $findings]} finish

# ------------------------------------------------------------------ REGISTERS
# SRAMs count as registers: they capture, but have no clear or set.
set registers [all_registers]
if {![llength $registers]} {
    finding "no register in $top"
    finish
}
proc by_instance {pins} {
    set found {}
    foreach pin $pins { dict lappend found [get_full_name [get_property $pin instance]] $pin }
    return $found
}
set async_of  [by_instance [all_registers -async_pins]]
set output_of [by_instance [all_registers -output_pins]]
set clock_pins_of [by_instance [all_registers -clock_pins]]
set async {}
dict for {name pins} $async_of {
    foreach pin $pins { dict set async [get_full_name $pin] 1 }
}

proc clocks_of {pins} {
    set names {}
    foreach pin $pins {
        foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
    }
    return [lsort -unique $names]
}
proc register_clocks {name} {
    if {![dict exists $::clock_pins_of $name]} { return {} }
    return [clocks_of [dict get $::clock_pins_of $name]]
}

# ------------------------------------------------------------------ RESETS
# A clear or set pin traces back through the logic to a reset port, to a
# register that such a port clears (a reset synchronizer), or to a tie cell.
# The func SDC's case analysis cuts the synchronizers' test-mode muxes.
# Anything else stops the check with the reason.
set traced {}
proc reset_of {pin} {
    set net [get_nets -of_objects $pin]
    set key [get_full_name $net]
    if {[dict exists $::traced $key]} { return [dict get $::traced $key] }
    set starts [lmap start [get_fanin -to $pin -flat -startpoints_only] {
        expr {[get_full_name $start] eq [get_full_name $pin] ? [continue] : $start}
    }]
    if {![llength $starts]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set masters [lmap driver $drivers { get_property [get_property $driver instance] ref_name }]
        if {[llength $masters] != 1 || [lindex $masters 0] ni [list [lindex $kit::tie_high 0] [lindex $kit::tie_low 0]]} {
            error "its net $key is driven by no reset and no tie cell"
        }
        dict set ::traced $key tied
        return tied
    }
    set origins {}
    foreach start $starts {
        set name [get_full_name $start]
        if {[get_property $start is_port]} {
            if {![dict exists $::clock_of_reset $name]} { error "it comes from port $name, which is no reset" }
            lappend origins [list $name port]
            continue
        }
        set register [get_full_name [get_property $start instance]]
        if {![get_property $start is_register_clock] || ![dict exists $::async_of $register]} {
            error "it comes from $name, which is no reset synchronizer"
        }
        set upstream [reset_of [lindex [dict get $::async_of $register] 0]]
        if {$upstream eq "tied" || [lsearch -index 1 -not $upstream port] >= 0} {
            error "it comes from $register, which no reset port clears"
        }
        foreach origin $upstream { lappend origins [list [lindex $origin 0] $register] }
    }
    dict set ::traced $key [lsort -unique $origins]
    return [dict get $::traced $key]
}

set sources {}
set unreset 0
foreach register $registers {
    set name [get_full_name $register]
    if {![llength [register_clocks $name]]} {
        finding "register $name has no clock"
        continue
    }
    if {![dict exists $async_of $name]} continue
    set origins {}
    foreach pin [dict get $async_of $name] {
        if {[catch { reset_of $pin } origin]} {
            finding "cannot trace the reset of [get_full_name $pin]: $origin"
            set origins {}
            break
        }
        if {$origin ne "tied"} { lappend origins {*}$origin }
    }
    if {[llength $origins]} {
        dict set sources $name [lsort -unique $origins]
    } else {
        incr unreset
    }
}
if {[llength $findings]} finish
if {![dict size $sources]} {
    finding "no register of $top is cleared or set by [join $resets {, }]"
    finish
}
rdc::log "[llength $registers] registers, [dict size $sources] cleared or set by a reset, $unreset without"

# ------------------------------------------------------------------ CAPTURE
# The clocks that capture an endpoint are those of the check arcs into it
# (a flop's data pin, an SRAM input, a clock gate's enable). An endpoint
# without such an arc ends a path that a constant blocks, and captures
# nothing: "none".
set capture_clocks {}
proc capture_of {pin} {
    set name [get_full_name $pin]
    if {![dict exists $::capture_clocks $name]} {
        set from {}
        foreach edge [get_timing_edges -to $pin] {
            set start [get_property $edge from_pin]
            if {[get_property $start instance] eq [get_property $pin instance] && $start ne $pin} {
                lappend from $start
            }
        }
        dict set ::capture_clocks $name [expr {[llength $from] ? [clocks_of $from] : "none"}]
    }
    return [dict get $::capture_clocks $name]
}

# The first stage of rdc_sync: a register named stage1 (synthesis keeps the
# RTL's register names) whose output drives one data pin alone, on a register
# of its own clock.
proc synchronizer_stage {register} {
    if {![regexp {[./]stage1(\$|$)} $register]} { return 0 }
    set ends {}
    foreach pin [dict get $::output_of $register] {
        lappend ends {*}[get_fanout -from $pin -flat -endpoints_only]
    }
    if {[llength $ends] != 1} { return 0 }
    set next [get_full_name [get_property [lindex $ends 0] instance]]
    return [expr {[register_clocks $next] eq [register_clocks $register]}]
}

proc block_of {name} {
    set at [string first / $name]
    return [expr {$at < 0 ? "" : [string range $name 0 $at]}]
}

set lines {}
set unclocked {}
set synchronizers {}
dict for {source origins} $sources {
    set domains [lsort -unique [lmap origin $origins { dict get $clock_of_reset [lindex $origin 0] }]]
    set ends {}
    foreach pin [dict get $output_of $source] {
        lappend ends {*}[get_fanout -from $pin -flat -endpoints_only]
    }
    set captured {}
    foreach end $ends {
        set end_name [get_full_name $end]
        if {[dict exists $async $end_name] || [get_property $end is_port] || [get_property $end is_register_clock]} continue
        set register [get_full_name [get_property $end instance]]
        if {$blocks ne "" && [block_of $source] ne "" && [block_of $source] eq [block_of $register]} continue
        set clocks [capture_of $end]
        if {$clocks eq "none"} continue
        if {![llength $clocks]} {
            dict set unclocked $end_name 1
            continue
        }
        set foreign [lmap clock $clocks { expr {$clock in $domains ? [continue] : $clock} }]
        if {![llength $foreign]} continue
        if {[synchronizer_stage $register]} {
            dict set synchronizers $register $source
            continue
        }
        foreach clock $foreign { dict lappend captured $clock $register }
    }
    if {![dict size $captured]} continue
    set via [lmap origin $origins {
        lassign $origin reset from
        expr {$from eq "port" ? $reset : "$reset via $from"}
    }]
    dict for {clock registers} $captured {
        set registers [lsort -unique $registers]
        lappend lines [format "%s (clock %s, reset %s) reaches %d register(s) on %s, e.g. %s" $source \
            [join [register_clocks $source] {, }] [join $via {, }] [llength $registers] $clock [lindex $registers 0]]
    }
}
dict for {pin -} $unclocked { finding "no clock captures $pin" }

# ------------------------------------------------------------------ REPORT
foreach line $lines { finding "reset crossing: $line" }
if {![llength $lines]} {
    lappend lines "no reset crossing among [dict size $sources] registers with a reset"
    rdc::log [lindex $lines 0]
}
rdc::log "[dict size $synchronizers] synchronizer first stages take another domain's register"
lappend lines "" "synchronizer first stages, each with one of its sources:"
dict for {register source} $synchronizers { lappend lines "  $register  <-  $source" }
rdc::write_report reset_crossing.txt "[join $lines \n]\n"
rdc::log "[expr {([clock milliseconds] - $rdc::started) / 1000.0}] s"
finish
