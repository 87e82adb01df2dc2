# ---------------------------------------------------------------
# net_steps.tcl  placement in the fill, sizing and buffering of a few nets
# ---------------------------------------------------------------
# Sourced by net_eco.tcl. A cell that grows or a buffer that is added
# takes the sites of fill cells (decaps and fillers, which have supply
# pins only) in its own row; no other cell moves, so only the nets of
# the changed cells lose their wires.

# =============================================================
# Rows and the fill in them
# =============================================================
proc net_is_fill {master_name} {
    return [regexp {^(DECAPx[0-9]+|FILLER|FILLERxp5)_ASAP7_75t_(R|L|SL)$} $master_name]
}

# An index of every placed instance by row: row y origin to a list of
# {x_min x_max instance}. A taller cell (an SRAM) is listed in every row
# that it covers. The SRAMs split a row into segments of the same y, so
# net_row_info holds a list of {x_min x_max site height orient} a y.
proc net_build_rows {} {
    global net_rows net_row_info
    set block [ord::get_db_block]
    set net_rows [dict create]
    set net_row_info [dict create]
    foreach row [$block getRows] {
        set site [$row getSite]
        lassign [$row getOrigin] x y
        set box [$row getBBox]
        dict lappend net_row_info $y [list [$box xMin] [$box xMax] [$site getWidth] [$site getHeight] [$row getOrient]]
        dict set net_rows $y {}
    }
    set ys [lsort -integer [dict keys $net_row_info]]
    set height [lindex [dict get $net_row_info [lindex $ys 0]] 0 3]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $height} {
            if {[dict exists $net_rows $y]} {
                dict lappend net_rows $y [list [$box xMin] [$box xMax] $inst]
            }
        }
    }
}

# The instances of row y that overlap x_min..x_max, skipping one.
proc net_row_overlaps {y x_min x_max skip} {
    global net_rows
    set found {}
    foreach entry [dict get $net_rows $y] {
        lassign $entry a b inst
        if {$a < $x_max && $b > $x_min && $inst ne $skip} {
            lappend found $entry
        }
    }
    return $found
}

# The row segment of y that holds x_min..x_max, or {}.
proc net_segment {y x_min x_max} {
    foreach segment [dict get $::net_row_info $y] {
        lassign $segment row_min row_max
        if {$x_min >= $row_min && $x_max <= $row_max} {
            return $segment
        }
    }
    return {}
}

