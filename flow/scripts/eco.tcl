# ---------------------------------------------------------------
# eco.tcl  timing ECO on the routed database
# ---------------------------------------------------------------
source [file dirname [info script]]/corners.tcl

read_db $::env(FLOW_INPUT)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# =============================================================
# Sign-off parasitics
# =============================================================
# Nets that the ECO leaves alone keep the extracted parasitics. Neither
# a placement estimate nor an incremental global route may come first.
# The first leaves the parasitics inconsistent (EST-0104), and the
# second cannot build its trees on a routed database (RSZ-0074).
read_spef -corner slow $::env(FLOW_SPEF_SLOW)
read_spef -corner fast $::env(FLOW_SPEF_FAST)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc slack_summary {label} {
    global reports
    set handle [open $reports/eco_slack.rpt a]
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            set line [format "%-7s %-6s %-6s worst slack %s" $label $corner $check $slack]
            puts $handle $line
            puts "eco: $line"
        }
    }
    close $handle
}
file delete $reports/eco_slack.rpt
slack_summary before

# =============================================================
# Snapshot
# =============================================================
# Every net whose pins change, or whose cells are resized or moved,
# loses its wires and is routed again.
proc instance_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

remove_fillers

array set before_inst {}
foreach inst [$block getInsts] {
    set before_inst([$inst getName]) [instance_state $inst]
}
array set before_net {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        set before_net([$net getName]) [net_pins $net]
    }
}

# =============================================================
# Repair
# =============================================================
# Cells already placed are locked, so only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# FLOW_ECO_REPAIRS names the repairs, hold alone by default. A setup
# repair far from closure on extracted parasitics has crashed the tool.
foreach repair $::env(FLOW_ECO_REPAIRS) {
    switch $repair {
        setup   { repair_timing -setup {*}$::env(FLOW_SETUP_REPAIR) -verbose }
        hold    { repair_timing -hold -hold_margin 10 -verbose }
        default { error "eco: unknown repair $repair" }
    }
}

# Where no gap is left near a new cell, its neighbors must move too.
if {[catch {detailed_placement} message]} {
    puts "eco: legalization with locked cells failed ($message), so every cell may move"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    detailed_placement -max_displacement {100 60}
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set touched {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set changed [expr {![info exists before_net($name)] || $before_net($name) ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![info exists before_inst($inst_name)] || $before_inst($inst_name) ne [instance_state $inst]} {
                set changed 1
                break
            }
        }
    }
    if {$changed} {
        lappend touched $net
    }
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $touched] nets to route again"

# =============================================================
# Fill, supplies and routing
# =============================================================
slack_summary repaired

# The placer fills each gap with cells of its neighbors' threshold
# flavor, so the fill of every flavor is listed.
set fill_cells {}
foreach flavor {L R SL} {
    foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${pattern}_ASAP7_75t_$flavor
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# A full global route gives every net a guide. Detailed routing keeps
# the wires of untouched nets and routes the others.
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M4-$::env(FLOW_MAX_LAYER)
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_eco.rpt
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

write_db $::env(FLOW_OUTPUT)
