# ---------------------------------------------------------------
# clock_balance.tcl  clk_core tree buffers stepped towards the insertion window
# ---------------------------------------------------------------
# Sourced by the ECO stage after the routed wires are extracted.

# The routed tree is later than its estimate at the tree stage, and its
# latest registers pass the insertion cap. With the wires extracted, each
# tree buffer above registers later than FLOW_ECO_CLOCK_CAP takes the next
# drive strength, from the leaves up, for a few rounds, so a buffer is
# stepped only while the stronger cells below it leave registers late; a
# leaf whose registers are all earlier than FLOW_ECO_CLOCK_FLOOR takes the
# next weaker one. The tree keeps its dont_touch mark for the repairs.
proc clock_tree_level {inst} {
    if {[regexp {_([0-9])_[0-9]+(_cell)?$} [$inst getName] - level]} {
        return $level
    }
    return -1
}

proc clock_registers_below {inst} {
    global clock_below
    if {[info exists clock_below($inst)]} {
        return $clock_below($inst)
    }
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set load_inst [$load getInst]
            set master [$load_inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {[dict exists $::clock_register_pins $load]} {
                lappend pins [dict get $::clock_register_pins $load]
            } elseif {[[$load getNet] getSigType] eq "CLOCK"} {
                lappend pins {*}[clock_registers_below $load_inst]
            }
        }
    }
    set clock_below($inst) $pins
    return $pins
}

proc balance_clock_tree {cap floor rounds} {
    global clock_below clock_register_pins
    set block [ord::get_db_block]
    # The ladder of drive strengths, each in the threshold flavour of the
    # tree's own cells.
    set ladder {BUFx8 BUFx12 BUFx16f BUFx24}
    set tree {}
    foreach inst [$block getInsts] {
        set level [clock_tree_level $inst]
        if {$level >= 0 && [regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] - base] \
            && [lsearch -exact $ladder $base] >= 0} {
            lappend tree [list $level $inst]
        }
    }
    set tree [lsort -integer -increasing -index 0 $tree]
    array unset clock_below
    set ::clock_register_pins [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
        dict set ::clock_register_pins [sta::sta_to_db_pin $pin] $pin
    }
    set all_pins [dict values $::clock_register_pins]
    for {set round 1} {$round <= $rounds} {incr round} {
        set up 0
        set down 0
        foreach entry $tree {
            lassign $entry level inst
            set pins [clock_registers_below $inst]
            if {![llength $pins]} {
                continue
            }
            set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
            set late [tcl::mathfunc::max {*}$arrivals]
            regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] - base flavour
            set position [lsearch -exact $ladder $base]
            set step 0
            if {$late > $cap && $position < [llength $ladder] - 1} {
                set step 1
                incr up
            } elseif {$level == 0 && $late < $floor && $position > 0} {
                set step -1
                incr down
            }
            if {$step} {
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$position + $step}]]_ASAP7_75t_$flavour]
                $inst setDoNotTouch 1
            }
        }
        set latest [tcl::mathfunc::max {*}[lmap pin $all_pins {get_property $pin arrival_max_rise}]]
        puts [format "eco: clock round %d, %d buffers stronger, %d weaker, latest register %.1f ps" $round $up $down $latest]
        if {$up == 0 && $down == 0} {
            break
        }
    }
}
