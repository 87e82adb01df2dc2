# ---------------------------------------------------------------
# net_eco.tcl  sizing and buffering of a few nets on the routed database
# ---------------------------------------------------------------
# Reads the threshold ECO's database, whose wires are the route stage's.
# FLOW_NET_REPAIRS names the steps in their order:
#   slew   each net with a pin over its slew limit gets a buffer in
#          front of its loads farther than FLOW_NET_NEAR um
#   setup  cells of paths short of setup by less than the margin take a
#          larger size of their family and flavour where hold allows
# A new or grown cell takes fill sites in its own row (net_steps.tcl),
# no other cell moves, and only the nets of the changed cells lose their
# wires. The global route is redone for those nets alone, and detailed
# routing keeps every other wire and routes them.
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/parasitics.tcl
source [file dirname [info script]]/routing.tcl
source [file dirname [info script]]/vt_steps.tcl
source [file dirname [info script]]/net_steps.tcl

read_db $::env(FLOW_INPUT)
set_dont_use $::env(FLOW_DONT_USE)
set_thread_count $::env(FLOW_THREADS)
set block [ord::get_db_block]
set reports $::env(FLOW_REPORTS)
file mkdir $reports

# The routed wires are extracted in a session of their own (extract.tcl
# writes FLOW_VT_SPEF), as in the threshold ECO.
set ::env(FLOW_VT_SPEF) $::env(FLOW_NET_SPEF)
exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
rename_cells_apart $block
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_NET_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set signal_layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER) 0.5

proc summary {label} {
    global reports
    set handle [open $reports/net_eco_slack.rpt a]
    foreach line [worst_slack_lines $label] {
        puts $handle $line
        puts "net_eco: $line"
    }
    set line [format "%-9s %d pins over the slew limit" $label [llength [vt_slew_violators]]]
    puts $handle $line
    puts "net_eco: $line"
    close $handle
}
file delete $reports/net_eco_slack.rpt
summary before

set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires_before [$net getName] [[$net getWire] count]
    }
}

set net_changes {}
set net_touched [dict create]
set net_removed_fill 0
net_build_rows
global_route -start_incremental
foreach repair $::env(FLOW_NET_REPAIRS) {
    switch $repair {
        slew  { net_slew_step $::env(FLOW_NET_BUFFER) $::env(FLOW_NET_NEAR) }
        setup { net_setup_step $::env(FLOW_NET_SETUP_MARGIN) $::env(FLOW_NET_HOLD_GUARD) 4 }
        default { error "net_eco: unknown repair $repair" }
    }
    summary $repair
}

# The estimate above keeps the old wires' parasitics for the changed
# nets; the final stage extracts the new ones.
set handle [open $reports/net_eco_changes.rpt w]
puts $handle "[llength $net_changes] changes, [dict size $net_touched] nets to route again, $net_removed_fill fill cells taken"
foreach change $net_changes {
    puts $handle $change
}
close $handle

# Fill the sites left over, then the changed nets' global route.
place_fill
global_route -end_incremental -congestion_report_file $reports/congestion_net_eco.rpt

foreach name [dict keys $net_touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

route_in_detail $reports/net_eco_drc.rpt net_eco
if {[file exists $reports/net_eco_drc.rpt]} {
    set handle [open $reports/net_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    if {$violations} {
        error "net_eco: $violations routing violations left, in $reports/net_eco_drc.rpt"
    }
}
check_antennas -report_file $reports/net_eco_antennas.rpt

# The new wires are extracted in a session of their own, then cells of
# paths short of hold go slower (flavour swaps, which keep every wire):
# a buffer that shortens a slow wire also shortens its hold path.
write_db $::env(FLOW_OUTPUT).routed.odb
set ::env(FLOW_INPUT) $::env(FLOW_OUTPUT).routed.odb
set ::env(FLOW_VT_SPEF) $::env(FLOW_NET_SPEF).routed
exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
file delete $::env(FLOW_OUTPUT).routed.odb
rename_cells_apart $block
foreach corner {slow fast} {
    read_spef -corner $corner $::env(FLOW_NET_SPEF).routed
}
summary routed
set wire_entries [vt_wire_entries]
set before [vt_snapshot]
net_hold_step $::env(FLOW_NET_HOLD_GUARD) 25
summary hold
if {[vt_wire_entries] != $wire_entries} {
    error "net_eco: the hold step changed the routed wires"
}
set handle [open $reports/net_eco_changes.rpt a]
puts $handle "hold   flavour swaps after routing: [vt_changes $before]"
close $handle

# Every net that was not touched keeps its wire entry for entry.
set kept 0
set rerouted 0
dict for {name count} $wires_before {
    set net [$block findNet $name]
    if {[dict exists $net_touched $name]} {
        continue
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
        incr rerouted
    } else {
        incr kept
    }
}
set line "net_eco: [dict size $net_touched] nets routed again, $kept other nets kept their wires, $rerouted other nets changed"
puts $line
set handle [open $reports/net_eco_changes.rpt a]
puts $handle $line
close $handle

write_db $::env(FLOW_OUTPUT)
