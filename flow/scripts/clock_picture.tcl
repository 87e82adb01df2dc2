# ---------------------------------------------------------------
# clock_picture.tcl  clock tree lines and marks for the picture
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set out [open $::env(FLOW_OUTLINES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "sram [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# =============================================================
# Tree tracing
# =============================================================
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [centre [[$iterm getInst] getBBox]]
    }
    return [list [expr {int($x)}] [expr {int($y)}]]
}

# Marks are drawn 1.2 um square (buffers) and 3.2 um square (clock
# gates) so that they show at this scale.
proc mark {group inst half} {
    lassign [centre [$inst getBBox]] x y
    puts $::out "$group [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
}

# A load passes the clock on when its output drives a net, a clock gate
# through GCLK and a buffer or inverter through its only output. Any
# other clock pin is a sink. The tree builder also hangs dummy loads
# with no output net on leaf nets to balance them, and these are only
# counted.
proc trace_tree {port prefix} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "clock_picture: no net on port $port"
    }
    set queue [list [list [$bterm getNet] [centre [$bterm getBBox]] 0 1]]
    set lines {}
    set buffers 0
    set gates 0
    set sinks 0
    set dummies 0
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net source depth trunk
        set stages {}
        set sink_points {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set output "NULL"
            if {![$master isBlock]} {
                foreach candidate [$inst getITerms] {
                    if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                        set output $candidate
                    }
                }
            }
            set clock_gate [expr {[$master findMTerm GCLK] ne "NULL"}]
            if {$output ne "NULL" && ([[$iterm getMTerm] getSigType] ne "CLOCK" || $clock_gate)} {
                lappend stages [list $iterm $output $clock_gate]
            } elseif {$output eq "NULL" && ![$master isBlock] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                incr dummies
            } else {
                lappend sink_points [pin_point $iterm]
            }
        }

        foreach point $sink_points {
            lappend lines [list leaf $depth {*}$source {*}$point]
        }
        incr sinks [llength $sink_points]

        # The trunk runs from the port to the first net that branches.
        set level [expr {$trunk ? "trunk" : "middle"}]
        set branch_trunk [expr {$trunk && [llength $stages] == 1 && [llength $sink_points] == 0}]
        foreach stage $stages {
            lassign $stage iterm output clock_gate
            lappend lines [list $level $depth {*}$source {*}[pin_point $iterm]]
            if {$clock_gate} {
                mark gate [$iterm getInst] 1600
                incr gates
            } else {
                mark buffer [$iterm getInst] 600
                incr buffers
            }
            lappend queue [list [$output getNet] [pin_point $output] [expr {$depth + 1}] $branch_trunk]
        }
    }
    if {$sinks == 0} {
        error "clock_picture: $port reaches no clock pin"
    }

    # The levels between trunk and leaves are split by depth into three
    # equal bands (upper, middle, lower).
    set middle_depths [lmap line $lines {
        if {[lindex $line 0] ne "middle"} continue
        lindex $line 1
    }]
    set deepest [tcl::mathfunc::max 0 {*}[lmap line $lines {lindex $line 1}]]
    if {[llength $middle_depths] > 0} {
        set first [tcl::mathfunc::min {*}$middle_depths]
        set span [expr {[tcl::mathfunc::max {*}$middle_depths] - $first + 1}]
    }
    foreach line $lines {
        lassign $line level depth x0 y0 x1 y1
        if {$prefix eq "sample" && $level ne "leaf"} {
            set level tree
        } elseif {$level eq "middle"} {
            set level [lindex {upper middle lower} [expr {($depth - $first) * 3 / $span}]]
        }
        puts $::out "${prefix}_$level $x0 $y0 $x1 $y1"
    }
    puts [format "clock_picture: %-10s %5d buffers %3d clock gates %6d sinks %4d dummy loads, %d stages deep" \
        $port $buffers $gates $sinks $dummies $deepest]
}

trace_tree clk_core core
trace_tree clk_sample sample
close $out
