# ============================================================================
#  read_netlist.tcl    Final netlist linked with the kit's views
# ============================================================================

source flow/setup.tcl
source flow/handoff/verdict.tcl
set netlist $::env(HANDOFF_FILE)

# The netlist with physical cells needs the LEF views of the pad-ring
# fillers, corners and bond pads, which have no Liberty, so it is linked in
# OpenROAD. The logical netlist links on Liberty alone.
if {[info commands read_lef] ne ""} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
}
foreach lib $corner_libs(slow) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top

puts "netlist instances [llength [get_cells *]] ports [llength [get_ports *]]"

verdict netlist
