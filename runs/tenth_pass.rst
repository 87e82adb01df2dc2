###########
Tenth pass
###########

The ninth pass signed with its setup closed by the two ECOs on the routed
database, a tree that met the 350 ps cap only after the threshold ECO, and
no setup or hold class fixed at its cause (runs/ninth_pass.rst). Commit
a883784, on the branch closure10 beside main, changes the RTL at the lanes'
load value and the tree at its clock gates. ``make signoff FLOW_THREADS=10``
then ran as one invocation in a fresh clone of a883784 with an empty build
folder, from 17:59 by the machine's clock.

The run did not pass. Sign-off ended in SIGNOFF PASS, but the own check
scripts/check_clock failed: the latest clk_core register arrives at 350.1
ps at SS, 0.1 ps over the specification's 350 ps cap, and make returned 2
after 3 h 44 min. The register is g_lane[0].u_lane/sum_1[14], clocked
through a useful-skew buffer of the net ECO's first pass, which the ECO
kept at an estimated 343.4 ps (its limit is 345 ps) and which routed at
350.1 ps. So the ninth pass's flow stays the signed one on main, and
a883784 is not merged. This record keeps the attempt.

==============
What changed
==============

- rtl/dpd_update.v: the 40-bit load value that the four lanes add into
  their accumulators is now a register in the update unit. It is selected
  a cycle ahead, by ``load_source_d2`` over the next values of the entry
  and target registers, so in every cycle it equals the select that
  ``load_source_d3`` made over their present values, and no cycle moves.
  The reason is the eighth pass's worst setup path, from
  u_update/load_source_d3[1] through the select and a 91 um broadcast to
  g_lane[0].u_lane/acc_im[37], about 400 ps of the period ahead of the
  one-cycle accumulate (runs/closure_analysis.rst). Before the run, on the
  new RTL, sign-off's design, bench (16 of 16; 35,817 cycles, equal to the
  model), coverage and mutants checks passed (``signoff run ... --only
  design,bench`` and ``--only coverage,mutants``, each with its own --out).
- flow/scripts/clock_tree.tcl: each clock gate takes the LVT cell, ICGx1 at
  the end of a branch and ICGx2 where it drives a further gate (the window
  gate, which drives the term gate). The RTL's gates are the RVT ICGx1. On
  the ninth pass's 10_cts.odb the window's 512 tap registers, which launch
  the lanes' multiplier paths, sat behind two RVT ICGx1 in series (57 ps and
  40 ps at SS, slew 79 ps) and arrived at 339 to 363 ps against a median of
  321 ps; the lanes' registers arrived at 311 to 348 ps.

=========================
Stages of the clean run
=========================

The figures of each stage are taken from its log and reports, with the
ninth pass beside them.

=====================  ================================  ================================
stage                  tenth pass                        ninth pass
=====================  ================================  ================================
clock tree             latest register 346.0 ps at the   363.5 ps, setup -0.83 ps, 6,005
                       stage, setup -2.16 ps, 4,921      hold buffers
                       hold buffers
global route           setup -25.4 ps, hold +9.0 ps      setup -30.5 ps, hold +5.2 ps
                       after repair, 0 overflow          after repair, 0 overflow
detailed route         0 violations, 40 min 39 s, peak   0 violations, 31 min 47 s, peak
                       40.9 GB                           40.6 GB
threshold ECO, before  setup -69.4 ps, hold -1.5 ps FF,  setup -61.7 ps, hold -14.3 ps FF,
                       registers 248.2 to 328.7 ps       registers 294.4 to 385.6 ps
threshold ECO, after   setup -22.7 ps, hold +5.0 ps FF,  setup -20.4 ps, hold +2.1 ps FF,
                       registers 248.2 to 330.3 ps       registers 277.0 to 344.7 ps
net ECO, pass 1        estimate +4.9 ps, routed +5.3     estimate +2.6 ps, routed -3.4 ps
                       ps, hold -1.6 ps FF
net ECO, pass 2        routed +13.1 ps, hold +5.9995 ps  routed +5.4 ps, hold +6.0 ps FF
                       FF
