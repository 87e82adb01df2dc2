# ---------------------------------------------------------------
# resize.tcl  port buffers, electrical repair and setup repair
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/views.tcl
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M4-$::env(FLOW_MAX_LAYER)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
estimate_parasitics -placement

# =============================================================
# Port buffers
# =============================================================
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over inputs under case analysis, so the test
# inputs get theirs by hand.
set block [ord::get_db_block]
foreach port {scan_en scan_mode} {
    set net [[$block findBTerm $port] getNet]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [$net getName] -buffer_name ${port}_port_buffer
}

# =============================================================
# Tie cells
# =============================================================
# Synthesis leaves one tie cell of each kind in every kept module, and
# these drove up to 665 constant inputs of the wrapped multipliers and
# adders, with slews of several nanoseconds. Each load gets a tie cell of
# its own beside it.
foreach lib_port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
    repair_tie_fanout -separation 1 $lib_port
}

# =============================================================
# Repair
# =============================================================
# repair_design passes over nets that case analysis holds constant, which
# would leave scan_en driving every scan flop unbuffered, so the test
# inputs are freed while it runs.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns

write_db $::env(FLOW_OUTPUT)
