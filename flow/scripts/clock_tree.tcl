# ---------------------------------------------------------------
# clock_tree.tcl  scripted clk_core tree from the band centre
# ---------------------------------------------------------------
# Levels count up from the registers. A level-0 buffer (leaf) drives
# register clock pins, a buffer of level n drives loads of level n - 1,
# and the root is level 5 below the entry buffer at the pin. A clock
# gate takes the level of the buffer it replaces and drives one buffer
# beside it, so every register is seven stages below the pin.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_size 20
set branch_fanout 8
set max_fanout 10
set leaf_span 24

# =============================================================
# Geometry helpers
# =============================================================
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $iterm [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

proc centroid {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    set count [llength $points]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Recursive bisection across the wider side into groups of near equal
# size.
proc split_points {points count} {
    if {$count <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $points]
    set low [expr {$count / 2}]
    set cut [expr {int(round([llength $sorted] * double($low) / $count))}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
        [split_points [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Macro outlines with their halo, and the core, bound where a buffer
# may stand.
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($units) + 1}] [expr {[$core yMin] / double($units) + 1}] \
    [expr {[$core xMax] / double($units) - 1}] [expr {[$core yMax] / double($units) - 1}]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] / double($units) - 2.5}] [expr {[$box yMin] / double($units) - 2.5}] \
            [expr {[$box xMax] / double($units) + 2.5}] [expr {[$box yMax] / double($units) + 2.5}]]
    }
}

proc free_point {x y} {
    lassign $::core_box core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max($x, $core_x0), $core_x1)}]
    set y [expr {min(max($y, $core_y0), $core_y1)}]
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# =============================================================
# Buffer and net creation
# =============================================================
proc place_at {inst x y} {
    lassign [free_point $x $y] x y
    set master [$inst getMaster]
    set left [expr {int(round($x * $::units)) - [$master getWidth] / 2}]
    set bottom [expr {int(round($y * $::units)) - [$master getHeight] / 2}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "clock_tree: [$inst getName] has no output"
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return $iterm
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "clock_tree: [$inst getName] has no input"
}

set tree_nets {}
set tree_insts {}

# A net from the driver to the loads, which leave their old nets.
proc drive {net_name driver loads} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
    }
    $net setSigType CLOCK
    if {$driver ne ""} {
        set output [output_pin $driver]
        if {[$output getNet] ne "NULL"} {
            $output disconnect
        }
        $output connect $net
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    lappend ::tree_nets $net
    return $net
}

proc add_buffer {name x y {master ""}} {
    if {$master eq ""} {
        set master $::leaf_master
    }
    set inst [odb::dbInst_create $::block $master $name]
    place_at $inst $x $y
    lappend ::tree_insts $inst
    return $inst
}

# Leaf clusters, split again while wider than the span limit
proc split_leaves {points count} {
    set leaves {}
    foreach group [split_points $points $count] {
        set xs [lmap point $group {lindex $point 1}]
        set ys [lmap point $group {lindex $point 2}]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $::leaf_span && [llength $group] > 1} {
            lappend leaves {*}[split_leaves $group 2]
        } else {
            lappend leaves $group
        }
    }
    return $leaves
}

# Builds the levels below top for loads given by level in a dict, and
# returns the loads of level top. The buffer count falls geometrically
# from the leaves to one buffer at level top - 1, so every level divides
# the area alike.
proc build_levels {name loads top} {
    set carried {}
    set leaf_count 1
    for {set level [tcl::mathfunc::min {*}[dict keys $loads]]} {$level < $top} {incr level} {
        set points [concat $carried [expr {[dict exists $loads $level] ? [dict get $loads $level] : {}}]]
        if {[llength $points] == 0} {
            continue
        }
        if {$level == 0} {
            set groups [split_leaves $points [expr {int(ceil([llength $points] / double($::leaf_size)))}]]
            set leaf_count [llength $groups]
        } else {
            set count [expr {int(ceil(pow($leaf_count, 1.0 - double($level) / ($top - 1)) - 1e-9))}]
            set count [expr {max($count, int(ceil([llength $points] / double($::max_fanout))))}]
            if {$level == $top - 1} {
                set count 1
            }
            set groups [split_points $points $count]
        }
        set carried {}
        set index 0
        foreach group $groups {
            lassign [centroid $group] x y
            set master [expr {$level >= 2 ? $::trunk_master : $::leaf_master}]
            set buffer [add_buffer ${name}_${level}_$index $x $y $master]
            drive ${name}_${level}_$index $buffer $group
            lappend carried [pin_point [input_pin $buffer]]
            incr index
        }
    }
    if {[dict exists $loads $top]} {
        lappend carried {*}[dict get $loads $top]
    }
    return $carried
}

