# ============================================================================
#  skew_trim.tcl    Leaf buffer sizes against routed clock skew
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
set_thread_count $threads

# The tree is balanced on estimated wires, and the routed clock nets are
# about 0.44 ns faster with a spread of 0.06 to 0.1 ns by branch (route-04),
# which widened the core domain's skew from 0.50 ns to 0.70 ns. Leaf buffers
# at either end of the routed spread are resized here, at the slow corner on
# the routed extraction, before the ECO's repair sessions: the core domain
# in func, then each shift group in shift, whose registers share the same
# leaves below the clock muxes.
set mode   [expr {[info exists ::env(TRIM_MODE)] ? $::env(TRIM_MODE) : "func"}]
set input  [expr {[info exists ::env(TRIM_INPUT)] ? $::env(TRIM_INPUT) : "route/brecon.odb"}]
set spef   [expr {[info exists ::env(TRIM_SPEF)] ? $::env(TRIM_SPEF) : "route/brecon.spef"}]
set output [expr {[info exists ::env(TRIM_OUTPUT)] ? $::env(TRIM_OUTPUT) : "eco/trim.odb"}]

# Cells and nets take the output's name, so that each round's are new
set tag [file rootname [file tail $output]]

read_corner_views {slow}
read_db $build_dir/$input
read_mode_sdc $mode
set_wire_model
read_scaled_spefs $build_dir/$spef {slow}

set block [ord::get_db_block]

# Window of 0.52 ns against the 0.6 ns limit, and a register clock slew at
# the slow corner that keeps typical well under sign-off's 150 ps
set trim_window    0.52
set trim_max_slew  0.18
set trim_sizes     {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# ============================================================================
#  Register clock arrivals by leaf driver
# ============================================================================

proc leaf_sinks {clocks} {
    set leaves [dict create]
    foreach clock $clocks {
        foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
            set cell [get_cells -of_objects $pin]
            if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
                continue
            }
            set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
            if {[llength $driver] != 1} {
                continue
            }
            set leaf [get_cells -of_objects $driver]
            dict set ::leaf_cells [get_full_name $leaf] $leaf
            dict set ::leaf_clock [get_full_name $leaf] $clock
            dict lappend leaves [get_full_name $leaf] $pin
        }
    }
    return $leaves
}

