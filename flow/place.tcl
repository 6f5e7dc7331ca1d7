# ============================================================================
#  place.tcl    Electrical and setup repair, legalization
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/rebuffer_chains.tcl
source flow/mirror.tcl
set_thread_count $threads

read_kit_views slow
read_db $build_dir/global/brecon.odb
read_sdc flow/sdc/func.sdc
set_wire_model
set_dont_use $dont_use_cells

# The forwarded clock has no latency before the tree is built, so the
# output link reads about 4 ns short here. Its paths are left out of this
# session's repair and are judged after clock tree synthesis.
set_false_path -to [get_ports {out_d* out_frame}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
#  Shared ties
# ============================================================================

# The floorplan gives every register's tied reset a tie cell of its own,
# since ties shared by register made the timing-driven global placement
# abort. Placed, 1,536 ties stood in route-25's layout, 309 of them (3% of
# the area) in the densest channel bin by the link FIFOs. Here, after global
# placement, the ties of one kind whose only load is a cell pin are merged:
# the loads in each square of tie_square um share one tie, eight at most,
# placed at their centre. Constant nets are timed in no mode.
set tie_square 30.0
set tie_group  8
set tie_merged 0
set tie_kept   0
foreach tie [list $tiehi_cell $tielo_cell] {
    lassign $tie tie_cell tie_port
    set master [[ord::get_db] findMaster $tie_cell]
    set squares [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        set net [[$inst findITerm $tie_port] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1 || [[[[lindex $loads 0] getInst] getMaster] getType] ne "CORE"} {
            continue
        }
        lassign [[lindex $loads 0] getAvgXY] found x y
        set key [list [expr {int($x / ($tie_square * $dbu))}] [expr {int($y / ($tie_square * $dbu))}]]
        dict lappend squares $key [list $x $y $inst $net [lindex $loads 0]]
    }
    dict for {key members} $squares {
        set members [lsort -integer -index 0 $members]
        for {set first 0} {$first < [llength $members]} {incr first $tie_group} {
            set group [lrange $members $first [expr {$first + $tie_group - 1}]]
            lassign [lindex $group 0] x y keep keep_net
            set sum_x 0
            set sum_y 0
            foreach member $group {
                lassign $member x y inst net load
                incr sum_x $x
                incr sum_y $y
                if {$inst eq $keep} {
                    continue
                }
                $load disconnect
                $load connect $keep_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr tie_merged
            }
            $keep setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $keep setPlacementStatus PLACED
            incr tie_kept
        }
    }
}
puts "ties: $tie_merged merged into $tie_kept shared ties"

# ============================================================================
#  Clock gate cloning
# ============================================================================

# Each gate of 28 to 49 registers got a tree of its own about 1 ns deep, so
# its clock pin ran that much ahead of the registers that compute its
# enable, and the gating checks failed by up to 1.35 ns. Every gate is
# cloned once for each group of eight registers or fewer within 80 um
# (half perimeter), split by halves along the longer side, so that each
# clone drives its registers directly. Without the span limit a clone drove
# up to 412 fF at the slow corner, over the cell's 300 fF.
# Even so a clone's own delay at the slow corner is about 0.8 ns, so the
# gate clock pins are given that much less latency than the registers
# while the clocks are still ideal.
set clone_size 8
set clone_span 80.0
set clones     0

proc split_sinks {sinks} {
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span   [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[llength $sinks] == 1 || ([llength $sinks] <= $::clone_size && $span <= $::clone_span)} {
        return [list $sinks]
    }
    set axis   [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
    set half   [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] \
                   [split_sinks [lrange $sorted $half end]]]
}

proc group_centre {sinks} {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $sinks]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set gates {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $gate_master} {
        lappend gates $inst
    }
}

foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend sinks $iterm
        }
    }
    set groups [split_sinks $sinks]
    lassign [group_centre [lindex $groups 0]] x y
    $gate setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$index]
        foreach pin {CLK GATE SCE} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_clone_$index]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [group_centre $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
    }
}
puts "clock gates: [llength $gates] gates, $clones clones"
global_connect

