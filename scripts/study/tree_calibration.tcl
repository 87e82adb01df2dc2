# ---------------------------------------------------------------
# tree_calibration.tcl  clock arrivals of each register, estimated and routed
# ---------------------------------------------------------------
# A study script, run by hand (runs/twelfth_pass.rst), with the flow's
# environment and FLOW_SCRIPTS=flow/scripts, STUDY_DB=DB and STUDY_OUT=DIR.
# STUDY_MODE=routed: reads STUDY_SPEF (an extraction of STUDY_DB) for both
# corners and writes DIR/routed.txt. Otherwise, for each entry of
# STUDY_VARIANTS (M5 for the tree stage's own setting, or R:C in the
# platform's units, kohm/um and fF/um), sets the clock wires' resistance
# and capacitance, makes the placement estimate and writes
# DIR/est_VARIANT.txt. Each line is a clk_core register clock pin and its
# latest arrival at SS. scripts/study/compare_arrivals.py compares them.
source $::env(FLOW_SCRIPTS)/corners.tcl
source $::env(FLOW_SCRIPTS)/parasitics.tcl
read_db $::env(STUDY_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set regs [all_registers -clock_pins -clock [get_clocks clk_core]]
if {![llength $regs]} {
    error "tree_calibration: no clk_core register"
}
proc dump {file} {
    global regs
    set h [open $file w]
    foreach pin $regs {
        puts $h "[get_full_name $pin] [get_property $pin arrival_max_rise]"
    }
    close $h
}
if {$::env(STUDY_MODE) eq "routed"} {
    rename_cells_apart [ord::get_db_block]
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(STUDY_SPEF)
    }
    dump $::env(STUDY_OUT)/routed.txt
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    foreach variant $::env(STUDY_VARIANTS) {
        lassign [split $variant :] r c
        if {$r eq "M5"} {
            set_wire_rc -clock -layer M5
        } else {
            set_wire_rc -clock -resistance $r -capacitance $c
        }
        estimate_parasitics -placement
        dump $::env(STUDY_OUT)/est_$variant.txt
        puts "tree_calibration: variant $variant written"
    }
}
