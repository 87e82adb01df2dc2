# ---------------------------------------------------------------
# net_eco.tcl  sizing, buffering and skew of a few nets on the routed database
# ---------------------------------------------------------------
# Reads the threshold ECO's database, whose wires are the route stage's.
# FLOW_NET_REPAIRS names the steps of a pass in their order:
#   slew   each net with a pin over its slew limit gets a buffer in
#          front of its loads farther than FLOW_NET_NEAR um
#   skew   the capturing register of each path short of setup by less
#          than the margin gets its clock through a buffer of its own
#          (FLOW_NET_SKEW_CELLS), where its inputs keep hold and the
#          paths that it launches keep setup
#   setup  cells of paths short of setup by less than the margin take
#          another size of their family and flavour where hold allows
#   hold   each endpoint short of hold by less than FLOW_NET_HOLD_TARGET,
#          ports included, gets a buffer in front of its pin
#   capacitance  each net whose driver's load is within
#          FLOW_NET_CAP_MARGIN percent of the driver's capacitance limit
#          or over it gets a buffer as in the slew step (its farther half
#          of loads if none is farther); last, since the estimate keeps
#          the old wire on the driver's net until the next extraction
# After the passes, tree cells above registers later than the clock cap
# on the routed wires take a faster flavour, and cells of paths short of
# hold a slower one.
# A new or grown cell takes fill sites in its own row (net_steps.tcl),
# no other cell moves, and only the nets of the changed cells lose their
# wires. The global route is redone for those nets alone, and detailed
# routing keeps every other wire and routes them. The new wires are
# extracted, and a further pass (up to FLOW_NET_PASSES) repairs on them
# while the worst setup slack is below FLOW_NET_SETUP_TARGET, hold below
# FLOW_NET_HOLD_TARGET, or a pin is over its slew or capacitance limit:
# the steps
# judge each change on the parasitics of the wires before it, and a
# changed net's new wire can be slower than its old one.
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
    set line [format "%-9s %d pins over the slew limit, %d over the capacitance limit" $label \
        [llength [vt_slew_violators]] [llength [net_capacitance_pins 0]]]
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

set port_pins [vt_port_registers {cmd_* coef_*}]
set all_touched [dict create]
set net_removed_fill 0
file delete $reports/net_eco_changes.rpt
set spef $::env(FLOW_NET_SPEF)
for {set pass 1} {$pass <= $::env(FLOW_NET_PASSES)} {incr pass} {
    set suffix [expr {$pass == 1 ? "" : $pass}]
    set net_changes {}
    set net_touched [dict create]
    net_build_rows
    global_route -start_incremental
    foreach repair $::env(FLOW_NET_REPAIRS) {
        switch $repair {
            slew  { net_slew_step $::env(FLOW_NET_BUFFER) $::env(FLOW_NET_NEAR) }
            capacitance { net_capacitance_step $::env(FLOW_NET_BUFFER) $::env(FLOW_NET_NEAR) \
                        $::env(FLOW_NET_CAP_MARGIN) }
            skew  { net_skew_step $::env(FLOW_NET_SKEW_CELLS) $::env(FLOW_NET_SETUP_MARGIN) \
                        $::env(FLOW_NET_HOLD_GUARD) $::env(FLOW_VT_CLOCK_CAP) $port_pins }
            setup { net_setup_step $::env(FLOW_NET_SETUP_MARGIN) $::env(FLOW_NET_HOLD_GUARD) 4 }
            hold  { net_hold_buffer_step $::env(FLOW_NET_HOLD_BUFFER) $::env(FLOW_NET_HOLD_TARGET) \
                        $::env(FLOW_NET_SETUP_MARGIN) 3 }
            default { error "net_eco: unknown repair $repair" }
        }
        summary $repair$suffix
    }

    # The estimate above keeps the old wires' parasitics for the changed
    # nets; the extraction below reads the new ones.
    set handle [open $reports/net_eco_changes.rpt a]
    puts $handle "pass $pass: [llength $net_changes] changes, [dict size $net_touched] nets to route again, $net_removed_fill fill cells taken so far"
    foreach change $net_changes {
        puts $handle $change
    }
    close $handle

    # Fill the sites left over, then the changed nets' global route.
    place_fill
    global_route -end_incremental -congestion_report_file $reports/congestion_net_eco.rpt
    if {![dict size $net_touched]} {
        puts "net_eco: pass $pass changed no net"
        break
    }

    foreach name [dict keys $net_touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set all_touched $name 1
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

    # The new wires are extracted in a session of their own.
    write_db $::env(FLOW_OUTPUT).routed.odb
    set ::env(FLOW_INPUT) $::env(FLOW_OUTPUT).routed.odb
    set spef $::env(FLOW_NET_SPEF).routed$suffix
    set ::env(FLOW_VT_SPEF) $spef
    exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
    file delete $::env(FLOW_OUTPUT).routed.odb
    rename_cells_apart $block
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    summary routed$suffix
    set setup [net_worst max slow]
    set hold [expr {min([net_worst min fast], [net_worst min slow])}]
    set electrical [expr {[llength [vt_slew_violators]] + [llength [net_capacitance_pins 0]]}]
    if {$setup >= $::env(FLOW_NET_SETUP_TARGET) && $hold >= $::env(FLOW_NET_HOLD_TARGET) && !$electrical} {
        break
    }
    puts "net_eco: pass $pass leaves setup $setup ps and hold $hold ps, targets $::env(FLOW_NET_SETUP_TARGET) and $::env(FLOW_NET_HOLD_TARGET) ps, $electrical pins over the slew or capacitance limit"
}

# The skew step judges a new buffer's clock arrival before its net is
# routed, and routed it can land beyond the cap. On the last extraction,
# tree cells above registers later than FLOW_VT_CLOCK_CAP take a faster
# flavour (the threshold ECO's clock trim, swaps that keep every wire);
# the hold step below then repairs what that costs.
set wire_entries [vt_wire_entries]
set before [vt_snapshot]
vt_clock_trim $::env(FLOW_VT_CLOCK_CAP) $::env(FLOW_VT_CLOCK_FLOOR) $port_pins 4
summary clock
if {[vt_wire_entries] != $wire_entries} {
    error "net_eco: the clock trim changed the routed wires"
}
set handle [open $reports/net_eco_changes.rpt a]
puts $handle "clock  flavour swaps after routing: [vt_changes $before]"
close $handle

# Cells of paths short of hold go slower (flavour swaps, which keep
# every wire): a buffer that shortens a slow wire also shortens its
# hold path.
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
    if {[dict exists $all_touched $name]} {
        continue
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
        incr rerouted
    } else {
        incr kept
    }
}
set line "net_eco: [dict size $all_touched] nets routed again, $kept other nets kept their wires, $rerouted other nets changed"
puts $line
set handle [open $reports/net_eco_changes.rpt a]
puts $handle $line
close $handle

write_db $::env(FLOW_OUTPUT)
