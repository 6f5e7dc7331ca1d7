# ============================================================================
#  fanout.tcl    Check of the fanout limit on the ECO's database
# ============================================================================

# Liberty's fanout limit of 8 binds every net. The tree stage splits the
# clock tree's buffers over it as soon as the tree is built (clock_fanout.tcl)
# and the repairs keep data nets within it, so this stage changes nothing:
# it lists each net over the limit and fails if there is one. Antenna diodes
# do not count, as in sign-off's electrical check.

source flow/setup.tcl
source flow/common.tcl
source flow/backend.tcl
source flow/clock_fanout.tcl

read_corner_views {slow}
read_db $build_dir/$::env(FANOUT_INPUT)

set block [ord::get_db_block]
set over [nets_over_fanout $block]
foreach net $over {
    set driver [net_driver $net]
    set cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    puts [format "fanout: %s (%s) drives %d loads" [$net getName] $cell [fanout_count $net]]
}
puts "fanout: [llength $over] nets over $max_fanout loads in $::env(FANOUT_INPUT)"
if {[llength $over]} {
    error "fanout: [llength $over] nets over $max_fanout loads"
}

# Each SRAM input and each cell input that an SRAM output drives keeps its
# antenna diode (macro_diodes.tcl)
source flow/macro_diodes.tcl
check_macro_diodes $build_dir/fanout/macro_diodes.rpt
