# ---------------------------------------------------------------
# floorplan_faults.tcl  placed database with floorplan and scan faults
# ---------------------------------------------------------------
# openroad -exit tests/cases/floorplan_faults.tcl, with FAULT_INPUT and
# FAULT_OUTPUT naming a placed database and the faulty copy.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# low ref macro turned so that its pins face west
set macro [$block findInst u_mem_ref/u_lo]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM

# cmd_valid moved to the south edge
set pin [lindex [[$block findBTerm cmd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 24

# one scan flop cut from its chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(FAULT_OUTPUT)