proc is_register_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && ![string match ICG* [$master getName]] && [$iterm isInputSignal]}]
}

# The level of a clock gate and the loads of its own tree. A gate
# that drives another gate drives it directly, beside it, because a
# gate's output cannot carry a wire.
proc gated_tree {gate} {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    set loads [dict create 0 {}]
    set nested_top 0
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set nested [gated_tree $inst]
            set level [lindex $nested 0]
            dict lappend loads [expr {$level + 1}] [pin_point $iterm]
            set nested_top [expr {max($nested_top, $level + 1)}]
        } elseif {[is_register_clock $iterm]} {
            dict lappend loads 0 [pin_point $iterm]
        }
    }
    set registers [dict get $loads 0]
    set leaf_count [llength [split_leaves $registers [expr {int(ceil([llength $registers] / double($::leaf_size)))}]]]
    set top 2
    while {pow($::branch_fanout, $top - 1) < $leaf_count} {
        incr top
    }
    set top [expr {max($top, $nested_top)}]
    return [list $top $loads]
}

# =============================================================
# Sinks of clk_core
# =============================================================
set clock_net [$block findNet clk_core]
set registers {}
set gates {}
set srams {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $iterm
    } elseif {[string match ICG* [$master getName]]} {
        lappend gates $inst
    } elseif {[is_register_clock $iterm]} {
        lappend registers [pin_point $iterm]
    }
}
puts "clock_tree: [llength $registers] registers, [llength $gates] clock gates, [llength $srams] SRAM clock pins on clk_core"

# Every clock gate takes the LVT cell, ICGx2 where it drives another
# gate: synthesis gives the RVT ICGx1, and the registers behind two of
# those in series arrived last, beyond the insertion cap.
proc drives_gate {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
proc all_gates {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            lappend found $inst {*}[all_gates [[$inst findITerm GCLK] getNet]]
        }
    }
    return $found
}
set swapped 0
foreach gate [all_gates $clock_net] {
    set name [expr {[drives_gate $gate] ? "ICGx2_ASAP7_75t_L" : "ICGx1_ASAP7_75t_L"}]
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "clock_tree: no cell $name"
    }
    if {[[$gate getMaster] getName] ne $name} {
        $gate swapMaster $master
        incr swapped
    }
}
puts "clock_tree: $swapped clock gates take the LVT cell"

# Loads by level
set upper_loads [dict create 0 $registers]

# =============================================================
# Gated trees
# =============================================================
# Each gate is moved to the buffer that it drives, at the centre of its
# registers, and gets its own leaves. Nested gates are built first.
proc build_gate {gate} {
    lassign [gated_tree $gate] top loads
    set name [string map {\\ "" [ _ ] _ . _ / _} [[[$gate findITerm GCLK] getNet] getName]]
    foreach level [dict keys $loads] {
        if {$level > 0} {
            set nested_loads {}
            foreach load [dict get $loads $level] {
                set nested [build_gate [[lindex $load 0] getInst]]
                lappend nested_loads [pin_point [$nested findITerm CLK]]
            }
            dict set loads $level $nested_loads
        }
    }
    set gate_loads [build_levels $name $loads $top]
    lassign [centroid $gate_loads] x y
    place_at $gate $x $y
    foreach load $gate_loads {
        set inst [[lindex $load 0] getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            place_at $inst $x $y
            foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    place_at [$iterm getInst] $x $y
                }
            }
        }
    }
    set net [[$gate findITerm GCLK] getNet]
    foreach load $gate_loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
    $net setSigType CLOCK
    lappend ::tree_nets $net
    set ::gate_level([$gate getName]) $top
    puts "clock_tree: [$gate getName] at level $top, [llength [dict get $loads 0]] registers"
    return $gate
}

