################
Fourteenth pass
################

The RTL took two repairs after release 1.1 (doc/plan.rst, table of changes
since the freeze): the core reset's FIFO flush is one cycle whose request
stays high until the core logic is released, with CAPTURE held until a
request is acknowledged in or after the reset, and a rejected fit no longer
takes saturation from the clamps of the b(i) products. Each was first shown
by a bench run that fails on the RTL before it (core_reset_stream, and the
vectors run with case fit_clamp). This pass lays out that RTL with the
twelfth pass's flow, unchanged up to the net ECO.

``make views FLOW_THREADS=10`` ran as one invocation in a fresh clone of
commit c49d633 with an empty build folder, from 03:52 by the machine's
clock, and returned 0 after 2 h 28 min. A first layout run of faaf4cc,
whose RTL differs only in a comment, was stopped in its placement stage.
``make signoff FLOW_THREADS=10 SIGNOFF_FLAGS=--record`` then ran in the
project tree (commit c0e242a, whose later changes are tests and documents)
on the same build folder: it rebuilt nothing, and the sign-off run ended in
SIGNOFF PASS (28 passed), but scripts/check_coef_hold failed:

::

   FAIL check_coef_hold: 21 of 65 coef ports early at FF, worst coef_data[48] at 251.6 ps against 259.7 ps

The other own checks passed (check_clock 341.7 ps, check_scan, check_vt
7.41%, check_four_state, and check-cases with every check failing on its
bad input).

=======
Cause
=======

The coef ports' minimum output delay of -75 ps (constraints/func.sdc) asks
hold repair for about the mean register arrival plus 83 ps at FF, which
stood for the actuators' requirement when the latest arrival lay about as
far above the mean as in the eighth pass. This tree's earliest register
arrival is 248.0 ps at SS (276.8 ps in the twelfth pass) for a latest of
341.7 ps, so the mean lies lower against the latest arrival that scales the
actuators' latency. On the net ECO's database the requirement at FF is
259.7 ps (latest arrival 231.06 ps at FF against 341.7 ps at SS), and the
ports' hold slack at FF exceeded their margin to it by 14.25 ps, the same
at every port to 0.01 ps. In the twelfth pass the earliest port arrived at
271.9 ps against 262.7 ps.

=====
Fix
=====

A coefficient port ECO (flow/scripts/coef_eco.tcl, stage 15_coef_eco) now
follows the net ECO, and the final stage reads its database. It extracts
the net ECO's wires, runs scripts/check_coef_hold on them, and lowers the
coef ports' minimum output delay in its own session (-92.25 ps here) so
that each port's hold slack at FF equals its margin to the requirement
less 3 ps, the hold guard band at FF. The net ECO's hold buffer step then
puts a BUFx2_ASAP7_75t_R in front of each port short of it, only the
changed nets are routed again, and a further pass buffers on the new
wires while a port is short. The SDC file is not changed.

The first try, with one pass, buffered 34 times (30 ports in round 1, 4 in
round 2) to a worst slack of +0.25 ps in the shifted session, and after
routing one port read -0.14 ps, 2.86 ps above the requirement but inside
the guard, so the stage stopped as written. The passes were added then.

==========
Result
==========

With the stage in place, ``make signoff FLOW_THREADS=10
SIGNOFF_FLAGS=--record`` ran again in the project tree on the same build
folder, from 08:16 by the machine's clock. It ran only what the new stage
changed (the final database, the views, the sign-off run and the own
checks) and returned 0 after 32 min 53 s. The sign-off run ended in
"SIGNOFF PASS dpd_adapter: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record", lock among the passed, and wrote
runs/signoff.csv. check-cases showed each own check failing on its bad
input, and every own check passed:

::

   PASS check_vt: SLVT 7.41% of 116779 cells, at most 28%
   PASS check_four_state: cap_ready, cmd_ready and coef_valid known after reset in build/flow/final/dpd_adapter.v
   PASS check_scan: 32 chains shift 9751 flops, longest 308
   PASS check_clock: insertion 341.7 ps, port registers within 300 to 350 ps
   PASS check_coef_hold: every coef port at or after the actuators' hold at SS and FF

