# ============================================================================
#  mirror.tcl    Cell mirroring on the legalized placement
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
set_thread_count $threads

read_kit_views slow
read_db $build_dir/place/legal.odb

optimize_mirroring
check_placement -verbose

report_design_area

write_db $build_dir/place/brecon.odb
