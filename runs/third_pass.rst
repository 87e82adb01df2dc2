##########
Third pass
##########

The RTL of commit 2076d38 (the frozen RTL with the sequencer change that the
rtl check called for) was taken from synthesis to the GDS with the reworked
power grid, the tie cells split in the resize stage and the scripted clk_core
tree: ``make final BUILD=build/pass3 FLOW_THREADS=10``, the final stage
again after the two fixes of commits 80e1bd4 and b70e77e, then ``signoff run
signoff/dpd_adapter.toml -D build=build/pass3 -j 12 --record``. The whole run
covered both modes at the SS, TT and FF corners, and it does not pass. No ECO
was run on the routed database.

=======
Results
=======

The figures by stage are listed below. Slack before the final stage is from
OpenROAD with placement or global-route parasitics, and after it from the
sign-off run's own extraction.

=====================================  =========================================
figure                                 value
=====================================  =========================================
cells at synthesis (sign-off)          99,624
placement, slow corner, ideal clocks   WNS 0.0 ps after repair, 56% utilization
clk_core tree at its stage (SS)        latest register 363.5 ps, 989 buffers
after the clock tree stage             setup -0.83 ps, hold +7.84 ps, 5,809
                                       hold buffers
shift-mode hold stage                  436 buffers, hold +15.0 ps
global route                           0 overflow, 18.1% usage (M2 40.2%),
                                       811,926 um
setup at global route after repair     -24.4 ps (from -81.7 ps), hold +5.35
                                       ps after 650 buffers
detailed route                         0 violations after 1 h 03 min (10
                                       threads, peak 42.9 GB)
clk_core insertion (SS, extracted)     148.0 ps to 384.8 ps; scripts/check_clock
                                       latest 384.8 ps
port registers (SS, extracted)         296.2 ps to 313.2 ps, 16.9 ps apart
cells in the final netlist             117,755, SLVT 4.17%
area                                   cells 15,417 um2 (sign-off), 28,264
                                       um2 with the macros, 58% of the core
power, workload at TT                  106.5 mW (sign-off)
=====================================  =========================================

The sign-off run's timing figures by mode and corner are listed below
(worst slack, failing endpoints of about 20,700).

=========  =======  ======================  ============================
mode       corner   setup                   hold
=========  =======  ======================  ============================
func       SS       -61.1 ps, 210 ends      -9.9 ps, 36 ends
func       TT       met                     -4.2 ps, 11 ends
func       FF       met                     -15.3 ps, 81 ends
shift      SS       met                     -9.9 ps, 36 ends
shift      TT       met                     -4.2 ps, 11 ends
shift      FF       met                     -15.3 ps, 81 ends
=========  =======  ======================  ============================

The run ended in SIGNOFF FAIL: 20 checks passed, and rtl, routing, ir, lvs
and clocks failed only on rows of signoff/pending that nothing failed under
any more, which are removed now. The checks that changed since the first
pass are listed below.

=====================  ========================================================
check                  result
=====================  ========================================================
ir                     pass: VDD 2.71% (18.9 mV), VSS 2.83% (19.8 mV) against
                       3%, fed at 204 and 135 bump points
lvs                    pass, the VDD to VSS short is gone
routing                pass, no short
clocks                 pass, port-register skew within 45.2 ps
grid                   pass (after the final stage connected the tree's
                       supply pins)
electrical             228 pins over the 320 ps slew limit at SS, 3 at TT, 1
                       at FF (3,777 at SS on the first pass)
drc                    M8 and V8 rules clean; M7.W.2 382 markers (M7 wider
                       than 640 nm) and M5.W.3 66 markers, in the M7 and M5
                       pads of the macros' full-width M4 to M9 stacks; 107 of
                       532 windows checked; 74,884 markers in 23 rules that
                       stock blocks break too are not judged
rtl                    registers pass; 312 of 30,611 compare points rest on
                       20,000 random cycles rather than a proof
=====================  ========================================================

======================
Causes of what is left
======================

Setup and hold follow the routed clock tree. The scripted tree put every
register at 289 ps to 364 ps with placement parasitics, but after routing the
gated branches arrive earlier than the ungated registers (the window's
u_gate_window branch from 148 ps). The worst setup path launches from a
term-gated window register at 366.7 ps and captures at a lane 3 register at
268.5 ps, and the launching register's QN drives 10 loads at 246 ps slew,
which the repair after global routing did not reach. The worst hold misses
are SRAM write data at FF and scan inputs between units at SS. A repeater
spine for the upper tree (not committed) reached 347.8 ps at the clock tree
stage but lost 71 ps of setup before repair, because it clocked the SRAM
input gates earlier.

The new DRC markers come from the macros' stacks, which were widened to the
M9 strap's whole width to cut the drop at the macros: their M5 and M7 pads
are now 1.6 um wide. Stacks of fewer columns keep the pads within the rules
and have to be weighed against the IR margin (2.71% and 2.83% against 3%).

Two faults of the final stage were found on the way and fixed: the tree names
each buffer after the net it drives, and the SPEF reader then dropped those
nets' parasitics (1,028 warnings; the final report read -90.9 ps setup
before the fix and -61.1 ps after it), and global_connect passed over the
tree's dont_touch buffers, leaving 1,978 supply pins on no net, which failed
the grid check and stopped the ir check.

================
Report excerpts
================

The worst setup path of the final stage's report at SS, with the SPEF of the
fixed final stage, is shown below (times in ps).

.. code-block:: text

   Startpoint: u_window/g_order[0].tap3[22]$_DFF_P_
   Endpoint: g_lane[3].u_lane/sum_3[17]$_DFF_P_
                           366.74  366.74   clock network delay (propagated)
     10  18.93  245.91  154.33  521.08 ^ u_window/g_order[0].tap3[22]$_DFF_P_/QN
      2  27.69  290.18  185.21  706.29 v u_window/_07571_/Y (INVx1_ASAP7_75t_L)
                                1194.30   data arrival time
                           268.51 1172.73   clock network delay (propagated)
                           -27.00 1145.73   clock uncertainty
                                1133.22   data required time
                                 -61.09   slack (VIOLATED)

The static drop of the ir check, from its logs, is shown below.

.. code-block:: text

   VDD  Average IR drop : 2.82e-03 V   Worstcase IR drop: 1.89e-02 V   2.71 %
   VSS  Average IR drop : 3.46e-03 V   Worstcase IR drop: 1.98e-02 V   2.83 %
