# ============================================================================
#  finish.tcl    Final database, DEF and layer list for streaming
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl

read_corner_views {slow}
read_db $build_dir/fanout/brecon.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
#  Port pins
# ============================================================================

# Each port stands on its bond pad, whose pin runs from Metal2 to TopMetal2.
# The port's own shape is moved from TopMetal2 to Metal5 on the same pad, so
# that no signal shape of the design lies above the signal layers.
set tech      [ord::get_db_tech]
set pin_layer [$tech findLayer Metal5]
set moved_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend moved_pins [list $bterm $bpin [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach entry $moved_pins {
    lassign $entry bterm bpin x_min y_min x_max y_max
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer $x_min $y_min $x_max $y_max
    $bpin setPlacementStatus FIRM
}
puts "port pins moved to Metal5: [llength $moved_pins]"

write_db  $build_dir/final/brecon.odb
write_def $build_dir/final/brecon.def

# Views and die size for the KLayout steps
set views [open $build_dir/final/stream.txt w]
puts $views "lefs [join [concat [list $tech_lef] $cell_lefs] ,]"
puts $views "gds_files [join [list \
    $platform_dir/gds/sg13g2_stdcell.gds \
    $platform_dir/gds/sg13g2_io.gds \
    $platform_dir/gds/bondpad_70x70.gds \
    $sram_dir/gds/$bank_master.gds \
    $sram_dir/gds/$obuf_master.gds] ,]"
puts $views [format "width %.3f" [expr {[$die dx] / double($dbu)}]]
puts $views [format "height %.3f" [expr {[$die dy] / double($dbu)}]]
close $views

report_design_area
