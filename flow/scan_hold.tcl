# ============================================================================
#  scan_hold.tcl    Hold buffers of scan inputs moved off functional loads
# ============================================================================

proc inst_names {block} {
    set names [dict create]
    foreach inst [$block getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Loads reached from a net through buffers and delay cells
proc leaf_loads {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend leaves {*}[leaf_loads [$out getNet]]
                }
            }
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}

proc relocate_scan_hold {before label tag} {
    set block [ord::get_db_block]
    set moved {}
    set delays [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] || ![string match hold* $name]} {
            continue
        }
        set out "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set out [$iterm getNet]
            }
        }
        if {$out eq "NULL"} {
            continue
        }
        set scan {}
        set other 0
        foreach leaf [leaf_loads $out] {
            if {[[$leaf getMTerm] getName] eq "SCD"} {
                lappend scan "[[$leaf getInst] getName]/SCD"
            } else {
                incr other
            }
        }
        if {[llength $scan] == 0 || $other == 0} {
            continue
        }
        lappend moved $name
        foreach pin $scan {
            dict lappend delays $pin [[$inst getMaster] getName]
        }
    }
    puts "scan hold $label: [llength $moved] hold buffers moved to [dict size $delays] scan inputs"
    if {[llength $moved] == 0} {
        return
    }
    remove_buffers {*}$moved
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    dict for {pin masters} $delays {
        set iterm [$block findITerm $pin]
        set box [[$iterm getInst] getBBox]
        set x [expr {[$box xMin] / double($dbu)}]
        set y [expr {[$box yMin] / double($dbu)}]
        foreach master $masters {
            insert_buffer -load_pins [get_pins $pin] -buffer_cell $master -location [list $x $y] \
                -buffer_name hold_scan_${tag}_$index -net_name hold_scan_net_${tag}_$index
            incr index
        }
    }
}
