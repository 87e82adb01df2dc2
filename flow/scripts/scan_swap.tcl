# ---------------------------------------------------------------
# scan_swap.tcl  plain flops to scan flops
# ---------------------------------------------------------------
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]
set db [ord::get_db]

# Every DFFHQN becomes the SDFH of its drive and threshold. The reset
# synchronizers stay plain, so that no chain passes through them.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavour]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
            if {![string match ICG* $name]} {
                error "scan_swap: [$inst getName] is a $name, which has no scan twin"
            }
        }
        continue
    }
    if {[regexp {^u_reset[./]} [$inst getName]]} {
        incr kept
        continue
    }
    # The scan flop has two more pins, so odb cannot swap the master in
    # place: a new instance takes the nets and then the old name.
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set old_name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master scan_swap_$swapped]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $old_name
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept reset synchronizer flops kept"

write_db $::env(FLOW_OUTPUT)
