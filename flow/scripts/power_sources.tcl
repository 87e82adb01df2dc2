# ---------------------------------------------------------------
# power_sources.tcl  bump feed points on the M9 straps
# ---------------------------------------------------------------
# Prints the [power] sources of the sign-off configuration for a database
# with its grid. Each rail has 16 um bumps on a 50 um grid, the rails
# offset by 25 um, and a bump feeds the M9 straps of its net under it at
# three points, 6 um apart. The array is centred on the die, since the
# block cannot know where the chip's bumps fall, and a bump must lie
# wholly on the die.
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width  [expr {[$die xMax] / $units}]
set height [expr {[$die yMax] / $units}]

# Written to a file, since the log interleaves with long lines on stdout.
set output [open $::env(FLOW_OUTPUT) w]
puts $output "\[power\]"
set centre_x [expr {$width / 2.0}]
set centre_y [expr {$height / 2.0}]
foreach {net phase} {VDD 25.0 VSS 0.0} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
                    [expr {[$box yMin] / $units}] [expr {[$box yMax] / $units}]]
            }
        }
    }
    set points {}
    set first_x [expr {$centre_x + $phase - 50.0 * floor(($centre_x + $phase - 8.0) / 50.0)}]
    set first_y [expr {$centre_y + $phase - 50.0 * floor(($centre_y + $phase - 8.0) / 50.0)}]
    for {set bump_x $first_x} {$bump_x < $width - 8.0} {set bump_x [expr {$bump_x + 50}]} {
        for {set bump_y $first_y} {$bump_y < $height - 8.0} {set bump_y [expr {$bump_y + 50}]} {
            foreach strap $straps {
                lassign $strap x low high
                if {abs($x - $bump_x) > 8.0} {
                    continue
                }
                foreach step {-6 0 6} {
                    set y [expr {$bump_y + $step}]
                    if {$y > $low && $y < $high} {
                        lappend points [format {["M9", %.3f, %.2f]} $x $y]
                    }
                }
            }
        }
    }
    puts $output "sources.$net = \[[join $points {, }]\]"
}
close $output
