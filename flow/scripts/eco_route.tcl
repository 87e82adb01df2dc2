# ---------------------------------------------------------------
# eco_route.tcl  detailed routing of the nets that the ECO touched
# ---------------------------------------------------------------
# The ECO left the touched nets without wires. The guides that its
# incremental global route left in the database did not reach the pins of
# 14,463 nets, and detailed routing stopped on a broken net, so every net
# is routed globally again here with the route stage's settings. Keeping
# the wires of the untouched nets, detailed routing then broke 676 of them
# and stopped, so every signal net loses its wires and is routed again from
# the new guides.
source [file dirname [info script]]/routing.tcl

read_db $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

set signal_layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER) 0.5
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_eco_route.rpt

set stripped 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
    }
}
puts "eco_route: wires of $stripped nets removed"

route_in_detail $reports/eco_route_drc.rpt eco_route
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(FLOW_OUTPUT)
