# ---------------------------------------------------------------
# route.tcl  global route, repair, fill and detailed route
# ---------------------------------------------------------------
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/routing.tcl

read_db $::env(FLOW_INPUT)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# =============================================================
# Global route
# =============================================================
# Signals use M2 to M7 and the clock trees M4 to M7. M8 and M9 belong
# to the power grid.
set signal_layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER) 0.5

proc route_globally {args} {
    global reports
    if {[catch {global_route {*}$args} message]} {
        write_db $::env(FLOW_OUTPUT).overflow.odb
        error "route: global routing overflows ($message), congestion in $reports/congestion.rpt"
    }
}

pin_access
route_globally -congestion_iterations 100 \
    -congestion_report_file $reports/congestion.rpt -verbose

# =============================================================
# Repair on global-route parasitics
# =============================================================
# Each repair moves cells, so the nets it touches are routed again
# incrementally, and an overflow there stops the stage too.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement {100 60}
route_globally -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup {*}$::env(FLOW_ROUTE_SETUP_REPAIR) -verbose
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement -max_displacement {100 60}
route_globally -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max > $reports/global_route_slack.rpt
report_worst_slack -min >> $reports/global_route_slack.rpt
report_tns >> $reports/global_route_slack.rpt
report_worst_slack -max
report_worst_slack -min

# =============================================================
# Fill and decap
# =============================================================
# Fill goes in before detailed routing, since decaps added after it can
# break spacing to signal wires.
place_fill

# =============================================================
# Detailed route
# =============================================================
route_in_detail $reports/route_drc.rpt route

# =============================================================
# Antennas
# =============================================================
# The ASAP7 technology LEF states no antenna rule and the library has no
# diode cell, so there is nothing to repair. The check on the routed
# wires stays as the record.
check_antennas -report_file $reports/antennas.rpt

write_db $::env(FLOW_OUTPUT)
