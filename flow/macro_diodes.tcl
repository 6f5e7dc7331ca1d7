# ============================================================================
#  macro_diodes.tcl    Antenna diodes at the SRAMs' pins
# ============================================================================
#
# The SRAMs' views do not show the router the metal and gates inside them,
# so a net across an SRAM's edge can break the antenna ratio in the GDS
# while check_antennas passes: the SRAM's own input wire takes up to 41%
# of the limit, and a gate that an SRAM output drives is joined to the
# output's driver only through the SRAM's upper metal. Each SRAM input
# therefore gets a diode of its own in front of the pin, outside the halo,
# and each cell input that an SRAM output drives gets one beside its cell.
# The diode joins the net by the short wire between them, below the long
# wire of the net.
#
# macro_diode_gaps lists the pins that lack their diode; insert_macro_diodes
# creates one for each at its place, for the caller to legalise and route.
# A pin's point is the centre of its cell, or for an SRAM input the point in
# front of the pin outside the halo. The reach from that point allows for
# the legalisation in the crowded rows in front of each SRAM, which hold
# about 140 input diodes and the cells that its outputs drive: on route-25's
# tree database it moved cells' diodes up to 22.3 um and input diodes up to
# 31.3 um from their points. The GDS check (scripts/antenna_gds.py) judges
# whether they protect.

array set macro_diode_reach {input 35.0 load 25.0}

# Point in front of an SRAM pin, just outside the halo, in microns
proc macro_pin_front {iterm} {
    global macro_halo
    set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
    set box  [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] found px py
    set gap  [expr {round(($macro_halo + 2.0) * $dbu)}]
    # The edge nearest to the pin faces the route
    set edges [list \
        [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]] \
        [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap}] $py] \
        [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Centre of an instance in microns
proc inst_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Pins that need a diode: {net kind pin x y}, kind "input" for an SRAM
# input and "load" for a cell input that an SRAM output drives
proc macro_diode_pins {} {
    global diode_cell
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            if {[$iterm isInputSignal]} {
                lassign [macro_pin_front $iterm] x y
                lappend pins [list $net input $name $x $y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set cell [$load getInst]
                    set master [$cell getMaster]
                    if {![$load isInputSignal] || [$master getType] ne "CORE"
                        || [$master getName] eq $diode_cell} {
                        continue
                    }
                    lassign [inst_centre $cell] x y
                    lappend pins [list $net load "[$cell getName]/[[$load getMTerm] getName]" $x $y]
                }
            }
        }
    }
    return $pins
}

# Pins without their diode: {net kind pin x y distance}, with the distance
# to the nearest diode of the net (-1 where it has none). A pin is served
# where a diode of its net lies within reach of its point and the net has
# a diode for each of its pins; where a net has too few, the pins farthest
# from a diode lack one. ::macro_diode_far holds the largest distance of a
# served pin of each kind.
proc macro_diode_gaps {} {
    global diode_cell macro_diode_reach
    set gaps {}
    set ::macro_diode_far [dict create input 0.0 load 0.0]
    set by_net [dict create]
    foreach pin [macro_diode_pins] {
        dict lappend by_net [[lindex $pin 0] getName] $pin
    }
    dict for {net_name pins} $by_net {
        set net [lindex $pins 0 0]
        set diodes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] eq $diode_cell} {
                lappend diodes [inst_centre $inst]
            }
        }
        set served {}
        set lacking {}
        foreach pin $pins {
            lassign $pin net kind name x y
            set nearest -1
            foreach diode $diodes {
                lassign $diode dx dy
                set distance [expr {hypot($dx - $x, $dy - $y)}]
                if {$nearest < 0 || $distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest >= 0 && $nearest <= $macro_diode_reach($kind)} {
                lappend served [list $nearest $pin]
            } else {
                lappend lacking [list {*}$pin $nearest]
            }
        }
        # Too few diodes on the net: the served pins farthest from one
        # lack theirs
        set short [expr {[llength $pins] - [llength $diodes] - [llength $lacking]}]
        set served [lsort -real -index 0 $served]
        if {$short > 0} {
            foreach entry [lrange $served end-[expr {$short - 1}] end] {
                lassign $entry nearest pin
                lappend lacking [list {*}$pin $nearest]
            }
            set served [lrange $served 0 end-$short]
        }
        foreach entry $served {
            lassign $entry nearest pin
            set kind [lindex $pin 1]
            if {$nearest > [dict get $::macro_diode_far $kind]} {
                dict set ::macro_diode_far $kind $nearest
            }
        }
        lappend gaps {*}$lacking
    }
    return $gaps
}

