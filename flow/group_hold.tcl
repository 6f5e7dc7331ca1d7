# ============================================================================
#  group_hold.tcl    Hold between shift groups, one mode and corner
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
set_thread_count $threads

set mode   $::env(MODE)
set corner $::env(CORNER)

read_corner_views [list $corner]
read_db $build_dir/fanout/brecon.odb
set_wire_model
read_mode_sdc $mode
read_scaled_spefs $build_dir/fanout/brecon.spef [list $corner]

# Worst hold of the paths launched in one group and captured in another
set clocks {shift_clk0 shift_clk1 shift_clk2 shift_clk3}
foreach launch $clocks {
    foreach capture $clocks {
        if {$launch eq $capture} {
            continue
        }
        set paths [find_timing_paths -path_delay min -from [get_clocks $launch] \
            -to [get_clocks $capture] -group_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "group_hold %-7s %-4s %-10s %-10s none" $mode $corner $launch $capture]
            continue
        }
        set path [lindex $paths 0]
        puts [format "group_hold %-7s %-4s %-10s %-10s %8.3f  %s -> %s" $mode $corner $launch $capture \
            [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
