# ============================================================================
#  groute.tcl    Global route and antenna repair
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads

read_corner_views {slow}
read_db $build_dir/cts/brecon.odb
read_mode_sdc func
set_wire_model
set_dont_use $dont_use_cells

# ============================================================================
#  Clock rule
# ============================================================================

# Clock nets take double spacing on Metal3 and Metal5 in the route that
# detailed routing follows, which keeps coupling off the trees: without it
# the routed clock skew was 1.02 ns in the core domain (route-10). The rule
# is off while the repair and antenna repair reroute nets incrementally,
# because the router stopped there three times on a ruled clock net
# (GRT-0183, heap underflow during 3D maze routing).
create_ndr -name clock_ndr -spacing {Metal3 *2 Metal5 *2}

# ============================================================================
#  Global route
# ============================================================================

set_groute_adjustments
global_route -congestion_iterations 100 \
    -congestion_report_file $build_dir/route/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

# ============================================================================
#  Repair with global-route parasitics
# ============================================================================

set_max_transition $repair_max_slew [current_design]
set_dont_use $repair_dont_use
# Two SRAM outputs ended 5% over their 64 fF after routing, so loads are
# repaired with 10% to spare
repair_design -cap_margin 10
unset_dont_use $repair_dont_use
repair_timing -setup -repair_tns 100 -max_passes $setup_repair_passes -setup_margin $groute_setup_margin
detailed_placement

# The whole design is routed again, with overflow iterations, and must end
# without overflow. An incremental route has none, and one after this repair
# left 109 gcells over (route-09).
assign_ndr -ndr clock_ndr -all_clocks
global_route -congestion_iterations 100 -congestion_report_file $build_dir/route/congestion_repair.rpt -verbose

estimate_parasitics -global_routing
report_slack "global route after repair"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

# make checks this figure against its floor once the database is written
# (route/gate.done), so that a run stopped there keeps its route
puts "gate: global route setup [sta::format_time [sta::worst_slack_cmd max] 3] ns"

# ============================================================================
#  Antennas
# ============================================================================

foreach net [[ord::get_db_block] getNets] {
    $net setNonDefaultRule NULL
}
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
assign_ndr -ndr clock_ndr -all_clocks
check_placement
write_db $build_dir/route/global.odb

