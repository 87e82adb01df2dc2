# ---------------------------------------------------------------
# vt_eco.tcl  threshold-flavour ECO on the routed database
# ---------------------------------------------------------------
# Every change here swaps a cell for another threshold flavour of itself
# (vt_steps.tcl), so no cell moves, no net changes and every routed wire
# stays; the parasitics extracted at the start hold to the end, and the
# database needs no further routing. FLOW_VT_REPAIRS names the steps in
# their order, and a step may come more than once:
#   clock  clk_core tree cells above registers later than the insertion
#          cap go faster, leaves of port registers under the floor slower
#   skew   tree cells next to the registers of failing paths step where
#          that lowers the setup and hold misses (useful skew)
#   setup  cells of paths short of setup go faster where hold allows
#   hold   cells of paths short of hold go slower where setup allows
#   slew   drivers of nets over the slew limit go faster where hold allows
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/vt_steps.tcl

read_db $::env(FLOW_INPUT)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# The routed wires are extracted in a session of their own
# (extract.tcl), and this session renames its cells as that one did.
exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
rename_cells_apart $block
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_VT_SPEF)
}
set wire_entries [vt_wire_entries]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

proc summary {label} {
    global reports
    set handle [open $reports/vt_eco_slack.rpt a]
    foreach line [worst_slack_lines $label] {
        puts $handle $line
        puts "vt_eco: $line"
    }
    set arrivals [lmap pin [all_registers -clock_pins -clock [get_clocks clk_core]] {get_property $pin arrival_max_rise}]
    set line [format "%-9s clk_core registers %.1f to %.1f ps (both corners loaded), %d pins over the slew limit" $label \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [llength [vt_slew_violators]]]
    puts $handle $line
    puts "vt_eco: $line"
    close $handle
}
file delete $reports/vt_eco_slack.rpt
summary before
report_tns

set before [vt_snapshot]
set port_pins [vt_port_registers {cmd_* coef_*}]
puts "vt_eco: [dict size $port_pins] port registers"
foreach repair $::env(FLOW_VT_REPAIRS) {
    switch $repair {
        clock {
            vt_clock_trim $::env(FLOW_VT_CLOCK_CAP) $::env(FLOW_VT_CLOCK_FLOOR) $port_pins 4
        }
        skew {
            vt_skew_step $::env(FLOW_VT_CLOCK_CAP) $::env(FLOW_VT_CLOCK_FLOOR) $port_pins 3
        }
        setup { vt_setup_step $::env(FLOW_VT_SETUP_MARGIN) $::env(FLOW_VT_HOLD_MARGIN) 10 }
        hold  { vt_hold_step $::env(FLOW_VT_HOLD_MARGIN) $::env(FLOW_VT_SETUP_GUARD) 4 }
        slew  { vt_slew_step $::env(FLOW_VT_HOLD_MARGIN) 3 }
        default { error "vt_eco: unknown repair $repair" }
    }
    summary $repair
}
report_tns

# Every change must be a flavour swap in place, with every wire kept.
set changes [vt_changes $before]
if {[vt_wire_entries] != $wire_entries} {
    error "vt_eco: the routed wires changed ($wire_entries entries before, [vt_wire_entries] after)"
}
set handle [open $reports/vt_eco_changes.rpt w]
dict for {change count} $changes {
    puts $handle "$change $count"
    puts "vt_eco: $change $count cells"
}
close $handle

write_db $::env(FLOW_OUTPUT)
