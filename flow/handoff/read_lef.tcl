# ============================================================================
#  read_lef.tcl    LEF abstract read back against the final layout
# ============================================================================

source flow/setup.tcl
source flow/handoff/verdict.tcl
set lef_file $::env(HANDOFF_FILE)

read_db $build_dir/final/brecon.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
read_lef $lef_file

set master [[ord::get_db] findMaster brecon_chip]
if {$master eq "NULL"} {
    fail "$lef_file holds no macro brecon_chip"
    verdict lef
}

# ----------------------------------------------------------------------------
#  Size and class
# ----------------------------------------------------------------------------

puts "lef size [$master getWidth] x [$master getHeight] dbu, die [$die dx] x [$die dy] dbu"
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro size differs from the die"
}
if {[$master getType] ne "BLOCK"} {
    fail "macro class is [$master getType], not BLOCK"
}

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

set pin_count 0
foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "port $name has no pin"
        continue
    }
    incr pin_count
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fail "pin $name is [$mterm getIoType], port is [$bterm getIoType]"
    }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        incr shapes [llength [$mpin getGeometry]]
    }
    if {$shapes == 0} {
        fail "pin $name has no shape"
    }
}
set extra [expr {[llength [$master getMTerms]] - $pin_count}]
puts "lef pins $pin_count of [llength [$block getBTerms]] ports, $extra others"
if {$extra != 0} {
    fail "$extra pins match no port"
}

# ----------------------------------------------------------------------------
#  Obstructions
# ----------------------------------------------------------------------------

set blocked {}
foreach box [$master getObstructions] {
    lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
puts "lef obstructions on $blocked"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $blocked} {
        fail "no obstruction on $layer"
    }
}

verdict lef
