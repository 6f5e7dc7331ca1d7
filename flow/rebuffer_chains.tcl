# ============================================================================
#  rebuffer_chains.tcl    Removal of the resizer's series buffer chains
# ============================================================================

# Series chains of the resizer's setup buffers. repair_timing strings
# rebuffer* cells one behind the other, each driving only the next, and
# then fails on the path it made: in route-19's tree database a lane's
# header lookup path ran through 15 sg13g2_buf_8 and 21 sg13g2_buf_1 in
# series (4 ns of the path's 9.5), and func setup at slow read -2.401 ns.
# Removing every such chain (190 cells) took it to -0.697 ns with hold
# unchanged. A chain is two or more rebuffer* buffers in series, each but
# the last with one sink; all of its cells go. remove_buffers strips every
# buffer of the design when it is given no name, so an empty list is never
# passed on.
proc rebuffer_chains {block} {
    set members {}
    set heads [dict create]
    foreach inst [$block getInsts] {
        if {![is_rebuffer $inst]} continue
        set head $inst
        while 1 {
            set net [buffer_net $head input]
            if {$net eq "NULL"} break
            set driver [net_driver $net]
            if {$driver eq "NULL" || ![is_rebuffer $driver]} break
            if {[llength [net_sinks $net]] != 1} break
            set head $driver
        }
        if {[dict exists $heads [$head getName]]} continue
        dict set heads [$head getName] 1
        set chain [list [$head getName]]
        set cur $head
        while 1 {
            set net [buffer_net $cur output]
            if {$net eq "NULL"} break
            set sinks [net_sinks $net]
            if {[llength $sinks] != 1 || ![is_rebuffer [lindex $sinks 0]]} break
            set cur [lindex $sinks 0]
            lappend chain [$cur getName]
        }
        if {[llength $chain] >= 2} {
            lappend members {*}$chain
        }
    }
    return $members
}

proc is_rebuffer {inst} {
    if {$inst eq "PORT"} {
        return 0
    }
    return [expr {[string match rebuffer* [$inst getName]]
                  && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc buffer_net {inst direction} {
    foreach iterm [$inst getITerms] {
        if {$direction eq "input" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend sinks PORT
    }
    return $sinks
}

proc remove_rebuffer_chains {label} {
    set names [rebuffer_chains [ord::get_db_block]]
    puts "rebuffer chains $label: [llength $names] cells removed"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}

# Worst slack of both kinds, one line for the log
proc chain_slack {label} {
    puts [format "slack %-22s setup %8s  tns %10s  hold %8s" $label \
        [sta::format_time [sta::worst_slack_cmd max] 3] \
        [sta::format_time [sta::total_negative_slack_cmd max] 1] \
        [sta::format_time [sta::worst_slack_cmd min] 3]]
}
