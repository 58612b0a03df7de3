set tie_cells [list [lindex $kit::tie_low 0] [lindex $kit::tie_high 0]]

# ------------------------------------------------------------------ queries
# Spare flip-flops stand on no chain and in no clock domain: the scan steps
# pass them by.
proc is_scan_flop {inst} {
    expr {[string match $kit::scan_to* [[$inst getMaster] getName]] && ![string match $::cfg(spare_prefix)* [$inst getName]]}
}
proc driver_of {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}
proc tie_of {net} {
    set driver [driver_of $net]
    if {$driver ne "" && [[[$driver getInst] getMaster] getName] in $::tie_cells} { return [$driver getInst] }
    return ""
}
proc drop_unread_tie {inst} {
    if {$inst eq ""} return
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        $iterm disconnect
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
}
# The clocks whose data arrive at a pin.
proc launch_clocks {pin_name} {
    set clocks {}
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { return {} }
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) [v^]} [$path tag] -> clock] && $clock ni $clocks} {
                    lappend clocks $clock
                }
            }
            $paths finish
        }
    }
    return $clocks
}
# The one register of the domain that a net feeds, at its data pin, if the net
# feeds nothing else (through buffers that repair may have put between).
proc only_register_load {net clock} {
    for {set hop 0} {$hop < 8} {incr hop} {
        if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
        set loads {}
        foreach iterm [$net getITerms] { if {![$iterm isOutputSignal]} { lappend loads $iterm } }
        if {[llength $loads] != 1} { return "" }
        set load [lindex $loads 0]
        set inst [$load getInst]
        if {![string match sg13g2_buf* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm X] getNet]
    }
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop $inst]} { return "" }
    if {![info exists ::domain([$inst getName])] || $::domain([$inst getName]) ne $clock} { return "" }
    return $inst
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The scan flops of each chain's clock, in ::domain(NAME).
proc find_domains {} {
    global domain cfg
    array unset domain
    set block [rdc::block]
    foreach {chain clock in out} $cfg(scan_chains) {
        foreach cell [all_registers -clock $clock -cells -edge_triggered] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || ![is_scan_flop $inst]} continue
            set name [$inst getName]
            if {[info exists domain($name)] && $domain($name) ne $clock} {
                rdc::fail "register $name is clocked by both $domain($name) and $clock"
            }
            set domain($name) $clock
        }
    }
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst] && ![info exists domain([$inst getName])]} {
            rdc::fail "scan flop [$inst getName] is in none of the chains' clock domains"
        }
    }
}

# ------------------------------------------------------------------ units
# A synchronizer's first stage takes data launched by another clock, or a
# constant behind an asynchronous clear (a reset synchronizer), and feeds only
# the next stage's data pin; the stages follow one another as one unit.
proc units_of {clock} {
    set members {}
    foreach {name c} [array get ::domain] { if {$c eq $clock} { lappend members $name } }
    set members [lsort $members]
    set in_sync {}
    set units {}
    foreach name $members {
        set inst [[rdc::block] findInst $name]
        set d [$inst findITerm D]
        set foreign [lsearch -all -inline -not -exact [launch_clocks $name/D] $clock]
        set constant [expr {[tie_of [$d getNet]] ne ""}]
        if {!([llength $foreign] || $constant)} continue
        set stages [list $inst]
        set next [only_register_load [[$inst findITerm Q] getNet] $clock]
        while {$next ne "" && [llength $stages] < $::cfg(sync_stages)} {
            lappend stages $next
            set next [only_register_load [[$next findITerm Q] getNet] $clock]
        }
        if {[llength $stages] < 2} continue
        lappend units [list sync $stages]
        foreach stage $stages { dict set in_sync [$stage getName] 1 }
    }
    foreach name $members {
        if {[dict exists $in_sync $name]} continue
        lappend units [list flop [list [[rdc::block] findInst $name]]]
    }
    return $units
}