# Whether x_min..x_max of row y holds nothing but fill (and skip).
proc net_span_free {y x_min x_max skip} {
    if {[net_segment $y $x_min $x_max] eq {}} {
        return 0
    }
    foreach entry [net_row_overlaps $y $x_min $x_max $skip] {
        if {![net_is_fill [[[lindex $entry 2] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Removes the fill of x_min..x_max in row y and enters inst there. The
# fill's sites on either side are filled again by place_fill.
proc net_take_span {y x_min x_max inst} {
    global net_rows net_removed_fill
    foreach entry [net_row_overlaps $y $x_min $x_max $inst] {
        set fill [lindex $entry 2]
        set entries [dict get $net_rows $y]
        set index [lsearch -exact -index 2 $entries $fill]
        dict set net_rows $y [lreplace $entries $index $index]
        odb::dbInst_destroy $fill
        incr net_removed_fill
    }
    set entries [dict get $net_rows $y]
    set index [lsearch -exact -index 2 $entries $inst]
    if {$index >= 0} {
        set entries [lreplace $entries $index $index]
    }
    lappend entries [list $x_min $x_max $inst]
    dict set net_rows $y $entries
}

# The free spot for a cell of the given width nearest to x y (database
# units) within max_rows rows, as {x y orient}, or {}.
proc net_find_spot {x y width max_rows} {
    global net_row_info
    set best {}
    set best_cost {}
    dict for {row_y segments} $net_row_info {
        lassign [lindex $segments 0] row_min - site height
        if {abs($row_y - $y) > $max_rows * $height} {
            continue
        }
        set start [expr {$row_min + (($x - $row_min) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            foreach x_try [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
                set cost [expr {abs($x_try - $x) + abs($row_y - $y)}]
                if {$best_cost ne {} && $cost >= $best_cost} {
                    continue
                }
                if {[net_span_free $row_y $x_try [expr {$x_try + $width}] NULL]} {
                    set orient [lindex [net_segment $row_y $x_try [expr {$x_try + $width}]] 4]
                    set best [list $x_try $row_y $orient]
                    set best_cost $cost
                }
            }
        }
    }
    return $best
}

# =============================================================
# Net and instance names
# =============================================================
proc net_db_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $name]]
    }
    return $net
}

# Marks every signal net of an instance for routing again.
proc net_mark_nets {inst} {
    global net_touched
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set net_touched [$net getName] 1
        }
    }
}

proc net_allowed {master_name} {
    foreach pattern $::env(FLOW_DONT_USE) {
        if {[string match $pattern $master_name]} {
            return 0
        }
    }
    return 1
}

# =============================================================
# Slew and capacitance: a buffer in front of the far loads
# =============================================================
# For each net with a pin over its slew limit (kind slew), or whose
# driver's load is within margin percent of its capacitance limit or over
# it (kind capacitance), the loads farther than near (um) from the driver
# move behind a new buffer, placed in the fill nearest the middle between
# the driver and those loads. A capacitance net with no load that far
# moves its farther half.
# Driver pins whose load is over (100 - margin) percent of their
# capacitance limit at either corner, read from the timer's report of
# the worst pins. A line that the reader does not know, a report with no
# pin, or one whose last pin is still within the margin (more may follow)
# stops the stage.
proc net_capacitance_pins {margin} {
    set count 400
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_count $count
    set report [sta::redirect_string_end]
    set pins {}
    set read 0
    set last_within 0
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line - name limit cap]} {
            incr read
            set last_within [expr {$cap > $limit * (1.0 - $margin / 100.0)}]
            if {!$last_within} {
                continue
            }
            set pin [get_pins -quiet $name]
            if {[llength $pin] == 1} {
                lappend pins [lindex $pin 0]
            } elseif {![llength [get_ports -quiet $name]]} {
                error "net_eco: capacitance report names $name, neither a pin nor a port"
            }
        } elseif {![regexp {^\s*$|^max capacitance$|^Pin\s+Limit\s+Cap\s+Slack$|^-+$} $line]} {
            error "net_eco: capacitance report line not read: $line"
        }
    }
    if {!$read} {
        error "net_eco: the capacitance report names no pin"
    }
    if {$last_within && $read >= $count} {
        error "net_eco: more than $count pins within $margin% of their capacitance limit"
    }
    return $pins
}

proc net_slew_step {buffer_cell near} {
    net_buffer_loads slew [vt_slew_violators] $buffer_cell $near
}

proc net_capacitance_step {buffer_cell near margin} {
    net_buffer_loads capacitance [net_capacitance_pins $margin] $buffer_cell $near
}

