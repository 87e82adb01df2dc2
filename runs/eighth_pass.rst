###########
Eighth pass
###########

The seventh pass's clean run (``make signoff`` from a fresh clone of
commit 5543df8) missed setup at SS by 2.64 ps: the net ECO's sizing,
judged on the old wires' parasitics (+1.06 ps), lost its gain once the
changed nets were routed again. Commit 071b14d changes the net ECO
(flow/scripts/net_eco.tcl, flow/scripts/net_steps.tcl); the stages before
it are unchanged.

===================
The net ECO changed
===================

- skew (new step, after slew, before setup): the capturing register of
  each path short of setup by less than 3 ps gets its clock through a
  buffer of its own, inserted on its clock pin with insert_buffer (the
  tree's leaf net is dont_touch, which insert_buffer refuses with
  RSZ-3017, so that is lifted for the insertion and set again on both
  nets). Of six cells (BUFx2, BUFx3 and BUFx4f in RVT, BUFx2 and BUFx4f in
  LVT, BUFx2 in SLVT) the one is kept that leaves the most slack on both
  sides of the register, the smaller of its own path's slack and that of
  the paths it launches, where every input other than the clock keeps 5
  ps of hold at every corner loaded, the register's clock arrives by 345
  ps, the worst setup slack does not fall and the path gains more than 0.5
  ps. Port registers are left alone (their skew has its own limit). A
  register where none qualifies gets its clock pin back on the leaf net,
  and the buffer and its net are removed. The buffer takes fill sites near
  the register.
- setup: a family's other sizes are now tried both ways (the kit's widths
  do not follow the drive: XOR2x1 is wider than XOR2x2); a narrower size
  keeps the cell's left edge and the freed sites are filled again.
- passes: after routing, the new wires are extracted, and while the worst
  setup slack at SS is below FLOW_NET_SETUP_TARGET (1 ps) another pass of
  the same steps runs on the new parasitics, with its own incremental
  global route and detailed routing of the nets it changes, up to
  FLOW_NET_PASSES (3). The hold step then runs once, as before.

=================================================
On the seventh pass's clean-run database (dev run)
=================================================

``make net_eco FLOW_THREADS=10`` in the clone of the seventh pass's clean
run, with that clone's scripts replaced by the new ones (only stage
14_net_eco ran again; its input, 13_vt_eco.odb, is that run's), then
``make final`` and ``signoff run signoff/dpd_adapter.toml -D build=build/flow
-j 3 --only timing``. The stage took 72 min 14 s for two passes; its second
detailed routing shared the machine with the first stages of the clean run
below.

=====================  ========================================================
step                   result (build/flow/reports/net_eco_*.rpt)
=====================  ========================================================
before                 setup -5.61 ps at SS, hold +1.46 ps at FF, 7 pins over
                       the slew limit
slew                   the same 5 buffers as the seventh pass; 0 slew pins
skew, pass 1           g_lane[0].u_lane/sum_1[15]: BUFx2 LVT, -5.6 to +9.8
                       ps, the paths it launches +47.5 to +29.1 ps;
                       sum_1[17]: BUFx2 SLVT, -1.4 to +10.6 ps, launched
                       +16.6 to +4.7 ps; worst setup +4.73 ps estimated
setup, pass 1          nothing to do above 3 ps
routed, pass 1         13 nets routed again, 0 violations; setup +0.14 ps
                       at SS (the leaf net of the two registers was routed
                       again, and other registers on it moved)
skew, pass 2           partial_low_1[25]: BUFx2 LVT, +0.1 to +14.7 ps;
                       partial_low_1[23]: BUFx2 RVT, +2.1 to +21.7 ps;
                       worst setup +5.01 ps estimated
routed, pass 2         4 nets routed again, 0 violations; setup +5.01 ps
hold                   2 cells SLVT to RVT, 1 driver taken back for slew;
                       hold +1.25 ps at FF, setup +5.01 ps, 0 slew pins
wires                  17 nets routed again, 118,854 other nets kept every
                       wire entry, 9 were changed by the router's repair
=====================  ========================================================

Sign-off's timing group on that database's final stage passed all 8 of its
checks (electrical, parasitics, slack, corners, constrained, clocks,
exceptions, sdc): setup +5.0 ps at SS (u_update/load_source_d3[1] to
g_lane[0].u_lane/acc_im[37]), hold +0.04 ps at FF on scan_in[5] to
u_capture/fb_pack[1][29]/SI (a scan-input port path that the net ECO did
not touch), +12.5 ps at SS, +8.4 ps at TT. scripts/check_clock passed
(345.1 ps, port registers 300.4 ps to 310.0 ps) and scripts/check_vt
(5.90% of 117,884 cells). The other sign-off groups and own checks were not
run on this database.

=========================================
make signoff from a clean clone of 071b14d
=========================================

``make signoff FLOW_THREADS=10`` ran as one invocation in a fresh clone of
commit 071b14d with an empty build folder, from 06:20 to 09:22 by the
machine's clock (3 h 1 min 39 s), and returned 0. Its first stages shared
the machine with the dev run's second pass above. The route stage's
detailed routing took 36 min 58 s (peak 40.9 GB, 0 violations); its
router's wires differ from every earlier clean run again: setup -58.7 ps
at SS before the threshold ECO (-59.3, -61.8 and -57.9 ps before).

