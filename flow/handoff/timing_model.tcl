# ============================================================================
#  timing_model.tcl    Liberty timing model of one corner, func mode
# ============================================================================

source flow/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)
set corner      $::env(CORNER)

# Each corner runs in a session of its own. With all three corners loaded,
# the fast model carried the slow corner's nominal voltage and temperature.
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $build_dir/final/brecon.odb

# The derived SDC leaves out the board driver and the forwarded clock, so
# that the arcs start at the pad pins and out_clk is timed from clk_core.
read_sdc $work_dir/func_model.sdc
set_propagated_clock [all_clocks]
read_spef $build_dir/fanout/brecon.$corner.spef

write_timing_model -library_name brecon_chip_$corner -cell_name brecon_chip \
    $handoff_dir/brecon_chip_$corner.lib
