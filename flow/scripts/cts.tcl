# ---------------------------------------------------------------
# cts.tcl  clock trees, SRAM clock pins and post-tree repair
# ---------------------------------------------------------------
source [file dirname [info script]]/corners.tcl

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# =============================================================
# Wire estimates
# =============================================================
# The platform estimates clock wires at 51 ohm/um, the figure of its
# thinnest layers. The trees route on M4 to M7, at 12 to 20 ohm/um, so
# they are estimated as M5 (19 ohm/um).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# =============================================================
# SRAM clock pins
# =============================================================
# The tree builder gives macros a tree of their own, balanced apart from
# the registers, which can clock an SRAM far from the registers around
# it. The 18 clock pins are taken off the net here and joined to the
# register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: [$inst getName]/clk is not connected"
    }
    lappend sram_pins [list $pin [$net getName]]
    $pin disconnect
}
puts "cts: [llength $sram_pins] SRAM clock pins set aside"

# =============================================================
# Clock trees
# =============================================================
# One buffer size throughout keeps the stages alike at every corner.
# The root buffer lands at the centre of the sinks, the band's centre,
# and clk_core reaches it from its pin at the north edge.
set clock_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis \
    -root_buf $clock_buffer \
    -buf_list $clock_buffer \
    -sink_clustering_enable \
    -repair_clock_nets

# =============================================================
# SRAMs onto the register tree
# =============================================================
# The output pin of a net or of an instance.
proc output_pin {object} {
    foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of a tree: nets driven by a clock buffer that reach a clock pin.
proc leaf_nets {net} {
    set leaves {}
    set reaches_sink 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUFx*_ASAP7_75t_* [[$inst getMaster] getName]]} {
            set output [output_pin $inst]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend leaves {*}[leaf_nets [$output getNet]]
            }
        } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set reaches_sink 1
        }
    }
    if {$reaches_sink && [output_pin $net] ne "NULL"} {
        lappend leaves $net
    }
    return $leaves
}

proc input_net {buffer_net} {
    set inst [[output_pin $buffer_net] getInst]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    error "cts: [$inst getName] has no input"
}

# insert_buffer appends a number to the names it is given, so the new
# net is found from the instance that it returns.
proc mark_clock_output {buffer} {
    set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
    [[output_pin $inst] getNet] setSigType CLOCK
    return [$inst getName]
}

set root_net [$block findNet clk_core]
set leaves [leaf_nets $root_net]
if {[llength $leaves] == 0} {
    error "cts: no leaf buffer found under clk_core"
}
puts "cts: clk_core has [llength $leaves] leaf nets"

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from
# the register tree three levels above the nearest leaf net. The SRAM is
# then clocked a little ahead of its input registers, which eases its
# 50 ps hold time at the cost of some setup on its short input paths.
# Its read data, 240 ps after the clock, gains the same time.
set lead_levels 3
set units [$block getDbUnitsPerMicron]
foreach entry $sram_pins {
    lassign $entry pin old_net
    set name [[$pin getInst] getName]
    if {$old_net ne "clk_core"} {
        error "cts: $name/clk was on $old_net, not on clk_core"
    }
    lassign [pin_location $pin] pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [pin_location [output_pin $leaf]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed $best
    for {set level 0} {$level < $lead_levels && [output_pin $feed] ne "NULL"} {incr level} {
        set feed [input_net $feed]
    }
    $pin connect $feed
    set buffer [insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $name/clk] \
        -location [list [expr {$pin_x / double($units)}] [expr {$pin_y / double($units)}]] \
        -buffer_name [string map {/ _} $name]_clock_buffer -net_name [string map {/ _} $name]_clock]
    set buffer [mark_clock_output $buffer]
    puts [format "cts: %s/clk from %s through %s, nearest leaf %.1f um away" $name \
        [$feed getName] $buffer [expr {$best_distance / double($units)}]]
}

# =============================================================
# Clock entry
# =============================================================
# The port's driver would otherwise charge the trunk from the north edge
# to the root at the band's centre. A buffer beside the pin takes that
# load.
set port [$block findBTerm clk_core]
set box [$port getBBox]
set entry_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
set entry_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
set buffer [insert_buffer -buffer_cell $clock_buffer -net clk_core -location [list $entry_x $entry_y] \
    -buffer_name clk_core_entry_buffer -net_name clk_core_trunk]
mark_clock_output $buffer
repair_clock_nets

# =============================================================
# Constraints after the tree
# =============================================================
# Port budgets count from the mean clock arrival at the registers, so
# the SDC is read again now that the tree is built.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -include_internal_latency > $reports/cts_latency.rpt
report_clock_skew > $reports/cts_skew.rpt
report_clock_latency -include_internal_latency

# =============================================================
# Timing repair
# =============================================================
# Setup binds at the slow corner and hold at the fast one. Both corners
# are loaded, so each repair sees its own. The hold margin covers the
# change from placement estimates to extracted wires. Hold buffers for
# the SRAM inputs crowd the channels between the macros, so they may be
# legalized up to 100 um away along the rows.
set_placement_padding -global -left 0 -right 0
repair_timing -setup {*}$::env(FLOW_SETUP_REPAIR) -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose

detailed_placement -max_displacement {100 60}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_worst_slack -max > $reports/cts_slack.rpt
report_worst_slack -min >> $reports/cts_slack.rpt
report_tns >> $reports/cts_slack.rpt

write_db $::env(FLOW_OUTPUT)
