# ============================================================================
#  clock_fanout.tcl    Fanout limit of the cells, for the clock trees
# ============================================================================

# Liberty's fanout limit of 8 binds every net, clocks too. The tree builder
# can break it: in route-10 and route-15 the SPI clock tree's 62 registers
# fell into 16 leaf clusters, the H-tree's upper levels were shorter than
# the distance between buffers, and the root buffer drove all 16 leaf
# buffers. split_clock_fanout clones each such driver beside itself on the
# same input net and shares its loads out by position, so no level is
# added; the tree stage calls it as soon as the tree is built, so that the
# balance, the repairs, the skew trims and the ECO all see the final tree.

set max_fanout 8

# Loads that the fanout limit counts: cell inputs other than antenna diodes
proc fanout_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::diode_cell} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc fanout_count {net} {
    return [expr {[llength [fanout_loads $net]] + [llength [$net getBTerms]]}]
}

# Nets over the limit, supplies aside, in the database's order
proc nets_over_fanout {block} {
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[fanout_count $net] > $::max_fanout} {
            lappend over $net
        }
    }
    return $over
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

# Clone the buffer that drives net, once for each further part of its loads,
# cut into equal parts along the longer side of their box. The driver keeps
# the part whose centre is nearest to it. Returns the new instances.
proc split_clock_fanout {block net prefix} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || [llength [$net getBTerms]]} {
        error "fanout: [$net getName] has no cell driver or drives a port, and cannot be split"
    }
    set inst   [$driver getInst]
    set master [$inst getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
        error "fanout: [$net getName] is driven by [$inst getName] ([$master getName]), not a buffer"
    }
    set input_net [[$inst findITerm A] getNet]
    set loads [fanout_loads $net]
    set count [llength $loads]
    set parts [expr {($count + $::max_fanout - 1) / $::max_fanout}]

    set points {}
    foreach iterm $loads {
        lassign [iterm_xy $iterm] x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set points [lsort -integer -index $axis $points]
    set size [expr {($count + $parts - 1) / $parts}]
    set groups {}
    for {set start 0} {$start < $count} {incr start $size} {
        lappend groups [lrange $points $start [expr {$start + $size - 1}]]
    }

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

    set clones {}
    set index 0
    foreach group $groups {
        if {$index == $best} {
            incr index
            continue
        }
        set name ${prefix}_[llength $clones]_[$inst getName]
        set clone [odb::dbInst_create $block $master $name]
        $clone setLocation {*}[$inst getLocation]
        $clone setOrient [$inst getOrient]
        $clone setPlacementStatus PLACED
        [$clone findITerm A] connect $input_net
        set clone_net [odb::dbNet_create $block ${prefix}_net_[llength $clones]_[$net getName]]
        $clone_net setSigType [$net getSigType]
        [$clone findITerm X] connect $clone_net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $clone_net
        }
        puts [format "fanout: %s (%s) %d loads, %s drives %d of them" [$net getName] [$master getName] \
            $count $name [llength $group]]
        lappend clones $clone
        incr index
    }
    return $clones
}
