# ============================================================================
#  global_place.tcl    Global placement and scan stitching
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
set_thread_count $threads

read_kit_views slow
read_db $build_dir/pdn/brecon.odb
read_sdc flow/sdc/func.sdc
set_wire_model
set_dont_use $dont_use_cells

# ============================================================================
#  Global placement
# ============================================================================

# The test modes create their shift clocks on these buffers' outputs, and
# the timing-driven repair would remove them as idle in this mode.
set_dont_touch [get_cells u_core.u_clkctl.u_shift_buf_*]

# The timing-driven pass can abort inside the timer (an index out of range
# in RequiredCmp::requiredsSave while the resizer rebuffers). On the 1.1
# netlist the second of two reweights aborted, at 19% and at 30% overflow,
# at 1 and at 10 threads, so the pass reweights once. That one reweight
# comes late, at 25% overflow, where its buffers are kept on a nearly
# settled placement: at 64% placement repair ended at -1.94 ns, at 25% at
# -0.75 ns. Should it still abort, make reruns this stage with
# PLACE_MODE=routability.
#
# The reweight's repair buffers are not kept. On the netlist of the absent
# tile repairs they added 17% of cell area at 24% overflow, raised the
# target density from 0.50 to 0.58 and the placer diverged (GPL-0305),
# which left only the routability-driven fallback.
set timing_drive {-timing_driven}
if {[info exists ::env(PLACE_MODE)] && $::env(PLACE_MODE) eq "routability"} {
    set timing_drive {}
}

global_placement {*}$timing_drive -timing_driven_net_reweight_overflow {25} -keep_resize_below_overflow 0 -routability_driven -density $place_density \
    -pad_left 1 -pad_right 1

# Buffers kept from the timing-driven repair join the supplies
global_connect

# ============================================================================
#  Scan chains
# ============================================================================

set ::chains_file $build_dir/global/chains.txt
source $::env(SCAN_STITCH)

write_db $build_dir/global/brecon.odb
