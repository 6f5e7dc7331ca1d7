# ============================================================================
#  constant_repair.tcl    Slew repair of the nets that every mode holds constant
# ============================================================================

# test_mode and scan_en are held by case analysis in every mode, so the
# ECO's repair_design, which leaves constant nets alone, never sees their
# buffer trees, while sign-off judges their slew all the same. The trees
# are built at placement, where the case analysis is lifted, but on
# route-16's routed layout one buffer of the test_mode tree drove six clock
# mux select pins over 2 mm of wire at 2.58 ns of slew, over the cells'
# 2.51 ns. This stage lifts the case analysis on the ECO's routed database
# and repairs those trees alone, with every other net held; no path that
# any mode times runs through them, so no slack changes.

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
set_thread_count $threads

read_corner_views {slow}
read_db $build_dir/eco/brecon.odb
read_mode_sdc func
set_wire_model
set_dont_use $dont_use_cells
read_scaled_spefs $build_dir/eco/brecon.spef {slow}

set block [ord::get_db_block]
set constant_ports {test_mode scan_en}

# Nets from a port through its pad and the buffers and inverters after it
proc constant_tree {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "constants: no port $port"
    }
    set pending [list [$bterm getNet]]
    set seen [dict create]
    set nets {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pad    [string match sg13g2_IOPad* $master]
            if {!$pad && (![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master])} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $nets
}

set tree_nets [dict create]
foreach port $constant_ports {
    foreach net [constant_tree $block $port] {
        dict set tree_nets [$net getName] $net
    }
}

# Place, master and pin nets of every cell, to find what the repair changed
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $nets]
    }
    return $states
}

# Every other net is held, and no register or clock gate changes master
set held {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $tree_nets [$net getName]]} {
        continue
    }
    if {![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
set sequential [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE"} {
        dict set sequential [$master getName] 1
    }
}
set_dont_use [dict keys $sequential]
set_dont_use $repair_dont_use

# Worst slew in the trees before the repair
proc tree_slew {tree_nets} {
    set worst 0.0
    set pin_name ""
    dict for {name net} $tree_nets {
        foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
            set slew [get_property $pin slew_max_rise]
            if {$slew eq ""} {
                continue
            }
            set slew [expr {max($slew, [get_property $pin slew_max_fall])}]
            if {$slew > $worst} {
                set worst $slew
                set pin_name [get_full_name $pin]
            }
        }
    }
    return [list $worst $pin_name]
}

unset_case_analysis [get_ports $constant_ports]
lassign [tree_slew $tree_nets] worst pin
puts [format "constants: %d nets in the trees of %s, worst slew %.3f ns at %s" \
    [dict size $tree_nets] [join $constant_ports {, }] $worst $pin]

remove_fillers
set before [cell_states $block]
global_route -start_incremental
set_max_transition $repair_max_slew [current_design]
repair_design

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets of new, moved or resized cells and nets that a pin joined or left
set after [cell_states $block]
set changed [dict create]
set added 0
dict for {name state} $after {
    set inst  [$block findInst $name]
    set pins  [$inst getITerms]
    set known [dict exists $before $name]
    if {!$known} {
        incr added
    }
    set moved [expr {!$known || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]}]
    set old_nets [expr {$known ? [lindex [dict get $before $name] 2] : [lrepeat [llength $pins] ""]}]
    foreach old_net $old_nets new_net [lindex $state 2] {
        if {!$moved && $old_net eq $new_net} {
            continue
        }
        foreach net_name [list $old_net $new_net] {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed $net_name $net
            }
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
foreach net $held {
    $net setDoNotTouch 0
}

# The new buffers' nets are timed without wires until they are routed
set tree_nets [dict create]
foreach port $constant_ports {
    foreach net [constant_tree $block $port] {
        dict set tree_nets [$net getName] $net
    }
}
lassign [tree_slew $tree_nets] worst pin
puts [format "constants: %d cells added, %d nets to reroute, worst slew %.3f ns before routing at %s" \
    $added [dict size $changed] $worst $pin]

set listing [open $build_dir/constants/changed.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing
write_db $build_dir/constants/edit.odb
