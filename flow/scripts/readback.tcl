# ---------------------------------------------------------------
# readback.tcl  hand-off views read back as the chip top would
# ---------------------------------------------------------------
set handoff $::env(FLOW_HANDOFF)
set kit     $::env(FLOW_KIT)
set part    $::env(FLOW_READBACK_PART)
set design  dpd_adapter

# Kit views from the copy that the handed-off set-up script made
proc kit_files {files} {
    return [string map [list $::env(PLATFORM_DIR) $::kit] $files]
}
set tech_lef  [kit_files $::env(FLOW_TECH_LEF)]
set cell_lefs [kit_files $::env(FLOW_CELL_LEFS)]
set cell_libs [kit_files $::env(FLOW_LIBS_SLOW)]

set checked 0
set failed  0
proc verdict {name pass detail} {
    incr ::checked
    if {$pass} {
        puts "PASS  $name: $detail"
    } else {
        incr ::failed
        puts "FAIL  $name: $detail"
    }
}

# Runs a command and returns the warnings and errors it printed.
proc complaints {command} {
    utl::redirectStringBegin
    set crashed [catch {uplevel 1 $command} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    set lines [regexp -all -inline -line {^\[(?:WARNING|ERROR)[^\]]*\].*$} $text]
    if {$crashed} {
        lappend lines $message
    }
    return $lines
}

proc first_lines {lines} {
    set shown [join [lrange $lines 0 2] "; "]
    if {[llength $lines] > 3} {
        append shown "; and [expr {[llength $lines] - 3}] more"
    }
    return $shown
}

# Signal pins of the abstract, read as text: {name direction}
proc lef_signal_pins {lef} {
    set source [open $lef]
    set text [read $source]
    close $source
    set pins {}
    foreach {- name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;} $text] {
        if {$use eq "SIGNAL"} {
            lappend pins $name [string tolower $direction]
        }
    }
    return $pins
}

# =============================================================
# Pin edges and layers
# =============================================================
# West and east pins on M6, north and south pins on M5, each interface
# on its own edge. The first matching pattern applies.
set pin_plan {
    clk_core      north  M5
    rst_core_n    north  M5
    cmd_*         north  M5
    clk_sample    west   M6
    rst_sample_n  west   M6
    cap_*         west   M6
    coef_*        east   M6
    scan_*        south  M5
}
set power_layer    M9
set centre_room    1.0
set command_room  10.0
set obstructed     {M1 M2 M3 M4 M5 M6 M7}

# The functional model gives the mode pins, held by case analysis, and
# the reserved command bits, which nothing reads, no arc.
set untimed_pins {scan_en scan_mode}
for {set bit 20} {$bit <= 27} {incr bit} {
    lappend untimed_pins "cmd_data\[$bit\]"
}

# Area of the union of boxes {x0 y0 x1 y1}, in the boxes' units
proc union_area {boxes} {
    set xs {}
    set ys {}
    foreach box $boxes {
        lappend xs [lindex $box 0] [lindex $box 2]
        lappend ys [lindex $box 1] [lindex $box 3]
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set x0 [lindex $xs $i]
        set x1 [lindex $xs $i+1]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set y0 [lindex $ys $j]
            set y1 [lindex $ys $j+1]
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx0 <= $x0 && $x1 <= $bx1 && $by0 <= $y0 && $y1 <= $by1} {
                    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
                    break
                }
            }
        }
    }
    return $area
}

