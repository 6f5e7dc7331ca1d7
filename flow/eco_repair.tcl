# ============================================================================
#  eco_repair.tcl    Repair on the routed database, one mode and corner
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
source flow/scan_hold.tcl
set_thread_count $threads

# One corner a session, because with two loaded the divided shift clocks and
# the forwarded output clock take the slow latency up to their dividers at
# the fast corner too.
set mode   $::env(MODE)
set corner $::env(CORNER)
set round  $::env(ECO_ROUND)
# The ECO's last round repairs hold alone (ECO_HOLD_ONLY=1)
set hold_only [expr {[info exists ::env(ECO_HOLD_ONLY)] && $::env(ECO_HOLD_ONLY)}]

read_corner_views [list $corner]
read_db $build_dir/$::env(ECO_INPUT)
read_mode_sdc $mode
set_wire_model
set_dont_use $dont_use_cells

# Both rounds time on the extraction alone. Estimates under it stopped
# repair_design with EST-0104, on round 1's database in route-05 and on the
# routed database in route-06. A net that a round changes has no wire in the
# timer until the next extraction, which the second round repairs against.
read_scaled_spefs $build_dir/$::env(ECO_SPEF) [list $corner]
report_slack "$mode $corner routed"

set block [ord::get_db_block]

# ============================================================================
#  Repair
# ============================================================================

# Place, master and pin nets of every cell before repair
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

# Registers and clock gates keep their masters, so that no clock net is
# rerouted and the trees keep the skew they were routed with.
set clocked_masters [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && [$master getType] eq "CORE"} {
        dict set clocked_masters [$master getName] 1
    }
}
set_dont_use [dict keys $clocked_masters]

# Clock nets are never buffered either. In func the shift clocks are held
# by case analysis and look like data, and a trial put wire buffers on them.
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        lappend clock_nets $net
    }
}

remove_fillers
set before [cell_states $block]
global_route -start_incremental