# One diode for each pin of the given kinds without one, placed at its
# point and connected; the caller legalises the new cells and routes their
# nets. Returns the new diodes.
proc insert_macro_diodes {prefix {kinds {input load}}} {
    global diode_cell
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $diode_cell]
    set index  0
    set made   {}
    set counts [dict create input 0 load 0]
    foreach gap [macro_diode_gaps] {
        lassign $gap net kind name x y
        if {$kind ni $kinds} {
            continue
        }
        while {[$block findInst ${prefix}_diode_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block $master ${prefix}_diode_$index]
        $inst setLocation [expr {round($x * $dbu - 0.72 * $dbu)}] [expr {round($y * $dbu - 1.89 * $dbu)}]
        $inst setPlacementStatus PLACED
        # The tree's nets are held from the repairs by dont_touch, which
        # also refuses a new connection
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        [$inst findITerm A] connect $net
        $net setDoNotTouch $held
        dict incr counts $kind
        lappend made $inst
    }
    puts [format "macro diodes: %s %d made, %d at SRAM inputs and %d at cells that SRAM outputs drive" \
        $prefix [llength $made] [dict get $counts input] [dict get $counts load]]
    return $made
}

# Legalises the given new cells alone: every other placed cell is locked
proc legalise_new_cells {cells} {
    set new [dict create]
    foreach inst $cells {
        dict set new [$inst getName] 1
    }
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Where a pin still lacks its diode after legalise_new_cells, because the
# rows around its point are full, the net's nearest diode is locked on a
# site at the point (beside the cell, for a cell's pin) and the cells within
# macro_diode_window um of the point, the pin's own cell aside, are
# legalised again around it. Every other cell stays locked. Returns the
# number of pins so treated.
set macro_diode_window 12.0

# Row, site x and orientation of the site nearest a point, in database units
proc row_site_at {x y} {
    set block [ord::get_db_block]
    set best ""
    set best_distance -1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} {
            continue
        }
        set d [expr {abs($y - [$box yMin])}]
        if {$best eq "" || $d < $best_distance} {
            set best $row
            set best_distance $d
        }
    }
    if {$best eq ""} {
        return {}
    }
    set box   [$best getBBox]
    set pitch [$best getSpacing]
    set sx    [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}]
    return [list $sx [$box yMin] [$best getOrient]]
}

