# ============================================================================
#  cts_repair.tcl    Setup repair after the clock trees
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/rebuffer_chains.tcl
source flow/backend.tcl
set_thread_count $threads

# The slow corner alone, because with several corners loaded the forwarded
# clock's latency mixes them and the output link reads 4 ns short
read_corner_views {slow}
read_db $build_dir/cts/aligned.odb
set_wire_model
set_dont_use $dont_use_cells

# Port budgets count from the tree's mean arrival, so the constraints are
# read only now that the tree stands
read_mode_sdc func
estimate_parasitics -placement
report_slack "func before repair"

set_max_transition $repair_max_slew [current_design]
set_dont_use $repair_dont_use
repair_design
unset_dont_use $repair_dont_use
repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes -setup_margin $setup_repair_margin
report_slack "func after setup"

# The repair's series buffer chains go, and the repair runs once more
# without them. On route-19's tree database that took func setup at slow
# from -2.401 to -0.449 ns (remove_rebuffer_chains in backend.tcl).
remove_rebuffer_chains "after tree repair"
estimate_parasitics -placement
report_slack "func without chains"
repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes -setup_margin $setup_repair_margin
report_slack "func after second setup"

detailed_placement
write_db $build_dir/cts/setup.odb
check_placement -verbose -report_file_name $build_dir/cts/placement_setup.rpt
