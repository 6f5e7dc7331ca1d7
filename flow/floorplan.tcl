# ============================================================================
#  floorplan.tcl    Die, pad ring, macro placement and keep-outs
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
set_thread_count $threads

read_kit_views slow
read_verilog $build_dir/synth/brecon.v
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build_dir/floorplan/floorplan.rpt w]

# ============================================================================
#  Tie groups
# ============================================================================

# Neighbouring pins of one macro share a tie, at most tie_fanout of them
# along its edge. Every other load keeps a tie of its own. With flops sharing
# ties by register too, the timing-driven global placement aborted in the
# timer (route-06 trials). Groups follow names and pin geometry only, so that
# the floorplan counts them before anything is placed.
set tie_fanout 8

proc tie_load_key {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK"} {
        set box [[$iterm getMTerm] getBBox]
        return [list "macro [$inst getName]" [expr {[$box xMin] + [$box yMin]}]]
    }
    return [list "cell [$inst getName] [[$iterm getMTerm] getName]" 0]
}

proc tie_groups {inst fanout} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {[$load getInst] ne $inst} {
                lassign [tie_load_key $load] key order
                lappend loads [list $key $order [$load getInst] [[$load getMTerm] getName] $load]
            }
        }
    }
    set loads [lsort -integer -index 1 [lsort -dictionary -index 3 [lsort -dictionary -index 0 $loads]]]
    set loads [lsort -dictionary -index 0 $loads]
    set groups {}
    set group {}
    set current ""
    foreach load $loads {
        set key [lindex $load 0]
        if {$key ne $current || [llength $group] >= $fanout} {
            if {[llength $group] > 0} {
                lappend groups $group
            }
            set group {}
            set current $key
        }
        lappend group [lindex $load 4]
    }
    if {[llength $group] > 0} {
        lappend groups $group
    }
    return $groups
}

proc split_tie {block inst port fanout} {
    set master [$inst getMaster]
    set base [$inst getName]
    set old_net [[$inst findITerm $port] getNet]
    set groups [tie_groups $inst $fanout]
    set index 0
    foreach group $groups {
        set name "${base}_split$index"
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $port] connect $net
        foreach load $group {
            $load disconnect
            $load connect $net
        }
        incr index
    }
    odb::dbInst_destroy $inst
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
}

# ============================================================================
#  Pad plan
# ============================================================================

# Each edge is listed in increasing x (north, south) or y (east). VDD, VSS,
# IOVDD and IOVSS take the next supply pad of that kind.
set pad_rows(IO_NORTH) {
    link_d[0] link_d[1] link_d[2] link_d[3] VDD VSS
    link_d[4] link_d[5] link_d[6] link_d[7] IOVDD IOVSS
    link_d[8] link_d[9] link_d[10] link_d[11] VDD VSS
    link_d[12] link_d[13] link_d[14] link_d[15]
    clk_bx rst_bx_n IOVDD IOVSS spi_sclk spi_cs_n spi_mosi VDD VSS
    rst_spi_n spi_miso IOVDD out_d[15] out_d[14] out_d[13] out_d[12] IOVSS
    out_d[11]
}
set pad_rows(IO_SOUTH) {
    link_d[16] link_d[17] link_d[18] link_d[19] VDD VSS
    link_d[20] link_d[21] link_d[22] link_d[23] IOVDD IOVSS
    link_d[24] link_d[25] link_d[26] link_d[27] VDD VSS
    link_d[28] link_d[29] link_d[30] link_d[31]
    clk_core rst_core_n IOVDD IOVSS scan_clk test_mode scan_en VDD VSS
    IOVDD IOVSS out_d[0] out_d[1] out_d[2] out_d[3] IOVDD out_d[4]
    IOVSS
}
set pad_rows(IO_EAST) {
    out_d[5] out_d[6] out_d[7] IOVSS out_clk out_frame IOVDD
    out_d[8] out_d[9] out_d[10]
}

# Pads from the first clock or control pin onward are packed at the east end
set east_group_start {clk_bx clk_core}

# Supply pads by master, in name order
foreach {kind master} {
    VDD   sg13g2_IOPadVdd
    VSS   sg13g2_IOPadVss
    IOVDD sg13g2_IOPadIOVdd
    IOVSS sg13g2_IOPadIOVss
} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set supply_pool($kind) [lsort -dictionary $names]
}

# Signal pad of a port: the pad instance on the port's net
proc pad_of_port {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "pad plan names $port, which is no port of the design"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
    }
    error "port $port reaches no pad cell"
}

set planned {}
foreach row {IO_NORTH IO_SOUTH IO_EAST} {
    set pad_insts($row) {}
    foreach entry $pad_rows($row) {
        if {[info exists supply_pool($entry)]} {
            set name [lindex $supply_pool($entry) 0]
            set supply_pool($entry) [lrange $supply_pool($entry) 1 end]
            if {$name eq ""} {
                error "pad plan wants more $entry pads than the netlist holds"
            }
        } else {
            set name [pad_of_port $block $entry]
        }
        lappend pad_insts($row) $name
        lappend planned $name
    }
}

