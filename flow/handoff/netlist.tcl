# ============================================================================
#  netlist.tcl    Final netlists with and without physical cells
# ============================================================================

source flow/setup.tcl
set handoff_dir $::env(HANDOFF_DIR)
set work_dir    $::env(HANDOFF_WORK)

read_db $build_dir/final/brecon.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
#  Physical-only masters
# ----------------------------------------------------------------------------

# Fill, decap, antenna diodes, pad-ring corners and fillers, bond pads, by
# LEF class
set physical_classes {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER COVER}
set physical_masters {}
set physical_count   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class  [$master getType]
    if {$class in $physical_classes || [string match ENDCAP* $class]} {
        lappend physical_masters [$master getName]
        incr physical_count
    }
}
set physical_masters [lsort -unique $physical_masters]

# ----------------------------------------------------------------------------
#  Netlists
# ----------------------------------------------------------------------------

write_verilog -remove_cells $physical_masters $handoff_dir/brecon_chip.v
write_verilog $handoff_dir/brecon_chip.physical.v

# Figures that the read-back check compares against
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
set counts [open $work_dir/netlist_counts.txt w]
puts $counts "instances     [llength [$block getInsts]]"
puts $counts "physical_only $physical_count"
puts $counts "signal_ports  $signal_ports"
puts $counts "masters       [join $physical_masters { }]"
close $counts
