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
