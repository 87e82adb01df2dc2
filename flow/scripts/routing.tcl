# ---------------------------------------------------------------
# routing.tcl  fill and detailed routing, shared by the route and ECO stages
# ---------------------------------------------------------------

# Decap and filler cells have supply pins only. The placer fills each gap
# with cells of its neighbors' threshold flavor, so the fill of every
# flavor is listed.
proc place_fill {} {
    set fill_cells {}
    foreach flavor {L R SL} {
        foreach pattern {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${pattern}_ASAP7_75t_$flavor
        }
    }
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}

# Detailed routing, with the count of the violations it leaves.
proc route_in_detail {report label} {
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    set violations 0
    if {[file exists $report]} {
        set handle [open $report]
        set violations [regexp -all -line {^\s*violation type:} [read $handle]]
        close $handle
    }
    puts "$label: $violations routing violations"
}
