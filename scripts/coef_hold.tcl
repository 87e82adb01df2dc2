# ---------------------------------------------------------------
# coef_hold.tcl  clock insertion and earliest coef output arrivals
# ---------------------------------------------------------------
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set corner $::env(CHECK_CORNER)
set clock [get_clocks $::env(CHECK_CLOCK)]
set report [open $::env(CHECK_REPORT) w]
puts $report "corner $corner"

# Latest clock arrival
# SRAM clock pins count as sinks, as in check_clock.
set sinks [all_registers -clock_pins -clock $clock]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend sinks [get_pins [$inst getName]/clk]
    }
}
set latest -1
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
}
puts $report [format "insertion %s %s %.2f" $corner $latest_pin $latest]

# Earliest arrival at each coef port
# Several paths are read per port because the path with the least hold
# slack need not be the earliest one once pessimism removal differs.
foreach port [get_ports $::env(CHECK_PORTS) -filter "direction == output"] {
    set earliest {}
    foreach path [find_timing_paths -to $port -path_delay min \
                      -group_path_count 16 -endpoint_path_count 16] {
        set arrival [expr {[$path data_arrival_time] * 1e12}]
        if {$earliest eq {} || $arrival < $earliest} {
            set earliest $arrival
            set launch [get_full_name [get_property $path startpoint]]
        }
    }
    if {$earliest ne {}} {
        puts $report [format "arrival %s %s %.2f %s" $corner [get_full_name $port] $earliest $launch]
    }
}
close $report