# Every pad of the netlist must be in the plan
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master] && [lsearch -exact $planned [$inst getName]] < 0} {
        error "pad [$inst getName] ($master) is missing from the pad plan"
    }
}

# ============================================================================
#  Die size
# ============================================================================

# Cell area of the netlist and its flip-flops
set cell_area 0.0
set flop_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_dfrbp* [$master getName]]} {
            incr flop_count
        }
    }
}

# Every flop becomes a scan flop after the floorplan
set scan_master  [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set plain_master [[ord::get_db] findMaster sg13g2_dfrbpq_1]
set scan_step [expr {double([$scan_master getWidth] - [$plain_master getWidth]) \
    * [$scan_master getHeight] / $dbu / $dbu}]
set scan_area [expr {$cell_area + $flop_count * $scan_step}]

# Tie cells are split ahead of placement into ties of at most tie_fanout
# loads each (tie_groups below), so the scan netlist holds one tie a group
set tie_count 0
set tie_loads 0
set tie_split 0
foreach tie [list $tielo_cell $tiehi_cell] {
    lassign $tie cell port
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $cell} {
            continue
        }
        incr tie_count
        set master [$inst getMaster]
        set tie_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set groups [tie_groups $inst $tie_fanout]
        incr tie_split [llength $groups]
        foreach group $groups {
            incr tie_loads [llength $group]
        }
    }
}
if {$tie_count > 0} {
    set scan_area [expr {$scan_area + ($tie_split - $tie_count) * $tie_area}]
}

# Core height from the pad ring
set io_offset   [expr {$sealring_offset + $bondpad_size}]
set ring_depth  [expr {$io_offset + $pad_depth + $core_margin}]
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $place_site] ne "NULL"} {
        set site [$lib findSite $place_site]
    }
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]
set core_y0     [expr {ceil($ring_depth / $row_height) * $row_height}]
set row_count   [expr {int(floor(($die_height - 2 * $core_y0) / $row_height))}]
set core_height [expr {$row_count * $row_height}]

# Length needed by the pad ring: the fullest long edge at the closest pitch
set ring_pitch [expr {$pad_width + $supply_pad_gap}]
set long_pads  [expr {max([llength $pad_rows(IO_NORTH)], [llength $pad_rows(IO_SOUTH)])}]
set ring_length [expr {2 * ($io_offset + $pad_depth) + $long_pads * $ring_pitch}]

# Length needed by the target utilization, on whole sites
set core_x0     [expr {ceil($ring_depth / $site_width) * $site_width}]
set util_core   [expr {($scan_area + $macro_area) / $target_util / $core_height}]
set util_length [expr {ceil(2 * $core_x0 + ceil($util_core / $site_width) * $site_width)}]

if {$ring_length > $die_length} {
    error "floorplan: the pad ring needs $ring_length um, over the frozen $die_length um"
}
set core_sites  [expr {int(floor(($die_length - 2 * $core_x0) / $site_width))}]
set core_x1     [expr {$core_x0 + $core_sites * $site_width}]
set core_y1     [expr {$core_y0 + $core_height}]
set utilization [expr {($scan_area + $macro_area) / (($core_x1 - $core_x0) * $core_height)}]

foreach {key value} [list \
    cell_area_um2        $cell_area \
    flop_count           $flop_count \
    scan_step_um2        $scan_step \
    tie_loads            $tie_loads \
    tie_cells            $tie_split \
    scan_area_um2        $scan_area \
    macro_area_um2       $macro_area \
    core_height_um       $core_height \
    ring_length_um       $ring_length \
    util_length_um       $util_length \
    die_length_um        $die_length \
    die_height_um        $die_height \
    core_area            [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1] \
    scan_utilization     $utilization] {
    puts $report [format "%-20s %s" $key $value]
}
puts [format "die %.0f x %.0f um, scan utilization %.3f" $die_length $die_height $utilization]

# ============================================================================
#  Die, rows and tracks
# ============================================================================

