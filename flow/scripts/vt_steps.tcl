# ---------------------------------------------------------------
# vt_steps.tcl  threshold-flavour steps that keep every wire
# ---------------------------------------------------------------
# Sourced by vt_eco.tcl. The kit's three flavours of a cell (_R, _L,
# _SL, slowest first) share their outline and pin shapes and differ only
# in the threshold layer, so a swap between them leaves the routed wires
# valid and the extracted parasitics in force.
set vt_order {R L SL}

# The cell name and flavour of a master, or {} for a cell without
# flavours (SRAMs, tap and fill cells of no flavour).
proc vt_split {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name - base flavour]} {
        return [list $base $flavour]
    }
    return {}
}

# The database instance of a timing-graph name. The database keeps the
# brackets of bus-bit names escaped, the timer's names do not.
proc vt_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    return $inst
}

# The master one step faster (step 1) or slower (step -1), or NULL.
proc vt_neighbour {inst step} {
    set split [vt_split [[$inst getMaster] getName]]
    if {$split eq {}} {
        return NULL
    }
    lassign $split base flavour
    set position [expr {[lsearch -exact $::vt_order $flavour] + $step}]
    if {$position < 0 || $position >= [llength $::vt_order]} {
        return NULL
    }
    return [[ord::get_db] findMaster $base[lindex $::vt_order $position]]
}

# Swaps an instance one flavour step. dont_touch (the clock tree) is
# lifted for the swap and set again.
proc vt_step {inst step} {
    set master [vt_neighbour $inst $step]
    if {$master eq "NULL"} {
        return 0
    }
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $touch
    return 1
}

# =============================================================
# Record and check of every change
# =============================================================
proc vt_snapshot {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

# Fails unless every instance is where it was, and every changed master
# is another flavour of the same cell. Returns the changes by flavour.
proc vt_changes {before} {
    set after [vt_snapshot]
    if {[dict size $after] != [dict size $before]} {
        error "vt_eco: [dict size $before] instances before, [dict size $after] after"
    }
    set changes [dict create]
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            error "vt_eco: new instance $name"
        }
        set old [dict get $before $name]
        if {[lrange $old 1 end] ne [lrange $state 1 end]} {
            error "vt_eco: $name moved"
        }
        set old_master [lindex $old 0]
        set new_master [lindex $state 0]
        if {$old_master eq $new_master} {
            continue
        }
        set old_split [vt_split $old_master]
        set new_split [vt_split $new_master]
        if {$old_split eq {} || $new_split eq {} || [lindex $old_split 0] ne [lindex $new_split 0]} {
            error "vt_eco: $name changed from $old_master to $new_master, not a flavour of it"
        }
        dict incr changes "[lindex $old_split 1]->[lindex $new_split 1]"
    }
    return $changes
}

# The count of wire entries of every net, a check that no wire changed.
proc vt_wire_entries {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr count [$wire count]
        }
    }
    return $count
}

# =============================================================
# Clock tree
# =============================================================
# Every cell of the clk_core network below the port, with the register
# clock pins below it.
proc vt_clock_cells {} {
    set block [ord::get_db_block]
    set register_pins [dict create]
    foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
        dict set register_pins [sta::sta_to_db_pin $pin] $pin
    }
    set cells {}
    set depth 0
    set frontier [list [$block findNet clk_core]]
    array set below {}
    array set seen {}
    set order {}
    # Breadth first from the port, cells in the order met.
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [dict exists $register_pins $iterm]} {
                    continue
                }
                if {[info exists seen([$inst getName])]} {
                    continue
                }
                set seen([$inst getName]) 1
                lappend order $inst
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    # Registers below each cell, deepest first.
    set result {}
    foreach inst [lreverse $order] {
        set pins {}
        foreach out [$inst getITerms] {
            if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
                continue
            }
            foreach iterm [[$out getNet] getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[dict exists $register_pins $iterm]} {
                    lappend pins [dict get $register_pins $iterm]
                } elseif {[info exists below([[$iterm getInst] getName])]} {
                    lappend pins {*}$below([[$iterm getInst] getName])
                }
            }
        }
        set below([$inst getName]) $pins
        if {[llength $pins]} {
            lappend result [list $inst $pins]
        }
    }
    return [list $result [dict values $register_pins]]
}

