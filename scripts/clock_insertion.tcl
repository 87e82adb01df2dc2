# ---------------------------------------------------------------
# clock_insertion.tcl  clock arrival at every sink, slow corner
# ---------------------------------------------------------------
foreach library $::env(CHECK_LIBS) {
    read_liberty $library
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

set clock [get_clocks $::env(CHECK_CLOCK)]
set report [open $::env(CHECK_REPORT) w]
puts $report "clock [get_name $clock]"

proc arrival {pin} {
    return [format %.2f [get_property $pin arrival_max_rise]]
}

# Register clock pins of the clock
set register_pins [all_registers -clock_pins -clock $clock]
foreach pin $register_pins {
    puts $report "register [get_full_name $pin] [arrival $pin]"
}

# SRAM clock pins
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [get_pins [$inst getName]/clk]
        puts $report "macro [get_full_name $pin] [arrival $pin]"
    }
}

# Registers on port paths
# Registers that capture the clock's input ports or launch its output
# ports are found from the timing paths. Path objects live only until
# the next search, so each search is read at once.
set inputs  [get_ports $::env(CHECK_PORTS) -filter "direction == input"]
set outputs [get_ports $::env(CHECK_PORTS) -filter "direction == output"]
array set on_port_path {}
proc mark_registers {paths} {
    global on_port_path
    foreach path $paths {
        foreach end {startpoint endpoint} {
            set pin [get_property $path $end]
            if {![get_property $pin is_port]} {
                set on_port_path([get_full_name [get_cells -of_objects $pin]]) 1
            }
        }
    }
}
if {[llength $inputs]} {
    mark_registers [find_timing_paths -from $inputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
}
if {[llength $outputs]} {
    mark_registers [find_timing_paths -to $outputs -path_delay max \
        -group_path_count 100000 -endpoint_path_count 100000]
}
foreach pin $register_pins {
    if {[info exists on_port_path([get_full_name [get_cells -of_objects $pin]])]} {
        puts $report "port_register [get_full_name $pin] [arrival $pin]"
    }
}
close $report
