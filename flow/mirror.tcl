# ============================================================================
#  mirror.tcl    Cell mirroring for wirelength, in an order of the database's own
# ============================================================================

# The placer's own optimize_mirroring builds its list of nets from a hash
# table keyed by the nets' memory addresses, and sorts it by half-perimeter
# wirelength with an unstable sort. Nets of equal wirelength therefore come
# in an order that the session's memory layout sets, and since each flip
# changes the boxes that later candidates are judged on, the set of flipped
# cells changed from one OpenROAD session to the next on the same database
# (24,885 or 24,886 cells, one link FIFO word flop apart).
#
# This procedure makes the same greedy pass in an order that only the
# database gives: nets by half-perimeter wirelength, longest first, ties by
# name. Candidates are the core cells with a pin on the edge of a net's box,
# in the order of their first such net, and each is mirrored about its
# vertical axis where the wirelength of its nets does not grow. Supply,
# special and nets of over 100 pins (clocks, resets) are left out, as the
# placer does.

proc mirror_orient {orient} {
    return [dict get {
        R0 MY MY R0 MX R180 R180 MX
        R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270
    } $orient]
}

# Half-perimeter wirelength of a net's pins in database units
proc mirror_net_hpwl {net} {
    set box [$net getTermBBox]
    return [expr {[$box dx] + [$box dy]}]
}

# Sum over the instance's pins of their nets' wirelength, as the placer
# counts it (a net joined by two pins counts twice)
proc mirror_inst_hpwl {inst} {
    upvar #0 mirror_hpwl hpwl
    set sum 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [info exists hpwl([$net getName])]} {
            incr sum $hpwl([$net getName])
        }
    }
    return $sum
}

proc mirror_cells {block} {
    global mirror_hpwl
    array unset mirror_hpwl
    set max_pins 100

    # Nets that count, with their wirelength
    set entries {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        if {[llength [$net getITerms]] > $max_pins} {
            continue
        }
        set name [$net getName]
        set mirror_hpwl($name) [mirror_net_hpwl $net]
        lappend entries [list $name $mirror_hpwl($name) $net]
    }
    # Tcl's lsort is a merge sort, so the second sort keeps the names' order
    # among nets of equal wirelength
    set entries [lsort -integer -decreasing -index 1 [lsort -index 0 $entries]]

    set total_before 0
    foreach entry $entries {
        incr total_before [lindex $entry 1]
    }

    # Candidates: core cells with a pin on the edge of a net's box
    set candidates {}
    array set seen {}
    foreach entry $entries {
        set net [lindex $entry 2]
        set box [$net getTermBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[info exists seen($name)] || ![$inst isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
                set seen($name) 1
                lappend candidates $inst
            }
        }
    }

    # Greedy pass: keep a flip that does not lengthen the cell's nets
    set mirrored 0
    foreach inst $candidates {
        set before [mirror_inst_hpwl $inst]
        set saved {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [info exists mirror_hpwl([$net getName])]} {
                lappend saved [$net getName] $mirror_hpwl([$net getName])
            }
        }
        set orient [$inst getOrient]
        $inst setLocationOrient [mirror_orient $orient]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [info exists mirror_hpwl([$net getName])]} {
                set mirror_hpwl([$net getName]) [mirror_net_hpwl $net]
            }
        }
        if {[mirror_inst_hpwl $inst] > $before} {
            $inst setLocationOrient $orient
            foreach {name value} $saved {
                set mirror_hpwl($name) $value
            }
        } else {
            incr mirrored
        }
    }

    set total_after 0
    foreach entry $entries {
        incr total_after $mirror_hpwl([lindex $entry 0])
    }
    set dbu [$block getDbUnitsPerMicron]
    puts [format "mirror: %d candidates, %d mirrored, wirelength %.1f um before, %.1f um after (%+.2f%%)" \
        [llength $candidates] $mirrored [expr {$total_before / double($dbu)}] \
        [expr {$total_after / double($dbu)}] \
        [expr {100.0 * ($total_after - $total_before) / $total_before}]]
    return $mirrored
}