proc pull_lacking_diodes {} {
    global diode_cell macro_diode_window
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set width [[[ord::get_db] findMaster $diode_cell] getWidth]
    set free  [dict create]
    set held  [dict create]
    set pulled {}
    set gaps  [macro_diode_gaps]
    # The cells of the pins stay where they are
    foreach gap $gaps {
        lassign $gap net kind name
        if {$kind eq "load"} {
            set cell [$block findInst [lindex [split $name /] 0]]
            dict set held [$cell getName] $cell
        }
    }
    foreach gap $gaps {
        lassign $gap net kind name x y distance
        set best ""
        set best_distance -1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne $diode_cell || [dict exists $held [$inst getName]]} {
                continue
            }
            lassign [inst_centre $inst] dx dy
            set d [expr {hypot($dx - $x, $dy - $y)}]
            if {$best eq "" || $d < $best_distance} {
                set best $inst
                set best_distance $d
            }
        }
        if {$best eq ""} {
            continue
        }
        # Sites in the rows at and next to the point, nearest first, that
        # overlap no cell that stays in place
        set px [expr {round($x * $dbu)}]
        set py [expr {round($y * $dbu)}]
        set reach [expr {round(20.0 * $dbu)}]
        set near {}
        foreach inst [$block getInsts] {
            set status [$inst getPlacementStatus]
            if {!([dict exists $held [$inst getName]] || $status in {FIRM LOCKED FIXED COVER})} {
                continue
            }
            set b [$inst getBBox]
            if {[$b xMax] > $px - $reach && [$b xMin] < $px + $reach && [$b yMax] > $py - $reach && [$b yMin] < $py + $reach} {
                lappend near [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            }
        }
        set candidates {}
        foreach dy {0.0 -3.78 3.78 -7.56 7.56} {
            for {set dx -8.16} {$dx <= 8.16} {set dx [expr {$dx + 0.48}]} {
                set candidate [row_site_at [expr {$px - $width / 2 + round($dx * $dbu)}] \
                    [expr {$py + round(($dy - 1.89) * $dbu)}]]
                if {$candidate eq ""} {
                    continue
                }
                lassign $candidate sx sy
                set cx [expr {$sx + $width / 2.0}]
                set cy [expr {$sy + 1.89 * $dbu}]
                lappend candidates [list [expr {hypot($cx - $px, $cy - $py)}] {*}$candidate]
            }
        }
        set site ""
        foreach candidate [lsort -real -index 0 $candidates] {
            lassign $candidate distance sx sy orient
            set clear 1
            foreach b $near {
                lassign $b bx0 by0 bx1 by1
                if {$bx0 < $sx + $width && $bx1 > $sx && $by0 < $sy + round(3.78 * $dbu) && $by1 > $sy} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set site [list $sx $sy $orient]
                # Held from the next pins' sites
                lappend near [list $sx $sy [expr {$sx + $width}] [expr {$sy + round(3.78 * $dbu)}]]
                break
            }
        }
        if {$site eq ""} {
            continue
        }
        lassign $site sx sy orient
        $best setOrient $orient
        $best setLocation $sx $sy
        $best setPlacementStatus LOCKED
        dict set held [$best getName] $best
        lappend pulled $best
        set x0 [expr {$sx - round($macro_diode_window * $dbu)}]
        set y0 [expr {$sy - round($macro_diode_window * $dbu)}]
        set x1 [expr {$sx + $width + round($macro_diode_window * $dbu)}]
        set y1 [expr {$sy + round($macro_diode_window * $dbu)}]
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set box [$inst getBBox]
            if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                dict set free [$inst getName] $inst
            }
        }
    }
    # The pins' own cells stay where they are
    foreach name [dict keys $held] {
        dict unset free $name
    }
    set locked {}
    foreach inst [dict values $held] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[llength $pulled] > 0} {
        legalise_new_cells [dict values $free]
    }
    foreach inst [concat $pulled $locked] {
        $inst setPlacementStatus PLACED
    }
    puts [format "macro diodes: %d diodes locked beside their pins, %d cells legalised around them" \
        [llength $pulled] [dict size $free]]
    return [llength $pulled]
}

# Fails with a listing where a pin lacks its diode
proc check_macro_diodes {report} {
    set pins [llength [macro_diode_pins]]
    set gaps [macro_diode_gaps]
    set handle [open $report w]
    set far [format "farthest diode %.1f um from an SRAM input's point, %.1f um from a cell" \
        [dict get $::macro_diode_far input] [dict get $::macro_diode_far load]]
    puts $handle [format "%d pins need a diode, %d lack one (reach %.1f um at SRAM inputs, %.1f um at cells); %s" \
        $pins [llength $gaps] $::macro_diode_reach(input) $::macro_diode_reach(load) $far]
    foreach gap $gaps {
        lassign $gap net kind name x y distance
        puts $handle [format "%-6s %-50s net %-30s at (%.2f, %.2f) nearest free diode %.2f um" \
            $kind $name [$net getName] $x $y $distance]
    }
    close $handle
    puts [format "macro diodes: %d pins need a diode, %d lack one; %s" $pins [llength $gaps] $far]
    if {[llength $gaps] > 0} {
        error "macro diodes: [llength $gaps] pins without their diode ($report)"
    }
}
