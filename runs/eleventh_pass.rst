##############
Eleventh pass
##############

The tenth pass's commit (a883784, branch closure10) was not kept when the
machine was replaced, so its two fixes were written again from its record
(runs/tenth_pass.rst) on a new branch, with a third fix for the check that
it failed. ``make signoff FLOW_THREADS=10`` then ran as one invocation in a
fresh clone of commit 55fd414 with an empty build folder, from 22:20 by the
machine's clock. A second fresh clone of the same commit built the stages
up to the clock tree at the same thread count beside it, for the
file-by-file comparison in "Repeatability" below.

The run did not pass. Every stage ran, and the tenth pass's miss is gone:
the net ECO's clock trim took one tree cell from RVT to LVT, and
scripts/check_clock, run afterwards on the final database, passes at 344.0
ps. But the sign-off run ended in SIGNOFF FAIL on one check, electrical:
u_sequencer/_4231_ (AOI21x1, the largest AOI21 of the kit) drives the net
ref_addr[2] with 23.76 fF at SS against its Liberty limit of 23.04 fF (23.87
fF at FF), 3% over; 27 checks passed. make returned 2 after 5 h 55 min,
before its own checks. Neither ECO judges a pin's capacitance, only its
slew (0 pins over the slew limit), and the net ECO did not touch this net;
so the miss comes from the route stage's wires, which the repairs at global
route judged on the estimate. The flow stays off main: commit 55fd414 is
kept as runs/eleventh_pass.patch (``git diff`` of rtl/, flow/, the Makefile
and doc/ against commit 466cded, whose flow is the ninth pass's; ``git
apply`` on that commit restores 55fd414's files, which was tried in a
worktree), since a branch did not survive the last change of machine.

==============
What changed
==============

- rtl/dpd_update.v: the lanes' 40-bit load value is a register
  (``select_load_re``, ``select_load_im``), selected a cycle ahead by
  ``load_source_d2`` over the next values of the entry and target
  registers (``load_entry_*_next``; ``target_next_next``, which is the
  rounded product when stage 4 holds OP_Z; ``target_now_next``, which is
  ``target_next`` on ``z_swap``). In every cycle it equals the select that
  ``load_source_d3`` made over their present values, so no cycle moves;
  ``load_source_d3`` is gone. The reason is the eighth pass's worst setup
  path, u_update/load_source_d3[1] to g_lane[0].u_lane/acc_im[37], as in
  the tenth pass. Before the run, sign-off's lock, design, bench (16 of 16;
  35,817 cycles, equal to the model), coverage and mutants checks passed on
  it (``signoff run ... --only lock,design,bench,coverage,mutants`` with
  its own --out).
- flow/scripts/clock_tree.tcl: each clock gate takes the LVT cell, ICGx2
  where it drives a further gate (the window gate), ICGx1 elsewhere; 25
  gates were swapped.
- flow/scripts/net_eco.tcl: after its passes, the net ECO runs the
  threshold ECO's clock trim (vt_clock_trim in flow/scripts/vt_steps.tcl)
  on the last routed extraction: tree cells above registers later than 345
  ps take a faster flavour, which keeps every wire. In the tenth pass a
  skew buffer kept at an estimated 343.4 ps routed at 350.1 ps.
- Makefile: the stage hashes hold paths relative to the checkout. The
  synthesis hash of the two clones below is now equal; the later stages'
  are not, since the netlist carries the checkout's path (see "Not done").

=========================
Stages of the clean run
=========================

The figures of each stage are taken from its log and reports, with the
tenth pass beside them.

=====================  ================================  ================================
stage                  eleventh pass                     tenth pass
=====================  ================================  ================================
clock tree             latest register 360.1 ps at the   346.0 ps, setup -2.16 ps
                       stage, setup -2.31 ps, hold
                       -3.40 ps
global route           setup -23.2 ps, hold +9.8 ps      setup -25.4 ps, hold +9.0 ps
                       after repair, 0 overflow          after repair, 0 overflow
detailed route         0 violations, 1 h 15 min 46 s,    0 violations, 40 min 39 s, peak
                       peak 41.4 GB, 624,785 um          40.9 GB
