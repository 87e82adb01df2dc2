# ---------------------------------------------------------------
# coef_eco.tcl  coef port hold at the actuators, routed database
# ---------------------------------------------------------------
# Reads the net ECO's database. scripts/check_coef_hold measures the
# actuators' requirement at FF and each coef port's earliest arrival on
# the extracted wires. In this session the coef ports' minimum output
# delay is lowered until each port's hold slack at FF equals its margin
# to that requirement less FLOW_COEF_HOLD_GUARD, so the net ECO's hold
# buffer step buffers exactly the ports short of it. The session's
# constraint is not written out. Only the changed nets are routed again.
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

# Extraction of the input wires
set spef $::env(FLOW_COEF_SPEF)
set ::env(FLOW_VT_SPEF) $spef
exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr

# Requirement and arrivals, as the own check reads them
set work $reports/coef_eco_check
catch {exec scripts/check_coef_hold --odb $::env(FLOW_INPUT) --spef $spef --threads $::env(FLOW_THREADS) \
           --work $work 2>@ stderr} check_output
puts $check_output
if {![regexp -line {^FIGURE coef_hold_required_ff_ps (\S+)$} $check_output -> required]} {
    error "coef_eco: scripts/check_coef_hold gave no FF requirement"
}
set arrivals [dict create]
set handle [open $work/coef_hold.rpt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^arrival ff (\S+) (\S+) } $line -> port arrival]} {
        dict set arrivals $port $arrival
    }
}
close $handle
if {[dict size $arrivals] != 65} {
    error "coef_eco: [dict size $arrivals] coef ports read from $work/coef_hold.rpt, 65 expected"
}

rename_cells_apart $block
foreach corner {slow fast} {
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set signal_layers $::env(FLOW_MIN_LAYER)-$::env(FLOW_MAX_LAYER)
set_routing_layers -signal $signal_layers -clock M4-$::env(FLOW_MAX_LAYER)
set_global_routing_layer_adjustment $signal_layers 0.25
set_global_routing_layer_adjustment $::env(FLOW_MIN_LAYER) 0.5

set coef_ports [dict create]
foreach port [get_ports coef_* -filter "direction == output"] {
    dict set coef_ports [get_full_name $port] $port
}
foreach name [dict keys $arrivals] {
    if {![dict exists $coef_ports $name]} {
        error "coef_eco: $name is not a coef output of the design"
    }
}

proc coef_slack {name scene} {
    global coef_ports
    set paths [find_timing_paths -to [dict get $coef_ports $name] -path_delay min -scenes $scene \
                   -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "coef_eco: no hold path to $name"
    }
    return [get_property [lindex $paths 0] slack]
}

proc summary {label} {
    global reports
    set handle [open $reports/coef_eco_slack.rpt a]
    foreach line [worst_slack_lines $label] {
        puts $handle $line
        puts "coef_eco: $line"
    }
    close $handle
}
file delete $reports/coef_eco_slack.rpt
summary before

# Minimum output delay in the session
# The hold slack at FF exceeds the margin to the actuators by the same
# amount at every port, less than 0.5 ps apart; the largest is taken.
set guard $::env(FLOW_COEF_HOLD_GUARD)
set offsets {}
dict for {port arrival} $arrivals {
    lappend offsets [expr {[coef_slack $port fast] - ($arrival - $required)}]
}
set offset [tcl::mathfunc::max {*}$offsets]
set spread [expr {$offset - [tcl::mathfunc::min {*}$offsets]}]
puts [format "coef_eco: requirement %.1f ps at FF, hold slack over margin %.2f ps (spread %.2f ps)" \
          $required $offset $spread]
if {$spread > 0.5} {
    error "coef_eco: the hold slack and the margin to the actuators differ by port"
}

set source [open $::env(FLOW_SDC)]
set constraints [read $source]
close $source
if {![regexp -line {^set_output_delay \{\*\}\$core_clock -min (\S+) \[get_ports \{coef_valid coef_data\[\*\]\}\]$} \
          $constraints -> minimum]} {
    error "coef_eco: no minimum output delay of the coef ports in $::env(FLOW_SDC)"
}
set reference [at_mean_arrival clk_core]
set shifted [expr {$minimum - $offset - $guard}]
set_output_delay {*}$reference -min $shifted [get_ports {coef_valid coef_data[*]}]
puts [format "coef_eco: coef minimum output delay %.2f ps in this session, %s ps in the SDC" $shifted $minimum]
dict for {port arrival} $arrivals {
    set expected [expr {$arrival - $required - $guard}]
    if {[coef_slack $port fast] > $expected + 0.01 || [coef_slack $port fast] < $expected - 0.5} {
        error "coef_eco: $port has [coef_slack $port fast] ps of hold after the shift, $expected ps expected"
    }
}
summary shifted

# Hold buffers at the ports short of the guard
# A buffer is judged on the wires before it, so a further pass buffers on
# the new wires while a port is short, up to FLOW_COEF_PASSES.
set net_changes {}
set net_touched [dict create]
set net_removed_fill 0
set wires_before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wires_before [$net getName] [[$net getWire] count]
    }
}
set all_touched [dict create]
set short 0
file delete $reports/coef_eco_changes.rpt
for {set pass 1} {$pass <= $::env(FLOW_COEF_PASSES)} {incr pass} {
    set net_changes {}
    set net_touched [dict create]
    net_build_rows
    global_route -start_incremental
    net_hold_buffer_step $::env(FLOW_NET_HOLD_BUFFER) 0 $::env(FLOW_NET_SETUP_MARGIN) 3
    summary hold$pass
    set handle [open $reports/coef_eco_changes.rpt a]
    puts $handle "pass $pass: [llength $net_changes] changes, [dict size $net_touched] nets to route again"
    foreach change $net_changes {
        puts $handle $change
    }
    close $handle

    # Routing of the changed nets
    place_fill
    global_route -end_incremental -congestion_report_file $reports/congestion_coef_eco.rpt
    if {![dict size $net_touched]} {
        break
    }
    foreach name [dict keys $net_touched] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set all_touched $name 1
    }
    route_in_detail $reports/coef_eco_drc.rpt coef_eco
    if {[file exists $reports/coef_eco_drc.rpt]} {
        set handle [open $reports/coef_eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
        if {$violations} {
            error "coef_eco: $violations routing violations left, in $reports/coef_eco_drc.rpt"
        }
    }
    check_antennas -report_file $reports/coef_eco_antennas.rpt

    # Extraction of the new wires
    write_db $::env(FLOW_OUTPUT).routed.odb
    set ::env(FLOW_INPUT) $::env(FLOW_OUTPUT).routed.odb
    set ::env(FLOW_VT_SPEF) $spef.routed$pass
    exec openroad -no_splash -threads $::env(FLOW_THREADS) -exit [file dirname [info script]]/extract.tcl >@ stdout 2>@ stderr
    file delete $::env(FLOW_OUTPUT).routed.odb
    rename_cells_apart $block
    foreach corner {slow fast} {
        read_spef -corner $corner $spef.routed$pass
    }
    summary routed$pass

    set short 0
    foreach port [dict keys $arrivals] {
        if {[coef_slack $port fast] < 0} {
            incr short
        }
    }
    puts "coef_eco: pass $pass leaves $short coef ports short of the requirement and guard at FF"
    if {!$short} {
        break
    }
}
if {$short} {
    error "coef_eco: $short coef ports still short of the requirement and guard at FF"
}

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
puts "coef_eco: [dict size $all_touched] nets routed again, $kept other nets kept their wires, $rerouted other nets changed"

write_db $::env(FLOW_OUTPUT)