proc net_buffer_loads {kind pins buffer_cell near} {
    global net_changes net_buffer_count
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set nets [dict create]
    foreach pin $pins {
        foreach net [get_nets -quiet -of_objects $pin] {
            dict set nets [get_full_name $net] 1
        }
    }
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        error "net_eco: no cell $buffer_cell"
    }
    set prefix [dict get {slew net_eco_slew_ capacitance net_eco_cap_} $kind]
    foreach name [dict keys $nets] {
        set db_net [net_db_net $name]
        set driver ""
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength [$db_net getBTerms]]} {
            puts "net_eco: $kind net $name has no cell driver or a port, left"
            continue
        }
        lassign [$driver getAvgXY] - dx dy
        set far {}
        set by_distance {}
        foreach iterm $loads {
            lassign [$iterm getAvgXY] - lx ly
            set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
            lappend by_distance [list $distance $iterm]
            if {$distance > $near * $dbu} {
                lappend far $iterm
            }
        }
        if {![llength $far] && $kind eq "capacitance" && [llength $loads] > 1} {
            set by_distance [lsort -integer -decreasing -index 0 $by_distance]
            set far [lmap entry [lrange $by_distance 0 [expr {[llength $loads] / 2 - 1}]] {lindex $entry 1}]
        }
        if {![llength $far]} {
            puts "net_eco: $kind net $name has no load farther than $near um, left"
            continue
        }
        set sx 0
        set sy 0
        foreach iterm $far {
            lassign [$iterm getAvgXY] - lx ly
            incr sx $lx
            incr sy $ly
        }
        set tx [expr {($dx + $sx / [llength $far]) / 2}]
        set ty [expr {($dy + $sy / [llength $far]) / 2}]
        set spot [net_find_spot $tx $ty [$master getWidth] 6]
        if {$spot eq {}} {
            error "net_eco: no free sites for a buffer on $name"
        }
        lassign $spot x y orient
        set load_pins [lmap iterm $far {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]
        set load_pins [lmap pin_name $load_pins {string map {"\\" ""} $pin_name}]
        set buffer_name $prefix[incr net_buffer_count($kind)]
        set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[llength $far] == [llength $loads]} {
            insert_buffer -buffer_cell $buffer_cell -net $name -location $location \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
        } else {
            insert_buffer -buffer_cell $buffer_cell -load_pins $load_pins -location $location \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
        }
        # The buffer is the new driver of the far loads.
        set inst NULL
        foreach iterm [[[lindex $far 0] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
            }
        }
        if {$inst eq "NULL" || [$inst getMaster] ne $master} {
            error "net_eco: no buffer drives the far loads of $name"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        net_take_span $y $x [expr {$x + [$master getWidth]}] $inst
        net_mark_nets $inst
        lappend net_changes [format "%-6s %-40s %s at (%.3f, %.3f) drives %d of %d loads of %s" \
            [dict get {slew slew capacitance cap} $kind] [$inst getName] $buffer_cell \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $far] [llength $loads] $name]
        puts "net_eco: [lindex $net_changes end]"
    }
}

# =============================================================
# Setup: other sizes on the failing paths
# =============================================================
# The other sizes of an instance's family and flavour (same function and
# pins, another drive), narrowest first. The kit's widths do not follow
# the drive (XOR2x1 is wider than XOR2x2), so smaller and larger sizes
# are both tried and the timer decides.
proc net_other_masters {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^([A-Z0-9]+?)x([0-9p]+f?)_ASAP7_75t_(R|L|SL)$} $name - family - flavour]} {
        return {}
    }
    set others {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {[regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $other]
                && $other ne $name && [net_allowed $other]} {
                lappend others [list [$master getWidth] $master]
            }
        }
    }
    return [lmap entry [lsort -integer -index 0 $others] {lindex $entry 1}]
}

# The left edge nearest inst's own at which master fits in inst's sites
# and free fill, or "". A narrower master keeps the left edge; the
# sites that it frees are filled again by place_fill.
proc net_resize_spot {inst master} {
    set box [$inst getBBox]
    set y [$box yMin]
    set x0 [$box xMin]
    set grow [expr {[$master getWidth] - [[$inst getMaster] getWidth]}]
    if {$grow <= 0} {
        return $x0
    }
    set site [lindex [dict get $::net_row_info $y] 0 2]
    for {set shift 0} {$shift <= $grow} {incr shift $site} {
        set x [expr {$x0 - $shift}]
        if {[net_span_free $y $x [expr {$x + [$master getWidth]}] $inst]} {
            return $x
        }
    }
    return ""
}

proc net_resize {inst master x} {
    set y [[$inst getBBox] yMin]
    $inst swapMaster $master
    $inst setLocation $x $y
    net_take_span $y $x [expr {$x + [$master getWidth]}] $inst
}

