###########
Fourth pass
###########

The frozen RTL of commit 2076d38 was taken from the power grid stage to the
GDS with the macros' supply stacks redrawn (commit 7a29e7e), and an ECO on
the routed database was tried as two new stages (commits 115600c, da97082
and db78d90). Synthesis, the floorplan, the taps and the scan cells are the
third pass's, whose stage hashes did not change. Commands: ``make final
BUILD=build/pass4 FLOW_THREADS=10``, the ECO stages as they were committed
at the time, then, since the ECO's routing session did not complete, the
final stage on the route stage's database (commit 9c730ab) and ``signoff run
signoff/dpd_adapter.toml -D build=build/pass4 -j 12 --record``.

Every stage up to the route stage's repair came out as on the third pass:
the grid change touches only the stacks over the macros, so placement and
the clock tree are the same, and the insertion item is unchanged.

=======
Results
=======

The figures by stage are listed below. Slack before the final stage is from
OpenROAD with placement or global-route parasitics, and after it from the
sign-off run's own extraction.

=====================================  =========================================
figure                                 value
=====================================  =========================================
power grid stage                       11,258 V6 and V7 arrays over the macros
                                       redrawn in groups of four columns, 165
                                       V4 and V5 arrays drawn closer, 165 M5
                                       patches narrowed
placement, slow corner, ideal clocks   WNS 0.0 ps after repair, 56% utilization
clk_core tree at its stage (SS)        latest register 363.5 ps, 989 buffers
after the clock tree stage             setup -0.83 ps, hold +7.84 ps, 5,809
                                       hold buffers
shift-mode hold stage                  436 buffers, hold +15.0 ps
global route                           0 overflow, 18.0% usage (M2 40.1%),
                                       811,844 um
setup at global route after repair     -25.65 ps, TNS -7.19 ns; hold +5.33 ps
                                       after 755 buffers
detailed route                         0 violations after 1 h 09 min (10
                                       threads, peak 40.7 GB)
ECO repair session (13_eco)            before: setup -60.3 ps at SS, hold
                                       -3.0 ps at SS and -14.7 ps at FF; 130
                                       buffers on 70 slew nets, setup to +10.0
                                       ps (1,440 cells resized, 1,258 of them
                                       by threshold, 29 buffers), 752 hold
                                       buffers, then setup +2.9 ps and hold
                                       +10.0 ps with the new nets estimated;
                                       5,084 nets to route again
ECO routing session (14_eco_route)     did not complete; see below
clk_core insertion (SS, extracted)     latest 384.9 ps; scripts/check_clock
                                       fails
port registers (SS, extracted)         293.8 ps to 311.4 ps
cells in the final netlist             117,875, SLVT 4.52%
area                                   cells 15,426 um2 (sign-off), 57.6% of
                                       the core with the macros
power, workload at TT                  106.5 mW (sign-off)
=====================================  =========================================

The sign-off run's timing figures by mode and corner are listed below
(worst slack, failing endpoints of about 20,700).

=========  =======  ======================  ============================
mode       corner   setup                   hold
=========  =======  ======================  ============================
func       SS       -60.3 ps, 263 ends      -3.0 ps, 2 ends
func       TT       met                     -0.6 ps, 1 end
func       FF       met                     -14.7 ps, 51 ends
shift      SS       met                     -3.0 ps, 2 ends
shift      TT       met                     -0.6 ps, 1 end
shift      FF       met                     -14.7 ps, 51 ends
=========  =======  ======================  ============================

The run ended in SIGNOFF FAIL: 25 checks passed; drc failed only on its
pending rows for M7.W.2 and M5.W.3, which nothing fails under any more and
which are removed now; slack and electrical stay open on their pending rows.
The checks that changed since the third pass are listed below.

=====================  ========================================================
check                  result
=====================  ========================================================
drc                    no judged rule broken in the 107 of 532 windows checked
                       (M7.W.2 382 and M5.W.3 66 markers on the third pass);
                       71,874 markers in 23 rules that stock blocks break too
                       are not judged
ir                     pass: VDD 2.72% (19.0 mV), VSS 2.83% (19.8 mV) against
                       3% (2.71% and 2.83% on the third pass)
grid, lvs, routing     pass
slack                  setup -60.3 ps (263 ends), hold -14.7 ps at FF
electrical             242 pins over the 320 ps slew limit at SS, 3 at TT, 1
                       at FF
rtl                    pass; 313 of 30,611 compare points rest on 20,000
                       random cycles rather than a proof
=====================  ========================================================

Own checks on the final netlist: scripts/check_scan (32 chains shift 9,707
flops, longest 306), scripts/check_four_state and scripts/check_vt (SLVT
4.52%) pass; scripts/check_clock fails at 384.9 ps.

