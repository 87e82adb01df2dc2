##########################
First placement, 32 chains
##########################

The RTL of commit 3e89921 (32 scan chains) was taken through synthesis,
floorplan, taps, scan swap, power grid, global placement, chain stitching,
repair and detailed placement with ``make detail_place`` at 8 threads. Timing
is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, placement
parasitics, the scan flops and clock gates in, 5% derates and the
specification's uncertainties. Clock tree, routing and the fast corner were
not run.

.. image:: placed.png

=======
Results
=======

The figures of the run are listed below.

=====================================  ==============================
figure                                 value
=====================================  ==============================
cells after synthesis                  107,916
standard-cell area after synthesis     13,301 um2
macro area (18 x fakeram_256x64)       12,640 um2
core                                   273.78 x 182.52 um
die                                    280.26 x 186.84 um
starting utilization                   51.9%
scan flops / plain flops               10,417 / 12 (reset synchronizers)
chains                                 2 x 267 (clk_sample), 30 x 330 (clk_core)
cells after detailed placement         115,814 (taps and buffers included)
threshold mix after placement          LVT 19.6%, RVT 52.4%, SLVT 28.0%
clk_core WNS / TNS                     -777 ps / -160.7 ns
clk_core violating endpoints           1,170
clk_sample                             met
hold, ideal clocks                     +18.7 ps
global route overflow (M2 to M7)       0, 18% of resources used
=====================================  ==============================

=====
Cause
=====

The violations come from the RTL's structure, not from the floorplan. Each
path below selects an operand through control decoded in the same cycle and
then adds or multiplies it before the first register. The adders are mapped
as ripple carries (17 MAJ stages, about 480 ps), because ABC recovers area on
every path shorter than the longest one inside the module it maps, and it
sees each module's inputs at time zero.

====================  =====  ============  ==============================================
unit                  ends   worst (ps)    start and end of the worst path
====================  =====  ============  ==============================================
g_lane[0]             162    -777          coef_ready to lane 0 pre-adder (sum_2)
u_update              304    -358          coef_ready to operand_b_im
u_sequencer           37     -356          coef_ready to coef_data
g_lane[1..3]          325    -357          window tap through the operand select to sum_1
u_basis               162    -321          sequencer phase to the squarer's partial product
u_window              137    -184          sequencer length to a window tap
u_mem_gram, u_mem_fb  43     -62           sequencer slot or arm to the input registers
====================  =====  ============  ==============================================

The worst path, from the placed database::

    405.00  405.00 ^ input external delay
     20.57  445.64 ^ input91/Y (BUFx12f_ASAP7_75t_SL)
     ...       ...   u_sequencer, 7 cells, to 775.08
     ...       ...   u_update operand select, 6 cells, to 1000.17
     49.53 1078.05 ^ _139_/Y (AO21x2_ASAP7_75t_SL)        lane 0 operand mux
     ...       ...   g_lane[0].u_lane, 17 MAJx2 stages, to 1624.66
   -776.99   slack (VIOLATED)

Repair took the worst slack from -1,540 ps at global placement to -761 ps and
left 1,153 endpoints failing. Wire delay on these paths is under 150 ps, and
the global route has no overflow, so neither the macro rows nor the pins set
the figure. Registering the lane operands (update, window and the lane 0
mux) ahead of the pre-adders, registering the coef_ready term of the
sequencer's advance, and registering the basis operand select would each
leave one adder or one decode per cycle.

===========
Not checked
===========

The clock tree (insertion, skew, the SRAMs' hold), routing, the fast corner,
shift mode timing and drop were not run at this stage. SLVT stands at 28.0%,
the specification's limit, and synthesis alone gives 29.1%. A trial of
``repair_timing -recover_power 100`` lowered SLVT to 25.5% but tripled the
TNS, so it is not in the flow.
