# ============================================================================
#  hold_setup.tcl    Hold buffers taken off failing func setup paths
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads

# Each hold step sees one corner, so a fast-corner hold buffer can land on
# a path that fails setup at slow. On trial32's tree database three
# func-fast delay cells of 0.6 to 0.7 ns at slow sat ahead of a branch that
# also fed the lanes' update paths and the slot array's fill writes, and
# made 33 ns of the 35.7 ns of func TNS there. Such cells are removed and
# hold is repaired again with both corners loaded, so that the repair puts
# its delay where setup at slow has room. The forwarded clock's latency
# mixes the corners in such a session, so the output link's hold is left
# to the single-corner steps before this one.
read_corner_views {slow fast}
read_db $build_dir/cts/$::env(HOLD_INPUT)
read_mode_sdc func
set_false_path -hold -to [get_ports {out_d* out_frame}]
set_wire_model
set_dont_use $dont_use_cells
estimate_parasitics -placement
report_slack "func before hold setup"

set failing {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
            if {$slack ne "INF" && $slack < 0} {
                lappend failing $name
            }
        }
    }
}
puts "hold setup: [llength $failing] hold cells on failing setup paths: $failing"

if {[llength $failing] > 0} {
    remove_buffers {*}$failing
    estimate_parasitics -placement
    report_slack "func without them"
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    estimate_parasitics -placement
}
report_slack "func after hold setup"
write_db $build_dir/cts/hold_setup.odb
