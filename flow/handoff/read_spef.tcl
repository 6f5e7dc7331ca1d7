# ============================================================================
#  read_spef.tcl    Parasitics of one corner on the physical netlist
# ============================================================================

source flow/setup.tcl
source flow/handoff/verdict.tcl
set netlist $::env(HANDOFF_NETLIST)
set spef    $::env(HANDOFF_FILE)
set corner  $::env(CORNER)

# The SPEF holds the antenna diodes' pins, so it is read on the netlist
# with physical cells
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_verilog $netlist
link_design $design_top
read_spef $spef

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [split [sta::redirect_string_end] "\n"]

# ============================================================================
#  Unannotated drivers
# ============================================================================

# Three kinds of driver carry no wire and so no parasitics. A clock-tree
# dummy load leaves its output open, a cell whose loads repair took away
# drives a net of one pin, and a port net joins only the port, its pad
# cell's pad pin and the bond pad above it, which touch without a wire.
set section  ""
set open     0
set dangling 0
set pad_nets 0
set partial  0
foreach line $report {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count partially]} {
        set section [expr {$partially ne "" ? "partial" : "full"}]
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq "partial"} {
        fail "driver $name is partly annotated"
        incr partial
        continue
    }
    if {[string first / $name] < 0} {
        set net [get_nets -quiet $name]
    } else {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            fail "unannotated driver $name is not in the netlist"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] == 0 || $net eq "NULL"} {
        incr open
        continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] == 1} {
        incr dangling
        continue
    }
    set abutted 1
    foreach net_pin [get_pins -quiet -of_objects $net] {
        set master [get_property [get_cells -of_objects $net_pin] ref_name]
        set pad_cell [expr {[string match {sg13g2_IOPad*} $master] || $master eq $bondpad_master}]
        if {[get_property $net_pin lib_pin_name] ne "pad" || !$pad_cell} {
            set abutted 0
        }
    }
    if {$abutted && [llength [get_ports -quiet -of_objects $net]] == 1} {
        incr pad_nets
    } else {
        fail "net [get_full_name $net] of driver $name has no parasitics"
    }
}
puts "spef $corner open outputs $open, drivers without load $dangling, pad nets $pad_nets, partly annotated $partial"

verdict spef
