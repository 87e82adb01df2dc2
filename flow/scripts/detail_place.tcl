# ---------------------------------------------------------------
# detail_place.tcl  legal placement and placed timing reports
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/views.tcl
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(FLOW_THREADS)

detailed_placement
optimize_mirroring
check_placement -verbose
check_constraints

# =============================================================
# Reports
# =============================================================
estimate_parasitics -placement
set reports $::env(FLOW_REPORTS)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $reports/placed_setup.txt
report_checks -path_delay min -group_path_count 5 > $reports/placed_hold.txt
report_worst_slack -max > $reports/placed_summary.txt
report_tns >> $reports/placed_summary.txt
report_design_area >> $reports/placed_summary.txt
report_checks -path_delay max -group_path_count 1 -format end >> $reports/placed_summary.txt

# threshold mix
set flavours {L 0 R 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} {
        dict incr flavours $flavour
    }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set summary [open $reports/placed_summary.txt a]
dict for {flavour count} $flavours {
    puts $summary [format "cells %-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
close $summary

write_db $::env(FLOW_OUTPUT)