set gate_clocks [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == CLK"]
set_clock_latency -0.8 $gate_clocks

# ============================================================================
#  Table update registers
# ============================================================================

# Each lane's table update registers (update_valid, update_slot,
# update_fill_enable, update_fill, update_mask, update_trunc) end the C1
# decision and feed the slot array for the whole of C2. Global placement
# puts them by the slot array, which their outputs fan out to, so the long
# wire fell inside C1: route-20 routed 0.7 to 1.2 ns short on them. Each is
# moved onto the cell that drives its D input and legalized with the rest
# below. On route-20's global placement (trial place-11) their worst placed
# slack went from -0.68 to +0.14 ns, their outputs into the slot array kept
# +1.15 ns, and the worst clk_core endpoint went from -0.68 to -0.48 ns.
set pulled 0
foreach inst [$block getInsts] {
    if {![string match {u_core.gen_link*u_lane.update_*} [$inst getName]]} {
        continue
    }
    set d [$inst findITerm D]
    if {$d eq "NULL" || [$d getNet] eq "NULL"} {
        continue
    }
    foreach iterm [[$d getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            $inst setLocation $x $y
            incr pulled
        }
    }
}
puts "table update registers moved to their drivers: $pulled"
if {$pulled != 112} {
    error "expected 112 table update registers (8 lanes of 14), found $pulled"
}

# ============================================================================
#  Electrical repair
# ============================================================================

# scan_en and test_mode are constant in every mode, and repair_design
# leaves constant nets alone. Their case analysis is lifted here so that
# both get a buffer tree.
unset_case_analysis [get_ports {scan_en test_mode}]

# Liberty allows 2.5 ns of slew, which leaves long channel wires on weak
# drivers. A tighter limit gives them repeaters, and fanout trees are built
# without sg13g2_buf_1, whose chains cost about 1 ns a stage.
set_max_transition $repair_max_slew [current_design]
set_dont_use $repair_dont_use

estimate_parasitics -placement
repair_design -verbose
unset_dont_use $repair_dont_use

# The last buffers of the scan_en and test_mode trees, which every mode
# holds constant, drive eight pins or fewer within leaf_span um (half
# perimeter) and need no more than
# sg13g2_buf_1 (route-25's scan_en tree: 1,643 sg13g2_buf_2, 151 of them in
# the densest channel bin). No mode times a path through them; the
# constant-net stage repairs their slew on the routed layout.
set leaf_master [[ord::get_db] findMaster sg13g2_buf_1]
set leaf_span   120.0
set leaf_swaps  0
foreach port {scan_en test_mode} {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal] && ![string match sg13g2_IOPad* $master]} {
                continue
            }
            if {![string match sg13g2_IOPad* $master] && ![regexp {^sg13g2_(buf|inv)_} $master]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                    continue
                }
                set out_net [$output getNet]
                lappend pending $out_net
                if {$master ne "sg13g2_buf_2"} {
                    continue
                }
                # A leaf: no buffer among its loads, and its net short
                set leaf 1
                set xs {}
                set ys {}
                foreach load [$out_net getITerms] {
                    if {[$load isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]]} {
                        set leaf 0
                    }
                    lassign [$load getAvgXY] found x y
                    lappend xs $x
                    lappend ys $y
                }
                set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
                if {$leaf && $span <= $leaf_span * $dbu} {
                    $inst swapMaster $leaf_master
                    incr leaf_swaps
                }
            }
        }
    }
}
puts "constant trees: $leaf_swaps leaf buffers of scan_en and test_mode made sg13g2_buf_1"
global_connect

set_placement_padding -global -left 0 -right 0
detailed_placement

# ============================================================================
#  Setup repair
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -verbose -max_passes $setup_repair_passes -setup_margin $setup_repair_margin
chain_slack "place after setup"

# The repair's series buffer chains go, and the repair runs once more on
# the netlist without them (remove_rebuffer_chains in backend.tcl)
remove_rebuffer_chains "after placement repair"
estimate_parasitics -placement
chain_slack "place without chains"
repair_timing -setup -max_passes $setup_repair_passes -setup_margin $setup_repair_margin
chain_slack "place after second setup"
global_connect
detailed_placement

# Cells mirrored where their nets get shorter, in an order of the
# database's own (mirror.tcl). On route-15's legalized placement the pass
# shortened the half-perimeter wirelength by 1.01% and left placed setup
# at slow 5 ps better in func (output link aside) and 49 ps in shift and
# capture than no mirroring (runs/route-16.rst).
mirror_cells $block
check_placement -verbose

report_design_area

write_db $build_dir/place/brecon.odb
