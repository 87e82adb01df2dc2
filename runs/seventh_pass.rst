############
Seventh pass
############

A net ECO (flow/scripts/net_eco.tcl with flow/scripts/net_steps.tcl, a new
stage 14_net_eco between the threshold ECO and the final stage) closed the
two items that the sixth pass left open: setup at SS (-3.9 ps at 2
endpoints) and slew (7 pins over 320 ps). It ran with ``make net_eco
BUILD=build/base3 FLOW_THREADS=10`` on the sixth pass's threshold-ECO
database, then ``make signoff BUILD=build/base3 FLOW_THREADS=5
SIGNOFF_FLAGS=--record`` on it.

===========
The net ECO
===========

A flavour swap keeps outline and pins, but a slew miss whose driver is of
the fastest flavour already, or a setup path whose cells are, needs a buffer
or a larger cell, and with them new wires. The routing ECO of the fifth
pass removed every signal wire and routed the whole design again, which
moved the tree's arrivals and lost 15 ps of setup. The net ECO changes only
the nets of the cells it adds or grows:

- slew: each net with a pin over the limit gets a buffer
  (BUFx4f_ASAP7_75t_R) in front of its loads farther than 20 um from the
  driver, halfway between the driver and them;
- setup: on each path short of setup by less than 3 ps, the capturing
  register takes its faster flavour, and the path's cells take a larger
  size of their family and flavour, one at a time, where the endpoint gains
  more than 0.5 ps, the worst setup slack does not fall, and hold at the
  cell keeps 5 ps (on the extracted parasitics of the old wires);
- a new or grown cell takes the sites of fill cells (decaps and fillers,
  which have supply pins only) in its own row, so no other cell moves; the
  left-over sites are filled again;
- the changed nets alone lose their wires; the global route is redone for
  them (global_route -start_incremental and -end_incremental) and the
  detailed router routes them and keeps every other wire, with its repair
  iterations free to touch neighbours;
- the new wires are extracted in a session of their own, and the
  threshold ECO's hold step runs (cells of paths within 5 ps of a hold miss
  go slower where setup keeps 25 ps), with any driver that a slower flavour
  would put over the slew limit taken back and held.

The stage fails on any routing violation left, and on any change of the
routed wires by the hold step.

Figures of the stage, from its own log and reports
(build/base3/reports/net_eco_*.rpt):

=====================  ========================================================
step                   result
=====================  ========================================================
before                 setup -3.89 ps at SS, hold +1.10 ps at FF, 7 pins over
                       the slew limit
slew                   5 buffers: three on scan-input nets from the scan_in
                       port buffers (about 165 um to the first register of
                       their chain), two on u_mem_bas3 write-data nets (one
                       far load each); 0 pins over the limit
setup                  u_window/_06341_ INVx8 to INVx11, a lane AO221x1 to
                       AO221x2, and g_lane[0].u_lane/sum_1[15] and sum_1[17]
                       from SDFHx1 LVT to SLVT (3.7 ps each); +2.57 ps on the
                       old wires' parasitics
routing                18 nets routed again in 18 min 46 s on 10 threads
                       (peak 41.5 GB), 0 violations; 118,841 other nets kept
                       every wire entry, 17 were changed by the router's
                       repair iterations; 7 fill cells taken
routed (extracted)     setup +1.27 ps at SS, hold -2.96 ps at FF, 0 slew pins
hold                   3 cells slower, 1 driver taken back for slew; hold
                       +0.98 ps at FF, setup +1.27 ps, 0 slew pins
=====================  ========================================================

The first try used BUFx4f_ASAP7_75t_L buffers and no hold step after
routing. Its final stage read setup +1.27 ps but hold -7.27 ps at FF in
func mode, on scan_in[6] to u_mem_fb/addr_q[4]/SI: the buffer halves the
long wire that had delayed that path. The second try added the hold step,
which put 6 pins of a u_window net 0.8 ps to 2.1 ps over the slew limit
(a driver went from SLVT to RVT); the step now takes such a driver back.

=============================
Sign-off on the net ECO's GDS
=============================

``make signoff BUILD=build/base3 FLOW_THREADS=5 SIGNOFF_FLAGS=--record``
(commit 5543df8) ran the final stage, the views, the whole sign-off run
and the own checks on the net ECO's database; runs/signoff.csv holds its
figures. The sign-off run ended in **SIGNOFF PASS**: 28 checks passed, and
frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(the configuration has no sections for the first five, and --record writes
the figures instead of comparing them). signoff/pending is empty.

=====================  ========================================================
check                  result on the net ECO's GDS (sixth pass, threshold ECO)
=====================  ========================================================
setup, func, SS        +1.3 ps (-3.9 ps, 2 endpoints)
setup, TT and FF       +155.2 ps and +210.9 ps
shift mode, SS         setup +6.43 ns
hold                   +10.6 ps at SS, +7.8 ps at TT, +1.0 ps at FF, the same
                       in shift mode (+1.1 ps at FF)