Setup is +13.3 ps at SS and hold +6.1 ps at FF and +5.6 ps at TT, inside
the guard bands of doc/plan.rst (+10 ps, +3 ps). The coef ports arrive at
263.2 ps at FF against 259.7 ps required (+3.6 ps) and at 443.6 ps at SS
against 383.0 ps.

======================  ================================  ================================
figure                  fourteenth pass                   twelfth pass
======================  ================================  ================================
tree stage              -1.47 ps setup, +4.65 ps hold,    360.1 ps at the stage,
                        latest register 350.8 ps before   -2.31 ps setup
                        padding
global route            -22.86 ps, hold +10.02 ps         -23.2 ps
routed, before ECOs     -61.8 ps                          -92.9 ps
threshold ECO           -3.1 ps, hold +1.68 ps SS,        -13.6 ps
                        3 pins over the slew limit
net ECO                 two passes, 85 nets routed        two passes, 1 h 53 min
                        again, 57 min; +13.26 ps,
                        hold +6.09 ps FF
coef ECO                two passes, 35 buffers, 65 nets   (no stage)
                        routed again, 50 min
sign-off setup, SS      +13.3 ps                          +13.0 ps
sign-off hold           +6.3 SS, +5.6 TT, +6.1 FF         +6.1 SS, +7.9 TT, +6.0 FF
check_clock             341.7 ps, port registers 300.1    344.0 ps, port registers 307.2
                        to 311.6 ps                       to 331.4 ps
check_coef_hold, FF     +3.6 ps (coef ECO); -8.1 ps       +9.2 ps
                        without it
check_vt                7.41% SLVT                        6.66%
cells, final netlist    116,779                           116,706
IR drop, worse rail     2.83%                             2.84%
power, workload at TT   107.2 mW                          107.1 mW
slew, worst at SS       319.4 ps (u_window/_10727_/A1)    319.5 ps (_846_/A1)
detailed route          36 min, peak 41.3 GB              1 h 8 min, peak 40.6 GB
======================  ================================  ================================

Stage times, by the stage files: synthesis to detailed placement 10 min,
tree 13 min, route 49 min, threshold ECO 11 min, net ECO 57 min, final
database and views 6 min, sign-off run 21 min. The first coef ECO try took
29 min and the one that passed 50 min. This machine ran about twice as fast
as the one of the twelfth pass.

The worst hold path is no longer at an SRAM input: at SS, TT and FF it
ends at u_window/g_order[0].tap2[29]/SI, a scan input, and the worst setup
path is in the lane multiplier class (g_lane[3].u_lane/sum_3[15] to
partial_low_3[25]).

Then ``signoff run signoff/dpd_adapter.toml -D build=build/flow -j 10
--release`` on the same build folder in the project tree ended in "SIGNOFF
PASS dpd_adapter: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults", lock and record (20 of 20 figures) among the passed, in
about 21 minutes.

=====================
Not done, and limits
=====================

- The coef ECO's routing and extraction block repeats the net ECO's (about
  25 lines; the duplicates tool lists it). Moving it into a procedure of
  routing.tcl would change the route, threshold and net ECO stages' inputs
  and rerun them, so it waits for the next full run.
- The -75 ps in constraints/func.sdc is still an approximation that the
  tree decides; the coef ECO now closes what it leaves, on the extracted
  wires. No run has yet tried a constraint taken from the measured
  requirement.
- The sign-off and own checks ran in the project tree on the clean run's
  build folder, not as part of one invocation from an empty folder; the
  stages that they read came from the fresh clone, and make rebuilt none
  of them by content.
- Slew still passes by 0.6 ps at SS.
- A reopening of cap_ready inside a core reset when a sample reset falls
  inside it was reported from a scratch sweep of the testbench; a sweep of
  1,500 overlapping resets in a standalone simulation of dpd_reset and
  dpd_capture did not reproduce it, and no bench run checks that case.