proc net_worst {delay scene} {
    set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

# The capturing register of each setup path below margin takes its
# faster flavour, and the path's cells take another size, one at a time,
# where the path's slack gains, the worst setup slack does not lose and
# hold at the cell stays above hold_guard. Rounds stop when a round
# changes nothing.
proc net_setup_step {margin hold_guard rounds} {
    global net_changes
    for {set round 1} {$round <= $rounds} {incr round} {
        set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
            -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
        set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
        set grown 0
        foreach endpoint $endpoints {
            set cells {}
            set path [lindex [find_timing_paths -path_delay max -scenes slow -to [get_pins $endpoint]] 0]
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                    continue
                }
                lappend cells [list [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]]
            }
            # The capturing register's faster flavour has the same
            # outline and pins and a shorter setup time.
            set end_inst [vt_find_inst [get_full_name [get_cells -of_objects [get_pins $endpoint]]]]
            set end_slack [get_property [get_pins $endpoint] slack_max]
            set worst [net_worst max slow]
            if {$end_slack < $margin && ![$end_inst isDoNotTouch] && [vt_step $end_inst 1]} {
                set gain [expr {[get_property [get_pins $endpoint] slack_max] - $end_slack}]
                set hold [tcl::mathfunc::min {*}[lmap pin [get_pins -of_objects [get_cells -of_objects [get_pins $endpoint]] -filter "direction == input"] {
                    set value [get_property $pin slack_min]
                    expr {$value eq "" ? 1e9 : $value}
                }]]
                if {$gain > 0.5 && [net_worst max slow] >= min($worst, $margin) - 0.01 && $hold > $hold_guard} {
                    incr grown
                    lappend net_changes [format "setup  %-40s %s, %s +%.1f ps" [$end_inst getName] \
                        [[$end_inst getMaster] getName] $endpoint $gain]
                    puts "net_eco: [lindex $net_changes end]"
                } else {
                    vt_step $end_inst -1
                }
            }
            foreach cell $cells {
                lassign $cell name pin_name
                set inst [vt_find_inst $name]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
                    continue
                }
                set end_slack [get_property [get_pins $endpoint] slack_max]
                if {$end_slack >= $margin} {
                    break
                }
                set worst [net_worst max slow]
                set old [$inst getMaster]
                set best {}
                set best_gain 0.5
                foreach master [net_other_masters $inst] {
                    set x [net_resize_spot $inst $master]
                    if {$x eq ""} {
                        continue
                    }
                    # A trial changes the master only; the parasitics
                    # stay those of the extracted wires.
                    $inst swapMaster $master
                    set gain [expr {[get_property [get_pins $endpoint] slack_max] - $end_slack}]
                    set hold [get_property [get_pins $pin_name] slack_min]
                    set ok [expr {$gain > $best_gain && [net_worst max slow] >= min($worst, $margin) - 0.01
                        && ($hold eq "" || $hold > $hold_guard)}]
                    if {$ok} {
                        set best [list $master $x]
                        set best_gain $gain
                    }
                    $inst swapMaster $old
                }
                if {$best ne {}} {
                    net_resize $inst {*}$best
                    net_mark_nets $inst
                    incr grown
                    lappend net_changes [format "setup  %-40s %s to %s, %s +%.1f ps" $name \
                        [$old getName] [[lindex $best 0] getName] $endpoint $best_gain]
                    puts "net_eco: [lindex $net_changes end]"
                }
            }
        }
        puts "net_eco: setup round $round, $grown cells changed, worst setup [net_worst max slow]"
        if {!$grown} {
            break
        }
    }
}

# =============================================================
# Useful skew: a later clock for a capturing register
# =============================================================
# The register's clock pin, as a database terminal, or NULL.
proc net_clock_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    return NULL
}

# The worst hold slack over a register's inputs other than its clock
# (data, scan in, scan enable) at every corner, and the worst setup slack of the paths that it launches.
proc net_register_slacks {cell clock_name} {
    set hold 1e9
    set setup 1e9
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {[get_property $pin lib_pin_name] eq $clock_name} {
            continue
        }
        if {$direction eq "input"} {
            set value [get_property $pin slack_min]
            if {$value ne "" && $value < $hold} {
                set hold $value
            }
        } elseif {$direction eq "output"} {
            set value [get_property $pin slack_max]
            if {$value ne "" && $value < $setup} {
                set setup $value
            }
        }
    }
    return [list $hold $setup]
}

