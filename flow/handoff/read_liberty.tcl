# ============================================================================
#  read_liberty.tcl    Timing model read back against the final layout
# ============================================================================

source flow/setup.tcl
source flow/handoff/verdict.tcl
set lib_file $::env(HANDOFF_FILE)
set corner   $::env(CORNER)

read_db $build_dir/final/brecon.odb
set block [ord::get_db_block]
read_liberty $lib_file

set cells [get_lib_cells -quiet */brecon_chip]
if {[llength $cells] != 1} {
    fail "$lib_file holds [llength $cells] cells named brecon_chip"
    verdict liberty
}
set cell_name [get_full_name $cells]

# ----------------------------------------------------------------------------
#  Pins against the ports
# ----------------------------------------------------------------------------

# The model lists the supplies as plain inputs, so only signal ports are
# held to their direction.
set directions {INPUT input OUTPUT output INOUT inout}
set port_names {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    lappend port_names $name
    set pin [get_lib_pins -quiet "$cell_name/$name"]
    if {[llength $pin] != 1} {
        fail "port $name has no pin in the model"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected [dict get $directions [$bterm getIoType]]
    if {[get_property $pin direction] ne $expected} {
        fail "pin $name is [get_property $pin direction], port is $expected"
    }
}

# Bus pins (link_d, out_d) stand beside their bits and are not counted
set extra {}
foreach pin [get_lib_pins -quiet "$cell_name/*"] {
    set name [get_name $pin]
    if {$name ni $port_names && [lsearch -glob $port_names "$name\\\[*"] < 0} {
        lappend extra $name
    }
}
puts "liberty $cell_name ports [llength $port_names], pins with no port [llength $extra]"
if {[llength $extra] > 0} {
    fail "pins with no port: $extra"
}

# The kit's cell Liberty of the corner, whose nominal conditions the model
# must carry
puts "liberty kit [lindex $corner_libs($corner) 0]"

verdict liberty
