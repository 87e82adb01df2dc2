# ---------------------------------------------------------------
# parasitics.tcl  cell names apart from net names, and extraction
# ---------------------------------------------------------------
# Sourced by the ECO and final stages after the database is read.

# A cell that shares its name with a net breaks the SPEF's name map: the
# reader takes that net's nodes for the cell's pins and drops them, so
# the clock tree's own nets lost their parasitics.
proc rename_cells_apart {block} {
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$block findNet $name] ne "NULL"} {
            $inst rename ${name}_cell
            incr renamed
        }
    }
    return $renamed
}

# The kit has one set of extraction rules, so one SPEF serves every
# corner. It is read once for each, since a single read_spef annotates
# only the first corner.
proc extract_to_spef {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# The worst setup and hold slack at each corner, one line each, for the
# ECO stages' reports.
proc worst_slack_lines {label} {
    set lines {}
    foreach corner {slow fast} {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            lappend lines [format "%-9s %-6s %-6s worst slack %s" $label $corner $check $slack]
        }
    }
    return $lines
}