# Cells above registers later than cap take the next faster flavour,
# deepest first, for a few rounds, unless a port register below them
# arrives within 5 ps of floor. A cell that drives a port register
# earlier than floor takes the next slower flavour, unless a register
# below it arrives within 10 ps of cap. port_pins holds the names of the
# port registers.
proc vt_clock_trim {cap floor port_pins rounds} {
    lassign [vt_clock_cells] cells all_pins
    for {set round 1} {$round <= $rounds} {incr round} {
        set faster 0
        set slower 0
        foreach entry $cells {
            lassign $entry inst pins
            set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
            set port_arrivals {}
            foreach pin $pins arrival $arrivals {
                if {[dict exists $port_pins [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend port_arrivals $arrival
                }
            }
            set latest [tcl::mathfunc::max {*}$arrivals]
            set port_earliest [expr {[llength $port_arrivals] ? [tcl::mathfunc::min {*}$port_arrivals] : 1e9}]
            if {$latest > $cap && $port_earliest > $floor + 5} {
                incr faster [vt_step $inst 1]
            } elseif {$port_earliest < $floor && $latest < $cap - 10} {
                incr slower [vt_step $inst -1]
            }
        }
        set arrivals [lmap pin $all_pins {get_property $pin arrival_max_rise}]
        set port_arrivals [lmap pin $all_pins {expr {[dict exists $port_pins [get_full_name [get_cells -of_objects $pin]]] ? [get_property $pin arrival_max_rise] : [continue]}}]
        puts [format "vt_eco: clock round %d, %d cells faster, %d slower, registers %.1f to %.1f ps, port registers %.1f to %.1f ps" \
            $round $faster $slower [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [tcl::mathfunc::min {*}$port_arrivals] [tcl::mathfunc::max {*}$port_arrivals]]
        if {!$faster && !$slower} {
            break
        }
    }
}

# The registers that capture the given input ports or launch the given
# output ports, as a dict of instance names.
proc vt_port_registers {patterns} {
    set found [dict create]
    set inputs  [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    # Path objects live only until the next search, so each search is
    # read at once.
    if {[llength $inputs]} {
        vt_mark_registers found [find_timing_paths -from $inputs -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    if {[llength $outputs]} {
        vt_mark_registers found [find_timing_paths -to $outputs -path_delay max \
            -group_path_count 100000 -endpoint_path_count 100000]
    }
    return $found
}

proc vt_mark_registers {found_name paths} {
    upvar 1 $found_name found
    set cells {}
    foreach path $paths {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {![get_property $pin is_port]} {
                lappend cells [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }
    foreach cell $cells {
        dict set found $cell 1
    }
}

# =============================================================
# Setup
# =============================================================
# The cells of each path that misses setup by less than margin take the
# next faster flavour while their hold slack stays above hold_guard,
# for a few rounds. (repair_timing's own threshold swap crashed in the
# global router's callback on a routed database.)
proc vt_setup_step {margin hold_guard rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set candidates [vt_path_cells max slow $margin 0 5000]
        set faster [vt_step_where $candidates 1 slack_min $hold_guard 1]
        set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
        set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts "vt_eco: setup round $round, [dict size $candidates] cells on paths, $faster faster, worst setup $worst"
        if {!$faster} {
            break
        }
    }
}

# The cells on the paths of the given scenes that miss by less than
# margin, at most count paths a group, as a dict of instance name to output pin name, the capturing
# cell aside where exclude_end is set. Path objects live only until the
# next timing query, so each search is read into names before any slack
# is asked for.
proc vt_path_cells {delay scenes margin exclude_end count} {
    set candidates [dict create]
    foreach scene $scenes {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $count \
            -endpoint_path_count 1 -slack_max $margin]
        foreach path $paths {
            set end_inst [expr {$exclude_end ? [get_full_name [get_cells -of_objects [get_property $path endpoint]]] : ""}]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                set name [get_full_name [get_cells -of_objects $pin]]
                if {$name ne $end_inst} {
                    dict set candidates $name [get_full_name $pin]
                }
            }
        }
    }
    return $candidates
}

# Steps each candidate (instance name to output pin name) whose pin's
# slack property stays above guard; an unconstrained pin is stepped
# where unconstrained is set. Tree cells (dont_touch) are left alone.
# Returns the count of cells stepped.
proc vt_step_where {candidates step property guard unconstrained} {
    set stepped 0
    dict for {name pin_name} $candidates {
        set inst [vt_find_inst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} {
            continue
        }
        set slack [get_property [get_pins $pin_name] $property]
        if {$slack eq "" ? $unconstrained : $slack > $guard} {
            incr stepped [vt_step $inst $step]
        }
    }
    return $stepped
}

# =============================================================
# Useful skew
# =============================================================
# The clock cell that drives a register's clock pin (the clock pin of an
# SRAM too), by instance name, or "".
proc vt_clock_driver {cell_name} {
    set inst [vt_find_inst $cell_name]
    if {$inst eq "NULL"} {
        return ""
    }
    # The SRAM's LEF marks its clock pin as a signal.
    set block_clock [expr {[[$inst getMaster] isBlock] ? "clk" : ""}]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" \
                || ([$mterm getSigType] ne "CLOCK" && [$mterm getName] ne $block_clock)} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                return [[$driver getInst] getName]
            }
        }
    }
    return ""
}

# The figure that the skew step lowers: the slow corner's setup misses
# and both corners' hold misses, in ps, hold weighted ten times since
# its misses are few and small.
proc vt_skew_cost {} {
    set setup [total_negative_slack -max -scene slow]
    set hold [expr {[total_negative_slack -min -scene fast] + [total_negative_slack -min -scene slow]}]
    return [expr {-$setup - 10.0 * $hold}]
}

# The clock cells next to the registers of failing paths take one
# flavour step each where that lowers the cost: for setup the capturing
# register's clock later and the launching one's earlier, for hold the
# reverse. A step is kept only if the cost falls, no register below the
# cell passes cap and no port register below it falls under floor.
proc vt_skew_step {cap floor port_pins rounds} {
    lassign [vt_clock_cells] cells all_pins
    array set below {}
    foreach entry $cells {
        set below([[lindex $entry 0] getName]) [lindex $entry 1]
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        # Path objects live only until the next timing query, so each
        # search is read into names at once.
        set moves [dict create]
        foreach {delay scene sign} {max slow 1 min fast -1 min slow -1} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 300 \
                -endpoint_path_count 1 -slack_max 0]
            foreach path $paths {
                set start [get_property $path startpoint]
                set end [get_property $path endpoint]
                if {![get_property $start is_port]} {
                    dict set moves [list [get_full_name [get_cells -of_objects $start]] $sign] 1
                }
                if {![get_property $end is_port]} {
                    dict set moves [list [get_full_name [get_cells -of_objects $end]] [expr {-$sign}]] 1
                }
            }
        }
        set tried [dict create]
        set kept 0
        set cost [vt_skew_cost]
        set start_cost $cost
        foreach move [dict keys $moves] {
            lassign $move register step
            set driver [vt_clock_driver $register]
            if {$driver eq "" || [dict exists $tried [list $driver $step]]} {
                continue
            }
            dict set tried [list $driver $step] 1
            # Tree cells only; an SRAM's own clock buffers have no
            # register below them.
            set inst [vt_find_inst $driver]
            if {$inst eq "NULL" || ![$inst isDoNotTouch] || ![vt_step $inst $step]} {
                continue
            }
            set pins [expr {[info exists below($driver)] ? $below($driver) : {}}]
            set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
            set port_arrivals {}
            foreach pin $pins arrival $arrivals {
                if {[dict exists $port_pins [get_full_name [get_cells -of_objects $pin]]]} {
                    lappend port_arrivals $arrival
                }
            }
            set new_cost [vt_skew_cost]
            if {[tcl::mathfunc::max 0.0 {*}$arrivals] <= $cap && [tcl::mathfunc::min 1e9 {*}$port_arrivals] >= $floor \
                    && $new_cost < $cost - 0.01} {
                set cost $new_cost
                incr kept
            } else {
                vt_step $inst [expr {-$step}]
            }
        }
        puts [format "vt_eco: skew round %d, %d of %d clock cell steps kept, cost %.1f to %.1f" \
            $round $kept [dict size $tried] $start_cost $cost]
        if {!$kept} {
            break
        }
    }
}

