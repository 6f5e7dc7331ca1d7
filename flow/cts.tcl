# ============================================================================
#  cts.tcl    Clock trees, branch balance and early SRAM clocks
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/clock_fanout.tcl
set_thread_count $threads

read_corner_views {slow fast}
read_db $build_dir/place/brecon.odb
read_sdc flow/sdc/func.sdc
set_wire_model
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
#  SRAM clock pins
# ============================================================================

# The SRAM clock pins leave the nets before the tree is built and join the
# tree again further up, so that each SRAM is clocked about 0.5 ns before
# its registers. That covers most of the SRAMs' input hold without hold
# buffers in the channel.
set sram_clock_early 0.5
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    set pin [$inst findITerm A_CLK]
    lappend sram_clocks [list $inst [$pin getNet]]
    $pin disconnect
}

# ============================================================================
#  Clock trees
# ============================================================================

# Liberty's fanout limit of 8 binds the tree as well, so leaves take eight
# sinks at most and the trunk gets buffers every 100 um. Offered sg13g2_buf_16,
# the builder used it for nearly every node, so only the root gets it.
repair_clock_inverters
clock_tree_synthesis \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_16 \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -apply_ndr none \
    -repair_clock_nets

set_propagated_clock [all_clocks]

# A root whose H-tree levels above the leaves got no buffers drives every
# leaf buffer (the SPI clock's 16 in route-15). Each buffer over the fanout
# limit is cloned here, before anything is timed on the tree.
set tree_clones 0
foreach net [nets_over_fanout $block] {
    set driver [net_driver $net]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" ||
        ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    incr tree_clones [llength [split_clock_fanout $block $net tree_clone]]
}
detailed_placement
set tree_over [llength [nets_over_fanout $block]]
puts "fanout: $tree_clones tree buffers cloned, $tree_over nets over $max_fanout loads"

# The builder hangs a tree of three levels below each clock gate, although
# placement split every gate into clones of eight registers or fewer. That
# puts the gate about 1 ns ahead of its registers. The tree is replaced by
# one leaf buffer, so that the balancing below can delay the gate itself.
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
# sg13g2_buf_4 keeps the registers' clock slew at 60 ps at most at the
# typical corner (44 ps with sg13g2_buf_8, on route-25's extracted layout)
# for 61% of the area.
set gate_leaf_cell sg13g2_buf_4
set removed_buffers 0
set removed_loads 0
set leaf_buffers 0
foreach gate [$block getInsts] {
    if {[$gate getMaster] ne $gate_master} {
        continue
    }
    set output  [[$gate findITerm GCLK] getNet]
    set pending [list $output]
    set sinks   {}
    set buffers {}
    set nets    {}
    set loads   {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match clkload* [$inst getName]]} {
                lappend loads $inst
                continue
            }
            if {[string match clkbuf_* [$inst getName]]} {
                set next [[$inst findITerm X] getNet]
                lappend buffers $inst
                lappend nets $next
                lappend pending $next
            } else {
                lappend sinks $iterm
            }
        }
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $output
    }
    foreach inst $buffers {
        odb::dbInst_destroy $inst
        incr removed_buffers
    }

    # The builder's balance loads of the removed tree would push the leaf
    # buffer to nine sinks, one over the fanout limit
    foreach inst $loads {
        odb::dbInst_destroy $inst
        incr removed_loads
    }
    foreach net $nets {
        odb::dbNet_destroy $net
    }

    # One leaf buffer per gate keeps the register clock slew under the
    # 150 ps that sign-off allows at the typical corner, which the gate
    # itself misses with eight registers
    set load_pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lappend load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    if {$count == 0} {
        continue
    }
    insert_buffer -buffer_cell $gate_leaf_cell -load_pins $load_pins \
        -location [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}]] \
        -buffer_name gate_leaf_$leaf_buffers -net_name gate_leaf_net_$leaf_buffers
    incr leaf_buffers
}
puts "clock gates: $removed_buffers tree buffers and $removed_loads balance loads removed below the gates, $leaf_buffers leaf buffers"

# Register clock pins that a pad drives directly get a buffer as well
foreach pin [all_registers -clock_pins] {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver ne "" && [string match sg13g2_IOPad* [get_property [get_cells -of_objects $driver] ref_name]]} {
        insert_buffer -buffer_cell $gate_leaf_cell -load_pins $pin \
            -buffer_name gate_leaf_$leaf_buffers -net_name gate_leaf_net_$leaf_buffers
        incr leaf_buffers
    }
}