threshold ECO, before  setup -92.9 ps, hold -11.4 ps     setup -69.4 ps, hold -1.5 ps FF,
                       FF, registers 276.8 to 369.6 ps,  registers 248.2 to 328.7 ps
                       220 pins over the slew limit
threshold ECO, after   setup -13.6 ps, hold -0.4 ps FF,  setup -22.7 ps, hold +5.0 ps FF,
                       registers 276.8 to 344.1 ps, 2    registers 248.2 to 330.3 ps
                       pins over the slew limit
net ECO, pass 1        estimate +13.0 ps; routed +13.0   estimate +4.9 ps, routed +5.3
                       ps, hold -6.4 ps SS, -5.9 ps FF   ps, hold -1.6 ps FF
                       (85 changes, detailed route 35
                       min 24 s, peak 42.4 GB)
net ECO, pass 2        4 hold buffers; routed +13.0 ps,  routed +13.1 ps, hold +6.0 ps FF
                       hold +6.05 ps SS, +6.01 ps FF
                       (detailed route 18 min)
net ECO, clock trim    one tree cell RVT to LVT,         (no such step)
                       registers to 344.0 ps, slack
                       unchanged
net ECO, end           154 nets routed again, 39 other   132 nets routed again, 145 other
                       nets changed; 2 h 6 min           nets changed; 84 min
=====================  ================================  ================================

Detailed routing took nearly twice the tenth pass's time (12,971
violations after its first iteration); why was not analysed.

=============================
Repeatability of the stages
=============================

scripts/compare_stages compares two build folders file against file: the
synthesized netlist with each checkout's path taken out of its source
attributes, and each stage database by its bytes and, where those differ,
by a DEF written from it. Run on the clean run's build folder and that of
the second clone (``make cts FLOW_THREADS=10``, at a lower priority beside
the clean run), every stage from synthesis to the clock tree is equal:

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

The databases themselves differ in their bytes at every stage: they carry
the synthesized netlist's source attributes, which hold the checkout's
path (/tmp/clean11/rtl/... against /tmp/rep11/rtl/...). The tree stage's
latency reports are equal byte for byte. The stages after the tree were
not built twice in this session: the shift-hold stage is the next
candidate, and the route stage, whose detailed router the records name as
the one that varies, needs a second route of 41 GB, which does not fit
beside a clean run. So the first differing stage is still not found; what
is shown is that none up to the tree differs.

=====================
Estimates and layers
=====================

Global route read -23.2 ps of setup; the routed database, extracted before
the threshold ECO, read -92.9 ps: the error grew again, to 69.7 ps (31.2 ps
in the ninth pass, 44.0 ps in the tenth). The worst routed path is a new
one: u_sequencer/history_preload to u_window/g_order[2].tap1[15], followed
by the lane multiplier stages from the window taps (-77.8 ps at
g_lane[1].u_lane/sum_3[15]).

The per-layer resistance and capacitance that placement, the tree and
global route use (the platform's layer values; the tree's clock wires as
M5) were compared with the extraction that the threshold ECO reads, the
same extraction rules as sign-off's, on the clean run's routed database.
With scripts/study/layer_fit.py, for each of the 117,629 nets in both, the routed length on each layer and
the vias of each cut were read from a DEF of the database, and the net's
total capacitance and the sum of its resistors from the SPEF; a least-
squares fit over all nets gives the extraction's value for each layer and
cut (residual 0.37 fF on a mean of 0.89 fF a net, and 0.8 ohm on 302 ohm):

=====  ======================  ======================  ===========
layer  R estimate / extracted  C estimate / extracted  routed
       (ohm/um)                (fF/um)                 length (um)
=====  ======================  ======================  ===========
M2     46.2 / 29.7             0.185 / 0.161           138,885
M3     36.3 / 31.3             0.154 / 0.158           236,573
M4     20.3 / 18.0             0.189 / 0.185           159,781
M5     19.3 / 19.0             0.172 / 0.170            55,668
M6     11.9 / 11.9             0.176 / 0.158            28,448
M7     12.5 / 12.5             0.147 / 0.178             5,432
=====  ======================  ======================  ===========