net ECO, pass 3        one hold buffer (u_sequencer/     routed +11.4 ps, hold +6.0 ps FF
                       word[10]), +13.1 ps, hold +6.03
                       ps FF
net ECO, end           132 nets routed again, 145 other  125 nets routed again, 197 other
                       nets changed; 84 min              nets changed; 82 min
=====================  ================================  ================================

The stages up to 10_cts equal, by their reports, a development run of the
same RTL and tree script made before the clean run (the tree stage's
latency report is identical byte for byte).

The tree now meets the cap at its own stage, on the placement estimate, and
routed it reads 328.7 ps before any ECO, so the threshold ECO's clock step
had nothing to do above the cap. The routed database before the threshold
ECO read 7.7 ps worse than in the ninth pass (-69.4 against -61.7 ps),
although global route read 5.1 ps better: the estimate error grew from
31.2 ps to 44.0 ps, and the worst path was again a lane multiplier stage
(g_lane[0].u_lane/sum_1[15] from u_sequencer/inversion_select through the
window's tap select). Why the error grew was not analysed.

=========
Sign-off
=========

The sign-off run in the same invocation ended in SIGNOFF PASS: "28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults" (lock has
nothing to compare in a clone outside the project's tree). The own checks
then ran on the final netlist, after check-cases showed each of them
failing on its bad input: check_vt, check_four_state and check_scan passed
and check_clock failed, which stopped make. scripts/check_coef_hold, which
make runs after check_clock, was then run alone with the same arguments on
the same final database, and passed. The figures are listed below beside
the ninth pass's and the guard bands of doc/plan.rst.

=============================  ==================  ==================  ==========
figure (sign-off, own checks)  tenth pass          ninth pass          band
=============================  ==================  ==================  ==========
setup, func, SS                +13.1 ps            +11.4 ps            +10 ps
setup, func, TT and FF         +149.6, +207.3 ps   +161.9, +215.9 ps
hold, func, SS / TT / FF       +9.8 / +7.5 / +6.0  +8.2 / +8.3 / +6.0  +3 ps FF
                               ps                  ps
shift setup, SS                +6.46 ns            +6.42 ns
port skew                      26.5 ps             14.9 ps
clock-pin slew                 27.1 ps             30.4 ps
check_clock                    FAIL: 350.1 ps at   347.9 ps, port
                               lane 0 sum_1[14];   registers 300.5 to
                               port registers      314.7 ps
                               300.1 to 317.7 ps
check_coef_hold, SS            +39.9 ps (422.9     +73.7 ps
                               against 383.0)
check_coef_hold, FF            +6.1 ps (252.0      +8.0 ps
                               against 245.8)
check_vt                       6.74% SLVT          5.84%
check_scan                     32 chains, 9,750    32 chains, 9,707
                               flops, longest 308  flops, longest 306
IR drop, worse rail            2.84%               2.83%
power, workload at TT          107.3 mW            106.8 mW
cell area                      15,333.9 um2        15,436.5 um2
cells in the final netlist     116,466             118,036
die area (goal 51,460 um2)     51,459.7 um2        51,459.7 um2
wire                           627,468 um          630,291 um
router violations, DRC         0, no marker        0, no marker
=============================  ==================  ==================  ==========

=====================
Setup path classes
=====================

The 200 worst setup endpoints at SS on the final database (func.sdc, SS
Liberty, the final SPEF) are grouped by class below by the script used for
the ninth pass.

===================================  =================  =================
class                                ninth pass         tenth pass
===================================  =================  =================
lane multiplier stages               99, from +11.39    101, from +13.14
                                     ps                 ps
update multipliers                   44, from +13.00    60, from +13.55
                                     ps                 ps
basis powers                         32, from +15.56    16, from +13.21
                                     ps                 ps
lane accumulate                      1, at +34.99 ps    5, from +17.72 ps
SRAM input clock-gate enables        none               5, from +20.77 ps
update load select (narrowing)       none               2, from +26.76 ps
sequencer coefficient read           20, from +26.07    none
                                     ps
other                                4, from +24.84 ps  11, from +15.51 ps
===================================  =================  =================

Worst path of each start, read on the two final databases with their SPEF
at SS (OpenSTA, func.sdc):

==========================================  ===============  ===============
paths                                       ninth pass       tenth pass
==========================================  ===============  ===============
u_update into the lanes' acc_re, acc_im     +51.71 ps (from  +101.02 ps (from
                                            load_source_d3)  select_load_im)
