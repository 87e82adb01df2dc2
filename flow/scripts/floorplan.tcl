# ---------------------------------------------------------------
# floorplan.tcl  die, macro rows, pins and halos
# ---------------------------------------------------------------
source [file dirname [info script]]/views.tcl

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_CELL_LEFS) {
    read_lef $lef
}
read_verilog $::env(FLOW_NETLIST)
link_design dpd_adapter
read_constraints $::env(FLOW_SDC)

set block [ord::get_db_block]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# =============================================================
# Core outline, given
# =============================================================
# The outline was fixed at the RTL freeze: a 3:2 core at 52% starting
# utilization of the frozen netlist, a whole number of row pairs high
# (doc/plan.rst, "Floorplan", gives the derivation). The stage takes it as
# given figures and does not recompute it from each synthesis; the
# synthesized area is only measured here, and scripts/check_floorplan
# judges the starting utilization against 52%.
set row_height 0.27
set site_width 0.054
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 18} {
    error "floorplan: expected 18 SRAM macros, found [llength $macros]"
}

set core_width  $::env(FLOW_CORE_WIDTH)
set core_height $::env(FLOW_CORE_HEIGHT)
set rows [expr {$core_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6 || int(round($rows)) % 2 != 0} {
    error "floorplan: core height $core_height um is not a whole number of row pairs"
}
set sites [expr {$core_width / $site_width}]
if {abs($sites - round($sites)) > 1e-6} {
    error "floorplan: core width $core_width um is not a whole number of sites"
}

# macro rows and the north pin gap
set macro_width  [um [[[lindex $macros 0] getMaster] getWidth]]
set macro_height [um [[[lindex $macros 0] getMaster] getHeight]]
set channel      $::env(FLOW_MACRO_CHANNEL)
set halo         $::env(FLOW_MACRO_HALO)
set pair_width   [expr {2 * $macro_width + $channel}]
set pin_gap      20.0
set gram_space   8.0

# The north row, its pin gap and the gram column must fit across the core.
set least_width [expr {4 * $pair_width + $pin_gap + 2 * ($macro_width + $gram_space)}]
if {$core_width < $least_width} {
    error "floorplan: core width $core_width um is under the $least_width um that the macro rows need"
}

# Margins keep the die 3:2 as well: 60 sites by 8 rows.
set margin_x [expr {60 * $site_width}]
set margin_y [expr {8 * $row_height}]
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

# The synthesized area is kept with the design for the floorplan check.
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $die_x1 $die_y1 \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# =============================================================
# Macro placement
# =============================================================
# Each buffer is a facing pair: the low macro mirrored with its pins to
# the east, a channel, the high macro with its pins to the west. South-row
# macros are also flipped so that their read data pins face the band.
# M4 pins sit on the M4 track grid (pitch 0.048, offset 0.012 from the die).
proc snap_up {value grid {offset 0.0}} {
    return [expr {ceil(($value - $offset) / $grid - 1e-9) * $grid + $offset}]
}
proc snap_down {value grid {offset 0.0}} {
    return [expr {floor(($value - $offset) / $grid + 1e-9) * $grid + $offset}]
}

# Flat and hierarchical netlists separate instance names by '.' or '/'.
foreach inst $macros {
    set sram([string map {. /} [$inst getName]]) $inst
}
proc place_sram {name x y orientation} {
    global sram
    if {![info exists sram($name)]} {
        error "floorplan: no macro $name"
    }
    set inst $sram($name)
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

proc place_pair {buffer x y row} {
    global macro_width channel site_width core_x0
    if {$row eq "north"} {
        set orient_lo MY
        set orient_hi R0
    } else {
        set orient_lo R180
        set orient_hi MX
    }
    set x_lo [snap_up $x $site_width $core_x0]
    set x_hi [snap_up [expr {$x_lo + $macro_width + $channel}] $site_width $core_x0]
    place_sram u_mem_$buffer/u_lo $x_lo $y $orient_lo
    place_sram u_mem_$buffer/u_hi $x_hi $y $orient_hi
    return [expr {$x_hi + $macro_width}]
}

set north_y [snap_down [expr {$core_y1 - $macro_height}] 0.048]
set south_y [snap_up $core_y0 0.048 0.024]
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]

# north row: ref and bas1 west of the pin gap, bas3 and tgt east of it
set x [expr {$centre_x - $pin_gap / 2.0 - 2 * $pair_width}]
set row_west $x
foreach buffer {ref bas1} {
    set x [place_pair $buffer $x $north_y north]
}
set gap_x0 $x
set x [expr {$centre_x + $pin_gap / 2.0}]
set gap_x1 $x
foreach buffer {bas3 tgt} {
    set x [place_pair $buffer $x $north_y north]
}

# south row, from the same west end
set x $row_west
foreach buffer {fb bas5 bas7 mdl} {
    set x [place_pair $buffer $x $south_y south]
}
set south_east $x

# The gram pair stands at the east end of the band, both macros with their
# pins to the west and their read data pins meeting at the band's centre.
set gram_x [snap_down [expr {$core_x1 - $macro_width}] $site_width $core_x0]
set band_centre [expr {($core_y0 + $core_y1) / 2.0}]
place_sram u_mem_gram/u_hi $gram_x [snap_up $band_centre 0.048] R0
place_sram u_mem_gram/u_lo $gram_x [snap_down [expr {$band_centre - $macro_height}] 0.048 0.024] MX

# Every macro must lie inside the core on the manufacturing grid and
# overlap no other.
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "floorplan: macro [$inst getName] left unplaced"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "floorplan: macro [$inst getName] leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "floorplan: macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "floorplan: macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# =============================================================
# Halos
# =============================================================
# Rows under each macro and its halo are cut, so no cell lands in a halo
# and the supply rails stop at it.
cut_rows -halo_width_x $halo -halo_width_y $halo

# =============================================================
# Pins
# =============================================================
# Each interface sits on its edge, ordered by bit. Regions are lengths
# along the edge in microns.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

set band_low  [expr {$south_y + $macro_height + $halo}]
set band_high [expr {$north_y - $halo}]

set capture [concat [ports cap_valid] [ports cap_ready] [ports cap_data*]]
set command [concat [ports cmd_valid] [ports cmd_ready] [ports cmd_data*]]
set coefficient [concat [ports coef_valid] [ports coef_ready] [ports coef_data*]]
set scan [concat [ports scan_en] [ports scan_mode] [ports scan_in*] [ports scan_out*]]

set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_low $band_high] \
    -pin_names [concat [ports clk_sample] [ports rst_sample_n] $capture] -group -order
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$centre_x - 1.0}] [expr {$centre_x + 1.0}]] \
    -pin_names [concat [ports clk_core] [ports rst_core_n]] -group -order
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$gap_x0 + $halo}] [expr {$gap_x1 - $halo}]] \
    -pin_names $command
set_io_pin_constraint -region [format "right:%.2f-%.2f" $band_low $band_high] \
    -pin_names $coefficient -group -order
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$south_east + $halo}] [expr {$gram_x - $halo}]] \
    -pin_names $scan -group -order

set placed [llength [concat [ports clk*] [ports rst*] $capture $command $coefficient $scan]]
if {$placed != [llength [$block getBTerms]]} {
    error "floorplan: $placed of [llength [$block getBTerms]] ports belong to an interface"
}
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

write_db $::env(FLOW_OUTPUT)