The cuts agree within 0.4 ohm (V1 to V3 17.2 against 17.5 to 17.8 ohm,
V4 and V5 11.8 against 12.2, V6 8.2 against 8.6). So the estimate's layer
values are equal to the extraction's or pessimistic (M2 resistance by
half, M2 and M6 capacitance by 12 to 15%), and the 70 ps by which routing
reads worse does not come from them; scaling them would make the estimate
more optimistic still. A global-route estimate of the same routed database was then made path by
path by scripts/study/estimate_paths.tcl (global route run again on 12_route.odb with the route stage's layer
settings, ``estimate_parasitics -global_routing``, at 4 threads after the
net ECO; a first try beside the net ECO was stopped by a memory guard). It
reads -23.2 ps, as the route stage did, against -92.9 ps on the extraction.
Over the 336 endpoints in both lists the routed slack is on average 12.3 ps
better than the estimate (median +14.2 ps, from -70.7 to +26.4 ps), so the
error sits in a few paths, and it has two parts:

- The clock. The routed clk_core registers arrive 5.4 to 36.1 ps earlier
  than the global-route estimate says (mean 21.7 ps; the estimate reads
  288.8 to 385.5 ps, the extraction 276.8 to 369.6 ps), and unevenly, so
  launch and capture move apart by up to about 30 ps. On the lane
  multiplier path to g_lane[1].u_lane/sum_3[17] the capture clock comes
  26.7 ps earlier and the launch 10.9 ps earlier: 15.8 ps of the 54.2 ps
  lost there.
- A few long data nets. On the worst path, u_sequencer/history_preload to
  u_window/g_order[2].tap1[15], the skew moved the other way (launch 25.4
  ps earlier, capture 6.7 ps), yet the slack fell from -22.3 to -92.9 ps:
  its data path is about 89 ps slower routed than estimated.

So the next step for this item is the routed topology of those nets (the
history_preload broadcast into the window taps) and the estimate of the
clock wires, not the layer values. Nothing was changed in the flow for it.

=================================
Tree stage and the SRAM clock
=================================

At the tree stage (placement estimate, clock wires as M5) the latest
clk_core register arrives at 360.1 ps at SS, over the 350 ps cap; the tenth
pass read 346.0 ps there with the same tree script and an RTL change of the
same function, on a different placement. By unit, the registers span 264.9
ps (the 72 registers directly below the window gate, at level 4, which see
few loads) to 360.1 ps (u_update), with a median of 326 ps (read by
scripts/study/tree_arrivals.tcl on 10_cts.odb). The tree stage
left setup -2.31 ps and hold -3.40 ps (u_capture/read_gray[1] SI). The
threshold ECO's clock step brought the routed tree from 369.6 ps to 344.8
ps.

