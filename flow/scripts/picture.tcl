# ---------------------------------------------------------------
# picture.tcl  placed outlines by unit for the layout picture
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set out [open $::env(FLOW_OUTLINES) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Cells are grouped by the unit that holds them; repair buffers and taps
# have no unit.
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set group macro
    } elseif {[regexp {^(u_\w+|g_lane\\?\[\d\\?\])[./]} $name -> unit]} {
        set group [string map {\\ {} [ {} ] {}} $unit]
        regsub {^u_mem_\w+} $group memory group
    } else {
        set group other
    }
    puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
# Signal pins are drawn 1.5 um square so that they show at this scale.
set half [expr {[$block getDbUnitsPerMicron] * 3 / 4}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $out "pin [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]"
        }
    }
}
close $out