==========================
The macros' supply stacks
==========================

pdngen draws the M4 to M9 stack over a macro as wide as the 1.6 um M9 strap.
A probe of the third pass's grid showed how: per M4 supply bar under a strap,
a 14-column V4 array, one V5 cut, and 14-column V6, V7 and V8 arrays, so the
M7 pads were 1,536 nm wide against the 640 nm limit; where a strap only
partly covers a macro, 5-column V4 and V5 arrays and an M5 patch came out
480 nm wide, an even multiple of the 24 nm minimum. Narrower stacks
(max_columns 4 or 5) kept the pads legal but doubled the estimated VDD drop
at an activity of 0.3 (8.13% against 4.06% for the full width), and the
pdngen split-cut option broke M5.S.1 and M6.AUX.3 (the split M6 pads bend
around the V5 pad). pdn.tcl now redraws the V6 and V7 arrays as groups of at
most four columns with one column left out between groups (12 of 14 cuts),
keeps the V5 cut inside the middle group's M6 pad, and draws the 480 nm M5
arrays and patches 8 nm narrower. The kit's deck on four windows of the grid
shapes alone showed no M7.W.2, M5.W.3 or other judged rule, the estimate
kept 4.06% and 5.57%, and the sign-off run confirmed both: no judged rule
in its 107 windows of the GDS, and the drop within 3%.

===============
The ECO's state
===============

The ECO stages were written this pass. Its repair session (13_eco) reads the
route stage's database, extracts it as the final stage does (its slack
before repair matched the sign-off run's: -60.3 ps setup, -14.7 ps hold at
FF), starts the incremental global route (without it, the first resize had
crashed in the router's callback on the third pass), repairs slew, setup and
hold, legalizes the new and resized cells and destroys the wires of every
net whose pins or cells changed (5,084 nets). Its routing session
(14_eco_route) did not complete in two tries:

- with the guides that the incremental global route left in the database,
  14,463 nets had pins outside their guides ("pin not visited"), and after
  the first iteration the router reported a broken port net and stopped on
  signal 11;
- with every net routed globally again first, no pin lay outside its guides,
  but 676 nets that the ECO had not touched came out of the first iteration
  broken (checkConnectivity) and the router stopped on signal 11 again.

Routing in the repair session itself, as a single session, ran past 44 GB of
the machine's 47 in its first iteration on the third pass and was stopped;
the routing session alone peaked near 43 GB. Not tried yet: destroying every
signal wire and routing all nets from the new guides (the route stage's 1 h
09 min), or destroying the wires of the broken nets too and routing again.
The final stage therefore read the route stage's database, and no ECO figure
above is a sign-off figure.

================
Report excerpts
================

The worst setup path of the sign-off run at SS (func), shortened, is shown
below (times in ns).

.. code-block:: text

   Startpoint: u_window/g_chain[3].entry_a[2]$_DFFE_PP_
   Endpoint: g_lane[3].u_lane/plain_3[18]$_DFF_P_
        9  6.1193  0.0181  0.0291  0.3044 ^ window_clock_0_12_cell/Y (BUFx8_ASAP7_75t_L)
        2  2.7065  0.0432  0.0738  0.3788 v u_window/g_chain[3].entry_a[2]$_DFFE_PP_/QN
       14 28.7166  0.0373  0.0370  0.4158 v u_window/wire5687/Y (BUFx8_ASAP7_75t_SL)
        9  9.3726  0.0202  0.0723  0.4880 v u_window/load_slew5684/Y (BUFx12f_ASAP7_75t_SL)
                                   1.2024   data arrival time
       20  9.8300  0.0156  0.0275  1.1760 ^ g_lane_3__lane_clock_0_7_cell/Y (BUFx16f_ASAP7_75t_L)
                          -0.0270  1.1495   clock uncertainty
                                   1.1421   data required time
                                  -0.0603   slack (VIOLATED)

The static drop of the ir check, from its logs, is shown below.

.. code-block:: text

   VDD  Average IR drop : 2.76e-03 V   Worstcase IR drop: 1.90e-02 V   2.72 %
   VSS  Average IR drop : 3.39e-03 V   Worstcase IR drop: 1.98e-02 V   2.83 %

The ECO's repair session on the fourth pass (eco_slack.rpt of 13_eco) is
shown below; the repaired figures estimate the new nets and were never
routed.

.. code-block:: text

   before   slow   setup  worst slack -60.325745
   before   slow   hold   worst slack -3.039374
   before   fast   setup  worst slack 194.844971
   before   fast   hold   worst slack -14.681117
   repaired slow   setup  worst slack 2.938649
   repaired slow   hold   worst slack 11.141477
   repaired fast   setup  worst slack 213.075607
   repaired fast   hold   worst slack 10.017321
