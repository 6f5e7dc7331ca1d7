# ============================================================================
#  abstract.tcl    LEF abstract of the final layout
# ============================================================================

source flow/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)

read_db $build_dir/final/brecon.odb

# Nothing is routed over a finished chip, so every occupied layer is
# obstructed in full and the bond pads are the pins.
write_abstract_lef -bloat_occupied_layers $handoff_dir/brecon_chip.lef
