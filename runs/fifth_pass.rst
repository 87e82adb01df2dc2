##########
Fifth pass
##########

The frozen RTL of commit 2076d38 was rebuilt by make from an empty build
folder on a new machine, with the flow of commit b974cf1 up to the route
stage and the ECO of commit 4908143 after it. Commands: ``make
detail_place BUILD=build/pass5 FLOW_THREADS=10``, ``make route`` with the
same settings, then ``make eco BUILD=build/pass5 FLOW_THREADS=10``. Kit
set-up, synthesis and every project stage ran again from nothing.

=======
Results
=======

Every figure up to the route stage came out as on the fourth pass
(fourth_pass.rst), so the stages repeat at a fixed thread count on another
machine. Slack is from OpenROAD: with placement or global-route
parasitics before the ECO, and with the ECO's own extraction of the routed
wires inside it.

=====================================  =========================================
figure                                 value
=====================================  =========================================
kit set-up to detailed placement       35 minutes (synthesis 4 min 32 s)
clk_core tree at its stage (SS)        latest register 363.5 ps, 989 buffers
after the clock tree stage             setup -0.83 ps, hold +7.84 ps
global route, after repair             setup -25.65 ps, hold +5.33 ps
detailed route                         0 violations after 56 min 31 s (10
                                       threads, peak 40.8 GB), 629,694 um
ECO, before repair (extracted)         setup -59.07 ps at SS, hold -2.74 ps at
                                       SS and -14.68 ps at FF
ECO clock step                         124 tree buffers one drive strength
                                       stronger in three rounds; the latest
                                       register stayed at 397.4 ps
ECO repairs                            132 buffers on 71 slew nets; setup:
                                       1,433 cells resized (1,236 by
                                       threshold), 34 buffers; 1,466 hold
                                       buffers; then setup +2.94 ps and hold
                                       +10.00 ps at FF with the new nets
                                       estimated; 6,550 nets to route again
ECO routing session                    every signal net routed again from a
                                       new global route: 0 violations after
                                       1 h 00 min (10 threads, peak 39.0 GB)
=====================================  =========================================

The route stage's extraction read setup -59.07 ps where the fourth pass's
read -60.33 ps, so the detailed router did not repeat the fourth pass's
wires exactly although every earlier figure matched.

==================
The ECO clock step
==================

flow/scripts/clock_balance.tcl steps each clk_core tree buffer, leaves
first, to the next drive strength (BUFx8, BUFx12, BUFx16f, BUFx24) while
any register below it arrives after 340 ps, and a leaf whose registers all
arrive before 300 ps to the next weaker one. On the clock tree stage's
database with placement estimates it took the latest register from 363.5 ps
to 339.3 ps (55 buffers stronger) in 44 s. On the extracted routed wires it
stepped 124 buffers stronger and left the latest register at 397.4 ps
after its first round: what makes those registers late is not a buffer on
the ladder. The step reads arrivals with both corners loaded, while
scripts/check_clock loads the slow corner alone (384.9 ps on the fourth
pass); which registers are latest, and through which cells, was not read
in this pass. The hold repair after it inserted 1,466 buffers, against 752
on the fourth pass without the step.

==========================
Sign-off on the ECO's GDS
==========================

The final stage read the ECO's routed database (``make final
BUILD=build/pass5 FINAL_SOURCE=build/pass5/14_eco_route.odb``), and
``signoff run signoff/dpd_adapter.toml -D build=build/pass5 -j 12 --record``
ran on it (runs/signoff.csv holds its figures). It ended in SIGNOFF FAIL: 25
checks passed, drc, lvs, routing and ir among them.

=====================  ========================================================
check                  result on the ECO's database (fourth pass without ECO)
=====================  ========================================================
setup, func, SS        -75.3 ps, 317 endpoints, 7.69 ns in all (-60.3 ps, 263)
hold                   -28.5 ps at SS (4 endpoints), -19.4 ps at TT (4),
                       -21.0 ps at FF (124), the same in shift mode (-14.7 ps
                       at FF, 51)
slew                   no pin over the limit (242 pins at SS); electrical
                       failed only on its pending row, which nothing fails
                       under on this database
port skew, clk_core    49.7 ps against 45.2 ps, 3 of 167 port registers
                       (met); u_mem_fb/wdata_q[52] at 350.5 ps, mean 300.9 ps
cell area, power       15,572 um2, 106.8 mW (15,426 um2, 106.5 mW)
=====================  ========================================================

The ECO's repair, judged with its new nets estimated, had read setup +2.94
ps and hold +10.00 ps; routing every net again, the clock nets included,
moved the arrivals it had repaired against, and the step that made tree
buffers stronger moved them too. Which of the two lost the 78 ps of setup
was not separated in this pass. The worst setup path runs from
u_window/g_chain[3].entry_a[2] into g_lane[3].u_lane/sum_1[17], as on the
fourth pass, and the worst hold paths from SRAM write-data registers into
scan inputs.

Own checks on the ECO's final netlist: scripts/check_scan (32 chains shift
9,707 flops, longest 306) passes; scripts/check_clock fails: latest clk_core
register 397.4 ps (u_window/g_order[3].tap0[23]) against 350 ps, port
registers 301.1 ps to 317.3 ps, now above the 300 ps floor. scripts/check_vt (SLVT
5.47% of 119,556 cells) and scripts/check_four_state pass.

The route stage's database stays the flow's signed source (FINAL_SOURCE in
flow/backend.mk), and signoff/pending keeps the fourth pass's figures: on
it, the ECO gains the slew limit and the port-register floor and loses
setup, hold and port skew.
