##################
Second clock tree
##################

The placed database of the first full pass (runs/first_full_pass.rst) was
taken through the clock tree stage again with the scripted clk_core tree of
flow/scripts/clock_tree.tcl: ``make cts BUILD=build/pass2 FLOW_THREADS=4``.
Routing of this tree was not started in this session. Figures are from the
stage log and reports with placement parasitics and clock wires estimated as
M5.

=======
Results
=======

The figures below compare the stage with those of the stock tree on the same
placed database.

=====================================  ==================  ==================
figure (SS unless named)               stock tree          scripted tree
=====================================  ==================  ==================
latest clk_core arrival                600.0 ps            366.1 ps
clock buffers on clk_core              1,223 (16 stages)   1,028 (7 stages)
setup after repair                     -19.4 ps            -0.58 ps
hold endpoints before hold repair      3,037               2,675
hold TNS before hold repair            -87.8 ns            -24.3 ns
hold buffers inserted                  about 6,700         4,988
hold after repair (FF)                 -27.1 ps            +5.0 ps
=====================================  ==================  ==================

A test run of the same script on the same database, read in a session of its
own at SS, gave register arrivals of 288.9 ps to 366.1 ps (ungated registers
294.8 ps to 350.8 ps, lanes 334 ps to 366 ps, the window's term gate 347.5 ps to
363.7 ps), the 18 SRAM clock pins at 292.4 ps to 322.9 ps and a worst clock
slew of 105 ps at the far end of the root net (leaf nets at most 37 ps).

===========
Diagnosis
===========

The tree still misses the 350 ps cap by about 16 ps, at lane 3 and at the
window's term gate. Upper-level wires over 100 um cost 60 ps to 85 ps a stage,
and the root net, which drives the level 4 buffers across the band, has the
105 ps slew, above the sign-off's 60 ps at TT if it holds there. The next step
is more drivers on the root net near their loads, then slower cells on the
window branch and padding on the trunk to bring every register into 320 ps to
350 ps.
