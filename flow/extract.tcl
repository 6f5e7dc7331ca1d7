# ============================================================================
#  extract.tcl    Extraction of the routed database
# ============================================================================

# Sign-off extracts once with the kit's rules and scales every capacitance
# by corner, so each corner reads its own scaled copy of one extraction.
set spef_scale {slow 1.12 typ 1 fast 0.88}

proc scaled_spef {spef corner} {
    return [file rootname $spef].$corner.spef
}

# The writer dates each file, so *DATE is emptied and the views of two runs
# compare byte for byte
proc write_scaled_spefs {spef} {
    exec sed -i {1,10s/^\*DATE .*/*DATE ""/} $spef
    foreach {corner scale} $::spef_scale {
        exec sed "s/^\\*C_UNIT .*/*C_UNIT $scale PF/" $spef > [scaled_spef $spef $corner]
    }
}

proc read_scaled_spefs {spef corners} {
    foreach corner $corners {
        read_spef -corner $corner [scaled_spef $spef $corner]
    }
}

# The kit's rules and the via resistances of sign-off. Extraction drops the
# router's patches and leaves off-grid pin entries as diagonal wires that
# the router cannot read back, so the database is written first and never
# routed again in the same session.
proc extract_routed {spef corners} {
    foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef
    write_scaled_spefs $spef
    read_scaled_spefs $spef $corners
}
