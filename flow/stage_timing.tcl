# ============================================================================
#  stage_timing.tcl    Worst setup and hold of one stage, mode and corner
# ============================================================================

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/extract.tcl
set_thread_count $threads

set stage  $::env(STAGE)
set mode   $::env(MODE)
set corner $::env(CORNER)
set database [dict get {
    place  place/brecon.odb
    cts    cts/brecon.odb
    groute route/global.odb
    route  route/brecon.odb
    eco    eco/brecon.odb
    fanout fanout/brecon.odb
} $stage]

read_corner_views [list $corner]
read_db $build_dir/$database
set_wire_model

# Clocks are ideal until the trees stand
if {$stage eq "place"} {
    read_sdc flow/sdc/$mode.sdc
} else {
    read_mode_sdc $mode
}

switch $stage {
    place - cts {
        estimate_parasitics -placement
    }
    groute {
        set_groute_adjustments
        global_route -congestion_iterations 100
        estimate_parasitics -global_routing
    }
    route {
        read_scaled_spefs $build_dir/route/brecon.spef [list $corner]
    }
    eco - fanout {
        read_scaled_spefs $build_dir/$stage/brecon.spef [list $corner]
    }
}

puts [format "stage %-6s %-7s %-4s setup %8s  tns %10s  hold %8s" $stage $mode $corner \
    [sta::format_time [sta::worst_slack_cmd max] 3] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 3]]
