# ---------------------------------------------------------------
# estimate_paths.tcl  global-route estimate against extraction, path by path
# ---------------------------------------------------------------
# A study script, run by hand (runs/eleventh_pass.rst), with the flow's
# environment and FLOW_SCRIPTS=flow/scripts, FLOW_INPUT (a routed
# database), FLOW_SPEF (its extraction), STUDY_OUT (a folder) and
# STUDY_MODE: grt (global route again with the route stage's layer
# settings, then its estimate), placement, or routed (the SPEF). It writes
# STUDY_OUT/MODE.txt: the 200 worst setup endpoints at SS with their
# startpoints and slacks, the worst slack of each check and corner, and
# every clk_core register's clock arrival.
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FLOW_INPUT)
set_thread_count $::env(FLOW_THREADS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set out $::env(STUDY_OUT)
file mkdir $out
set signal_layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER) 0.5

proc record {label} {
    global out
    set handle [open $out/$label.txt w]
    # worst setup endpoints at SS, with the slack and the capture clock arrival
    set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
        set end [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        puts $handle [format "path %s %s %.2f" $end $start [get_property $path slack]]
    }
    foreach scene {slow fast} {
        foreach {check delay} {setup max hold min} {
            set p [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            puts $handle [format "worst %s %s %.2f" $scene $check [get_property [lindex $p 0] slack]]
        }
    }
    foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
        puts $handle [format "clock %s %.2f" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    }
    close $handle
}

if {$::env(STUDY_MODE) eq "grt"} {
    pin_access
    global_route -congestion_iterations 100 -verbose
    estimate_parasitics -global_routing
    record grt
} elseif {$::env(STUDY_MODE) eq "placement"} {
    estimate_parasitics -placement
    record placement
} else {
    source $::env(FLOW_SCRIPTS)/parasitics.tcl
    rename_cells_apart [ord::get_db_block]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(FLOW_SPEF)
    }
    record routed
}