# =============================================================
# Top: abstract, Liberty and link in an empty top
# =============================================================
proc read_top {} {
    global handoff design tech_lef cell_lefs pin_plan power_layer centre_room command_room obstructed untimed_pins

    # The test mode moves one pin's first shape 10 um towards the centre
    # in a copy of the abstract, so that the pin checks can be seen to fail.
    set lef $handoff/$design.lef
    if {[info exists ::env(FLOW_READBACK_MOVE)] && $::env(FLOW_READBACK_MOVE) ne ""} {
        set moved $::env(FLOW_READBACK_MOVE)
        set source [open $lef]
        set text [read $source]
        close $source
        set start [string first "PIN $moved\n" $text]
        if {$start < 0
                || ![regexp -start $start -indices {\mRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text shape]
                || ![regexp -start $start {\mRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text -> x0 y0 x1 y1]
                || ![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $text -> width height]} {
            error "no pin $moved to move in $lef"
        }
        set dx [expr {$x0 < $width / 2 ? 10 : -10}]
        set dy [expr {$y0 < $height / 2 ? 10 : -10}]
        set text [string replace $text {*}$shape \
            "RECT [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] ;"]
        set lef $::env(FLOW_READBACK_WORK)/${design}_moved.lef
        set copy [open $lef w]
        puts -nonewline $copy $text
        close $copy
        puts "readback: test mode, $moved moved by ($dx, $dy) um in $lef"
    }

    set lines [complaints {
        read_lef $tech_lef
        foreach cell_lef $cell_lefs {
            read_lef $cell_lef
        }
        read_lef $lef
    }]
    verdict lef_read [expr {[llength $lines] == 0}] \
        [expr {[llength $lines] ? [first_lines $lines] : "tech, cell and block LEF read without a warning"}]

    set db     [ord::get_db]
    set tech   [$db getTech]
    set unit   [$tech getDbUnitsPerMicron]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
        error "$lef holds no macro $design"
    }
    set width  [$master getWidth]
    set height [$master getHeight]
    verdict lef_class [expr {[$master getType] eq "BLOCK"}] \
        "class [$master getType], [expr {$width / double($unit)}] x [expr {$height / double($unit)}] um"

    # pin edges and layers
    set misplaced {}
    set signal_count 0
    set along {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND}} {
            set edge  any
            set layer $power_layer
        } else {
            incr signal_count
            set edge ""
            foreach {pattern plan_edge plan_layer} $pin_plan {
                if {[string match $pattern $name]} {
                    set edge  $plan_edge
                    set layer $plan_layer
                    break
                }
            }
            if {$edge eq ""} {
                lappend misplaced "$name has no planned edge"
                continue
            }
        }
        set shapes 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                set x0 [$box xMin]
                set y0 [$box yMin]
                set x1 [$box xMax]
                set y1 [$box yMax]
                set on_layer [[$box getTechLayer] getName]
                set on_edge [switch $edge {
                    west  {expr {$x0 == 0}}
                    east  {expr {$x1 == $width}}
                    south {expr {$y0 == 0}}
                    north {expr {$y1 == $height}}
                    any   {expr 1}
                }]
                set inside [expr {$x0 >= 0 && $y0 >= 0 && $x1 <= $width && $y1 <= $height}]
                if {$on_layer ne $layer || !$on_edge || !$inside} {
                    lappend misplaced [format "%s at (%.3f %.3f %.3f %.3f) on %s, planned %s edge on %s" \
                        $name [expr {$x0 / double($unit)}] [expr {$y0 / double($unit)}] \
                        [expr {$x1 / double($unit)}] [expr {$y1 / double($unit)}] $on_layer $edge $layer]
                }
                if {$edge in {north south}} {
                    dict lappend along $edge [list [expr {($x0 + $x1) / 2}] $name $layer]
                } elseif {$edge in {west east}} {
                    dict lappend along $edge [list [expr {($y0 + $y1) / 2}] $name $layer]
                }
            }
        }
        if {$shapes == 0} {
            lappend misplaced "$name has no shape"
        }
    }
    verdict pin_edges [expr {[llength $misplaced] == 0}] \
        [expr {[llength $misplaced] ? [first_lines $misplaced] : "$signal_count signal pins on their planned edges and layers, supply pins on $power_layer"}]

    # two tracks between neighbours on an edge
    set crowded {}
    dict for {edge pins} $along {
        set pins [lsort -integer -index 0 $pins]
        for {set i 1} {$i < [llength $pins]} {incr i} {
            lassign [lindex $pins $i-1] last last_name
            lassign [lindex $pins $i] here name layer
            set pitch [[$tech findLayer $layer] getPitch]
            if {$here - $last < 2 * $pitch} {
                lappend crowded "$last_name and $name [expr {($here - $last) / double($unit)}] um apart on $edge"
            }
        }
    }
    verdict pin_spacing [expr {[llength $crowded] == 0}] \
        [expr {[llength $crowded] ? [first_lines $crowded] : "neighbouring pins at least two tracks apart on every edge"}]

    # clock, reset and command pins in the north gap
    set off_centre {}
    set middle [expr {$width / 2.0}]
    foreach {pin_pattern room} [list clk_core $centre_room rst_core_n $centre_room cmd_* $command_room] {
        foreach mterm [$master getMTerms] {
            if {![string match $pin_pattern [$mterm getName]]} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle) / $unit}]
                    if {$offset > $room} {
                        lappend off_centre [format "%s %.3f um from the centre, room %.1f um" [$mterm getName] $offset $room]
                    }
                }
            }
        }
    }
    verdict pin_centre [expr {[llength $off_centre] == 0}] \
        [expr {[llength $off_centre] ? [first_lines $off_centre] : "clk_core and rst_core_n within $centre_room um and cmd_* within $command_room um of the north edge's centre"}]

    # obstructions over the whole outline
    set cover {}
    foreach box [$master getObstructions] {
        dict lappend cover [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set short {}
    foreach layer $obstructed {
        set boxes {}
        foreach box [expr {[dict exists $cover $layer] ? [dict get $cover $layer] : {}}] {
            lassign $box x0 y0 x1 y1
            lappend boxes [list [expr {max($x0, 0)}] [expr {max($y0, 0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
        }
        set covered [expr {[union_area $boxes] / (double($width) * $height)}]
        if {$covered < 1.0} {
            lappend short [format "%s %.2f%% of the outline" $layer [expr {100 * $covered}]]
        }
    }
    verdict obstructions [expr {[llength $short] == 0}] \
        [expr {[llength $short] ? [first_lines $short] : "[join $obstructed {, }] obstructed over the whole outline"}]

    # Liberty at each corner
    set corners {slow typical fast}
    define_corners {*}$corners
    foreach corner $corners {
        set lines [complaints {read_liberty -corner $corner $handoff/${design}_$corner.lib}]
        set cell [get_lib_cells -quiet ${design}_$corner/$design]
        if {[llength $lines] || $cell eq ""} {
            verdict liberty_$corner 0 [expr {[llength $lines] ? [first_lines $lines] : "no cell $design"}]
            continue
        }
        set timed {}
        foreach arc_set [$cell timing_arc_sets] {
            foreach end [list [$arc_set from] [$arc_set to]] {
                if {$end ne "NULL"} {
                    dict set timed [$end name] 1
                }
            }
        }
        set unmatched {}
        foreach {name direction} [lef_signal_pins $lef] {
            set port [$cell find_liberty_port $name]
            if {$port eq "NULL"} {
                lappend unmatched "$name missing"
                continue
            }
            set port_direction [sta::liberty_port_direction $port]
            if {$port_direction ne $direction} {
                lappend unmatched "$name $port_direction, abstract $direction"
            }
            if {![dict exists $timed $name] && $name ni $untimed_pins} {
                lappend unmatched "$name has no arc"
            }
        }
        verdict liberty_$corner [expr {[llength $unmatched] == 0}] \
            [expr {[llength $unmatched] ? [first_lines $unmatched] : [format "every signal pin of the abstract with its direction and an arc, but the %d held or reserved, area %.1f um2" [llength $untimed_pins] [get_property $cell area]]}]
    }

    # link in an empty top
    set lines [complaints {
        read_verilog $::env(FLOW_READBACK_TOP)
        link_design handoff_top
    }]
    verdict top_link [expr {[llength $lines] == 0}] \
        [expr {[llength $lines] ? [first_lines $lines] : "handoff_top linked"}]
    set block [ord::get_db_block]
    set instance [$block findInst u_adapter]
    if {$instance eq "NULL" || [$instance getMaster] ne $master} {
        verdict top_instance 0 "u_adapter is not an instance of the abstract $design"
        return
    }
    set loose {}
    foreach iterm [$instance getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne $name || [$block findBTerm $name] eq "NULL"} {
            lappend loose $name
        }
    }
    set model [get_full_name [get_lib_cells -quiet -of_objects [get_cells u_adapter]]]
    verdict top_instance [expr {[llength $loose] == 0 && $model eq "${design}_slow/$design"}] \
        [expr {[llength $loose] ? "not on a top port: [first_lines $loose]" : "every signal pin of u_adapter on its top port, timing model $model"}]
}

# =============================================================
# Block: netlist, parasitics and constraints
# =============================================================
proc read_block {mode} {
    global handoff design tech_lef cell_lefs cell_libs

    set lines [complaints {
        read_lef $tech_lef
        foreach cell_lef $cell_lefs {
            read_lef $cell_lef
        }
        source $::kit/liberty_suppressions.tcl
        foreach library $cell_libs {
            read_liberty $library
        }
        read_verilog $handoff/$design.v
        link_design $design
    }]
    verdict netlist_link [expr {[llength $lines] == 0}] \
        [expr {[llength $lines] ? [first_lines $lines] : "$design.v linked on the kit's SS views, [llength [get_cells *]] top-level instances"}]

    set unmatched {}
    set listed {}
    foreach {name direction} [lef_signal_pins $handoff/$design.lef] {
        dict set listed $name 1
        set port [get_ports -quiet $name]
        if {$port eq ""} {
            lappend unmatched "$name missing"
        } elseif {[get_property $port direction] ne $direction} {
            lappend unmatched "$name [get_property $port direction], abstract $direction"
        }
    }
    foreach port [get_ports *] {
        if {![dict exists $listed [get_full_name $port]]} {
            lappend unmatched "[get_full_name $port] not in the abstract"
        }
    }
    verdict netlist_ports [expr {[llength $unmatched] == 0}] \
        [expr {[llength $unmatched] ? [first_lines $unmatched] : "[llength [get_ports *]] ports, each a signal pin of the abstract"}]

    # parasitics, one extraction for every corner
    # A driver without a load has no wire and so no parasitics: the
    # reserved command bits, the clock tree's load cells and outputs that
    # synthesis left open. Only a driver with a load counts as a miss.
    if {$mode eq "func"} {
        set lines [complaints {read_spef $handoff/$design.spef}]
        utl::redirectStringBegin
        report_parasitic_annotation -report_unannotated
        set text [utl::redirectStringEnd]
        if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
                -> unannotated unannotated_names partial partial_names]} {
            puts -nonewline $text
            verdict spef 0 "report_parasitic_annotation printed no driver counts"
            return
        }
        puts "Found $unannotated unannotated drivers."
        puts "Found $partial partially unannotated drivers."
        set loaded {}
        foreach name [concat [split [string trim $unannotated_names] "\n"] [split [string trim $partial_names] "\n"]] {
            set name [string trim $name]
            if {$name eq ""} {
                continue
            }
            if {[get_pins -quiet $name] ne ""} {
                set net [get_nets -quiet -of_objects [get_pins $name]]
            } elseif {[get_ports -quiet $name] ne ""} {
                set net [get_nets -quiet $name]
            } else {
                lappend loaded "$name not found"
                continue
            }
            if {$net in {"" NULL}} {
                continue
            }
            set loads [concat [get_pins -quiet -of_objects $net -filter direction==input] \
                              [get_ports -quiet -of_objects $net -filter direction==output]]
            if {[llength $loads]} {
                lappend loaded "$name drives a loaded net that the SPEF misses"
            }
        }
        set open_drivers [expr {$unannotated + $partial - [llength $loaded]}]
        verdict spef [expr {[llength $lines] == 0 && [llength $loaded] == 0}] \
            [expr {[llength $lines] || [llength $loaded] ? [first_lines [concat $lines $loaded]] : "every driver with a load annotated, $open_drivers drivers without a load have no wire"}]
    }

    # constraints of the mode
    set ::clock_tree_built 1
    set lines [complaints {read_sdc $handoff/$mode.sdc}]
    verdict sdc_$mode [expr {[llength $lines] == 0}] \
        [expr {[llength $lines] ? [first_lines $lines] : "$mode.sdc read with no unmatched object, [llength [all_clocks]] clocks"}]
}

# =============================================================
# Result
# =============================================================
if {[catch {
    switch $part {
        top     {read_top}
        func    {read_block func}
        shift   {read_block shift}
        default {error "no part $part"}
    }
} message]} {
    puts $::errorInfo
    verdict $part 0 "stopped: $message"
}
if {$failed} {
    puts "readback: $part, $failed of $checked checks failed"
    exit 1
}
puts "readback: $part, all $checked checks passed"
