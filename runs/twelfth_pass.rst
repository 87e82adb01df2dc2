#############
Twelfth pass
#############

The eleventh pass (runs/eleventh_pass.rst) failed sign-off on one driver's
capacitance. Its flow, kept as runs/eleventh_pass.patch, was applied again
as commit b6a2c4f, and commit 93655f9 adds a capacitance step to the net
ECO. ``make signoff FLOW_THREADS=10`` then ran as one invocation in a
fresh clone of commit 93655f9 with an empty build folder, from 05:56 by
the machine's clock.

It passed. make returned 0 after 6 h 9 min 31 s (22,171 s): every stage,
the views, the sign-off run, which ended in "SIGNOFF PASS dpd_adapter: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults",
then check-cases (each own check failed on its bad input, as intended) and
the own checks, which all passed: check_clock 344.0 ps (earliest register
276.8 ps), check_coef_hold +9.2 ps at FF (271.9 against 262.7 ps) and
+48.1 ps at SS, check_vt 6.66% SLVT of 116,706 cells, check_scan (32
chains, 9,750 flops, longest 308) and check_four_state. Setup is +13.0 ps
at SS and hold +6.0 ps at FF, within the guard bands of doc/plan.rst
(+10 ps, +3 ps). The electrical miss of the eleventh pass is gone: the
net ECO's capacitance step buffered ref_addr[2], [0] and [6] in its first
pass, and the routed extraction read 0 pins over the capacitance limit.

==============
What changed
==============

- b6a2c4f is the eleventh pass's commit 55fd414 again (the lanes' load
  value registered a cycle ahead in rtl/dpd_update.v, LVT clock gates, the
  clock trim at the net ECO's end, path-free stage hashes); its content is
  that of runs/eleventh_pass.patch.
- flow/scripts/net_steps.tcl: ``net_capacitance_pins`` reads the timer's
  capacitance report of the 400 worst drivers and returns those whose load
  is over (100 - margin)% of their limit; a report line it does not know,
  a report with no pin, or a full report whose last pin is still within
  the margin stops the stage. The slew step's buffering is now
  ``net_buffer_loads``, shared by the slew step and a new capacitance step
  (``net_capacitance_step``): a buffer of the slowest flavour in front of
  the loads farther than 20 um, or of the farther half where none is that
  far. Buffer names now count across passes.
- flow/scripts/net_eco.tcl: the capacitance step runs last in each pass
  (FLOW_NET_REPAIRS = slew skew setup hold capacitance, FLOW_NET_CAP_MARGIN
  = 10 in flow/backend.mk), the summaries count the pins over the
  capacitance limit, a further pass runs while any pin is over its slew or
  capacitance limit, and the closing hold step takes back the flavour of
  every cell of a net that it puts over its driver's capacitance limit.
- Why last: until the next extraction the driver's net keeps its old wire
  in the estimate. A session on the eleventh pass's final database (its
  last extraction read for both corners, the step run with the stage's
  settings, not routed) found u_sequencer/_4231_ over its limit (23.87 fF
  at FF against 23.04) and, within 10%, _4225_ (22.80 fF) and _4248_
  (21.11 fF); each drives a single load, the address register of u_mem_ref
  (ref_addr[2], [0], [6]). It buffered all three, and the estimated setup
  slack of those paths fell from 26.5, 30.3 and 36.1 ps to 2.1, 11.3 and
  15.2 ps, with the old wire still on each driver; the setup step, had it
  come after, would have acted on that.

Before the run, CI (.ci/run with an empty HOME, from a fresh clone of the
branch at 93655f9, at a lower priority beside the clean run) passed in
about 27 minutes.

=========================
Stages of the clean run
=========================

Stages 1 to 13 gave the same databases as the eleventh pass (see
"Repeatability" below), so their figures are the eleventh pass's (clock
tree 360.1 ps at the stage, setup -2.31 ps; global route -23.2 ps;
threshold ECO -92.9 ps before and -13.6 ps after). Times by the stage
files: synthesis to detailed placement 22 min, tree 27 min, route 1 h 37
min (detailed routing 1 h 8 min 40 s, peak 40.6 GB), threshold ECO 32 min.

=====================  ================================  ================================
stage                  twelfth pass                      eleventh pass
=====================  ================================  ================================
net ECO, before        setup -13.6 ps, hold +0.5 ps      same
                       fast, 2 pins over the slew
                       limit, 1 over the capacitance
                       limit
net ECO, pass 1        88 changes (3 capacitance         85 changes; routed +13.0 ps,
                       buffers), 153 nets routed again   hold -6.4 ps SS, -5.9 ps FF
                       (detailed route 35 min 53 s);
                       routed +13.02 ps, hold -6.39 ps
                       SS, -5.87 ps FF, 0 pins over
                       the slew or capacitance limit