The flow's hold buffers (named holdN), classed by the end loads of their
chains (scripts/study/hold_classes.tcl, the tenth pass's classing written again):

============================  ==========  ============
class                         after tree  after shift
                                          hold stage
============================  ==========  ============
scan SI only                  1,453       1,878
functional and scan SI        819         820
functional only               136         158
ports                         1           1
SRAM inputs                   0           0
total                         2,409       2,857
============================  ==========  ============

Global route's hold repair added 378 more. No hold buffer of the tree and
shift-hold stages serves an SRAM input: at the estimate the SRAM clock pins
arrive at 284.7 to 328.8 ps and the registers that drive them (addr_q,
wdata_q) at 294.5 to 348.0 ps, so the SRAM is not late there. The tenth
pass's 2,551 SRAM-input buffers were counted on the final database; they
come from the route stage and the ECOs, on routed wires, which fits the
routed measurement of the ninth pass (SRAM pins 16 to 39 ps after those
registers at FF).

A tree variant was tried on the clean run's placement, as a whole tree
stage at 4 threads in a development copy of clock_tree.tcl (not
committed): the nine SRAM feeds on a branch of their own from the trunk
(one BUFx16f at their centre, beside the register tree's root), instead of
loads of the register tree's level-4 buffers.

==========================  ==============  ==============
tree stage                  committed       SRAM branch
==========================  ==============  ==============
latest register (SS)        360.1 ps        355.1 ps
SRAM clock pins             284.7-328.8 ps  232.9-262.8 ps
SRAM input registers        294.5-348.0 ps  298.8-337.1 ps
hold buffers                2,409           1,996
setup, hold                 -2.31, -3.40    -2.17, -6.58
==========================  ==============  ==============

The SRAM then leads its input registers by 36 to 104 ps at the estimate,
which would cover the 16 to 39 ps by which routing made it late in the
ninth pass, and the register tree's root level sheds the feeds' load. It
was not taken further than the tree stage (its route-stage hold repair and
the final classes are not measured), and a second development switch,
the entry and root buffers up-sized to BUFx24, made the tree later (355.1
to 359.8 ps) and was dropped.

=========
Sign-off
=========

The sign-off run in the same invocation: "SIGNOFF FAIL dpd_adapter (not
signed off): 27 passed; failed: electrical; not applicable: lock, frozen,
antenna, rebuilt, levels, faults". The own checks, which make did not reach,
were run alone with make's arguments (flow/backend.mk) on the same final
database: check_clock, check_coef_hold, check_vt, check_scan and
check_four_state; check-cases, which shows each failing on its bad input,
was not run for this pass (its cases and the checks are unchanged from the
ninth pass). The figures, with the tenth pass beside them:

=============================  ====================  ====================  ==========
figure (sign-off, own checks)  eleventh pass         tenth pass            band
=============================  ====================  ====================  ==========
setup, func, SS                +13.0 ps              +13.1 ps              +10 ps
setup, func, TT and FF         +150.0, +182.7 ps     +149.6, +207.3 ps
hold, func, SS / TT / FF       +6.1 / +7.9 / +6.0    +9.8 / +7.5 / +6.0    +3 ps FF
                               ps                    ps
worst hold path, FF            u_mem_bas5/wdata_q    n/a
                               [26] to the SRAM's
                               wd_in[26]
shift setup, SS                +6.45 ns              +6.46 ns
port skew, SS                  22.1 ps               26.5 ps
capacitance                    FAIL: 1 pin, 23.76    pass
                               fF (limit 23.04)
slew                           0 pins over           0 pins over
check_clock                    344.0 ps, port        FAIL: 350.1 ps
                               registers 307.2 to
                               331.4 ps
check_coef_hold, FF            +9.2 ps (271.9        +6.1 ps
                               against 262.7)
check_vt                       6.66% SLVT            6.74%
check_scan                     32 chains, 9,750      32 chains, 9,750
                               flops, longest 308    flops, longest 308
check_four_state               pass                  pass
IR drop, worse rail            2.84%                 2.84%
power, workload at TT          107.1 mW              107.3 mW
cell area                      15,326 um2            15,333.9 um2
cells at synthesis             99,652                n/a
cells in the final netlist     116,703               116,466
wire                           624,890 um            627,468 um
drc, lvs                       pass                  pass
=============================  ====================  ====================  ==========

===================
Not done, and weak
===================

- Sign-off failed on one pin's capacitance. The ECO stages judge slew and
  not capacitance; a capacitance step (a buffer in front of the far loads,
  as the slew step does) in the net ECO, and the capacitance in its
  summary, is the fix to make, then another clean run. Neither was done.
- The flow of 55fd414 is not merged; main keeps the ninth pass's flow.
- The tree stage missed the cap on its estimate (360.1 ps); the threshold
  ECO met it after routing.
- The estimates are not calibrated. The error is now located (the routed
  clock and a few long data nets, not the layer values) but not removed.
- The lane multiplier class and the history_preload broadcast into the
  window taps are not fixed at their cause; the ECOs close them, and
  detailed routing again started with setup below 0 on the estimate.
- The SRAM-input hold class: the SRAM-branch tree was tried at the tree
  stage only.
- No stage after the tree was built twice, so the first differing stage
  is not found; the route memory driver was not measured (route peak 41.4
  GB, net ECO 42.4 GB).
- The synthesized netlist carries the checkout's path in its source
  attributes, so another checkout runs every stage after synthesis again
  even though synthesis itself is now reused.
- flow/scripts/net_eco.tcl repeats the shape of its flavour steps (the
  clock trim and the hold step, 7 lines each), and net_steps.tcl repeats
  the skew step's placement in its hold step.
- scripts/study/estimate_paths.tcl repeats the route stage's layer and
  adjustment settings (flow/scripts/route.tcl) instead of sharing them, so
  a change there must be made in both.