u_window taps into lane registers           +24.07 ps        +13.15 ps
u_sequencer into lane registers             +11.39 ps        +13.25 ps
==========================================  ===============  ===============

The lane accumulate's path from the update unit gained 49 ps: its select
and broadcast now end at a register. The lanes' accumulate endpoints that
remain among the 200 start inside the lanes (shift_d3), with 19 cells. The
lane multiplier class is unchanged at its cause: its worst paths still run
through the window's tap select, and the ECOs close them.

=================================
Hold buffers and the SRAM clock
=================================

The hold buffers of the flow's repairs (named holdN), classed by the end
loads of their chains as in runs/closure_analysis.rst:

=====================================  ==============  ==============
what the buffer serves (final)         ninth pass      tenth pass
=====================================  ==============  ==============
SRAM inputs only                       3,272           2,551
SRAM inputs and a scan SI              665             723
scan SI only                           2,395           2,029
other                                  819             422
total                                  7,151           5,725
=====================================  ==============  ==============

The SRAM-input class stays the largest. Its cause was measured on the
ninth pass's final database with its SPEF: at the worst hold path to
wd_in[7] and addr_in[2] of each pair's low macro, the SRAM clock pin
arrives 16 to 39 ps after the launching register (addr_q, wdata_q, below
the pair's input gate) at FF and 20 to 43 ps after it at SS. With the
SRAM's 50 ps hold time that asks for 70 to 90 ps of data path, against a
clock-to-output of about 30 ps at FF. doc/plan.rst said that the SRAM was
clocked a stage ahead of the registers around it; it is corrected.

Two tree variants were tried on the placement of a development build of the
same RTL (its committed tree stage gave the clean run's figures), in a
development copy of clock_tree.tcl with switches that were not committed,
each as a whole tree stage at 4 threads:

=============================================  ==========  ============  =======  ========
tree variant (tree stage, placement estimate)  latest reg  hold buffers  setup    hold
=============================================  ==========  ============  =======  ========
committed: feed on level 3, a buffer per pin   346.0 ps    4,921         -2.16    +7.65
feed on level 3 drives both pins directly      346.0 ps    8,421         -2.00    +3.30
feed on level 4 drives both pins directly      377.9 ps    2,468         -2.26    +6.29
=============================================  ==========  ============  =======  ========

Moving the feed a level up halves the hold buffers but puts the latest
register 28 ps over the cap, since the level-4 buffers then also serve the
nine feeds; neither variant was adopted, and the second was not analysed
further.

===================
Not done, and weak
===================

- The run failed check_clock by 0.1 ps. The net ECO judges a skew buffer's
  clock on its estimate before the buffer's leaf net is routed, with 5 ps
  under the cap; the routed arrival came 6.7 ps later. The ECO does not read
  the routed arrivals again against the cap after routing. No change for
  that was made or tried.

- The estimates are still not calibrated. Global route read -25.4 ps
  against -69.4 ps routed; the threshold and net ECOs make up the
  difference.
- Detailed routing again started with setup below 0 on the estimate.
- The lane multiplier class was not fixed at its cause (the window's tap
  select); the LVT gates moved the taps' clock but the routed worst path is
  the same class.
- The SRAM-input hold class was measured and not removed.
- Port skew grew from 14.9 ps to 26.5 ps (limit 45.2 ps), from the earlier
  clock of the gated registers; it was not analysed.
- The router alone still varies between runs of an identical input; the
  guard bands stay. Nothing was pinned.
- The synthesis settings hold the checkout's absolute RTL paths, so another
  checkout path reruns synthesis and every later stage.