# =============================================================
# Hold
# =============================================================
# The cells of each path that misses hold by less than margin, the
# capturing register aside, take the next slower flavour while their
# setup slack stays above setup_guard. Repeated for a few rounds.
proc vt_hold_step {margin setup_guard rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set candidates [vt_path_cells min {fast slow} $margin 1 2000]
        set slower [vt_step_where $candidates -1 slack_max $setup_guard 0]
        set worst {}
        foreach scene {fast slow} {
            set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
            lappend worst $scene [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        }
        puts "vt_eco: hold round $round, $slower cells slower, worst hold $worst"
        if {!$slower} {
            break
        }
    }
}

# =============================================================
# Slew
# =============================================================
# The driver of each net with a pin over its slew limit takes the
# faster flavour, unless a path through it would then be short of hold.
proc vt_slew_step {hold_guard rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [dict create]
        foreach pin [vt_slew_violators] {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
                }
            }
        }
        set faster [vt_step_where $drivers 1 slack_min $hold_guard 1]
        puts "vt_eco: slew round $round, $faster drivers faster, [llength [vt_slew_violators]] pins over the limit"
        if {!$faster} {
            break
        }
    }
}

proc vt_slew_violators {} {
    set pins {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line - name]} {
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1} {
                lappend pins [lindex $pin 0]
            } elseif {![llength [get_ports -quiet $name]]} {
                error "vt_eco: slew report names $name, neither a pin nor a port"
            }
        }
    }
    return $pins
}