# Takes a skew buffer out again: the register's clock pin goes back on
# the leaf net, and the buffer and its net are removed.
proc net_skew_undo {clock_iterm leaf buffer} {
    set own_net [$clock_iterm getNet]
    set touch [$leaf isDoNotTouch]
    $leaf setDoNotTouch 0
    $own_net setDoNotTouch 0
    $clock_iterm disconnect
    $clock_iterm connect $leaf
    foreach iterm [$buffer getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    $leaf setDoNotTouch $touch
    odb::dbInst_destroy $buffer
    if {$own_net ne "NULL" && $own_net ne $leaf && [llength [$own_net getITerms]] == 0} {
        odb::dbNet_destroy $own_net
    }
}

# The capturing register of each setup path still below margin gets its
# clock through a buffer of its own, of the size among cells that leaves
# the most slack on both sides of the register: its own path later by
# the buffer's delay, and the paths that it launches shorter by the
# same. A buffer is kept only where every input of the register keeps
# hold_guard of hold at every corner, the register's clock arrives no
# later than cap, the worst setup slack does not lose and the path
# gains; it takes fill sites near the register. Port registers are
# left alone (their skew has its own limit).
proc net_skew_step {cells margin hold_guard cap port_pins} {
    global net_changes
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 50 \
        -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
    set endpoints [lmap path $paths {get_full_name [get_property $path endpoint]}]
    set masters [lmap name $cells {
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            error "net_eco: no cell $name"
        }
        set master
    }]
    set count 0
    foreach endpoint $endpoints {
        set end_pin [get_pins -quiet $endpoint]
        if {![llength $end_pin]} {
            continue
        }
        set cell [get_cells -of_objects $end_pin]
        set name [get_full_name $cell]
        set inst [vt_find_inst $name]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]
                || [dict exists $port_pins $name]} {
            continue
        }
        set clock_iterm [net_clock_iterm $inst]
        if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
            continue
        }
        set end_slack [get_property $end_pin slack_max]
        if {$end_slack >= $margin} {
            continue
        }
        set worst [net_worst max slow]
        lassign [net_register_slacks $cell [[$clock_iterm getMTerm] getName]] hold_before launch_before
        if {$hold_before <= $hold_guard || $launch_before <= $end_slack} {
            continue
        }
        set leaf [$clock_iterm getNet]
        set clock_pin {}
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq [[$clock_iterm getMTerm] getName]} {
                set clock_pin $pin
            }
        }
        if {[llength $clock_pin] != 1} {
            puts "net_eco: skew register $name has no clock pin in the timer, left"
            continue
        }
        lassign [$clock_iterm getAvgXY] - cx cy
        set buffer_name net_eco_skew_[incr count]
        # The tree's nets are dont_touch, which insert_buffer refuses
        # (RSZ-3017): lifted for the insertion, and set on both nets.
        set touch [$leaf isDoNotTouch]
        $leaf setDoNotTouch 0
        insert_buffer -buffer_cell [lindex $cells 0] -load_pins $clock_pin \
            -location [list [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        $leaf setDoNotTouch $touch
        set own_net [$clock_iterm getNet]
        $own_net setSigType CLOCK
        $own_net setDoNotTouch $touch
        set buffer NULL
        foreach iterm [$own_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL" || $own_net eq $leaf} {
            error "net_eco: no skew buffer drives the clock pin of $name"
        }
        set best {}
        set best_score [expr {min($end_slack, $launch_before) + 0.5}]
        foreach master $masters {
            $buffer swapMaster $master
            set slack [get_property $end_pin slack_max]
            lassign [net_register_slacks $cell [[$clock_iterm getMTerm] getName]] hold launch
            set arrival [get_property $clock_pin arrival_max_rise]
            set score [expr {min($slack, $launch)}]
            if {$hold > $hold_guard && $arrival <= $cap && $score > $best_score
                    && [net_worst max slow] >= min($worst, $margin) - 0.01} {
                set best [list $master $slack $launch $hold $arrival]
                set best_score $score
            }
        }
        set spot {}
        if {$best ne {}} {
            set master [lindex $best 0]
            $buffer swapMaster $master
            set spot [net_find_spot $cx $cy [$master getWidth] 4]
        }
        if {$spot eq {}} {
            net_skew_undo $clock_iterm $leaf $buffer
            puts [format "net_eco: skew %s left (end %.1f ps, launch %.1f ps, hold %.1f ps%s)" $name \
                $end_slack $launch_before $hold_before [expr {$best eq {} ? "" : ", no free sites"}]]
            continue
        }
        lassign $spot x y orient
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus FIRM
        net_take_span $y $x [expr {$x + [$master getWidth]}] $buffer
        net_mark_nets $buffer
        lassign $best - slack launch hold arrival
        lappend net_changes [format "skew   %-40s %s at (%.3f, %.3f) clocks %s: %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f ps, clock %.1f ps" \
            [$buffer getName] [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            $name $end_slack $slack $launch_before $launch $hold $arrival]
        puts "net_eco: [lindex $net_changes end]"
    }
}

# =============================================================
# Hold: a buffer in front of the capturing pin
# =============================================================
# Each endpoint short of hold by less than target at either corner, an
# input or output port's path too, gets a buffer of its own in front of
# the capturing pin (for an output port, in front of the port's output
# buffer), in the fill next to that pin. The flavour swaps of the hold
# step after routing cannot help a path whose cells are already of the
# slowest flavour, as the scan inputs' are. A buffer is kept only where
# hold gains, the endpoint keeps setup_guard of setup and the worst
# setup slack does not lose. Rounds repeat on what is left.
proc net_endpoint_slack {endpoint delay} {
    set paths [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1 -sort_by_slack]
    return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
}

proc net_hold_load_pin {endpoint} {
    if {![get_property $endpoint is_port]} {
        return $endpoint
    }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $endpoint]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inputs {}
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] == 1} {
            set input [lindex $inputs 0]
            return [get_pins -quiet [string cat [[$input getInst] getName] / [[$input getMTerm] getName]]]
        }
    }
    return {}
}

