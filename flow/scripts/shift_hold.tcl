# ---------------------------------------------------------------
# shift_hold.tcl  hold repair on the scan shift paths
# ---------------------------------------------------------------
# The functional constraints hold scan_en at 0, so the other stages
# never see the paths from one scan flop to the next. This stage times
# the shift mode alone. Each mode has a session of its own because the
# port budgets measure the tree, which they could not do in a session
# holding both modes.
source [file dirname [info script]]/corners.tcl

read_db $::env(FLOW_INPUT)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SHIFT_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -min
repair_timing -hold -hold_margin 15 -verbose
detailed_placement -max_displacement {100 60}
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -min > $::env(FLOW_REPORTS)/shift_hold.rpt

write_db $::env(FLOW_OUTPUT)
