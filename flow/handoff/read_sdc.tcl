# ============================================================================
#  read_sdc.tcl    One mode's constraints on the logical netlist
# ============================================================================

source flow/setup.tcl
source flow/handoff/verdict.tcl
set netlist $::env(HANDOFF_NETLIST)
set sdc     $::env(HANDOFF_FILE)

foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_sdc $sdc

set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
puts "sdc clocks [llength $clocks] $clocks"
if {[llength $clocks] == 0} {
    fail "$sdc defines no clock"
}

verdict sdc
