######################################
Second placement, prefix adders
######################################

The RTL of commit acc5ef8 was taken through synthesis, floorplan, taps, scan
swap, power grid, global placement, chain stitching, repair and detailed
placement with ``make detail_place BUILD=build/run4 FLOW_VARIANT=run4
FLOW_THREADS=6`` (20 minutes). The conditions are those of the first
placement: slow corner (SS, 0.63 V, 100 C), ideal clocks, placement
parasitics, scan flops and clock gates in, 5% derates and the specification's
uncertainties. The clock tree, routing and the fast corner were not part of
this run.

.. image:: placed.png

=====
Cause
=====

The first placement (first_placement.rst) missed clk_core by 777 ps. Its worst
paths began at the coef_ready port, which stalled the whole datapath, and
ended in lane pre-adders that synthesis had built as ripple carries. The
synthesis report of that run shows the pre-adder of lane 0 as 17 MAJx2 cells
in series::

     49.53 1078.05 ^ _139_/Y (AO21x2_ASAP7_75t_SL)        lane 0 operand mux
       ...     ...   g_lane[0].u_lane, 17 MAJx2 stages, to 1624.66
   -776.99   slack (VIOLATED)

===
Fix
===

Two changes went into this run.

* RTL (commit acc5ef8). coef_ready now only chooses between holding the output
  word and loading the prepared next one. Operand and window selects are
  computed a cycle ahead and registered, the block bounds are registered at
  ADAPT, and the lanes take their load value at the product's cycle, which
  removed 240 flops a lane.
* Synthesis (flow/config.mk). Wrapped operators give every adder a
  Han-Carlson prefix and every multiply-accumulate a Booth tree.

=======
Results
=======

The figures of both runs are listed below.

=====================================  ====================  ====================
figure                                 first placement       second placement
=====================================  ====================  ====================
RTL                                    3e89921               acc5ef8
cells after synthesis                  107,916               99,575
standard-cell area after synthesis     13,301 um2            12,776 um2
core                                   273.78 x 182.52 um    271.35 x 180.90 um
starting utilization                   51.9%                 51.8%
utilization after detailed placement   not recorded          56%
scan chains (flops each, at most)     2 x 267, 30 x 330     2 x 267, 30 x 306
clk_core WNS / TNS                     -777 ps / -160.7 ns   -15.0 ps / -0.84 ns
clk_core failing endpoints             1,170                 67 after repair
hold, ideal clocks                     +18.7 ps              +20.8 ps
SLVT share of cells                    28.0%                 1.9%
global placement overflow              not recorded          1.12 (20 tiles)
=====================================  ====================  ====================

The placed WNS of -15.0 ps is inside the 5% of the period (-45 ps) that the
placement stage aims at. The last failing endpoints are Booth partial-product
registers in the lanes and the update unit and the update unit's residual
peak register.

===========
Not checked
===========

Clock tree, routing, parasitics from extraction, the fast corner, shift mode
and IR drop were not part of this run. The SLVT figure counts the placed
database's cells by their library suffix.
