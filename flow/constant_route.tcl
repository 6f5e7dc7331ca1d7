# ============================================================================
#  constant_route.tcl    Detailed route of the constant-net repair
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
set_thread_count $threads

read_corner_views {slow}
read_db $build_dir/constants/edit.odb

# ============================================================================
#  Fill cells and detailed route
# ============================================================================

# Nets that kept their wires are read back as they are, and the router
# only routes the nets whose wires the repair sessions removed.
filler_placement $fill_cells
connect_supplies
global_connect
check_placement

set route_options [list \
    -output_drc           $build_dir/constants/drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1]
detailed_route {*}$route_options

# ============================================================================
#  Antennas
# ============================================================================

if {[check_antennas]} {
    remove_fillers
    repair_antennas $diode_cell -iterations 3 -ratio_margin 30
    filler_placement $fill_cells
    connect_supplies
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/constants/antennas.rpt
check_placement

set output $build_dir/constants/brecon
write_db $output.odb
write_def $output.def

extract_routed $output.spef {slow}