estimate_parasitics -placement

# ============================================================================
#  Balance below the clock muxes
# ============================================================================

# The tree builder hangs the clock gates' branches about 1 ns early, so
# every branch is padded with delay cells to the latest register below any
# clock mux. Two rounds, because each cell's delay is only estimated.
source flow/balance.tcl
set clock_muxes {}
foreach inst [$block getInsts] {
    if {[string match u_core.u_clkctl.u_mux_*.u_mux [$inst getName]]} {
        lappend clock_muxes [$inst getName]/X
    }
}
foreach round {1 2} {
    set latency [balance_clock_trees $clock_muxes 0.22]
    puts [format "balance round %d: latency %.3f ns below the muxes, %d delay cells" \
        $round $latency $balance_cells]
    detailed_placement
    estimate_parasitics -placement
}

# ============================================================================
#  Early SRAM clock taps
# ============================================================================

# Buffer outputs below a net, with their arrival, and the mean arrival of
# its registers
proc tree_points {net} {
    set drivers {}
    set arrivals {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        lassign [clock_loads $current] registers branches
        foreach iterm $registers {
            lappend arrivals [pin_arrival $iterm]
        }
        foreach branch $branches {
            lassign $branch iterm output
            set inst [$iterm getInst]
            if {[string match sram_clock_buf_* [$inst getName]]} {
                continue
            }
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set pin [get_pins [$inst getName]/X]
                lappend drivers [list [$inst findITerm X] [get_property $pin arrival_max_rise]]
            }
            lappend pending $output
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list $drivers $mean]
}

# Tap of least cost: arrival error in ns plus 0.5 ns a millimetre of wire
proc best_tap {drivers target delay x y} {
    set best {}
    set best_cost 1e9
    foreach entry $drivers {
        lassign $entry output arrival
        set net [$output getNet]
        if {[llength [$net getITerms]] > 8} {
            continue
        }
        lassign [$output getAvgXY] found tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
        set cost [expr {abs($arrival + $delay - $target) + 0.0005 * $distance}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $output
        }
    }
    return $best
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set core_box      [$block getCoreArea]
set core_middle   [expr {([$core_box yMin] + [$core_box yMax]) / 2}]
set taps {}
set index 0
foreach entry $sram_clocks {
    lassign $entry inst root
    set pin [$inst findITerm A_CLK]
    lassign [tree_points $root] drivers mean

    # Tap buffer outside the halo, in front of the clock pin
    lassign [$pin getAvgXY] found x y
    set box [$inst getBBox]
    set offset [expr {int(16 * $dbu)}]
    if {$y > $core_middle} {
        set y [expr {[$box yMin] - $offset}]
    } else {
        set y [expr {[$box yMax] + $offset}]
    }
    set buffer [odb::dbInst_create $block $buffer_master sram_clock_buf_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $pin connect $net
    lappend taps [list $inst $buffer $drivers [expr {$mean - $sram_clock_early}] $x $y 0.25]
    incr index
}

# First choice from a typical buffer delay, then once more from the delay
# measured through the chosen tap
foreach pass {1 2} {
    set chosen {}
    foreach entry $taps {
        lassign $entry inst buffer drivers target x y delay
        set tap [best_tap $drivers $target $delay $x $y]
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [$tap getNet]
        lappend chosen [concat $entry [list $tap]]
    }
    estimate_parasitics -placement
    set taps {}
    foreach entry $chosen {
        lassign $entry inst buffer drivers target x y delay tap
        set tap_arrival [get_property [get_pins [[$tap getInst] getName]/X] arrival_max_rise]
        set arrival [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
        lappend taps [list $inst $buffer $drivers $target $x $y [expr {$arrival - $tap_arrival}]]
        if {$pass == 2} {
            set mean [expr {$target + $sram_clock_early}]
            puts [format "sram clock %-36s registers %6.3f  sram %6.3f  early %6.3f" \
                [$inst getName] $mean $arrival [expr {$mean - $arrival}]]
        }
    }
}

detailed_placement

# No slack line here: with the slow and the fast corner in one session the
# forwarded output clock takes the fast latency against slow data and reads
# about 4 ns short. The hold steps of this stage report each mode and corner
# in a session of its own.

write_db $build_dir/cts/tree.odb
