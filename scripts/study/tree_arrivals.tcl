# ---------------------------------------------------------------
# tree_arrivals.tcl  clock arrivals of a tree stage database
# ---------------------------------------------------------------
# A study script, run by hand (runs/eleventh_pass.rst), with the flow's
# environment and FLOW_SCRIPTS=flow/scripts FLOW_INPUT=DB: clk_core
# register arrivals (placement estimate, clock wires as M5), the SRAM
# clock pins, the registers that drive the SRAM inputs, the count of
# hold buffers, and arrivals by unit (min, median, max at SS).
source $::env(FLOW_SCRIPTS)/corners.tcl
read_db $::env(FLOW_INPUT)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]
set regs {}
set srams {}
set inregs {}
foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match fakeram* $ref]} { lappend srams $pin; continue }
    lappend regs $pin
    set n [get_full_name $cell]
    if {[regexp {^u_mem_[a-z0-9]+/(addr_q|wdata_q)} $n]} { lappend inregs $pin }
}
foreach scene {slow fast} {
    set a [lmap p $regs {get_property [get_pins $p] arrival_max_rise}]
    puts [format "%s registers %d: %.1f to %.1f ps" $scene [llength $a] [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a]]
}
set a [lmap p $srams {get_property $p arrival_max_rise}]
puts [format "SRAM clock pins %d: %.1f to %.1f ps (max over corners)" [llength $a] [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a]]
set a [lmap p $inregs {get_property $p arrival_max_rise}]
if {[llength $a]} {puts [format "SRAM input registers %d: %.1f to %.1f ps" [llength $a] [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a]]}
set h 0
foreach inst [$block getInsts] { if {[string match hold* [$inst getName]]} {incr h} }
puts "hold buffers named hold*: $h"
report_worst_slack -max
report_worst_slack -min
# arrivals at SS by top-level unit, min / median / max
set groups [dict create]
foreach p $regs {
    set n [get_full_name [get_cells -of_objects $p]]
    set g [lindex [split $n /] 0]
    if {[string match u_window* $n]} { set g [join [lrange [split $n /] 0 1] /] ; regsub {\[.*} $g {} g }
    dict lappend groups $g [get_property $p arrival_max_rise]
}
dict for {g a} $groups {
    set a [lsort -real $a]
    puts [format "group %-40s %5d  %.1f  %.1f  %.1f" $g [llength $a] [lindex $a 0] [lindex $a [expr {[llength $a]/2}]] [lindex $a end]]
}
