# ============================================================================
#  fanout.tcl    Buffers over the fanout limit split on the ECO's database
# ============================================================================

# The tree builder can drive a whole clock tree's level from its root: in
# route-10 the root buffer of the SPI clock tree drove all 16 of its leaf
# level's buffers, over the cells' fanout limit of 8, and the ECO keeps
# clock nets untouched. Each buffer over the limit is cloned beside itself
# on the same input net, and its loads are split between the copies by
# position, so that every copy drives one part of the old net from the same
# place. The latency below it changes by the input pin that the driver
# ahead of it gains, and no level is added.

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads

read_corner_views {slow}
read_db $build_dir/$::env(FANOUT_INPUT)

set block [ord::get_db_block]
set max_fanout 8

# Loads that the fanout limit counts: cell inputs other than antenna diodes,
# and output ports
proc fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

set over {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set count [expr {[llength [fanout_loads $net]] + [llength [$net getBTerms]]}]
    if {$count > $max_fanout} {
        lappend over $net
    }
}
puts "fanout: [llength $over] nets over $max_fanout loads"

remove_fillers
global_route -start_incremental
set moved_nets {}
set clones 0
foreach net $over {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        error "fanout: [$net getName] has no cell driver or drives a port, and cannot be split here"
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        error "fanout: [$net getName] is driven by [$inst getName] ([$master getName]), not a buffer"
    }
    set input_net [[$inst findITerm A] getNet]
    set loads [fanout_loads $net]
    set count [llength $loads]
    set parts [expr {($count + $max_fanout - 1) / $max_fanout}]

    # Loads in order along the longer side of their box, cut into equal parts
    set points {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -real -index $axis $points]
    set size [expr {($count + $parts - 1) / $parts}]
    set groups {}
    for {set start 0} {$start < $count} {incr start $size} {
        lappend groups [lrange $points $start [expr {$start + $size - 1}]]
    }

    # The driver keeps the part whose centre is nearest to it
    lassign [iterm_xy $driver] dx dy
    set best 0
    set best_distance inf
    set index 0
    foreach group $groups {
        set cx [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 1}]] / double([llength $group])}]
        set cy [expr {[tcl::mathop::+ {*}[lmap p $group {lindex $p 2}]] / double([llength $group])}]
        set distance [expr {hypot($cx - $dx, $cy - $dy)}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }

    lappend moved_nets $net $input_net
    set index 0
    foreach group $groups {
        if {$index == $best} {
            incr index
            continue
        }
        set name fanout_clone_$clones
        set clone [odb::dbInst_create $block $master $name]
        $clone setLocation {*}[$inst getLocation]
        $clone setOrient [$inst getOrient]
        $clone setPlacementStatus PLACED
        [$clone findITerm A] connect $input_net
        set clone_net [odb::dbNet_create $block fanout_net_$clones]
        $clone_net setSigType [$net getSigType]
        [$clone findITerm X] connect $clone_net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        lappend moved_nets $clone_net
        puts [format "fanout: %s (%s) %d loads, %s drives %d of them" [$net getName] [$master getName] \
            $count $name [llength $group]]
        incr clones
        incr index
    }
}
connect_supplies
global_connect

# ============================================================================
#  Legalization and nets to reroute
# ============================================================================

# Only the copies move. Every net that a copy joined loses its wires and is
# routed again.
set locked {}
foreach inst [$block getInsts] {
    if {![string match fanout_clone_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach net $moved_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

set remaining 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [llength [fanout_loads $net]] > $max_fanout} {
        incr remaining
    }
}
puts "fanout: $clones copies, [llength $moved_nets] nets to reroute, $remaining nets still over"
if {$remaining} {
    error "fanout: $remaining nets still over $max_fanout loads"
}
write_db $build_dir/$::env(FANOUT_OUTPUT)