=====================  ========================================================
stage                  result (clean clone, build/flow/reports)
=====================  ========================================================
threshold ECO          setup -6.69 ps, hold +1.43 ps at FF, clk_core registers
                       276.7 ps to 345.0 ps, 7 pins over the slew limit
net ECO, pass 1        the same 5 slew buffers; skew buffers on sum_1[15]
                       (BUFx2 LVT, -6.7 to +8.8 ps) and sum_1[17] (BUFx2
                       SLVT, -3.0 to +8.9 ps), +4.72 ps estimated; routed
                       (13 nets, 0 violations): +0.11 ps
net ECO, pass 2        skew buffers on partial_low_1[25] (BUFx2 LVT, +0.1 to
                       +14.7 ps) and partial_low_1[23] (BUFx2 RVT, +2.1 to
                       +21.7 ps); routed (4 nets, 0 violations): +5.01 ps
net ECO, hold          2 cells SLVT to RVT, 1 driver taken back for slew;
                       hold +1.22 ps at FF, setup +5.01 ps, 0 slew pins; 17
                       nets routed again, 118,854 kept every wire entry, 9
                       changed by the router's repair; 51 min for the stage
=====================  ========================================================

The sign-off run ended in **SIGNOFF PASS**: "SIGNOFF PASS dpd_adapter: 28
passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults"
(lock has nothing to compare in a clone outside the project's tree; the
configuration has no sections for the other five). record passed against
commit 071b14d's runs/signoff.csv (the seventh pass's figures). The own
checks ran in the same invocation: ``make check-cases`` showed each own
check failing on its bad input, then scripts/check_vt (SLVT 5.89% of
117,884 cells), scripts/check_four_state, scripts/check_scan (32 chains
shift 9,707 flops, longest 306) and scripts/check_clock (latest clk_core
register 345.1 ps, 107 port registers 300.4 ps to 310.0 ps) passed.

``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS=--record`` in the same clone
then ran the sign-off run again on the same database (no stage ran again)
to write runs/signoff.csv; it passed with the same figures and every own
check passed again. Figures of that run (report.json):

=====================  ========================================================
check                  result
=====================  ========================================================
setup, func            +5.0 ps at SS (u_update/load_source_d3[1] to
                       g_lane[0].u_lane/acc_im[37]), +157.2 ps at TT, +211.4
                       ps at FF
shift mode             setup +6.43 ns at SS; hold as in func
hold                   +12.9 ps at SS, +8.1 ps at TT, +0.02 ps at FF
                       (scan_in[5] to u_capture/fb_pack[1][29]/SI), the same
                       in shift mode
slew                   electrical passes, no pin over 320 ps
clocks                 passes; port skew 17.0 ps against 45.2 ps, clock-pin
                       slew at TT 31.1 ps against 60 ps
drc, lvs, routing      pass; 0 judged DRC markers in the 107 windows checked
cell area, power       15,427.1 um2, 106.7 mW, leakage 2.55 mW
wire                   629,725 um, 0 router violations
IR drop                VDD 2.72%, VSS 2.83%
=====================  ========================================================

===============
Report excerpts
===============

The end of the worst setup path at SS (sign-off's timing/func/SS/setup.rpt,
in ns)::

    1.0688 ^ g_lane[0].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1.0968 ^ g_lane_0__lane_clock_2_0_cell/Y (BUFx16f_ASAP7_75t_L)
    1.1335 ^ g_lane_0__lane_clock_1_5_cell/Y (BUFx8_ASAP7_75t_L)
    1.1632 ^ g_lane_0__lane_clock_0_29_cell/Y (BUFx8_ASAP7_75t_L)
    1.1638 ^ g_lane[0].u_lane/acc_im[37]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0270   clock uncertainty
    0.0133   clock reconvergence pessimism
   -0.0229   library setup time
    1.1272   data required time
   -1.1222   data arrival time
    0.0050   slack (MET)

DRC and IR drop, from the sign-off run's summary::

    PASS  drc   3 of 3 items passed
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 71740 markers lie in 24 rules that stock blocks break too, and are not judged
    PASS  ir    2 of 2 items passed
          note: static, with ideal supplies: VDD at the 204 points of power.sources; VSS at the 135 points of power.sources

runs/layout.png is this run's GDS (``make picture-final`` in the clone).

Weak points found here, not failures of a check:

- Hold at FF passes by 0.02 ps, on a scan-input port path
  (scan_in[5] to u_capture/fb_pack[1][29]/SI) that neither ECO touched;
  the net ECO's own figure was +1.22 ps. A run whose router lays that
  wire differently can miss it.
- Pass 1 of the net ECO lost 4.6 ps of its estimate in both runs: the two
  skew buffers' clock leaf (20 registers) was routed again, which moved
  the clock of the other registers on it, and partial_low_1[25] fell to
  +0.1 ps. Pass 2 closed it, so the stage took two incremental routings
  (about 20 min each) where one would do if a skew buffer left its leaf's
  wire alone.
- Each step judges its changes on the wires before it; a net without
  extracted parasitics (a new buffer's output) is timed without wire, so
  the estimates are optimistic until the next extraction.
- The second pass's buffers take the same base names as the first's
  (net_eco_skew_1, _2); the database's unique suffix keeps them apart.
- The detailed router's wires differ from run to run at a fixed thread
  count (four clean runs: -58.7, -59.3, -61.8 and -57.9 ps before the
  threshold ECO).
