# ---------------------------------------------------------------
# views.tcl  timing views and constraint checks for a stage
# ---------------------------------------------------------------
foreach library $::env(FLOW_LIBS_SLOW) {
    read_liberty $library
}

# A constraint that names nothing stops the stage.
proc read_constraints {sdc} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        error $message
    }
    if {[regexp -line {^\[WARNING STA-\d+\] .*(not found|no valid objects).*$} $text line]} {
        error "constraints: $sdc names nothing in: $line"
    }
}

# An unconstrained endpoint, a port without a delay or an unclocked
# register stops the stage.
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {[string match *Warning* $text]} {
        error "constraints: check_setup is not clean"
    }
}
