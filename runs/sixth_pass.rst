##########
Sixth pass
##########

Two runs on a new, faster machine. First, ``make signoff FLOW_THREADS=10``
ran as one invocation in a fresh clone of commit a4a19f2 with an empty
build folder: kit set-up, synthesis, every stage to the GDS, the hand-off
views, the whole sign-off run and the own checks. Second, a threshold ECO
(flow/scripts/vt_eco.tcl, a new stage 13_vt_eco) took that run's routed
database to a GDS that meets the clock insertion cap, with ``make vt_eco
BUILD=build/base3 FLOW_THREADS=4`` and then ``make signoff BUILD=build/base3
FLOW_THREADS=10 SIGNOFF_FLAGS=--record`` on the stages of the clean run (the
route stage's database and every earlier one, copied with their content
hashes, so make redid only the ECO, the final stage, the views, the sign-off
run and the own checks).

===============================
make signoff from a clean clone
===============================

The run took 1 h 45 min (17:30 to 19:15 by the machine's clock): synthesis
2 min 11 s, detailed placement reached after 11 minutes, the clock tree
stage 10 minutes, the route stage 49 minutes (detailed routing 34 min 30 s
on 10 threads, peak 40.6 GB, 0 violations), the final stage and the three
Liberty views 6 minutes, the sign-off run about 20 minutes. Every figure
up to the route stage equals the fourth and fifth passes': tree 363.5 ps at
its stage, setup -0.83 ps and hold +7.84 ps after it, global route setup
-25.65 ps (TNS -7.19 ns) and hold +5.33 ps, 811,844 um of global wire.

The sign-off run ended in SIGNOFF OPEN: 26 checks passed, and slack and
electrical failed only on items that signoff/pending lists. make then ran
the own checks and stopped at the first that failed, scripts/check_clock:

=====================  ========================================================
check                  result (route stage's database, no ECO)
=====================  ========================================================
setup, func, SS        -61.8 ps, 339 of 20,735 endpoints, 5.41 ns in all
hold                   -4.1 ps at SS (3 endpoints), -1.6 ps at TT (1), -15.0 ps
                       at FF (55), the same in shift mode
slew                   234 pins over 320 ps at SS, worst 434 ps at a
                       capture-unit scan input; 3 at TT, 1 at FF
check_clock            fails: latest clk_core register 384.7 ps; port register
                       u_sequencer/coef_data[55] at 293.0 ps
check_scan             32 chains shift 9,707 flops, longest 306
check_vt               SLVT 4.52% of 117,875 cells
check_four_state       passes
=====================  ========================================================

The detailed router's wires differ from the fifth pass's (setup -61.8 ps
here, -59.07 ps there) although every earlier figure matched.

=================
The threshold ECO
=================

The kit's three threshold flavours of a cell (_R, _L, _SL) share their
outline and pin shapes in the LEF and differ only in the threshold layer.
A swap between them keeps every routed wire, so the parasitics extracted
at the start of the stage hold to its end and no routing follows. The stage
(flow/scripts/vt_eco.tcl with flow/scripts/vt_steps.tcl) runs, in order:

- clock: clk_core tree cells and clock gates above registers later than
  345 ps take the next faster flavour, deepest first; a cell above a port
  register earlier than 300 ps takes the next slower one;
- skew: the tree cell that drives the clock pin of a register at either end
  of a failing path (setup at SS, hold at FF and SS) takes one step, the
  capturing register's later and the launching one's earlier for setup and
  the reverse for hold; a step is kept only if the setup TNS at SS plus ten
  times the hold TNS falls, and the cap and floor above still hold for the
  registers below it;
- setup: the cells of paths within 5 ps of a setup miss take the next
  faster flavour where their hold slack stays above 5 ps, for up to ten
  rounds; then skew and setup once more;
- hold: the cells of paths within 5 ps of a hold miss, the capturing
  register aside, take the next slower flavour where their setup slack
  stays above 25 ps;
- slew: the drivers of nets with a pin over the slew limit take the next
  faster flavour where their hold slack stays above 5 ps.

The stage fails unless every change is a flavour swap in place and the
routed wires' entry count is unchanged.

The first attempt extracted the wires in the ECO's own session. Its GDS
failed drc (36,444 V1 enclosure markers, M2 and M3 corner spacing) and lvs
(8 wires of the database missing from the GDS): extract_parasitics had
rewritten the wires of the database it read (908,503 wire entries after it,
5,007,162 before), dropping line-end extensions at the vias. The stage now
extracts in a session of its own (flow/scripts/extract.tcl), reads the
SPEF, and checks the wires' entry count at its end. The final stage was
not affected: it writes the database, the DEF and the GDS before it
extracts. Two more faults were found on the way: timing-graph names carry
bus-bit brackets unescaped where the database escapes them, so at first
only cells without brackets in their names were found and stepped; and
repair_timing's own threshold move crashed in the global router's callback
on the routed database, so the steps are the stage's own.

Figures of the stage, from its own log (both corners loaded, extracted
wires):

=====================  ========================================================
step                   result
=====================  ========================================================
before                 setup -61.83 ps at SS, hold -4.14 ps at SS and -14.99 ps
                       at FF; clk_core registers 287.5 ps to 384.7 ps; 234
                       pins over the slew limit
clock                  86 cells faster, 10 slower; registers 280.1 ps to
                       344.2 ps, port registers 300.7 ps to 311.7 ps; setup
                       -54.25 ps
skew                   99 tree cell steps kept (of 134, 80 and 77 tried in
                       three rounds); setup -40.85 ps, hold -10.54 ps at FF
setup                  1,566 cells faster in the first round, about 50 in
                       nine more; setup -3.89 ps
hold                   141 cells slower; hold +1.10 ps at FF, +9.38 ps at SS
slew                   32 drivers faster; 7 pins over the limit
changes                1,718 cells L to SL, 49 R to L, 214 L to R
=====================  ========================================================

The sign-off run on the ECO's GDS (``make signoff BUILD=build/base3
FLOW_THREADS=10 SIGNOFF_FLAGS=--record``; runs/signoff.csv holds its
figures) ended in SIGNOFF OPEN (not signed off): 26 checks passed, and slack and
electrical failed only on the items that signoff/pending lists:

=====================  ========================================================
check                  result on the ECO's GDS (without the ECO)
=====================  ========================================================
setup, func, SS        -3.9 ps, 2 of 20,735 endpoints, 3.9 ps in all (-61.8 ps,
                       339 endpoints, 5.41 ns)
setup, TT and FF       +155.0 ps and +212.1 ps
hold                   met: +10.4 ps at SS, +7.6 ps at TT, +1.1 ps at FF, the
                       same in shift mode (-15.0 ps at FF, 55 endpoints)
slew                   7 pins over 320 ps at SS, worst 407 ps at
                       u_capture/fb_pack[1][29]/SI; 1 at TT, 1 at FF (234
                       pins at SS)
clocks                 passes; port skew 17.2 ps against 45.2 ps
drc, lvs, routing      pass; 0 judged DRC markers in the 107 windows checked
cell area, power       15,426 um2, 106.7 mW, leakage 2.55 mW (15,426 um2,
                       106.5 mW, 2.53 mW)
IR drop                2.83% on the worse rail
=====================  ========================================================

The worst setup path runs from u_sequencer/inversion_select[4] through the
window's buffered select fanout into g_lane[0].u_lane/sum_1[15]; every cell
on it is of the fastest flavour already or has 5 ps of hold slack or less,
where the ECO's setup step stops. The slew misses are four scan inputs, two
gate inputs in u_mem_bas3 and the output of u_mem_bas3/wdata_q[44]. Both
need sizing or buffering, and so a routing ECO.

Own checks on the ECO's final netlist, run by the same make invocation,
which returned 0: scripts/check_clock passes (latest clk_core register
344.7 ps, port registers 300.7 ps to 311.7 ps), scripts/check_scan passes
(32 chains shift 9,707 flops, longest 306), scripts/check_vt passes (SLVT
5.98% of 117,875 cells) and scripts/check_four_state passes.

===============
Report excerpts
===============

The end of the worst setup path at SS (sign-off's timing/func/SS/setup.rpt,
in ns; the capturing leaf is one the skew step made RVT)::

    1.0686 ^ g_lane[0].u_gate/u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1.0966 ^ g_lane_0__lane_clock_2_0_cell/Y (BUFx16f_ASAP7_75t_L)
    1.1344 ^ g_lane_0__lane_clock_1_0_cell/Y (BUFx8_ASAP7_75t_L)
    1.1743 ^ g_lane_0__lane_clock_0_0_cell/Y (BUFx12_ASAP7_75t_R)
    1.1750 ^ g_lane[0].u_lane/sum_1[15]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0270   clock uncertainty
    0.0186   clock reconvergence pessimism
   -0.0228   library setup time
    1.1439   data required time
   -1.1478   data arrival time
   -0.0039   slack (VIOLATED)

DRC and IR drop, from the sign-off run's summary::

    PASS  drc   3 of 3 items passed
          note: the deck ran on 107 of the die's 532 windows; --seed draws others
          note: 72083 markers lie in 23 rules that stock blocks break too, and are not judged
    PASS  ir    2 of 2 items passed (2.83% on the worse rail)


==================================
A clean run of the threshold ECO
==================================

``make signoff FLOW_THREADS=10`` then ran as one invocation in a fresh clone
of commit 027a638, the flow with the threshold ECO, in 1 h 50 min. Its
detailed router gave other wires than the first clean run's (0 violations
in 32 min 12 s, peak 40.5 GB; setup -57.9 ps before the ECO, where the
first read -61.8 ps), so the figures differ a little. The ECO took setup
to -6.06 ps, hold to +1.85 ps at FF and the slew misses to 7 pins, with
clk_core registers from 276.3 ps to 345.1 ps. The sign-off run ended in
SIGNOFF FAIL: 25 checks passed, slack (setup -6.1 ps at 2 endpoints, 7.9 ps
in all) and electrical (the same 7 slew pins) failed only on their pending
rows, and record failed because that commit's runs/signoff.csv still held
the fifth pass's figures (setup -75.3 ps, hold -28.5 ps), which the next
commit replaced. make stopped there, so the own checks did not run in that
invocation.

=========================
A faster tree, not routed
=========================

On the clean run's placed database the clock tree stage was run twice with
changed cells (flow/scripts/clock_tree.tcl, not committed), with these
figures at its stage (placement estimates, SS):

- clock gates ICGx2_ASAP7_75t_L in place of ICGx1_ASAP7_75t_R on clk_core:
  latest register 351.9 ps (363.5 ps before), setup -1.62 ps, hold +7.19 ps;
  the window's nested term gate was not swapped in that run;
- every tree cell and clock gate of the super-low flavour (ICGx2 gates),
  trunk padding to 330 ps: latest 318.8 ps with one delay buffer, median
  278.5 ps, earliest 227.8 ps; setup -1.31 ps, hold +4.16 ps.

The second tree's route stage was stopped by the kernel when memory ran
out at 20% of the first detailed-routing iteration, while other runs
shared the machine, and was not repeated: the threshold ECO met the cap on
the committed tree. The stage's latest register before routing lies about
20 ps under the routed one (363.5 ps against 384.7 ps on the committed
tree).
