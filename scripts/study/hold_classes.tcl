# ---------------------------------------------------------------
# hold_classes.tcl  the flow's hold buffers, classed by their end loads
# ---------------------------------------------------------------
# A study script, run by hand (runs/eleventh_pass.rst):
#   FLOW_INPUT=DB openroad -exit scripts/study/hold_classes.tcl
# with the flow's environment (the kit's LEF read through the database).
# Each cell named hold* is followed through chains of hold buffers to the
# pins it serves: an SRAM pin (sram), a scan input (si), another pin
# (other) or a port (port).
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
proc ends {inst} {
    set out {}
    foreach it [$inst getITerms] {
        if {![$it isOutputSignal] || [$it getNet] eq "NULL"} continue
        foreach l [[$it getNet] getITerms] {
            if {![$l isInputSignal]} continue
            set li [$l getInst]
            if {[string match hold* [$li getName]]} {
                lappend out {*}[ends $li]
            } elseif {[[$li getMaster] isBlock]} {
                lappend out sram
            } elseif {[[$l getMTerm] getName] eq "SI"} {
                lappend out si
            } else {
                lappend out other
            }
        }
        foreach b [[$it getNet] getBTerms] { lappend out port }
    }
    return $out
}
array set cls {}
set total 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    incr total
    set e [lsort -unique [ends $inst]]
    set k [join $e +]
    if {![info exists cls($k)]} {set cls($k) 0}
    incr cls($k)
}
puts "hold buffers $total"
foreach k [lsort [array names cls]] { puts [format "  %-20s %d" $k $cls($k)] }