proc sink_range {pins} {
    set early 1e9
    set late -1e9
    set slew 0.0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set early [expr {min($early, $arrival)}]
        set late [expr {max($late, $arrival)}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    return [list $early $late $slew]
}

# Late registers sit behind the slowest branches, which no leaf change
# speeds up, so each clock's window ends near its latest arrival and early
# leaves are delayed into it. The window ends at the arrival that all but
# the latest 0.5% of the registers meet: a thin late tail comes from single
# leaf nets (route-11's first round routed 12 registers of one lane 0.2 ns
# later than the rest of it), and their leaves are enlarged into the
# window instead of the whole domain being delayed to them.
set trim_late_share 0.005

proc robust_late {sorted} {
    return [lindex $sorted [expr {int(floor((1.0 - $::trim_late_share) * ([llength $sorted] - 1)))}]]
}

proc clock_arrivals {leaves clock} {
    set arrivals {}
    dict for {leaf pins} $leaves {
        if {[dict get $::leaf_clock $leaf] eq $clock} {
            foreach pin $pins {
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    return [lsort -real $arrivals]
}

set clocks [expr {$mode eq "func" ? {clk_core} : {shift_clk0 shift_clk1 shift_clk2 shift_clk3}}]
set leaf_cells [dict create]
set leaf_clock [dict create]
set leaves [leaf_sinks $clocks]
set skew_before [dict create]
foreach clock $clocks {
    set arrivals [clock_arrivals $leaves $clock]
    dict set skew_before $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set high [robust_late $arrivals]
    set low [expr {$high - $trim_window}]
    dict set window_low $clock $low
    dict set window_high $clock $high
    set outside 0
    foreach arrival $arrivals {
        if {$arrival < $low || $arrival > $high} {
            incr outside
        }
    }
    puts [format "trim: %s %s %d register clock pins, skew %.3f ns, window %.3f to %.3f ns, %d outside" \
        $mode $clock [llength $arrivals] [dict get $skew_before $clock] $low $high $outside]
}

set global_route_open 0

# ============================================================================
#  Branch alignment at the clock muxes
# ============================================================================

# Each clock mux of the clock control starts a branch: the four core muxes
# a lane's part of the core domain, and in shift mode the core, link FIFO
# and register-file muxes of one shift group. The tree builder balances the
# branches on estimated wires, but the routed nets below the muxes differ:
# on route-10 the lane 3 mux drove a core clock net routed at 1,702 um for
# 827 um of bounding box, and the four lanes' register arrivals had means of
# 4.54, 4.77, 4.65 and 5.07 ns, each lane 0.35 to 0.53 ns wide, so that the
# domain spread over 1.09 ns and no leaf change could close it. A branch
# whose latest register ends early is delayed here as a whole, in front of
# the mux input that the mode selects (A0 carries the functional clock, A1
# the shift clock), until its latest register ends within the tolerance of
# the group's latest. The other input, and so the other mode, keeps its
# timing. The leaves are trimmed after this, against the aligned spread.
set branch_tolerance 0.04
set branch_max_cells 10
set branch_delays    {sg13g2_dlygate4sd1_1 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}

proc branch_sinks {mux clock_pins} {
    set sinks {}
    set seen [dict create]
    set frontier [get_pins -of_objects [get_cells $mux] -filter "direction == output"]
    while {[llength $frontier] > 0} {
        set next {}
        foreach out $frontier {
            foreach load [get_pins -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} {
                    continue
                }
                dict set seen $name 1
                if {[dict exists $clock_pins $name]} {
                    lappend sinks $load
                    continue
                }
                set cell [get_cells -of_objects $load]
                if {[regexp {^sg13g2_(buf|dlygate|inv|slgcp|lgcp|mux2)} [get_property $cell ref_name]]} {
                    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
                        lappend next $pin
                    }
                }
            }
        }
        set frontier $next
    }
    return $sinks
}

# Net delay from the driver to the first branch delay cell's input, which
# the routed net's extraction has no node for
proc credit_wire {driver input delay} {
    if {$input ne "" && $delay > 0.0} {
        sta::set_assigned_delay -net -from $driver -to $input $delay
    }
}

proc branch_late {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    return [robust_late [lsort -real $arrivals]]
}

if {$mode eq "func"} {
    set branch_pin A0
    set branch_groups {clk_core {core_0 core_1 core_2 core_3}}
} else {
    set branch_pin A1
    set branch_groups {
        shift_clk0 {core_0 bx_0}
        shift_clk1 {core_1 bx_1}
        shift_clk2 {core_2 bx_2}
        shift_clk3 {core_3 bx_3 spi}
    }
}

set branch_inserted 0
set branch_changed {}
foreach {clock muxes} $branch_groups {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            dict set clock_pins [get_full_name $pin] 1
        }
    }
    set branch_regs [dict create]
    set group_late -1e9
    foreach mux $muxes {
        set cell u_core.u_clkctl.u_mux_${mux}.u_mux
        if {[llength [get_cells -quiet $cell]] != 1} {
            error "trim: clock mux $cell not found"
        }
        set sinks [branch_sinks $cell $clock_pins]
        if {[llength $sinks] == 0} {
            error "trim: clock mux $cell reaches no $clock register"
        }
        dict set branch_regs $mux $sinks
        set group_late [expr {max($group_late, [branch_late $sinks])}]
    }
    set group_early 1e9
    dict for {mux sinks} $branch_regs {
        set group_early [expr {min($group_early, [lindex [sink_range $sinks] 0])}]
    }
    # A group that already fits the leaves' window keeps its branches
    if {$group_late - $group_early <= $trim_window} {
        puts [format "trim branch: %s %s spread %.3f ns fits the window, branches kept" \
            $mode $clock [expr {$group_late - $group_early}]]
        continue
    }
    foreach mux $muxes {
        set cell u_core.u_clkctl.u_mux_${mux}.u_mux
        set sinks [dict get $branch_regs $mux]
        lassign [sink_range $sinks] early late slew
        puts [format "trim branch: %s %s %s %d registers, %.3f to %.3f ns, group latest %.3f ns" \
            $mode $clock $mux [llength $sinks] $early $late $group_late]
        # The delay cell takes the mux pin's place on the routed net, where
        # the extraction has no node for it, so it would see the driver's
        # arrival and slew. The first cell's input is therefore given the
        # wire's delay to the mux pin as an annotated net delay, for this
        # session only; the later rounds time it on their own extraction.
        # In route-16 the shift clock buffer of group 1 stood 1.5 mm from
        # the bx_1 mux, 0.228 ns of wire at slow.
        set mux_pin [get_pins $cell/$branch_pin]
        set driver [get_pins -of_objects [get_nets -of_objects $mux_pin] -filter "direction == output"]
        set wire_delay [expr {[get_property $mux_pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
        set wire_credit [expr {$wire_delay > 0.02 ? $wire_delay : 0.0}]
        set first_input ""
        set count 0
        while {$group_late - $late > $branch_tolerance && $count < $branch_max_cells} {
            if {!$global_route_open} {
                global_route -start_incremental
                set global_route_open 1
            }
            set inst [sta::sta_to_db_inst [get_cells $cell]]
            lassign [$inst getLocation] x y
            set name clock_branch_${tag}_${mux}_${count}_
            insert_buffer -buffer_cell [lindex $branch_delays 0] \
                -load_pins [get_pins $cell/$branch_pin] \
                -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
                -buffer_name $name -net_name clock_branch_net_${tag}_${mux}_${count}_
            set delay_cell [get_cells ${name}*]
            if {[llength $delay_cell] != 1} {
                error "trim: no single branch delay cell named ${name}*"
            }
            if {$count == 0 && $wire_credit > 0.0} {
                set first_input [get_pins -of_objects $delay_cell -filter "direction == input"]
                puts [format "trim branch: %s %s/%s is %.3f ns of wire from %s, annotated at %s" \
                    $mode $cell $branch_pin $wire_delay [get_full_name $driver] [get_full_name $first_input]]
            }
            # The cell whose latest register comes nearest the group's
            # latest, from either side, is kept
            set best_master ""
            set best_error 1e9
            foreach candidate $branch_delays {
                replace_cell $delay_cell $candidate
                credit_wire $driver $first_input $wire_credit
                set error [expr {abs($group_late - [branch_late $sinks])}]
                if {$error < $best_error} {
                    set best_master $candidate
                    set best_error $error
                }
            }
            replace_cell $delay_cell $best_master
            credit_wire $driver $first_input $wire_credit
            lappend branch_changed [sta::sta_to_db_inst $delay_cell]
            incr branch_inserted
            incr count
            set previous $late
            set late [branch_late $sinks]
            puts [format "trim branch: %s %s %-14s in front of %s, latest %.3f -> %.3f ns" \
                $mode $mux $best_master $branch_pin $previous $late]
            if {$late <= $previous} {
                error "trim: branch delay on $cell did not delay its registers"
            }
        }
        if {$group_late - $late > $branch_tolerance} {
            error "trim: branch $cell ends [format %.3f [expr {$group_late - $late}]] ns early after $branch_max_cells cells"
        }
    }
}
puts [format "trim branch: %s %d delay cells at the clock muxes" $mode $branch_inserted]

# The leaves' windows follow the aligned arrivals
foreach clock $clocks {
    set arrivals [clock_arrivals $leaves $clock]
    set high [robust_late $arrivals]
    set low [expr {$high - $trim_window}]
    dict set window_low $clock $low
    dict set window_high $clock $high
    set outside 0
    foreach arrival $arrivals {
        if {$arrival < $low || $arrival > $high} {
            incr outside
        }
    }
    puts [format "trim: %s %s after branch alignment, skew %.3f ns, window %.3f to %.3f ns, %d outside" \
        $mode $clock [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $low $high $outside]
}

# ============================================================================
#  Resizing and delay buffers
# ============================================================================

# A leaf whose registers arrive early first takes a smaller buffer and a
# late one a larger. A smaller leaf also unloads the clock gate above it,
# which often cancels its own delay, so an early leaf that stays early gets
# a buffer or delay cell in front of it, as does a balance delay cell that
# drives registers. Each size is kept only if the leaf ends inside the
# window or nearer to it without breaking the slew limit.
proc window_error {clock early late} {
    set low [dict get $::window_low $clock]
    set high [dict get $::window_high $clock]
    return [expr {max(0.0, $low - $early) + max(0.0, $late - $high)}]
}

proc try_masters {clock cell pins masters current} {
    lassign [sink_range $pins] early late slew
    set best_master $current
    set best_error [window_error $clock $early $late]
    foreach candidate $masters {
        replace_cell $cell $candidate
        lassign [sink_range $pins] early late slew
        set error [window_error $clock $early $late]
        if {[info exists ::env(TRIM_VERBOSE)]} {
            puts [format "trim try: %s %s early %.3f late %.3f slew %.3f outside %.3f" \
                [get_full_name $cell] $candidate $early $late $slew $error]
        }
        if {$slew <= $::trim_max_slew && $error < $best_error - 0.005} {
            set best_master $candidate
            set best_error $error
        }
        if {$error == 0.0} {
            break
        }
    }
    replace_cell $cell $best_master
    return [list $best_master $best_error]
}

set delay_masters {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_dlygate4sd1_1}

# A late leaf that no size pulls in may sit below one of the tree's delay
# cells that serves only a few registers: on route-12's first round two
# registers of the slot array ended 0.2 ns after the rest of the domain
# behind a delay cell in front of their clock gate. Such a cell, found by
# walking up through buffers and clock gates, may take a buffer instead.
set fast_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set late_cone_limit 64
set all_clock_pins [dict create]
foreach clock $clocks {
    foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
        dict set all_clock_pins [get_full_name $pin] 1
    }
}

# The delay cell may also go altogether: its loads move to its input net,
# and it is removed if that serves the cone better than its best buffer.
proc try_bypass {clock cell pins best_error} {
    set inst [sta::sta_to_db_inst $cell]
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    lassign [sink_range $pins] early late slew
    set error [window_error $clock $early $late]
    if {[info exists ::env(TRIM_VERBOSE)]} {
        puts [format "trim try: %s bypassed early %.3f late %.3f slew %.3f outside %.3f" \
            [get_full_name $cell] $early $late $slew $error]
    }
    if {$slew <= $::trim_max_slew && $error < $best_error - 0.005} {
        set load_insts {}
        foreach iterm $loads {
            lappend load_insts [$iterm getInst]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out_net
        return [list 1 $error $load_insts]
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out_net
    }
    return [list 0 $best_error {}]
}

proc late_delay_cell {leaf} {
    set cell $leaf
    for {set hop 0} {$hop < 4} {incr hop} {
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        set clock_input ""
        foreach pin $inputs {
            if {[get_property $pin lib_pin_name] in {A CLK}} {
                set clock_input $pin
            }
        }
        if {$clock_input eq ""} {
            return ""
        }
        set driver [get_pins -of_objects [get_nets -of_objects $clock_input] -filter "direction == output"]
        if {[llength $driver] != 1} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_dlygate* $master]} {
            if {[llength [branch_sinks [get_full_name $cell] $::all_clock_pins]] <= $::late_cone_limit} {
                return $cell
            }
            return ""
        }
        if {![regexp {^sg13g2_(buf|slgcp|lgcp)} $master]} {
            return ""
        }
    }
    return ""
}
set changed_insts $branch_changed
set resized 0
set inserted 0
set trim_index 0
dict for {leaf pins} $leaves {
    set cell [dict get $leaf_cells $leaf]
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    set position [lsearch -exact $trim_sizes $master]
    if {$position < 0 && ![string match sg13g2_dlygate* $master]} {
        continue
    }
    set clock [dict get $leaf_clock $leaf]
    set low [dict get $window_low $clock]
    lassign [sink_range $pins] early late slew
    set error [window_error $clock $early $late]
    if {$error == 0.0} {
        continue
    }
    if {!$global_route_open} {
        global_route -start_incremental
        set global_route_open 1
    }
    if {$position < 0} {
        set masters {}
    } elseif {$early < $low} {
        set masters [lreverse [lrange $trim_sizes 0 [expr {$position - 1}]]]
    } else {
        set masters [lrange $trim_sizes [expr {$position + 1}] end]
    }
    lassign [try_masters $clock $cell $pins $masters $master] best_master best_error
    if {$best_master ne $master} {
        lappend changed_insts $inst
        incr resized
        puts [format "trim: %-48s %-14s -> %-14s outside %.3f -> %.3f ns" $leaf $master $best_master $error $best_error]
    }
    if {$best_error >= 0.01 && $early >= $low} {
        set up_cell [late_delay_cell $cell]
        if {$up_cell ne ""} {
            set up_master [get_property $up_cell ref_name]
            set up_name [get_full_name $up_cell]
            set cone [branch_sinks [get_full_name $up_cell] $all_clock_pins]
            lassign [try_masters $clock $up_cell $cone $fast_masters $up_master] fast_master fast_error
            lassign [try_bypass $clock $up_cell $cone $fast_error] bypassed bypass_error loads
            if {$bypassed} {
                foreach load $loads {
                    lappend changed_insts $load
                }
                incr resized
                puts [format "trim: %-48s late, delay cell %s %s bypassed, %d registers, outside %.3f -> %.3f ns" \
                    $leaf $up_name $up_master [llength $cone] $best_error $bypass_error]
            } elseif {$fast_master ne $up_master} {
                lappend changed_insts [sta::sta_to_db_inst $up_cell]
                incr resized
                puts [format "trim: %-48s late, delay cell %s %s -> %s, %d registers, outside %.3f -> %.3f ns" \
                    $leaf $up_name $up_master $fast_master [llength $cone] $best_error $fast_error]
            }
        }
    }
    if {$early >= $low || $best_error < 0.01} {
        continue
    }

    # Delay cell in front of the leaf buffer
    set input [get_pins -of_objects $cell -filter "direction == input"]
    lassign [$inst getLocation] x y
    set name clock_${tag}_${trim_index}_
    incr trim_index
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $input \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name clock_${tag}_net_${trim_index}_
    set delay_cell [get_cells ${name}*]
    if {[llength $delay_cell] != 1} {
        error "trim: no single delay cell named ${name}*"
    }
    lassign [try_masters $clock $delay_cell $pins $delay_masters sg13g2_buf_16] delay_master delay_error
    lappend changed_insts [sta::sta_to_db_inst $delay_cell]
    incr inserted
    puts [format "trim: %-48s %-14s in front, outside %.3f -> %.3f ns" $leaf $delay_master $best_error $delay_error]
}

# ============================================================================
#  Legalization and nets to reroute
# ============================================================================

if {$global_route_open} {
    remove_fillers
    set moved [dict create]
    foreach inst $changed_insts {
        dict set moved [$inst getName] 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moved [$inst getName]]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    foreach inst $changed_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
}

set outside {}
set late_outside {}
dict for {leaf pins} $leaves {
    set low [dict get $window_low [dict get $leaf_clock $leaf]]
    set high [dict get $window_high [dict get $leaf_clock $leaf]]
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $low} {
            lappend outside [list $arrival [get_full_name $pin] $leaf]
        } elseif {$arrival > $high} {
            lappend late_outside [list $arrival [get_full_name $pin] $leaf]
        }
    }
}
foreach entry [lrange [lsort -real -index 0 $outside] 0 19] {
    puts [format "trim early: %.3f %s from %s" {*}$entry]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $late_outside] 0 19] {
    puts [format "trim late: %.3f %s from %s" {*}$entry]
}
puts [format "trim: %s %d leaf buffers resized, %d delay cells" $mode $resized $inserted]
foreach clock $clocks {
    set arrivals [clock_arrivals $leaves $clock]
    puts [format "trim: %s %s skew %.3f ns before, %.3f ns estimated after" $mode $clock \
        [dict get $skew_before $clock] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

write_db $build_dir/$output
