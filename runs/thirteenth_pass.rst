################################
Thirteenth pass (development)
################################

Development runs of three flow changes aimed at causes that the twelfth
pass located (runs/twelfth_pass.rst): the serial repair chain of the
window's tap select, the tree stage's miss of the insertion cap on its own
estimate, and the slew check's 0.5 ps margin. No clean run of this flow
was made, so it is not signed and stays off main; its commits are kept as
runs/thirteenth_pass.patch (``git diff`` of main against the work, flow,
Makefile and doc/plan.rst). The twelfth pass's flow stays the signed one.

=============
What changed
=============

- flow/scripts/resize.tcl, fanout trees: each signal net with more than
  FLOW_FANOUT_LIMIT (64) loads, other than the test inputs' nets, gets a
  tree by place ahead of repair_design. Its loads are split by recursive
  bisection into groups of at most FLOW_FANOUT_GROUP (32), each group gets
  a FLOW_FANOUT_BUFFER (BUFx6f, LVT) at its centre, and the buffers are
  grouped again, at most FLOW_FANOUT_BRANCH (8) to a buffer, until the
  driver has eight loads or fewer. The settings are in flow/config.mk and
  in the resize stage's hash.
- flow/scripts/split_points.tcl: the bisection of the clock tree script,
  moved into a file of its own and sourced by clock_tree.tcl and
  resize.tcl. The resize stage written with the fanout trees' own copy of
  the bisection and with the shared one gave byte-equal databases
  (scripts/compare_stages, 8_resize.odb, both at 8 threads); the tree
  stage with the moved procedure was not compared with one before the
  move.
- flow/scripts/cts.tcl, a trim at the tree stage: after the tree is built
  and the constraints are read again, the tree cells above registers
  later than FLOW_VT_CLOCK_CAP (345 ps) take the next faster flavour,
  leaves first (a cell steps only when no tree cell below it that clocks a
  late register can still step), and no cell above a port register
  earlier than FLOW_VT_CLOCK_FLOOR + 5 ps steps. Each round reads the
  arrivals on a complete placement estimate before its swaps. The cap and
  floor settings moved ahead of the tree stage in flow/backend.mk and are
  in its hash, with vt_steps.tcl.
- flow/scripts/net_steps.tcl and net_eco.tcl, a slew margin: the net ECO's
  slew step now buffers each net with a pin within FLOW_NET_SLEW_MARGIN
  (3%) of its slew limit or over it, read by one reader for the timer's
  capacitance and slew reports (``net_limit_pins``); the further-pass test
  still counts pins over the limit only.
- doc/plan.rst: "Broadcast selects", the tree stage's trim, the slew
  margin.

Two earlier forms of the tree-stage trim were tried and replaced. The
threshold ECO's own trim (vt_steps.tcl ``vt_clock_trim``), run in four
rounds with a new estimate after each, left the latest register at 353.9
ps: it reads the arrivals while it swaps, and a swap drops the estimate of
its nets, so the siblings of a swapped leaf read their registers as early
and did not step: in a session on that run's tree database, on a
complete estimate, g_lane[2]'s leaf lane_clock_0_26 was still LVT above
the latest register (g_lane[2].u_lane/acc_im[32], 353.9 ps). Rounds that stop when the latest register
stops moving ended after one round, which had moved it from 360.1 to 360.2
ps.

=====
Runs
=====

Both development runs start from the twelfth pass's build folder: its
stage files 1 to 7 and their hashes were copied into a new folder under
/var/cache for a clone of the work at another path, and make started at
the first stage whose inputs had changed (8_resize), so stages 1 to 7
are the twelfth pass's.

Run A (fanout trees only, 8 threads): resize, detailed placement, tree,
shift hold and the route stage's global route.

Run B (fanout trees and the tree-stage trim, from run A's placement; its
resize database was copied from run A, and its placement stage files too):
the tree stage at 6 threads, then shift hold, the route stage and the
threshold ECO at 8 threads.

==================================  ==============  ==============  ==============
figure                              twelfth pass    run A           run B
==================================  ==============  ==============  ==============
resize: fanout buffers              none            545 on 137      as A
                                                    nets
resize: repair_design buffers       4,712           3,872           as A
resize: area growth of the repair   +3.1%           +2.5%           as A
placed design area (macros in)      27,415 um2      27,343 um2      as A
tree: latest register, estimate     360.1 ps        360.1 ps        344.9 ps after
                                                                    the trim (59
                                                                    cells SLVT)
tree stage: setup / hold / TNS      -2.31 / -3.40   -1.79 / -3.51   -1.79 / -3.54
                                    / -7.72 ps      / -4.80 ps      / -3.99 ps
