# ---------------------------------------------------------------
# pdn.tcl  power grid on M8 and M9 with stacks to rails
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# =============================================================
# Supply nets
# =============================================================
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# =============================================================
# Core grid
# =============================================================
# Rails on M1 and M2 follow the rows. M9 straps cross them, so each strap
# reaches every rail of its net through a via stack; the stacks are held
# to one cut across to keep M3 to M7 open for signals. The M9 straps are
# the block's supply pins, 1.6 um wide and alternating VDD and VSS every
# 2.7 um, so that every macro has three straps of each net across it.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1 -cut_pitch {0.114 0.114}

# =============================================================
# M8 mesh
# =============================================================
# M8 ties the M9 straps together across the rows. Each M8 strap lies in
# the gap between a VDD rail and a VSS rail, 0.144 um wide, so that the
# stacks down to the rails pass beside it: a wider strap over a rail of
# the other net shorts to that rail's stacks, and one over a rail of its
# own net puts its M8 to M9 cuts on top of the stack's. pdngen takes the
# offset to the first strap's centre, which is then in the gap just above
# the core's second rail. The mesh is a grid of its own: in the core grid,
# pdngen takes M8 for the layer that feeds the rails and fails to repair
# the channels between the macros.
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer M8 -width 0.144 -spacing 0.396 -pitch 1.08 -offset 0.405
# Default M8 to M9 arrays break the cut spacing of the GDS check.
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================
# SRAM grid
# =============================================================
# The macros' M4 supply bars reach the M9 straps above them by stacks
# across the strap's whole width. A macro's current enters the bars near
# its centre, and a stack of two cuts a level there dropped 48 mV alone.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [lrepeat 4 $::env(FLOW_MACRO_HALO)]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch {0.114 0.114}

pdngen

# =============================================================
# Macro stacks
# =============================================================
# pdngen draws each macro stack as wide as the M9 strap, so the M7 pads of
# its V6 and V7 arrays are 1.5 um wide, over the 640 nm limit for M7, and
# where a strap only partly covers a macro some M5 pads come out at an
# even multiple of the minimum width. The V6 and V7 arrays are therefore
# redrawn as groups of at most four columns, one column left out between
# groups (12 of 14 cuts stay, and the V5 cut at the strap's centre stays
# inside the middle group's M6 pad), and a V4 or V5 array or an M5 patch
# whose width is an even multiple of the minimum is drawn slightly narrower.

# Width of a via's pad on a metal layer, or 0 without one.
proc pad_width {via layer} {
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq $layer} {
            return [expr {[$box xMax] - [$box xMin]}]
        }
    }
    return 0
}

proc even_m5 {width} {
    return [expr {$width > 0 && $width <= 480 && $width % 48 == 0}]
}

# A copy of a via with its cut columns or cut spacing changed.
proc via_variant {block via suffix columns spacing} {
    set name [$via getName]_$suffix
    set new [$block findVia $name]
    if {$new ne "NULL"} {
        return $new
    }
    set params [$via getViaParams]
    $params setNumCutCols $columns
    $params setXCutSpacing $spacing
    set new [odb::dbVia_create $block $name]
    set rule [$via getViaGenerateRule]
    if {$rule ne "NULL"} {
        $new setViaGenerateRule $rule
    }
    $new setViaParams $params
    return $new
}

proc redraw_macro_stacks {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            lappend macros [$inst getBBox]
        }
    }
    set todo {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL" || ![$via hasParams]} {
                        continue
                    }
                    lassign [$box getViaXY] x y
                } else {
                    set via NULL
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                }
                set inside 0
                foreach macro $macros {
                    if {$x > [$macro xMin] && $x < [$macro xMax] && $y > [$macro yMin] && $y < [$macro yMax]} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    continue
                }
                if {$via eq "NULL"} {
                    if {[[$box getTechLayer] getName] eq "M5" && [even_m5 [expr {[$box xMax] - [$box xMin]}]]} {
                        lappend todo [list narrow $wire $box NULL]
                    }
                    continue
                }
                set params [$via getViaParams]
                set bottom [[$params getBottomLayer] getName]
                set columns [$params getNumCutCols]
                if {$bottom in {M6 M7} && $columns > 4} {
                    lappend todo [list group $wire $box $via]
                } elseif {$bottom in {M4 M5} && [even_m5 [pad_width $via M5]]} {
                    lappend todo [list closer $wire $box $via]
                }
            }
        }
    }
    set grouped 0
    set closer 0
    set narrowed 0
    foreach item $todo {
        lassign $item kind wire box via
        if {$kind eq "narrow"} {
            set inset 4
            while {[even_m5 [expr {[$box xMax] - [$box xMin] - 2 * $inset}]]} {
                incr inset 4
            }
            odb::dbSBox_create $wire [$box getTechLayer] [expr {[$box xMin] + $inset}] [$box yMin] \
                [expr {[$box xMax] - $inset}] [$box yMax] [$box getWireShapeType]
            odb::dbSBox_destroy $box
            incr narrowed
            continue
        }
        set params [$via getViaParams]
        set columns [$params getNumCutCols]
        set spacing [$params getXCutSpacing]
        lassign [$box getViaXY] x y
        if {$kind eq "closer"} {
            set new $via
            set step 0
            while {[even_m5 [pad_width $new M5]]} {
                incr step 2
                set new [via_variant $block $via s[expr {$spacing - $step}] $columns [expr {$spacing - $step}]]
            }
            odb::dbSBox_create $wire $new $x $y STRIPE
            incr closer
        } else {
            set pitch [expr {[$params getXCutSize] + $spacing}]
            set first 0
            while {$first < $columns} {
                set count [expr {min(4, $columns - $first)}]
                set centre [expr {$x + round(($first + ($count - 1) / 2.0 - ($columns - 1) / 2.0) * $pitch)}]
                odb::dbSBox_create $wire [via_variant $block $via c$count $count $spacing] $centre $y STRIPE
                incr first [expr {$count + 1}]
            }
            incr grouped
        }
        odb::dbSBox_destroy $box
    }
    puts "pdn: over the macros, $grouped V6 and V7 arrays drawn in groups, $closer V4 and V5 arrays drawn closer, $narrowed M5 patches narrowed"
}
redraw_macro_stacks $block

# =============================================================
# Supply check
# =============================================================
# Every supply pin must be on its net and every net in one piece.
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr loose
        }
    }
}
if {$loose} {
    error "pdn: $loose supply pins are on no net"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $::env(FLOW_OUTPUT)
