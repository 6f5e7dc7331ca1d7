# ============================================================================
#  hold.tcl    Hold repair under one mode and corner
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/scan_hold.tcl
set_thread_count $threads

# One corner a session, because with two loaded the divided shift clocks
# take the slow latency up to their dividers at the fast corner too
set mode   $::env(MODE)
set corner $::env(CORNER)

read_corner_views [list $corner]
read_db $build_dir/cts/$::env(HOLD_INPUT)
read_mode_sdc $mode
set_wire_model
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_slack "$mode $corner before hold"
set before_hold [inst_names [ord::get_db_block]]

repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
report_slack "$mode $corner after hold"

# In shift mode a register's output that feeds the next register's scan
# input and functional loads can take its hold buffer ahead of the branch,
# where it delays the functional loads too, though only the scan input
# needs it: on route-20's tree database a 0.70 ns delay cell that shift
# hold repair put on a lane's word register led the worst func path
# (-0.857 ns at slow). Each such new buffer is removed and its delay put in
# front of those scan inputs alone, and hold repair then runs again for
# anything that leaves. In func and capture, scan inputs are held off by
# scan_en, so the functional loads are the ones whose hold is repaired and
# the buffers stay.
if {$mode eq "shift"} {
    relocate_scan_hold $before_hold "$mode $corner" ${mode}_$corner
    estimate_parasitics -placement
    report_slack "$mode $corner after relocation"
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    report_slack "$mode $corner after second hold"
}

detailed_placement
write_db $build_dir/cts/hold_${mode}_$corner.odb
check_placement -verbose -report_file_name $build_dir/cts/placement_${mode}_$corner.rpt