proc net_hold_undo {iterm old_net buffer} {
    set own_net [$iterm getNet]
    $iterm disconnect
    $iterm connect $old_net
    foreach buffer_iterm [$buffer getITerms] {
        if {[$buffer_iterm getNet] ne "NULL"} {
            $buffer_iterm disconnect
        }
    }
    odb::dbInst_destroy $buffer
    if {$own_net ne "NULL" && $own_net ne $old_net && [llength [$own_net getITerms]] == 0
            && [llength [$own_net getBTerms]] == 0} {
        odb::dbNet_destroy $own_net
    }
}

proc net_hold_buffer_step {buffer_cell target setup_guard rounds} {
    global net_changes net_hold_count
    if {![info exists net_hold_count]} {
        set net_hold_count 0
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_cell]
    if {$master eq "NULL"} {
        error "net_eco: no cell $buffer_cell"
    }
    for {set round 1} {$round <= $rounds} {incr round} {
        set endpoints [dict create]
        foreach scene {fast slow} {
            foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
                    -endpoint_path_count 1 -slack_max $target -sort_by_slack] {
                set endpoint [get_property $path endpoint]
                dict set endpoints [get_full_name $endpoint] $endpoint
            }
        }
        set kept 0
        foreach endpoint [dict values $endpoints] {
            set load_pin [net_hold_load_pin $endpoint]
            if {[llength $load_pin] != 1} {
                puts "net_eco: hold endpoint [get_full_name $endpoint] has no pin to buffer, left"
                continue
            }
            set inst [vt_find_inst [get_full_name [get_cells -of_objects $load_pin]]]
            if {$inst eq "NULL"} {
                continue
            }
            set iterm [$inst findITerm [get_property $load_pin lib_pin_name]]
            if {$iterm eq "NULL"} {
                continue
            }
            set old_net [$iterm getNet]
            if {$old_net eq "NULL" || [$old_net isDoNotTouch] || [$old_net isSpecial]} {
                continue
            }
            set hold_before [net_endpoint_slack $endpoint min]
            set setup_before [net_endpoint_slack $endpoint max]
            set worst [net_worst max slow]
            lassign [$iterm getAvgXY] - px py
            set buffer_name net_eco_hold_[incr net_hold_count]
            insert_buffer -buffer_cell $buffer_cell -load_pins $load_pin \
                -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            set buffer NULL
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set buffer [$other getInst]
                }
            }
            if {$buffer eq "NULL" || [$iterm getNet] eq $old_net} {
                error "net_eco: no hold buffer drives [get_full_name $endpoint]"
            }
            set hold [net_endpoint_slack $endpoint min]
            set setup [net_endpoint_slack $endpoint max]
            set spot {}
            if {$hold > $hold_before + 0.5 && $setup >= $setup_guard
                    && [net_worst max slow] >= min($worst, $setup_guard) - 0.01} {
                set spot [net_find_spot $px $py [$master getWidth] 4]
            }
            if {$spot eq {}} {
                net_hold_undo $iterm $old_net $buffer
                puts [format "net_eco: hold %s left (hold %.1f to %.1f ps, setup %.1f to %.1f ps)" \
                    [get_full_name $endpoint] $hold_before $hold $setup_before $setup]
                continue
            }
            lassign $spot x y orient
            $buffer setOrient $orient
            $buffer setLocation $x $y
            $buffer setPlacementStatus FIRM
            net_take_span $y $x [expr {$x + [$master getWidth]}] $buffer
            net_mark_nets $buffer
            incr kept
            lappend net_changes [format "hold   %-40s %s at (%.3f, %.3f) in front of %s: hold %.1f to %.1f ps, setup %.1f to %.1f ps" \
                [$buffer getName] $buffer_cell [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
                [get_full_name $endpoint] $hold_before $hold $setup_before $setup]
            puts "net_eco: [lindex $net_changes end]"
        }
        puts "net_eco: hold buffer round $round, [dict size $endpoints] endpoints below $target ps, $kept buffers kept"
        if {!$kept} {
            break
        }
    }
}