foreach gate $gates {
    build_gate $gate
    set level $gate_level([$gate getName])
    if {$level + 1 > 6} {
        error "clock_tree: [$gate getName] needs level $level"
    }
    dict lappend upper_loads [expr {$level + 1}] [pin_point [$gate findITerm CLK]]
}

# =============================================================
# SRAM clock pins
# =============================================================
# Each pin has a buffer of its own beside it, at level 1, so the SRAM
# is clocked one stage ahead of the registers around it. That eases its
# 50 ps hold time. A feed buffer at the mouth of the pair's channel
# drives both.
set pairs [dict create]
foreach iterm $srams {
    dict lappend pairs [file dirname [[$iterm getInst] getName]] $iterm
}
set die_middle [expr {([lindex $core_box 1] + [lindex $core_box 3]) / 2}]
set band_low [lindex $core_box 1]
set band_high [lindex $core_box 3]
foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y1 < $die_middle} {
        set band_low [expr {max($band_low, $y1)}]
    } elseif {$y0 > $die_middle} {
        set band_high [expr {min($band_high, $y0)}]
    }
}
foreach pair [dict keys $pairs] {
    set name [string map {/ _} $pair]
    set pins {}
    set index 0
    foreach iterm [dict get $pairs $pair] {
        lassign [pin_point $iterm] - x y
        set buffer [add_buffer ${name}_clock_buffer$index $x $y]
        drive ${name}_clock$index $buffer [list [pin_point $iterm]]
        lappend pins [pin_point [input_pin $buffer]]
        incr index
    }
    lassign [centroid $pins] x y
    set buffer [add_buffer ${name}_clock_feed $x [expr {min(max($y, $band_low), $band_high)}] $trunk_master]
    drive ${name}_clock_feed $buffer $pins
    dict lappend upper_loads 3 [pin_point [input_pin $buffer]]
}

# =============================================================
# Register tree and root
# =============================================================
set root_loads [build_levels clk_core $upper_loads 6]

# =============================================================
# Entry and trunk
# =============================================================
set port [$block findBTerm clk_core]
set box [$port getBBox]
set entry_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set entry_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
set entry [add_buffer clk_core_entry $entry_x $entry_y $trunk_master]
drive clk_core [list] [list [pin_point [input_pin $entry]]]
drive clk_core_trunk $entry $root_loads

# =============================================================
# Legalization
# =============================================================
detailed_placement -max_displacement {40 20}

# =============================================================
# Stage balancing
# =============================================================
# Each buffer is stepped along a ladder of drive strengths, from the
# root down, towards the median arrival of all registers. Upper levels
# drive long wires and keep their strong cells. The SRAM branches keep
# their lead.
proc tree_level {inst} {
    if {[regexp {_([0-9])_[0-9]+$} [$inst getName] - level]} {
        return $level
    }
    return -1
}

proc registers_below {inst} {
    if {[info exists ::below($inst)]} {
        return $::below($inst)
    }
    set registers {}
    foreach iterm [[[output_pin $inst] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} {
            continue
        }
        if {[dict exists $::register_pins $iterm]} {
            lappend registers [dict get $::register_pins $iterm]
        } else {
            lappend registers {*}[registers_below $load]
        }
    }
    set ::below($inst) $registers
    return $registers
}

