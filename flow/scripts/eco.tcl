# ---------------------------------------------------------------
# eco.tcl  electrical and timing repair on the routed database
# ---------------------------------------------------------------
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/clock_balance.tcl

read_db $::env(FLOW_INPUT)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# =============================================================
# Extracted parasitics
# =============================================================
# The routed wires are extracted as the final stage extracts them, and
# nets that the ECO leaves alone keep these parasitics. New nets get the
# repair's own estimate.
rename_cells_apart $block
extract_to_spef $::env(FLOW_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc slack_summary {label} {
    global reports
    set handle [open $reports/eco_slack.rpt a]
    foreach line [worst_slack_lines $label] {
        puts $handle $line
        puts "eco: $line"
    }
    close $handle
}
file delete $reports/eco_slack.rpt
slack_summary before
report_check_types -max_slew -violators > $reports/eco_slew_before.rpt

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
# The global router follows each change from here on. Without it, the
# first resize crashed the tool in the router's callback.
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M4-$::env(FLOW_MAX_LAYER)
global_route -start_incremental

# Cells already placed are locked, so only new and resized cells move.
# They are kept by name, since a repair may remove a buffer.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

proc set_status {names status} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

# FLOW_ECO_REPAIRS names the repairs in their order. repair_design passes
# over nets that case analysis holds constant, and its loads' scan inputs
# are among the slew misses, so the test inputs are freed while it runs.
foreach repair $::env(FLOW_ECO_REPAIRS) {
    switch $repair {
        design {
            unset_case_analysis [get_ports {scan_en scan_mode}]
            repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -verbose
            set_case_analysis 0 [get_ports {scan_en scan_mode}]
        }
        clock   { balance_clock_tree $::env(FLOW_ECO_CLOCK_CAP) $::env(FLOW_ECO_CLOCK_FLOOR) 3 }
        setup   { repair_timing -setup {*}$::env(FLOW_ECO_SETUP_REPAIR) -verbose }
        hold    { repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -verbose }
        default { error "eco: unknown repair $repair" }
    }
}
slack_summary repaired

# A resized cell keeps its lock, and a larger one then overlaps its
# neighbors, so it is freed to move too.
set resized {}
set still_locked {}
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    if {[lindex $before_inst($name) 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
    } else {
        lappend still_locked $name
    }
}
set_status $resized PLACED
set locked $still_locked

# Where no gap is left near a new cell, its neighbors must move too.
if {[catch {detailed_placement} message]} {
    puts "eco: legalization with locked cells failed ($message), so every cell may move"
    set_status $locked PLACED
    detailed_placement -max_displacement {100 60}
}
set_status $locked PLACED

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
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# =============================================================
# Fill and supplies
# =============================================================
place_fill

# The touched nets are routed in a session of their own (eco_route.tcl):
# here, with the timing graph, the parasitics and the global router held,
# the detailed router ran past 44 GB on this machine.
write_db $::env(FLOW_OUTPUT)