initialize_floorplan \
    -die_area [list 0 0 $die_length $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site $place_site

# Tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ============================================================================
#  Pad ring
# ============================================================================

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites \
    -horizontal_site IOLibSite \
    -vertical_site IOLibSite \
    -corner_site IOLibCSite \
    -offset $io_offset

# Long edges: the east group packed against the east corner, the rest spread
set edge_start [expr {$io_offset + $pad_depth}]
set edge_end   [expr {$die_length - $io_offset - $pad_depth}]
foreach row {IO_NORTH IO_SOUTH} {
    set names $pad_insts($row)
    set split [lsearch -regexp $pad_rows($row) "^([join $east_group_start |])\$"]
    set east_count [expr {[llength $names] - $split}]
    set east_start [expr {$edge_end - $east_count * $ring_pitch + $supply_pad_gap}]
    set west_pitch [expr {($east_start - $edge_start) / $split}]
    if {$west_pitch < $ring_pitch} {
        error "$row: west pads at $west_pitch um pitch, below $ring_pitch"
    }
    for {set i 0} {$i < [llength $names]} {incr i} {
        if {$i < $split} {
            set x [expr {$edge_start + ($i + 0.5) * $west_pitch - $pad_width / 2}]
        } else {
            set x [expr {$east_start + ($i - $split) * $ring_pitch}]
        }
        place_pad -row $row -location [expr {round($x)}] [lindex $names $i]
    }
}

# East edge: even spread between the corners
set names $pad_insts(IO_EAST)
set east_pitch [expr {($die_height - 2 * $edge_start) / [llength $names]}]
if {$east_pitch < $ring_pitch} {
    error "IO_EAST: pads at $east_pitch um pitch, below $ring_pitch"
}
for {set i 0} {$i < [llength $names]} {incr i} {
    set y [expr {$edge_start + ($i + 0.5) * $east_pitch - $pad_width / 2}]
    place_pad -row IO_EAST -location [expr {round($y)}] [lindex $names $i]
}

place_corners $corner_master
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
# Supply pins join their nets before abutment, or the pad ring gets nets
# and ports of its own
connect_supplies
global_connect
connect_by_abutment
place_bondpad -bond $bondpad_master $planned -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows

# ============================================================================
#  Macros
# ============================================================================

# Banks 0-3 in the north row, 4-7 in the south row, west to east, and an
# output buffer at the east end of each row
set macro_rows(north) {}
set macro_rows(south) {}
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp {bank[^0-9]*([0-9]+)} $name -> index]} {
        set bank($index) $inst
    } elseif {$master eq $obuf_master && [regexp {obuf[^0-9]*([0-9]+)} $name -> index]} {
        set obuf($index) $inst
    } elseif {[$inst getMaster] ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
        error "macro $name ($master) has no place in the plan"
    }
}
if {[array size bank] != 8 || [array size obuf] != 2} {
    error "expected 8 banks and 2 output buffers, found [array size bank] and [array size obuf]"
}
set macro_rows(north) [list $bank(0) $bank(1) $bank(2) $bank(3) $obuf(0)]
set macro_rows(south) [list $bank(4) $bank(5) $bank(6) $bank(7) $obuf(1)]

# North row R0 flush with the core top, south row MX flush with the core
# bottom, so both rows face their pins into the channel. Gaps are equal.
foreach {row orient} {north R0 south MX} {
    set width_sum 0.0
    foreach inst $macro_rows($row) {
        set width_sum [expr {$width_sum + double([[$inst getMaster] getWidth]) / $dbu}]
    }
    set gap [expr {($core_x1 - $core_x0 - $width_sum) / ([llength $macro_rows($row)] - 1)}]
    set x $core_x0
    foreach inst $macro_rows($row) {
        set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set y [expr {$row eq "north" ? $core_y1 - $height : $core_y0}]
        set x_snap [expr {min(round($x / $site_width) * $site_width, $core_x1 - $width)}]
        place_macro -macro_name [$inst getName] -location [list $x_snap $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        puts $report [format "%-20s %-8s %9.2f %9.2f %s" macro [$inst getName] $x_snap $y $orient]
        set x [expr {$x + $width + $gap}]
    }
    puts $report [format "%-20s %s %.1f" macro_gap_um $row $gap]
}

# ============================================================================
#  Keep-outs
# ============================================================================

# Rows go within a halo of each macro, and a hard blockage marks the halo
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach {row} {north south} {
    foreach inst $macro_rows($row) {
        set box [$inst getBBox]
        set x0 [expr {max([$box xMin] / double($dbu) - $macro_halo, $core_x0)}]
        set x1 [expr {min([$box xMax] / double($dbu) + $macro_halo, $core_x1)}]
        set y0 [expr {max([$box yMin] / double($dbu) - $macro_halo, $core_y0)}]
        set y1 [expr {min([$box yMax] / double($dbu) + $macro_halo, $core_y1)}]
        create_blockage -region [list $x0 $y0 $x1 $y1]
    }
}

# Signals cross a macro only on Metal5. Metal1 and Metal3 are closed by the
# macros' own obstructions. Metal2 stays open on the pin edge so the pins
# keep their access.
set pin_strip 1.0
foreach {row} {north south} {
    foreach inst $macro_rows($row) {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set x1 [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
        set strip [expr {round($pin_strip * $dbu)}]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal4] $x0 $y0 $x1 $y1
        if {$row eq "north"} {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] $x0 [expr {$y0 + $strip}] $x1 $y1
        } else {
            odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] $x0 $y0 $x1 [expr {$y1 - $strip}]
        }
    }
}

# ============================================================================
#  Supplies and ties
# ============================================================================

connect_supplies
global_connect

foreach tie [list $tielo_cell $tiehi_cell] {
    lassign $tie cell port
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            split_tie $block $inst $port $tie_fanout
        }
    }
}

close $report
write_db $build_dir/floorplan/brecon.odb