slew                   electrical passes, no pin over 320 ps (7 pins at SS)
clocks                 passes; port skew 17.2 ps against 45.2 ps
drc, lvs, routing      pass; 0 judged DRC markers in the 107 windows checked
cell area, power       15,426.9 um2, 106.7 mW, leakage 2.55 mW
wire                   629,840 um (629,834 um), 0 router violations
IR drop                2.83% on the worse rail
=====================  ========================================================

Own checks on the final netlist, run by the same make invocation, which
returned 0: scripts/check_clock passes (latest clk_core register 344.8 ps,
SRAM clock pins 287.8 ps to 311.2 ps, 107 port registers 300.9 ps to
310.1 ps), scripts/check_scan passes (32 chains shift 9,707 flops, longest
306), scripts/check_vt passes (SLVT 5.98% of 117,880 cells) and
scripts/check_four_state passes. ``make check-cases`` showed each own
check failing on its bad input in the same invocation.

===============
Report excerpts
===============

The end of the worst setup path at SS (sign-off's timing/func/SS/setup.rpt,
in ns; the capturing register is the SLVT flavour the net ECO gave it)::

    1.0688 ^ g_lane[0].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1.1748 ^ g_lane_0__lane_clock_0_0_cell/Y (BUFx12_ASAP7_75t_R)
    1.1757 ^ g_lane[0].u_lane/sum_1[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   -0.0270   clock uncertainty
    0.0186   clock reconvergence pessimism
   -0.0189   library setup time
    1.1485   data required time
   -1.1472   data arrival time
    0.0013   slack (MET)

DRC and IR drop, from the sign-off run's summary::

    PASS  drc   3 of 3 items passed
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 72101 markers lie in 23 rules that stock blocks break too, and are not judged
    PASS  ir    2 of 2 items passed
          note: static, with ideal supplies: VDD at the 204 points of power.sources; VSS at the 135 points of power.sources

=============================================
make signoff from a clean clone of the net ECO
=============================================

``make signoff FLOW_THREADS=10`` ran as one invocation in a fresh clone of
commit 5543df8 (the flow with the net ECO) with an empty build folder,
from 02:37 by the machine's clock, while the sign-off run above shared the
machine for its first 40 minutes. The route stage's detailed routing took
35 min 28 s (peak 40.7 GB, 0 violations); its router gave other wires than
the sixth pass's runs again: setup -59.3 ps at SS before the threshold ECO,
where the two clean runs of the sixth pass read -61.8 ps and -57.9 ps.

=====================  ========================================================
stage                  result (clean clone)
=====================  ========================================================
threshold ECO          setup -5.61 ps, hold +1.46 ps at FF, clk_core registers
                       277.0 ps to 345.0 ps, 7 pins over the slew limit
net ECO, before        the same 7 slew pins, on the same five nets as above
net ECO, setup         INVx8 to INVx11 and rebuffer8885 BUFx6f to BUFx12f in
                       u_window, XOR2x2 to XOR2x1 and AO221x1 to AO221x2 in
                       the lane, sum_1[17] to SLVT; +1.06 ps on the old wires'
                       parasitics
net ECO, routing       23 nets routed again in 20 min 0 s, 0 violations;
                       118,810 other nets kept their wires, 43 changed
net ECO, routed        setup -2.64 ps at SS, hold +1.28 ps at FF after the
                       hold step, 0 slew pins
=====================  ========================================================

The sign-off run ended in SIGNOFF FAIL on slack alone: setup/func/SS
-2.64 ps, from u_sequencer/inversion_select[4] to
g_lane[0].u_lane/sum_1[15], 2 of 20,735 endpoints, 3.1 ps in all; with
signoff/pending empty, that is a failure. make stopped there, so the own
checks did not run in that invocation.
The run's summary line: "SIGNOFF FAIL dpd_adapter (not signed off): 27
passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt,
levels, faults" (lock has nothing to compare in a clone outside the
project's tree). record passed against commit 5543df8's runs/signoff.csv
(the sixth pass's figures); drc, lvs, routing, ir, electrical, clocks,
gatesim, mutants and rtl passed. make ended at 05:08, 2 h 31 min after it
started, with exit status 2.

On the routed wires the grown INVx11 (u_window/_06341_) drives its net in
49.4 ps, where the INVx8 took 44.2 ps on the sixth pass's wires; a probe on
the sixth pass's database showed that the sizing trial keeps the extracted
parasitics (the INVx11 gained 1.45 ps there), so the loss comes from the
changed nets' new wires, which the stage judges only after routing. The
stage has no step that sizes again on the routed wires.

Weak points found here, not failures of a check:

- The net ECO's setup step judges a size on the old wires' parasitics; the
  changed nets' new wires can take the gain back (clean clone above). A
  second sizing round on the routed, extracted wires, with a second routing
  of the changed nets, is the next step.
- The step takes the masters of a family by outline width, not by drive:
  the kit's XOR2x1 is wider than its XOR2x2, so the clean clone's step
  "grew" an XOR2x2 to an XOR2x1. Each change is kept only on a measured
  gain, but the stage's comments say "larger".
- The detailed router's wires differ from run to run at the same thread
  count (three clean runs: -61.8, -57.9 and -59.3 ps before the threshold
  ECO), so a figure of one run does not carry to the next.
