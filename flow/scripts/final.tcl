# ---------------------------------------------------------------
# final.tcl  final database, netlist, parasitics and GDS
# ---------------------------------------------------------------
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/parasitics.tcl

read_db $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set design [$block getName]
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)
file mkdir $results $reports

# =============================================================
# Names
# =============================================================
puts "final: [rename_cells_apart $block] cells renamed apart from their nets"

# =============================================================
# Database, netlist and abstract
# =============================================================
# global_connect passes over dont_touch cells, which left the clock
# tree's buffers with their supply pins on no net. Nothing is resized
# from here on, so the mark is lifted first.
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
global_connect
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "final: $loose supply pins are on no net"
}
write_db $results/$design.odb

set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $results/$design.v
write_abstract_lef -bloat_occupied_layers $results/$design.lef

# The DEF only feeds the GDS stream, which takes no obstruction.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $results/$design.def

# =============================================================
# Parasitics
# =============================================================
extract_to_spef $results/$design.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# =============================================================
# Timing at each corner
# =============================================================
set summary [open $reports/final_timing.rpt w]
foreach corner {slow fast} {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $summary [format "%-6s %-6s worst slack %s" $corner $check $slack]
        report_checks -path_delay $delay -scenes $corner -group_path_count 5 \
            -fields {slew capacitance fanout} > $reports/final_${check}_$corner.rpt
    }
}
close $summary
puts [exec cat $reports/final_timing.rpt]
report_tns
report_clock_latency -include_internal_latency > $reports/final_latency.rpt
report_clock_skew > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area

# =============================================================
# GDS
# =============================================================
set lef_files [list $::env(FLOW_TECH_LEF) {*}$::env(FLOW_CELL_LEFS)]
exec klayout -zz \
    -rd def_file=$results/$design.def \
    -rd tech_file=$::env(PLATFORM_DIR)/KLayout/asap7.lyt \
    -rd lef_files=[join $lef_files] \
    -rd gds_files=[join $::env(FLOW_CELL_GDS)] \
    -rd top=$design \
    -rd out_file=$results/$design.gds \
    -r [file dirname [info script]]/stream_gds.py >@ stdout 2>@ stderr
