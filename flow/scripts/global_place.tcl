# ---------------------------------------------------------------
# global_place.tcl  routability-driven global placement
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/views.tcl
read_constraints $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER) -clock M4-$::env(FLOW_MAX_LAYER)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)

# Timing-driven placement repairs nets inside the placer; on this design
# that took 30 minutes for 14,000 buffers, so it is a setting, and the
# repairs are otherwise left to the resize stage.
set options [list -routability_driven -density $::env(FLOW_PLACE_DENSITY)]
if {$::env(FLOW_PLACE_TIMING)} {
    lappend options -timing_driven
}
global_placement {*}$options

write_db $::env(FLOW_OUTPUT)
