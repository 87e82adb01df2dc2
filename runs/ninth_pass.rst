###########
Ninth pass
###########

The eighth pass passed sign-off with 5.0 ps of setup at SS and 0.02 ps of
hold at FF, and it fails the coefficient hold check at the actuators that
scripts/check_coef_hold now makes (7.2 ps short at SS, 26.0 ps at FF, doc/
plan.rst). Commit 9f05dcb changes the flow at those three points and fixes
the outline. ``make signoff FLOW_THREADS=10`` then ran as one invocation in
a fresh clone of 9f05dcb with an empty build folder, from 12:31 by the
machine's clock.

==============
What changed
==============

- Outline: the floorplan stage takes the frozen outline (core 271.35 x
  180.90 um, die 277.83 x 185.22 um) as given figures. Its DEF is identical
  to the eighth pass's, and the die area is a goal of the locked limits.
- Coefficient hold: constraints/func.sdc gives coef_valid and coef_data a
  minimum output delay of -75 ps against the clock's mean register arrival,
  so hold repair pays the gap to the actuators' later clock from the output
  paths. The tree stage's hold repair met 2,876 endpoints with 6,005
  buffers, against 2,811 and 5,809 in the eighth pass, which is about three
  buffers for each of the 65 coef ports.
- Net ECO: a hold step puts a BUFx2 of the slowest flavour in front of each
  endpoint short of hold by less than 6 ps, ports included, and passes
  repeat while setup at SS is below 10 ps or hold below 6 ps, up to four.
  The threshold ECO's setup steps work to 12 ps. These are the guard bands
  of doc/plan.rst.

=========================
Stages of the clean run
=========================

The stages up to the tree repeat the eighth pass, but for the coef hold
buffers. The figures of each stage are listed below, from its log and
reports, with the eighth pass beside them.

=====================  ================================  ================================
stage                  ninth pass                        eighth pass
=====================  ================================  ================================
floorplan              core 271.35 x 180.90 um, 51.8%    the same, identical DEF
clock tree             363.5 ps at the stage, setup      363.5 ps, setup -0.83 ps,
                       -0.83 ps, 6,005 hold buffers      5,809 hold buffers
global route           setup -30.5 ps, hold +5.2 ps      setup -25.7 ps, hold +5.3 ps
                       after repair, 0 overflow          after repair, 0 overflow
detailed route         0 violations, 31 min 47 s, peak   0 violations, 36 min 58 s,
                       40.6 GB                           peak 40.9 GB
threshold ECO, before  setup -61.7 ps, hold -14.3 ps FF  setup -58.7 ps, hold -14.7 ps
threshold ECO, after   setup -20.4 ps, hold +2.1 ps FF,  setup -6.7 ps, hold +1.4 ps FF
                       registers 277.0 to 344.7 ps
net ECO, pass 1        estimate +2.6 ps, routed -3.4 ps  estimate +4.7 ps, routed +0.1 ps
net ECO, pass 2        estimate +11.3 ps, routed +5.4    routed +5.0 ps, then the hold
                       ps, hold +6.0 ps FF               step, +1.2 ps FF
net ECO, pass 3        estimate +9.2 ps, routed +11.4    (two passes)
                       ps, hold +6.0 ps FF
net ECO, end           125 nets routed again, 118,710    17 nets routed again, 118,854
                       kept, 197 changed; 82 min         kept, 9 changed; 51 min
=====================  ================================  ================================

The router gave other wires again (setup -61.7 ps before the threshold ECO,
in the range of -57.9 ps to -61.8 ps of the four earlier clean runs), and
the threshold ECO ended 13.7 ps further from closure than in the eighth
pass, at g_lane[0].u_lane/sum_1[15] (from u_sequencer/inversion_select
through the window's tap select). Why its flavour steps stopped there was
not analysed. The net ECO's first pass again lost its estimate once
the skew buffers' leaf nets were routed (+2.6 ps estimated, -3.4 ps
routed). Its hold step buffered the scan-input paths that neither ECO could
reach before, u_capture/fb_pack[1][29]/SI among them (-10.3 ps to +12.8 ps
after two buffers on the estimate).

=========
Sign-off
=========

The sign-off run in the same invocation ended in SIGNOFF PASS: "28 passed;
not applicable: lock, frozen, antenna, rebuilt, levels, faults" (lock has
nothing to compare in a clone outside the project's tree). The own checks
then passed on the final netlist, after check-cases showed each of them
failing on its bad input, and make returned 0 after 3 h 17 min. The figures
of the sign-off run are listed below beside the eighth pass's and the guard
bands of doc/plan.rst.

=============================  ==================  ==================  ==========
figure (sign-off, own checks)  ninth pass          eighth pass         band
=============================  ==================  ==================  ==========
setup, func, SS                +11.4 ps            +5.0 ps             +10 ps
setup, func, TT and FF         +161.9, +215.9 ps   +157.2, +211.4 ps
hold, func, SS / TT / FF       +8.2 / +8.3 / +6.0  +12.9 / +8.1 /      +3 ps FF
                               ps                  +0.02 ps
shift setup, SS                +6.42 ns            +6.43 ns
port skew                      14.9 ps             17.0 ps
clock-pin slew                 30.4 ps             31.1 ps
check_clock                    347.9 ps, port      345.1 ps, port
                               registers 300.5 to  registers 300.4 to
                               314.7 ps            310.0 ps
check_coef_hold, SS            +73.7 ps (456.7     -7.2 ps
                               against 383.0)