net ECO, pass 2        4 hold buffers; routed +13.02     4 hold buffers; +13.0 ps,
                       ps, hold +6.06 ps SS, +6.00 ps    hold +6.05 / +6.01 ps
                       FF (detailed route 33 min 13 s,
                       peak 42.4 GB)
net ECO, clock trim    one tree cell RVT to LVT          same
net ECO, end           160 nets routed again, 41 other   154 and 39; 2 h 6 min
                       nets changed; 1 h 53 min
=====================  ================================  ================================

=============================
Repeatability of the stages
=============================

The clean run's input to the net ECO is the eleventh pass's: its stages
up to the threshold ECO ran the same RTL and scripts (the capacitance step
changed only the net ECO's files), in a clone at another path
(/tmp/clean12 against /tmp/clean11). scripts/compare_stages on the two
build folders:

.. code-block:: text

   1_synth.v          equal  4a7f915064906df2 (netlist, paths out)
   2_floorplan.odb    equal  9fa3cd2689df021e (DEF)
   3_taps.odb         equal  e905a322f502565f (DEF)
   4_scan.odb         equal  8f3c4dcf3417233a (DEF)
   5_pdn.odb          equal  94faf6d0a5b5fe8d (DEF)
   6_global_place.odb equal  a7580619b7ed70c7 (DEF)
   7_scan_stitch.odb  equal  6ea5bbea54168957 (DEF)
   8_resize.odb       equal  f5ee79d638a4437e (DEF)
   9_detail_place.odb equal  a732b7cf83b3e3c1 (DEF)
   10_cts.odb         equal  21f04a1adbbf5c5a (DEF)
   11_shift_hold.odb  equal  e771f0d445156e20 (DEF)
   12_route.odb       equal  e1daff216e18ee85 (DEF)
   13_vt_eco.odb      equal  28427cad7281ff01 (DEF)

So this time the route stage, detailed routing included, gave the same
wires on the same input at 10 threads: the violation counts of each
detailed-routing iteration were equal too (16,159, 3,373, 2,558, 101, 0),
though it ran in 1 h 8 min 40 s here against 1 h 15 min 46 s (peak 40.6
GB against 41.4 GB). In the ninth pass's comparison
(runs/closure_analysis.rst) two runs of an identical route input first
differed in the router's first iteration. So the router can give equal
wires and can differ; what decides it was not found, and the guard bands
stay. The databases differ in bytes at every stage, since they carry the
checkout's path in the netlist's source attributes.

=======================================
Clock estimates against the routed tree
=======================================

Studies on the eleventh pass's build folder, run by hand beside the clean
run at a low priority (here and in the next section); nothing in the flow
was changed for them.

Clock wires against the layer values. scripts/study/layer_fit.py now takes
a third argument, clock or signal, and fits only the nets whose DEF USE is
CLOCK, or only the others. On the eleventh pass's final DEF and SPEF:

=====  =================  =================  ================  ==============
layer  estimate C         extracted C,       extracted C,      clock length
       (fF/um)            clock nets         signal nets       (um)
=====  =================  =================  ================  ==============
M2     0.185              0.174              0.159             5,411
M3     0.154              0.158              0.157             6,890
M4     0.189              0.164              0.186             5,267
M5     0.172              0.126              0.176             5,375
M6     0.176              0.129              0.158             949
M7     0.147              0.257              0.175             154
=====  =================  =================  ================  ==============

(1,088 clock nets, residual 0.83 fF on a mean of 3.37 fF a net; the signal
fit over 116,611 nets matches the all-net fit of runs/eleventh_pass.rst; M7
carries 154 um of clock wire, too little to fit.) The resistances of clock
and signal nets agree within 0.2 ohm/um on every layer. So on M4 to M6,
where the tree's upper nets run, the clock wires have 13 to 27% less
capacitance than the layer values that the global-route estimate gives
every net, which fits that estimate's clock being late by 21.7 ps on
average (runs/eleventh_pass.rst). The tree stage's own estimate uses one
value for every clock wire (M5: 19.3 ohm/um, 0.172 fF/um).

The tree stage's estimate, register by register. scripts/study/
tree_calibration.tcl reads the clk_core arrival of every register at SS
on the eleventh pass's 10_cts.odb with the placement estimate, for several
clock-wire values, and on its 12_route.odb with the extraction that the
threshold ECO read (13_vt_eco_input.spef; the tree's cells are those of
the tree stage). scripts/study/compare_arrivals.py compares them over the
9,238 registers:

=======================  =========  ======  ==========  ======  ==============
clock wire (ohm/um,      latest,    latest  error mean  spread  range (ps)
fF/um)                   estimate   routed  (ps)        (ps)
=======================  =========  ======  ==========  ======  ==============
M5 (19.3, 0.172), flow   360.1      369.6   +2.3        7.3     -18.6 to +15.5
19.3, 0.155              347.4      369.6   -7.9        7.0     -29.2 to +3.7
19.3, 0.140              335.6      369.6   -17.2       6.8     -38.9 to -5.8
24.4, 0.140              352.4      369.6   -4.5        8.2     -28.5 to +9.8
24.4, 0.155              365.3      369.6   +5.7        8.7     -19.6 to +22.6
24.4, 0.172              379.5      369.6   +17.1       9.3     -10.0 to +37.0
30.0, 0.140              371.4      369.6   +9.9        10.3    -20.6 to +30.7
30.0, 0.155              385.7      369.6   +21.0       11.0    -11.4 to +44.7
=======================  =========  ======  ==========  ======  ==============

(24.4 ohm/um and 0.155 fF/um are the clock nets' extracted values
averaged over their routed length.) The flow's own setting is unbiased on
average (+2.3 ps), and no single value brings the spread below 6.8 ps: the
error is not per micron but per branch. By unit, the estimate minus the
routed arrival is -15.4 to -12.4 ps for the window (g_chain, side,
g_order) and g_lane[2], and +5.4 to +8.4 ps for g_lane[1], g_lane[3],
u_basis, u_update and u_mem_gram, with a spread of 1 to 3 ps inside most
units. The routed latest register, g_lane[2].u_lane/acc_re[12] at 369.6
ps, was estimated at 356.0 ps; the estimate's latest, u_update/
mdl_lane_value[1][18] at 360.1 ps, routed at 349.4 ps. The clock path to
g_lane[2]'s registers, stage by stage (report_checks with the expanded
clock, estimate against routed):

