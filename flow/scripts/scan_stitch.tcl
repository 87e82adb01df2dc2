# ---------------------------------------------------------------
# scan_stitch.tcl  scan chains stitched by placed location
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
source [file dirname [info script]]/views.tcl
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]
set chain_count   $::env(FLOW_SCAN_CHAINS)
set sample_chains $::env(FLOW_SAMPLE_CHAINS)
set chain_length  $::env(FLOW_SCAN_LENGTH)

# =============================================================
# Clock domain of each scan flop
# =============================================================
# The clock is traced back through clock gates, buffers and inverters to
# its port.
proc clock_port {net} {
    global clock_of_net
    set start $net
    while {![info exists clock_of_net($net)]} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set clock_of_net($net) [[lindex $bterms 0] getName]
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "scan_stitch: clock net [$net getName] is driven by a $master"
        }
    }
    set clock_of_net($start) $clock_of_net($net)
    return $clock_of_net($net)
}

# Register that drives a net, through buffers and inverters
proc driving_register {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            return ""
        }
        if {[$master isSequential]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set flops_of(clk_sample) {}
set flops_of(clk_core) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![info exists flops_of($clock)]} {
        error "scan_stitch: [$inst getName] is clocked from $clock"
    }
    lappend flops_of($clock) $inst
}

# A chain may not end on a synchronizer's first stage, nor on a flop
# whose output already drives a port.
proc may_end_chain {inst} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    set source [driving_register [[$inst findITerm D] getNet]]
    if {$source ne "" && [clock_port [[$source findITerm CLK] getNet]] ne $clock} {
        return 0
    }
    set output [[$inst findITerm QN] getNet]
    return [expr {$output eq "NULL" || [llength [$output getBTerms]] == 0}]
}

# =============================================================
# Chain order by location
# =============================================================
# The flops of a domain are cut into vertical strips of equal count. Each
# chain climbs the west half of its strip and comes back down the east
# half, so that it starts and ends near the scan pins on the south edge.
proc order_strip {flops} {
    set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]}]]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    set order [lmap item [concat $up $down] {lindex $item 0}]

    # move an unfit last flop to the front
    set tries 0
    while {![may_end_chain [lindex $order end]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
        if {[incr tries] > [llength $order]} {
            error "scan_stitch: no flop of a chain may end it"
        }
    }
    return $order
}

proc split_domain {flops strips} {
    set sorted [lmap item [lsort -integer -index 1 [lmap inst $flops {list $inst [[$inst getBBox] xMin]}]] {lindex $item 0}]
    set chains {}
    set size [expr {int(ceil([llength $sorted] / double($strips)))}]
    for {set i 0} {$i < $strips} {incr i} {
        lappend chains [order_strip [lrange $sorted [expr {$i * $size}] [expr {($i + 1) * $size - 1}]]]
    }
    return $chains
}

# The first chains take the clk_sample flops and the rest the clk_core
# flops. They are stitched even when a domain exceeds the length target,
# so that placement goes on; the floorplan check holds the lengths.
set core_chains [expr {$chain_count - $sample_chains}]
foreach {clock count} [list clk_sample $sample_chains clk_core $core_chains] {
    if {[llength $flops_of($clock)] > $count * $chain_length} {
        puts "scan_stitch: \[WARNING\] [llength $flops_of($clock)] $clock flops exceed $count chains of $chain_length"
    }
}
set chains [concat [split_domain $flops_of(clk_sample) $sample_chains] [split_domain $flops_of(clk_core) $core_chains]]

# =============================================================
# Stitching
# =============================================================
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    return $bterm
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

set report [open $::env(FLOW_REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-11s %6s  %s" chain clock flops "first / last"]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]

    # scan input
    set bterm [port_net scan_in\[$chain\]]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in\[$chain\]]
        $bterm connect $net
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties each scan output low; the last flop takes it over.
    set bterm [port_net scan_out\[$chain\]]
    set tie_net [$bterm getNet]
    if {$tie_net ne "NULL"} {
        $bterm disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $bterm connect $net

    set clock [expr {$chain < $sample_chains ? "clk_sample" : "clk_core"}]
    puts $report [format "%-6d %-11s %6d  %s / %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
puts "scan_stitch: [llength $flops_of(clk_sample)] clk_sample and [llength $flops_of(clk_core)] clk_core flops in $chain_count chains"

# Every endpoint and port must now be constrained.
check_constraints

write_db $::env(FLOW_OUTPUT)
