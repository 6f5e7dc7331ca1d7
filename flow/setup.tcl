# ============================================================================
#  setup.tcl    Kit paths and flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
#  Design
# ----------------------------------------------------------------------------

set design_top    brecon_chip
set build_dir     build/flow
# The flow stages run at a fixed thread count, because timing-driven global
# placement and detailed routing give results that depend on it (the
# placement stopped at some counts), so the committed command repeats the
# release. Report sessions that change nothing may set REPORT_THREADS.
set flow_threads  10
set threads       [expr {[info exists ::env(REPORT_THREADS)] ? $::env(REPORT_THREADS) : $flow_threads}]

set core_period   8.3167

# ----------------------------------------------------------------------------
#  Kit
# ----------------------------------------------------------------------------

set platform_dir  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set bank_master   RM_IHPSG13_1P_512x32_c2_bm_bist
set obuf_master   RM_IHPSG13_1P_512x16_c2_bm_bist
set macro_masters [list $bank_master $obuf_master]

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef \
    $sram_dir/lef/$bank_master.lef \
    $sram_dir/lef/$obuf_master.lef]

# Liberty by corner: cells, pads, SRAMs
set corner_libs(slow) [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    $sram_dir/lib/${bank_master}_slow_1p08V_125C.lib \
    $sram_dir/lib/${obuf_master}_slow_1p08V_125C.lib]
set corner_libs(typ) [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $sram_dir/lib/${bank_master}_typ_1p20V_25C.lib \
    $sram_dir/lib/${obuf_master}_typ_1p20V_25C.lib]
set corner_libs(fast) [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $sram_dir/lib/${bank_master}_fast_1p32V_m55C.lib \
    $sram_dir/lib/${obuf_master}_fast_1p32V_m55C.lib]

# ----------------------------------------------------------------------------
#  Synthesis
# ----------------------------------------------------------------------------

# Input pads make cheap but huge buffers, so ABC must never pick them.
set dont_use_cells {
    sg13g2_IOPad*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_slgcp_1
    sg13g2_dfrbp_2
}
set tiehi_cell    {sg13g2_tiehi L_HI}
set tielo_cell    {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
#  Floorplan
# ----------------------------------------------------------------------------

set place_site        CoreSite
set die_height        1500.0
set target_util       0.46

# Outline frozen at RTL freeze, the length that 46% utilization gave then
# (the die area goal). A later netlist fills it more or less, and the die
# never grows with it.
set die_length        5293.0

# Pad ring: seal ring offset and bond pad, then the pad cell itself
set sealring_offset   70.0
set bondpad_size      70.0
set bondpad_master    bondpad_70x70
set pad_depth         180.0
set pad_width         80.0
set corner_master     sg13g2_Corner
set io_fillers {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
# Gap left on each side of a supply pad for an I/O filler
set supply_pad_gap    5.0

# Room between the pads' inner edge and the core for ring and pad routing
set core_margin       50.0

# Keep-out around each SRAM on its inner sides
set macro_halo        12.0

# ----------------------------------------------------------------------------
#  Power grid
# ----------------------------------------------------------------------------

set ring_width        10.0
set ring_spacing      5.0
set ring_core_offset  8.0
set strap_width       4.0
set tm2_strap_pitch   60.48
set tm1_strap_pitch   75.6
set macro_m5_width    2.0
set macro_m5_pitch    20.0

# ----------------------------------------------------------------------------
#  Placement
# ----------------------------------------------------------------------------

# At 0.60 the register-heavy west end of the channel reached 65% cell
# density after the clock tree, over the floorplan's 60%
set place_density       0.47
set signal_layers       Metal2-Metal5
set clock_layers        Metal3-Metal5

# Repair after global placement, to the same slew in every stage. A limit
# of 0.75 ns built buffer trees that left placed setup at -2.84 ns against
# -1.39 ns at 1.5 ns.
# The repair builds without sg13g2_buf_16 as well: route-25's channel held
# 804 wire and fanout repeaters of it, at 45 um2 each (sg13g2_buf_8: 24),
# and setup repair still sizes a buffer up to it where a path needs it.
# Without it the resizer takes the delay cells for buffers (a reset tree of
# sg13g2_dlygate4sd3_1 read -3.9 ns in a trial), so they are left out too.
set repair_max_slew     1.5
set repair_dont_use     {sg13g2_buf_1 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set setup_repair_passes 50
# The calibrated placement estimate still reads setup 0.35 ns better than
# the extraction at the median of the worst paths (rc_gap on route-03)
set setup_repair_margin 0.5