# =============================================================
# Hold after routing
# =============================================================
# The threshold ECO's hold step (cells of paths short of hold go slower
# where setup keeps setup_guard), with slew kept: a cell whose slower
# flavour puts a pin over the slew limit goes back and is held while the
# step runs again.
proc net_hold_step {margin setup_guard} {
    set held {}
    for {set round 1} {$round <= 3} {incr round} {
        set before [vt_snapshot]
        vt_hold_step $margin $setup_guard 4
        set back 0
        foreach pin [vt_slew_violators] {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                    set inst [vt_find_inst [get_full_name [get_cells -of_objects $driver]]]
                    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                        continue
                    }
                    set old [lindex [dict get $before [$inst getName]] 0]
                    while {[[$inst getMaster] getName] ne $old && [vt_step $inst 1]} {
                    }
                    $inst setDoNotTouch 1
                    lappend held $inst
                    incr back
                }
            }
        }
        # A slower flavour of a load can carry more input capacitance:
        # on a net over its driver's limit, every cell that this round
        # changed goes back and is held.
        foreach pin [net_capacitance_pins 0] {
            foreach net [get_nets -quiet -of_objects $pin] {
                foreach other [get_pins -quiet -of_objects $net] {
                    set inst [vt_find_inst [get_full_name [get_cells -of_objects $other]]]
                    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
                        continue
                    }
                    set old [lindex [dict get $before [$inst getName]] 0]
                    if {[[$inst getMaster] getName] eq $old} {
                        continue
                    }
                    while {[[$inst getMaster] getName] ne $old && [vt_step $inst 1]} {
                    }
                    $inst setDoNotTouch 1
                    lappend held $inst
                    incr back
                }
            }
        }
        puts "net_eco: hold round $round, $back cells back to their flavour for slew or capacitance"
        if {!$back} {
            break
        }
    }
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