set_max_transition $repair_max_slew [current_design]
if {$mode eq "func" && !$hold_only} {
    set_dont_use $repair_dont_use
    # Antenna diodes count as loads in repair_design, though not in sign-off's
    # fanout check. It put unrouted trees of small buffers on 23 nets that
    # were over the cells' fanout limit of 8 only through their diodes
    # (route-06, -0.679 ns after the first round), so those nets are kept.
    set diode_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set loads 0
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
                if {[[[$iterm getInst] getMaster] getName] eq $diode_cell} {
                    incr diodes
                }
            }
        }
        if {$loads > 8 && $loads - $diodes <= 8} {
            $net setDoNotTouch 1
            lappend diode_nets $net
        }
    }

    # Two SRAM outputs ended 5% over their 64 fF after routing, so loads are
    # repaired with 10% to spare
    repair_design -cap_margin 10
    unset_dont_use $repair_dont_use
    foreach net $diode_nets {
        $net setDoNotTouch 0
    }
    puts "eco: $mode $corner [llength $diode_nets] nets over the fanout limit only through diodes kept from repair_design"

    # The SRAM inputs allow 0.6 ns of slew, which repair judges at the
    # driver alone on the extraction. The wire added 0.15 ns on A_MEN of
    # bank 0 in route-05, so each SRAM input's driver is sized up until the
    # pin itself is within 0.54 ns.
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_property $pin slew_max_rise] eq ""} {
            continue
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} $master -> family size]} {
            continue
        }
        if {[dict exists $clocked_masters $master]} {
            continue
        }
        foreach next {2 4 8 16} {
            set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            if {$slew <= 0.54} {
                break
            }
            if {$next <= $size || [get_lib_cells -quiet */${family}_$next] eq ""} {
                continue
            }
            replace_cell $cell ${family}_$next
            puts [format "eco: %s %s -> %s_%d for %.3f ns at %s" [get_full_name $cell] $master $family $next \
                $slew [get_full_name $pin]]
        }
    }

    # A bank pin still over then gets a buffer at the pin. An input's driver
    # may already be at its largest size with its register far from the bank
    # (A_DIN[8] of bank 3, 0.612 ns in route-06), and repair leaves a bank
    # output's wire alone (A_DOUT[22] of bank 5, 72.6 fF against 64 fF).
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            if {[get_property $pin slew_max_rise] eq ""} {
                continue
            }
            set figure [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
            set over [expr {$figure > 0.54}]
            set options [list -load_pins $pin -buffer_cell sg13g2_buf_8]
        } else {
            set figure [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
            set over [expr {$figure > 0.9 * 64}]
            set options [list -net $net -buffer_cell sg13g2_buf_4]
        }
        if {!$over} {
            continue
        }
        set box [[$block findITerm [get_full_name $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer {*}$options -location [list $x $y] \
            -buffer_name eco_${round}_bank_buffer_$index -net_name eco_${round}_bank_net_$index
        puts [format "eco: buffer at %s (%.3f)" [get_full_name $pin] $figure]
        incr index
    }
    report_slack "$mode $corner after electrical repair"
}

# Single-drive gates that drive a long wire on a path within the setup
# margin get a buffer at their output, as in the global-route stage: after
# route-23's second ECO the one failing path (-0.071 ns, into lane 5's
# lookup) ran through a sg13g2_nand4_1 at 63 fF (1.05 ns) that the setup
# repair had left. The new nets are timed without wires until the round's
# extraction, which the next round repairs against.
if {$corner eq "slow" && $mode eq "func" && !$hold_only} {
    source flow/weak_drivers.tcl
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    dict for {name info} [weak_stages $eco_setup_margin $weak_stage_delay] {
        lassign $info master delay
        set iterm [$block findITerm $name]
        lassign [$iterm getAvgXY] found x y
        insert_buffer -buffer_cell $weak_buffer_cell -net [get_nets [[$iterm getNet] getName]] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name eco_${round}_weak_buffer_$index -net_name eco_${round}_weak_net_$index
        puts [format "eco: weak driver %s (%s) %.3f ns" $name $master $delay]
        incr index
    }
    report_slack "$mode $corner after weak drivers"
}

if {$corner eq "slow" && $mode ne "shift" && !$hold_only} {
    repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -skip_last_gasp
    report_slack "$mode $corner after setup"
}

set before_hold [inst_names $block]
repair_timing -hold -hold_margin $hold_margin
report_slack "$mode $corner after hold"

# As in the tree stage, a shift-mode hold buffer that delays a scan input
# and functional loads together is replaced by the same delay in front of
# the scan inputs alone. On route-23's second round a 0.72 ns delay cell
# from the shift step at fast sat on a lane's word register ahead of its
# functional loads, and func setup at slow after the ECO read -0.789 ns
# where the first round had left -0.012 ns.
if {$mode eq "shift"} {
    relocate_scan_hold $before_hold "eco $round $mode $corner" eco_${round}_${mode}_$corner
    report_slack "$mode $corner after relocation"
    repair_timing -hold -hold_margin $hold_margin
    report_slack "$mode $corner after second hold"
}

# ============================================================================
#  Legalization of new and resized cells
# ============================================================================

# A repair that buffers an SRAM net leaves a pin without its diode
# (macro_diodes.tcl): the new diodes are legalised and routed with the
# repair's cells
source flow/macro_diodes.tcl
insert_macro_diodes eco_${round}_${mode}_$corner

# Untouched cells are locked, so that only new and resized cells move and no
# routed pin loses its access.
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
pull_lacking_diodes
check_placement

# ============================================================================
#  Nets to reroute
# ============================================================================

# Every net of a new, moved or resized cell, and every net that a cell pin
# joined or left, loses its wires and gets a new guide.
set after [cell_states $block]
set changed [dict create]
dict for {name state} $after {
    set inst  [$block findInst $name]
    set pins  [$inst getITerms]
    set known [dict exists $before $name]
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
set changed_clocks 0
foreach net [dict values $changed] {
    if {[$net getSigType] eq "CLOCK"} {
        incr changed_clocks
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
puts [format "eco: %s %s %d nets to reroute, %d of them clock nets" \
    $mode $corner [dict size $changed] $changed_clocks]

set listing [open $build_dir/eco/changed_${round}_${mode}_$corner.txt w]
puts $listing [join [lsort [dict keys $changed]] \n]
close $listing

foreach net $clock_nets {
    $net setDoNotTouch 0
}
write_db $build_dir/eco/${round}_${mode}_$corner.odb