check_coef_hold, FF            +8.0 ps (267.6      -26.0 ps
                               against 259.7)
check_vt                       5.84% SLVT          5.89%
check_scan                     32 chains, 9,707    the same
                               flops, longest 306
IR drop, worse rail            2.83%               2.83%
power, workload at TT          106.8 mW            106.7 mW
cell area                      15,436.5 um2        15,427.1 um2
cells in the final netlist     118,036             117,884
die area (goal 51,460 um2)     51,459.7 um2        51,459.7 um2
wire                           630,291 um          629,725 um
router violations, DRC         0, no marker        0, no marker
=============================  ==================  ==================  ==========

Both guard bands are met on sign-off's own extraction. This time the
flow's extraction and sign-off's agreed on hold at FF (+6.03 ps in both);
in the eighth pass they differed by 2.6 ps on the worst path.

=====================
Setup path classes
=====================

The 200 worst setup endpoints at SS on the final database (func.sdc, SS
Liberty, the final SPEF) are grouped by class below, for the eighth pass
(runs/closure_analysis.rst) and this one, by the same script.

===================================  =================  =================
class                                eighth pass        ninth pass
===================================  =================  =================
lane multiplier stages               89, from +5.17 ps  99, from +11.39 ps
update multipliers                   38, from +5.71 ps  44, from +13.00 ps
basis powers                         26, from +5.92 ps  32, from +15.56 ps
update divider                       23, from +8.21 ps  none
lane accumulate                      9, from +5.01 ps   1, at +34.99 ps
update load select (narrowing)       8, from +7.80 ps   none
SRAM input clock-gate enables        4, from +15.56 ps  none
sequencer coefficient read           2, from +23.73 ps  20, from +26.07 ps
window taps                          1, at +25.63 ps    none
other                                none               4, from +24.84 ps
===================================  =================  =================

No class was fixed at its cause in this pass. The ECOs moved the lane
accumulate off the list and left the lane multiplier stages, whose worst
path runs from u_sequencer/inversion_select[4] through the window's tap
select (a 113 um net in u_window) to g_lane[0].u_lane/sum_1[15], with 22
cells. The RTL and placement changes that runs/closure_analysis.rst names
for these classes were not made. The coefficient read class has more
endpoints among the 200 because the list now reaches further (its worst path
reads +26.1 ps, against +23.7 ps in the eighth pass).

=====================
After the clean run
=====================

A ``make picture-final`` in the project tree, pointed at this run's build
folder for the layout picture, found the synthesis settings changed (they
hold the checkout's absolute RTL paths) and ran synthesis and the stages to
the scan stitch again before it was stopped. The final folder was not
touched, but the build folder's 1_synth.v was rewritten; it equals the
clean run's netlist but for the source-path attributes (compared with
those stripped). runs/layout.png was then drawn from the final GDS by the
same KLayout script directly. The --record and --release runs and the DRC
draws below read that build folder.

=============================
Record, release and DRC draws
=============================

In the project tree, with build/ linked to this run's build folder,
``signoff run signoff/dpd_adapter.toml --record -j 8`` ended in "SIGNOFF
PASS dpd_adapter: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record" (lock passed against the locked files) and wrote
runs/signoff.csv with the same figures as the clean run's own sign-off.
Then ``signoff run signoff/dpd_adapter.toml --release -j 10`` in the same
tree, with runs/signoff.csv as written, ended in "SIGNOFF PASS dpd_adapter:
29 passed; not applicable: frozen, antenna, rebuilt, levels, faults", with
lock and record (18 of 18 figures) among the passed checks and
signoff/pending empty.

The DRC deck judges a draw of 107 of the die's 532 windows of 10 um. Two
further draws ran on the same GDS, each with its own output folder
(``signoff run signoff/dpd_adapter.toml --only drc --seed 2 --out
build/signoff/drc_seed2 -j 3``, and ``--seed 3``), beside the record run.
Both passed, 3 of 3 items, with the note "the deck ran on 107 of the die's
532 windows". The three draws together judged at most 321 windows; how far
they overlap was not measured.

===================
Not done, and weak
===================

- The estimates are not calibrated against sign-off's extraction: the
  per-layer scales of runs/closure_analysis.rst brought the worst slack and
  the tree within 5 ps only by making the wrong endpoint the worst, so they
  were not adopted. Global route read -30.5 ps against -61.7 ps routed.
- The tree meets the 350 ps cap only after the threshold ECO (the tree stage
  reads 363.5 ps on the placement estimate). Routed, check_clock reads 347.9
  ps, 2.1 ps under the cap, after the net ECO's skew buffers.
- Hold buffers: the largest class (SRAM inputs, 4,011 of 7,000 after the
  route stage in the eighth pass) was not attacked at its cause.
- The net ECO's first pass again lost its estimate when skew buffers' leaf
  nets were routed (+2.6 ps to -3.4 ps); three passes and 82 minutes were
  needed. Its routing changed 197 nets that it did not touch.
- Hold at FF on the coefficient ports has 8.0 ps over the actuators'
  requirement; 57 of the 65 ports are within 20 ps of it.
- The router alone still varies between runs of an identical input
  (runs/closure_analysis.rst); the guard bands stay.
- The net ECO's hold step repeats the skew step's eight lines that place a
  new buffer in the fill (flow/scripts/net_steps.tcl); they were left as the
  signed run used them.
- The synthesis settings hold the checkout's absolute RTL paths, so another
  checkout path reruns synthesis and every later stage.
