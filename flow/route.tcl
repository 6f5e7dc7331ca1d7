# ============================================================================
#  route.tcl    Fill cells, detailed route and extraction
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
set_thread_count $threads

read_corner_views {slow fast}
read_db $build_dir/route/global.odb
read_mode_sdc func
set_wire_model
set_dont_use $dont_use_cells

# ============================================================================
#  Fill cells
# ============================================================================

# Plain fill only, because the decap cells break Metal1 spacing. Placed
# ahead of the router, the fill is routed around like any cell.
filler_placement $fill_cells
connect_supplies
global_connect
check_placement

# ============================================================================
#  Detailed route
# ============================================================================

set route_options [list \
    -output_drc           $build_dir/route/drc.rpt \
    -drc_report_iter_step 5 \
    -verbose              1]
detailed_route {*}$route_options

# Long nets rerouted by the router can break the ratio again, and a diode
# needs the fill's room
if {[check_antennas]} {
    remove_fillers
    repair_antennas $diode_cell -iterations 3 -ratio_margin 30
    filler_placement $fill_cells
    connect_supplies
    global_connect
    detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/route/antennas.rpt
check_placement

write_db $build_dir/route/brecon.odb
write_def $build_dir/route/brecon.def

# Extraction drops the router's patches, so it follows the writes
source flow/extract.tcl
extract_routed $build_dir/route/brecon.spef {slow fast}

# The stage's slack lines come from one session for each mode and corner
# (stage_timing.tcl, run by the stage's make rule): with the slow and the
# fast corner loaded here, the forwarded output clock takes the fast
# latency against slow data and read -4.3 ns where sign-off's sessions
# show the design met.