# The clock is propagated first, because the estimate leaves out the
# wires of an ideal clock network.
set_propagated_clock [get_clocks clk_core]
estimate_parasitics -placement
set register_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[lsearch -exact $tree_nets [$iterm getNet]] >= 0 && ![[[$iterm getInst] getMaster] isBlock]} {
        dict set register_pins $iterm $pin
    }
}
set ladders [dict create \
    low  [lmap name {BUFx16f BUFx12 BUFx8} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}] \
    high [lmap name {BUFx24 BUFx16f} {[ord::get_db] findMaster ${name}_ASAP7_75t_L}]]
set balanced {}
foreach inst $tree_insts {
    if {[tree_level $inst] >= 0 && [llength [registers_below $inst]] > 0} {
        lappend balanced $inst
    }
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set balance_step 6.0
for {set level 5} {$level >= 0} {incr level -1} {
    set arrivals [lsort -real [lmap pin [dict values $register_pins] {get_property $pin arrival_max_rise}]]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    set moved 0
    foreach inst $balanced {
        if {[tree_level $inst] != $level} {
            continue
        }
        set ladder [dict get $ladders [expr {$level >= 2 ? "high" : "low"}]]
        set position [lsearch -exact $ladder [$inst getMaster]]
        if {$position < 0} {
            continue
        }
        set steps [expr {int(round(($target - [mean_arrival [registers_below $inst]]) / $balance_step))}]
        set position [expr {min(max($position + $steps, 0), [llength $ladder] - 1)}]
        if {[lindex $ladder $position] ne [$inst getMaster]} {
            $inst swapMaster [lindex $ladder $position]
            incr moved
        }
    }
    # A swapped cell drops the parasitics of its nets.
    estimate_parasitics -placement
    puts [format "clock_tree: level %d, median %.1f ps, %d buffers resized" $level $target $moved]
}

# =============================================================
# Trunk padding
# =============================================================
# Delay buffers go between the entry and the root, one at a time, while
# the latest register stays under the insertion limit. Every register
# then carries the same padding.
set insertion_limit 345.0
set trunk_net [$block findNet clk_core_trunk]
set root_inputs [lmap iterm [$trunk_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
lassign [centroid [lmap iterm $root_inputs {pin_point $iterm}]] root_x root_y
set pads {}
set pad_delay 25.0
set latest [tcl::mathfunc::max {*}[lmap pin [dict values $register_pins] {get_property $pin arrival_max_rise}]]
puts [format "clock_tree: latest register %.1f ps before padding" $latest]
while {$latest + $pad_delay <= $insertion_limit} {
    set index [expr {[llength $pads] + 1}]
    set pad [add_buffer clk_core_delay_$index $root_x $root_y $leaf_master]
    set last [expr {$index == 1 ? $trunk_net : [$block findNet clk_core_trunk_[expr {$index - 1}]]}]
    set loads [lmap iterm $root_inputs {list $iterm 0 0}]
    drive clk_core_trunk_$index $pad $loads
    [input_pin $pad] connect $last
    lappend pads $pad
    set count [llength $pads]
    set step 0
    foreach pad $pads {
        incr step
        set fraction [expr {double($step) / ($count + 1)}]
        place_at $pad [expr {$entry_x + ($root_x - $entry_x) * $fraction}] [expr {$entry_y + ($root_y - $entry_y) * $fraction}]
    }
    estimate_parasitics -placement
    set before $latest
    set latest [tcl::mathfunc::max {*}[lmap pin [dict values $register_pins] {get_property $pin arrival_max_rise}]]
    set pad_delay [expr {max($latest - $before, 20.0)}]
    puts [format "clock_tree: %d delay buffers, latest register %.1f ps" $count $latest]
}

# =============================================================
# Tree cells kept
# =============================================================
# Timing repair must neither resize nor buffer the tree.
foreach net $tree_nets {
    $net setDoNotTouch 1
}
foreach inst $tree_insts {
    $inst setDoNotTouch 1
}

# =============================================================
# Legalization
# =============================================================
detailed_placement -max_displacement {40 20}
check_placement -verbose
puts "clock_tree: [llength $tree_insts] buffers on [llength $tree_nets] nets, [llength $pads] on the trunk"
