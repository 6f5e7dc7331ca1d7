# ============================================================================
#  weak_drivers.tcl    Incremental routes, and buffers at weak gates on slow
#                      paths after the global-route repair
# ============================================================================

# After the global-route repair, the worst paths of route-23's tree ran
# through gates of the smallest drive (sg13g2_nand4_1, nand3_1, nand3b_1,
# o21ai_1) that each drove one long wire, 0.76 to 1.10 ns a stage, and the
# resizer left them in place. A buffer at such a gate's output takes the
# wire, and the gate then drives one buffer input.

# Violations in a congestion report of the router, 0 where it wrote none
proc congestion_violations {report} {
    if {![file exists $report]} {
        return 0
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    return [regexp -all -line {^violation type:} $text]
}

# Legalise the placement and route again the nets that it or a repair
# changed. The route must end without overflow: the router's congestion
# report of the incremental route is read, and any violation in it stops
# the stage.
proc route_changed_nets {report} {
    file delete -force $report
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $report
    set count [congestion_violations $report]
    if {$count > 0} {
        error "incremental global route left $count congestion violations ($report)"
    }
    estimate_parasitics -global_routing
}

set weak_stage_delay 0.45
set weak_buffer_cell sg13g2_buf_4
set weak_buffers     0

# Output pins of single-drive combinational cells whose stage takes more
# than the limit on a path with less than the given slack
proc weak_stages {slack limit} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 \
                      -endpoint_path_count 5 -slack_max $slack] {
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set delay [expr {$arrival - $previous}]
                set name [get_full_name $pin]
                regsub {/[^/]+$} $name {} inst_name
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL" && $delay > $limit} {
                    set master [$inst getMaster]
                    if {[string match *_1 [$master getName]]
                        && ![string match *dly* [$master getName]]
                        && ![$master isSequential]
                        && [$master getType] eq "CORE"} {
                        dict set found $name [list [$master getName] $delay]
                    }
                }
            }
            set previous $arrival
        }
    }
    return $found
}

# Up to the given number of rounds: buffer every weak stage, route the
# changed nets incrementally and repair again. Returns the buffers added.
proc buffer_weak_drivers {slack rounds} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    for {set round 1} {$round <= $rounds} {incr round} {
        set stages [weak_stages $slack $::weak_stage_delay]
        if {[dict size $stages] == 0} {
            break
        }
        dict for {name info} $stages {
            lassign $info master delay
            set iterm [$block findITerm $name]
            set net [$iterm getNet]
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $::weak_buffer_cell -net [get_nets [$net getName]] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name weak_buffer_$::weak_buffers -net_name weak_net_$::weak_buffers
            puts [format "weak driver round %d: %s (%s) %.3f ns" $round $name $master $delay]
            incr ::weak_buffers
        }
        route_changed_nets $::build_dir/route/congestion_weak.rpt
        report_slack "weak drivers round $round"
        repair_timing -setup -repair_tns 100 -max_passes $::setup_repair_passes \
            -setup_margin $::groute_setup_margin
        route_changed_nets $::build_dir/route/congestion_weak.rpt
        report_slack "repair after round $round"
    }
    return $::weak_buffers
}