tree stage: hold buffers            418             420             405
shift hold: hold buffers            471             481             474
global route: setup / hold          -23.18 / +9.76  -27.21 / +6.69  -27.16 / +9.80
global route: wire                  806,879 um      815,545 um      814,870 um
routed, before the threshold ECO    -92.9 ps        not routed      -53.6 ps
==================================  ==============  ==============  ==============

(Setup and hold in ps at the worst corner of each stage's own estimate;
the twelfth pass's stages 1 to 13 equal the eleventh pass's, so its routed
figure is the threshold ECO's reading of the eleventh and twelfth passes'
route.)

Run A's detailed routing was killed by the kernel's out-of-memory killer
at 29 GB, 5 minutes into its first iteration, while the twelfth pass's
``--release`` run (timing sessions at 5 jobs), run B's tree stage and two
study sessions ran beside it. So run A has no routed figure; its global
route reads 4 ps worse than the twelfth pass's, on 1% more wire.

Run B, routed (the threshold ECO's "before" reading, on its own
extraction of the routed wires, both corners loaded), against the twelfth
pass:

===================================  ====================  ====================
figure                               twelfth pass          run B
===================================  ====================  ====================
setup, SS                            -92.9 ps              -53.6 ps
hold, SS / FF                        -15.0 / -11.4 ps      -23.8 / -14.5 ps
clk_core registers                   276.8 to 369.6 ps     276.8 to 360.3 ps
pins over the slew limit             220                   238
detailed routing                     1 h 8 min 40 s,       1 h 35 min 5 s,
                                     peak 40.6 GB          peak 43.9 GB
after the threshold ECO: setup SS    -13.6 ps              -12.2 ps
after the threshold ECO: hold SS/FF  +3.8 / -0.4 ps        -5.8 / -9.2 ps
after the threshold ECO: clock       276.8 to 344.1 ps     276.8 to 345.0 ps
after the threshold ECO: slew pins   2                     11
===================================  ====================  ====================

(The twelfth pass's routed figures are its threshold ECO log's; a session
on its 12_route.odb with the same extraction read the same -92.92 ps.)

- The history_preload class is gone from the top of the report. In a
  session on run B's 12_route.odb with the threshold ECO's extraction,
  the worst path from u_sequencer/history_preload ends at
  u_window/g_order[3].tap0[11] with +28.1 ps at SS, against -92.92 ps to
  g_order[2].tap1[15] in the twelfth pass: 121 ps gained on that class.
- The routed worst is now the lane multiplier class: g_lane[1].u_lane/
  sum_1[15] at -53.6 ps, then g_lane[3]'s sum_3[17], sum_1[17], sum_1[15],
  sum_1[13] and sum_3[15] (-52.9 to -42.7 ps). That class was behind the
  tap select before and is not fixed at its cause.
- Global route read -27.16 ps against -53.6 ps routed, a gap of 26 ps
  (the twelfth pass: -23.2 against -92.9, a gap of 70 ps). The estimate
  is still not within 5 ps of the routed figure.
- The tree: 344.9 ps at the tree stage on its estimate, 360.3 ps routed
  (15.4 ps later), and 345.0 ps after the threshold ECO's trim. The tree
  stage meets the cap on its estimate now, but the routed tree does not
  without the threshold ECO.
- Hold is worse routed (-23.8 ps at SS against -15.0) and after the
  threshold ECO (-9.2 ps at FF against -0.4), and 11 pins stay over the
  slew limit against 2; both are left to the net ECO, which was not run.
  Where the hold misses sit was not read.

===========================
Reader of the slew report
===========================

The new reader was run in a session on the twelfth pass's final database
and SPEF (both corners), with nothing changed: a slew margin of 1% names
4 pins on 2 nets (_846_/A1 at 319.5 ps and three window pins on one
net), 3% names 75 pins on 11 nets, 0% none (vt_slew_violators also none),
and the capacitance reader at 10% and 0% none, as sign-off read. The
slew step with the margin was not run in a net ECO.

===================
Not done, and weak
===================

- No clean run and no sign-off of this flow; the net ECO with the slew
  margin was not run.
- Run A was not routed, so the fanout trees' effect on the routed
  history_preload path rests on run B, which also carries the trim.
- The fanout trees are placed at the centre of their groups before
  detailed placement, without regard to timing criticality, and
  repair_timing may remove or resize them afterwards.
- The tree-stage trim meets the cap on the placement estimate, whose
  per-branch error is -15 to +8 ps (runs/twelfth_pass.rst); the threshold
  ECO's trim is still needed on the routed wires.
- Weak points of the twelfth pass that this pass did not touch: the estimates'
  calibration, the SRAM-input hold class, the route's memory.
