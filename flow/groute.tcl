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

# The nets that the repair and the placement legalisation changed are routed
# again incrementally, so that the route keeps the wires that the repair
# was timed on. A full reroute after the repair gave -1.234 ns where the
# repair had left -0.424 ns (runs/route-23.rst, section 2), and with the
# clock rule assigned it did not converge.
source flow/weak_drivers.tcl
route_changed_nets $build_dir/route/congestion_repair.rpt
report_slack "global route after repair"

# Weak gates that drive long wires on the remaining slow paths
buffer_weak_drivers $groute_setup_margin 3
puts "weak drivers: $weak_buffers buffers"
report_slack "global route after weak drivers"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3

# make checks this figure against its floor once the database is written
# (route/gate.done), so that a run stopped there keeps its route
puts "gate: global route setup [sta::format_time [sta::worst_slack_cmd max] 3] ns"

# ============================================================================
#  Antennas
# ============================================================================

# A diode at each SRAM input and beside each cell that an SRAM output
# drives (macro_diodes.tcl). Only the new diodes move in the legalisation,
# the cells' diodes first, since the SRAM's input diodes crowd the same
# rows in front of it, and their nets are routed again incrementally.
source flow/macro_diodes.tcl
global_route -start_incremental
legalise_new_cells [insert_macro_diodes groute load]
legalise_new_cells [insert_macro_diodes groute input]
pull_lacking_diodes
connect_supplies
global_connect
set report $build_dir/route/congestion_diodes.rpt
file delete -force $report
global_route -end_incremental -congestion_report_file $report
if {[congestion_violations $report] > 0} {
    error "macro diodes: incremental global route left [congestion_violations $report] congestion violations ($report)"
}
estimate_parasitics -global_routing
check_macro_diodes $build_dir/route/macro_diodes.rpt
report_slack "global route after diodes"

repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement
write_db $build_dir/route/global.odb