=============================  ========  ======  ============================
stage (cell output)            estimate  routed  routed net into the cell
=============================  ========  ======  ============================
clk_core_5_0 (BUFx16f)         55.9      44.6    from the entry buffer
clk_core_4_0 (BUFx24)          85.3      102.7   342 um, 7 pins, M4 to M7
g_lane[2] clock gate           44.0      42.7    202 um, 7 pins, M4 to M7
lane_clock_2_0 (BUFx24)        37.2      35.9    from the gate
lane_clock_1_4 (BUFx8)         58.0      68.1    168 um, 7 pins, M4 to M7
lane_clock_0_25 (BUFx16f)      35.9      36.1    40 um, 7 pins, M4 and M5
=============================  ========  ======  ============================

(each delay includes the wire into the cell; g_lane[1]'s lane_clock_2_0
net is 79 um long against g_lane[2]'s 168 um). So the per-branch error
sits in the upper tree's long nets, hops of 150 to 340 um whose routed
path to a given sink differs from the estimate's Steiner tree: the hop
into clk_core_4_0 is 17.4 ps slower routed although clk_core_5_0 drives
less capacitance routed (67.9 against 70.6 fF), and the hop into
lane_clock_1_4 10.1 ps slower. A per-micron calibration cannot remove
that; the upper tree's topology (shorter hops, or balanced trunk wires)
can. Not tried.

====================================
The history_preload path, hop by hop
====================================

The eleventh pass's worst routed path, u_sequencer/history_preload to
u_window/g_order[2].tap1[15] (-92.9 ps before the threshold ECO), was
read on its 12_route.odb twice in one session: first with the placement
estimate, then with the extraction that the threshold ECO read. Same
netlist and cells; the placement estimate reads +90.2 ps on it, the
global-route estimate of the route stage read -22.3 ps
(runs/eleventh_pass.rst).

==============================  =======  ==========  =========  =========
cell output                     fanout   load (fF)   estimate   routed
                                         routed      (ps)       (ps)
==============================  =======  ==========  =========  =========
history_preload (SDFHx1)        2        5.3         91.7       91.5
u_sequencer/_5205_ (INVx8)      23       37.9        31.6       27.7
u_window/_06323_ (INVx8)        49       39.6        63.4       67.6
wire5409 (BUFx16f)              49       49.5        63.2       99.3
wire5408 (BUFx16f)              47       56.5        95.4       99.8
load_slew5407 (BUFx16f)         49       55.9        73.8       98.7
load_slew5405 (BUFx16f)         54       53.4        72.7       100.0
wire5404 (BUFx16f)              74       56.4        67.6       107.4
_06214_ (OA211x2)               1        0.7         97.0       160.1
_06215_ (AO21x1)                1        8.3         57.1       58.5
==============================  =======  ==========  =========  =========

The tap select is one net of 384 loads (four orders, three taps of 32
bits) that the design repairs before routing turned into a serial chain:
five BUFx16f one behind the other, each driving the next and 46 to 73
taps, so the farthest tap sees seven stages. The loads agree with the
estimate within 3 fF at every stage, but each hop is 4 to 63 ps slower
routed (197.8 ps over the data path, of the 183.1 ps by which the slack
fell), since the next buffer of the chain hangs at the end of a long,
heavily loaded wire. The cause is the chain's shape, not a layer value: a
tree of the same buffers (one level of four to eight, then the taps) or
registers of the select nearer the taps would remove most of those hops.
Not tried.

=========
Sign-off
=========

=============================  ====================  ====================  ==========
figure (sign-off, own checks)  twelfth pass          eleventh pass         band
=============================  ====================  ====================  ==========
setup, func, SS                +13.0 ps              +13.0 ps              +10 ps
setup, func, TT and FF         +140.6, +173.2 ps     +150.0, +182.7 ps
hold, func, SS / TT / FF       +6.1 / +7.9 / +6.0    +6.1 / +7.9 / +6.0    +3 ps FF
                               ps                    ps
shift setup, SS                +6.45 ns              +6.45 ns
capacitance, slew              pass                  FAIL: 1 pin
check_clock                    344.0 ps              344.0 ps
check_coef_hold, FF            +9.2 ps               +9.2 ps
check_vt                       6.66% SLVT            6.66%
check_scan                     32 chains, 9,750      32 chains, 9,750
                               flops, longest 308    flops, longest 308
IR drop, worse rail            2.84%                 2.84%
power, workload at TT          107.09 mW             107.1 mW
cell area                      15,326 um2            15,326 um2
cells at synthesis, final      99,652; 116,706       99,652; 116,703
wire                           624,896 um            624,890 um
=============================  ====================  ====================  ==========

The worst setup path at SS is u_basis/m2[9] to
u_basis/g_power[0].partial_high[23]; at TT and FF it is still
u_sequencer/history_preload to u_window/g_order[2].tap1[15]. The worst
hold at FF is u_mem_bas5/wdata_q[26] to the SRAM's wd_in[26] (+6.0 ps).

============
Record run
============

In the project tree (main at 4fba202, whose flow equals 93655f9's) with
build/ linked to the clean run's build folder, ``signoff run
signoff/dpd_adapter.toml -D build=build/flow -j 6 --out
build/signoff/record12 --record`` ran in about 70 minutes and ended in
"SIGNOFF PASS dpd_adapter: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record": lock passed there, and record wrote 16
figures to runs/signoff.csv without comparing them. (Part-way through
the run the checkout moved to a branch of later flow work that changed
Makefile, flow/config.mk and flow/scripts only; the release run below ran
on main with nothing but README.md and runs/ changed.) Every figure equals
the clean run's (setup 0.01302 ns, hold 0.006003 ns, 107.09 mW, 99,652
cells at synthesis, 624,896 um of wire). runs/layout.png was drawn from
the clean run's GDS by the KLayout script of ``make picture-final``
(flow/scripts/layout_picture.py), run by hand on that folder so that make
would not judge the stages again.

Then, in the same checkout on main and the same build folder, ``signoff
run signoff/dpd_adapter.toml -D build=build/flow -j 5 --out
build/signoff/release12 --release`` ran in about 85 minutes and ended in
"SIGNOFF PASS dpd_adapter: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults": lock passed, record compared its figures with
runs/signoff.csv (18 of 18 items passed), and nothing is open
(signoff/pending is empty, and there is no tb/pending). The commit that lands these
records is release 1.1.

===================
Not done, and weak
===================

- The slew check passes by 0.5 ps: the worst pin at SS is _846_/A1
  (fb_addr[3], driven by u_sequencer/_4031_, an AND3x1) at 319.5 ps
  against the 320 ps limit. The net ECO's slew step acts only on pins over
  the limit, without the margin that its capacitance step keeps.
- The estimates are not calibrated: the tree's estimate is unbiased on
  average but off by -15 to +8 ps per branch, and the global-route
  estimate's clock is late since the layer values exceed the clock wires'
  capacitance on M4 to M6 (above). Nothing was adopted.
- The tree stage missed the cap on its estimate (360.1 ps); the threshold
  ECO met it after routing.
- The lane multiplier class and the history_preload broadcast (a serial
  chain of repair buffers, above) are not fixed at their cause.
- The SRAM-input hold class: the SRAM-branch tree was tried at the tree
  stage only (runs/eleventh_pass.rst).
- Route memory (40.6 GB route, 42.4 GB net ECO) was not traced to its
  driver.
- The net ECO needed two passes and 1 h 53 min; the capacitance buffers
  are judged on the old wire until routed.
- flow/scripts/net_eco.tcl repeats the shape of its flavour steps (the
  clock trim and the hold step), net_steps.tcl repeats the skew step's
  placement in its hold step, and the capacitance check in the hold step
  repeats the slew check's loop shape.
