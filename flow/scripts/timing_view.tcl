# ---------------------------------------------------------------
# timing_view.tcl  Liberty view of the routed block, one corner
# ---------------------------------------------------------------
# Each corner is written in a session of its own: with several corners
# loaded, every view took the slow corner's clock-to-output.
set corner $::env(FLOW_VIEW_CORNER)
foreach library $::env(FLOW_VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(FLOW_INPUT)
set design [[ord::get_db_block] getName]

# The view is written from the SDC without its driving cell, which
# would otherwise be counted into every arc of the model.
set source [open $::env(FLOW_SDC)]
set constraints [read $source]
close $source
set view_sdc $::env(FLOW_RESULTS)/${design}_view.sdc
set copy [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $copy $line
    }
}
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# The model carries the tree's insertion delay. The source latency
# belongs to whoever instantiates the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design \
    $::env(FLOW_RESULTS)/${design}_$corner.lib
