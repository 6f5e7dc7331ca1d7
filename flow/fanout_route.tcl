# ============================================================================
#  fanout_route.tcl    Detailed route of the nets that the fanout split changed
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
set_thread_count $threads

read_corner_views {slow}
read_db $build_dir/fanout/edit.odb

# Nets that kept their wires are read back as they are, and the router
# only routes the nets whose wires the split removed.
filler_placement $fill_cells
connect_supplies
global_connect
check_placement

set route_options [list \
    -output_drc           $build_dir/fanout/drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1]
detailed_route {*}$route_options

if {[check_antennas]} {
    remove_fillers
    repair_antennas $diode_cell -iterations 3 -ratio_margin 30
    filler_placement $fill_cells
    connect_supplies
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/fanout/antennas.rpt
check_placement

write_db  $build_dir/fanout/brecon.odb
write_def $build_dir/fanout/brecon.def
extract_routed $build_dir/fanout/brecon.spef {slow}
