# ---------------------------------------------------------------
# eco_route.tcl  detailed routing of the nets that the ECO touched
# ---------------------------------------------------------------
# The ECO left the touched nets without wires and with new guides from
# the incremental global route. Detailed routing keeps the wires of the
# other nets and routes these.
source [file dirname [info script]]/routing.tcl

read_db $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)
set reports $::env(FLOW_REPORTS)
file mkdir $reports

route_in_detail $reports/eco_route_drc.rpt eco_route
check_antennas -report_file $reports/eco_antennas.rpt

write_db $::env(FLOW_OUTPUT)
