################
Closure analysis
################

This record holds measurements made on two finished clean runs, without
running a stage again. "Eighth pass" is the signed run of runs/eighth_pass.rst
(``make signoff FLOW_THREADS=10`` in a fresh clone of 071b14d). "Seventh clean
run" is the seventh pass's clean run (``make signoff FLOW_THREADS=10`` in a
fresh clone of 5543df8), whose stages up to 13_vt_eco are the same as the
eighth pass's. Both databases were only read. Each figure names the run it
comes from.

Every measurement was an OpenROAD session (``openroad -no_init -threads 4``)
reading the stage database, the SS Liberty views of flow/config.mk and
constraints/func.sdc, or a Python script reading the DEF and SPEF files that
those sessions wrote. No flow file was changed.

===================
1  Repeatability
===================

1.1  First stage that differs
=============================

Every output file of the two clean runs differs by its sha256, but up to
11_shift_hold the difference is the name of the clone folder alone. The
synthesized netlists are equal byte for byte once the clone folder in the
``(* src = ... *)`` attributes is replaced by one name, and also once the
attributes are removed (sha256 25f4b8a1...c5489866 for both). Each database
from 2_floorplan.odb to 11_shift_hold.odb has the same length in both runs and
differs in 11 bytes, each a ``7`` where the other run has ``8``. These are the
source paths (``/tmp/cleanN/rtl/*.v``) that synthesis attached to 11 of the 12
RTL modules and that the database keeps as module properties. The databases
hold no time stamp. This explains the byte differences with equal content.

A DEF was written from every database of both runs (``read_db``, then
``write_def``; the writer puts no date or path in the header). The DEFs of
each stage were then compared whole. The table below gives the first 16
digits of each DEF's sha256.

=================  ==================  ==================  ===============
stage              seventh clean run   eighth pass         DEF lines apart
=================  ==================  ==================  ===============
2_floorplan        44e8767f2067c4b8    44e8767f2067c4b8    0
3_taps             b2c74117e30b73ec    b2c74117e30b73ec    0
4_scan             20b74215203b9818    20b74215203b9818    0
5_pdn              1884c5b586969e4f    1884c5b586969e4f    0
6_global_place     73f96fb759e36c84    73f96fb759e36c84    0
7_scan_stitch      0e66a77f7667f84f    0e66a77f7667f84f    0
8_resize           caa39838064b9d8f    caa39838064b9d8f    0
9_detail_place     a5942461f8755880    a5942461f8755880    0
10_cts             b85c71023dd5084f    b85c71023dd5084f    0
11_shift_hold      910b8b1bd111e6d7    910b8b1bd111e6d7    0
12_route           f799fbaa370f2652    83c7cb298708219e    158,774
13_vt_eco          045e4f34695c86e1    204a81e630b10a89    158,930
=================  ==================  ==================  ===============

The first stage whose content differs is 12_route. Its input DEF
(11_shift_hold) is the same in both runs, sha256
910b8b1bd111e6d7b20de99cb485c8ccb0b8d28b8f270a2ea553c7d088e0ff5f. Its output
DEFs are f799fbaa370f2652487c19405fb5214d7f7cbcc13a87d45fdb45dde4ddb5a1ac
(seventh clean run) and 83c7cb298708219e0d4b26e198084ef693182c64216e3079344be8e408beacbb
(eighth pass).

1.2  What differs in the route stage
====================================

The route stage runs global routing, the design and timing repairs on
global-route parasitics, fill and then detailed routing in one session, and
writes only its end. In the two 12_route DEFs the sections up to and
including SPECIALNETS are equal, so every component (with the repair buffers
and the fill), every pin and the whole power grid are placed alike. The
NETS section alone differs, and in the routing only.

- 2,942 of the 119,123 nets have different wires. No net differs in its
  connections.
- Their wire adds up to 82,359 um in the seventh clean run and 82,358 um in
  the eighth pass, of the design's 629,716 um. 556 of them have the same
  length in both.
- They are local. 2,184 of the 12,130 nets whose wires centre in the tile
  from x 92 um to 139 um and y 46 um to 93 um differ, and few elsewhere. By
  unit, 1,863 are in u_window, 630 at the top level, 278 in the lanes and
  73 in u_mem_bas5.
- 28 of them are clock-tree nets by name (u_window_term_clock, window_clock,
  basis_clock, u_mem_bas5 read and input clocks, two lane clocks).

The two stage logs are equal, apart from run times and memory, up to the
first detailed-routing iteration. Global routing routed the same nets, the
repairs inserted the same buffers, the global-route slack report is the same
(``worst slack max -25.65``, ``tns max -7190.80``), pin access handled the
same 5,422 pins and the router read the same 1,045,092 guides. The first
figure that differs is the violation count of iteration 0 at 60%::

    seventh clean run   Completing 60% with 8747 violations.
    eighth pass         Completing 60% with 8736 violations.

Both logs show 4,245 violations at 30% to 50%. The detailed router alone
varies on an identical input.

1.3  What could be pinned
=========================

flow/scripts/routing.tcl runs ``detailed_route -output_drc ... -droute_end_iter
64 -verbose 1`` with the thread count of the stage (``set_thread_count
$::env(FLOW_THREADS)``, 10 in both runs). No seed is given. The router's
``-or_seed`` and ``-or_k`` options, which the kit flow passes only when set,
were not tried here, and nothing shows that they fix the order in which
parallel workers commit their results. Detailed routing took 5 h 26 min of
CPU time at 10 threads in the eighth pass, so a single-thread run would take
hours. The cheaper pin is the database itself. The route stage's input is
equal in content between runs, so a routed database kept under the hash of
its input's content (with the clone folder left out of the netlist's src
attributes, or the hash taken over a DEF) would make later runs repeat the
same wires. Neither was tried.

=======================
2  Route stage memory
=======================

The route stage of the eighth pass peaked at 40,939.67 MB. The router's own
lines in that run's 12_route.log give the course of it. The phases before
the first iteration stay below 6.3 GB. The table below lists each
iteration's end.

===============================  ===========  ==========  ===========  =========
phase (12_route.log)             elapsed      CPU         memory (MB)  peak (MB)
===============================  ===========  ==========  ===========  =========
pin access                       3 min 28 s   34 min      4,041        4,186
track assignment                 28 s         1 min 33 s  5,794        6,247
iteration 0 (25,019 violations)  12 min 31 s  1 h 52 min  36,649       38,214
iteration 1 (3,938)              15 min 7 s   2 h 15 min  37,588       40,940
iteration 2 (2,618)              6 min 6 s    54 min      37,055       40,940
iteration 3 (102)                2 min 39 s   22 min      37,006       40,940
iteration 4 (1) and guides       32 s         2 min       36,951       40,940
detailed routing in all          36 min 58 s  5 h 26 min  36,951       40,940
===============================  ===========  ==========  ===========  =========

Memory climbs inside iteration 0 from 14.6 GB at 10% to 36.6 GB at 100%, and
stays there. It does not follow the number of nets being routed. In the net
ECO (14_net_eco.log) the detailed routing of 13 changed nets reached 38.4 GB
(peak 41.4 GB) with iteration 0 taking 8 min 50 s, and the second pass's 4
nets 39.6 GB (peak 42.4 GB, the stage's highest), starting from 34 GB still
held from the first pass. The time and memory show that each incremental routing
works over the whole die. The seventh clean run's figures are alike,
40,711 MB at its route stage and 43,271 MB at its net ECO.

flow/scripts/route.tcl and routing.tcl run the router with 10 threads,
signals on M2 to M7 and the clock trees on M4 to M7, a global-route
capacity adjustment of 0.25 (0.5 on M2) and up to 64 iterations, of which 5
were used. The router's design counts 124,106 components, 118,245 nets, 238
terminals, 2 special nets and 1,045,092 guides, and the routed DEF's nets
connect 390,634 instance pins. Track assignment placed
833,501 wires and a further 144,546, and the routed result holds 1,134,948
vias and 629,715 um of wire.

The power grid dominates the shape count. The table below counts the special
wires and vias of the eighth pass's 12_route DEF by layer, the cuts of each
via array counted singly, and those over the 18 fakeram_256x64 macros (16.72
x 42.0 um each).

=======  ==============================  ===========  ===========  ===============
layer    shape                           count        cuts         cuts over SRAM
=======  ==============================  ===========  ===========  ===============
M1, M2   followpin rails                 2,475 each   .            .
V1       M1 to M2 rail arrays            2,475        3,462,785    0
V2, V3   stacks from M2 to the grid      23,010 each  23,010 each  0
V4       stacks, SRAM pins to M5         28,749       30,509       7,499
V5       stacks                          28,749       28,749       5,739
V6       stacks                          39,402       87,973       64,963
V7       stacks                          39,402       87,973       64,963
V8       M8 mesh and stacks to M9        40,199       256,720      75,946
M8       stripes (1.08 um pitch)         1,029        .            .
M9       stripes (5.4 um pitch)          100          .            .
=======  ==============================  ===========  ===========  ===============

The M1 to M2 rail arrays alone hold 3.46 million cuts, three times the
1.13 million vias of all signal nets. Over the macros lie 74% of the die's V6
and V7 cuts and 30% of its V8 cuts, from the SRAM grid's M4 to M9 stacks.
These counts and the thread count are the likely drivers. How much each
contributes was not measured, since that needs a routing run. Two
candidates for a trial, both of which change the grid and so need the IR
drop and DRC checks again, are a cut pitch on the M1 to M2 connection of
flow/scripts/pdn.tcl and fewer threads for detailed routing alone.

=============================================
3  Estimated parasitics against extraction
=============================================

3.1  Unit values
================

Placement, the clock tree and global routing use the kit's setRC.tcl
(set_layer_rc per layer, set_wire_rc for placement), with the clock wire of
the placement estimates taken as M5 (``set_wire_rc -clock -layer M5`` in
cts.tcl, shift_hold.tcl and route.tcl). Sign-off's extraction, and the ECO
stages' (flow/scripts/extract.tcl), use the kit's rcx_patterns.rules. The
rules hold no via resistance and give the wire capacitance by neighbour
context, so the extracted unit values were measured instead. A least-squares
fit of each net's extracted resistance and total capacitance (eighth pass,
13_vt_eco_input.spef, 118,871 nets) against its routed length per layer and
via count (12_route DEF) gives the table below. The resistance fit is exact
(R squared 1.000) and equals the rules' RESOVER values. The capacitance fit
has R squared 0.974.

=====  ======================  =====================  ======================  =====================
layer  R setRC (ohm/um)        R extracted (ohm/um)   C setRC (fF/um)         C extracted (fF/um)
=====  ======================  =====================  ======================  =====================
M2     46.2                    29.7                   0.185                   0.129
M3     36.3                    31.3                   0.154                   0.151
M4     20.3                    18.0                   0.189                   0.182
M5     19.3                    19.0                   0.172                   0.163
M6     11.9                    11.9                   0.176                   0.156
M7     12.5                    12.5                   0.147                   0.176
=====  ======================  =====================  ======================  =====================

Via resistance agrees (17.2 ohm in setRC against 17.5 to 17.8 ohm extracted
for V1 to V3, 11.8 against 12.2 for V4 and V5, 8.2 against 8.6 for V6). The
unit values of the estimate are equal to the extraction's or higher, except
the capacitance of M7, which carries 4,686 um of wire. They do not explain
an optimistic estimate.

3.2  The estimate on the routed database
========================================

On the eighth pass's 12_route.odb (the same cells as at the global-route
report, with the guides still in the database) ``estimate_parasitics
-global_routing`` reproduced the route stage's own figure, and
``read_spef 13_vt_eco_input.spef`` (after the cell renaming of
flow/scripts/parasitics.tcl) reproduced the threshold ECO's "before" figures.
The SS corner alone was loaded.

======================  ====================  ===================  ================
figure (eighth pass)    placement estimate    global-route est.    extracted
======================  ====================  ===================  ================
worst setup at SS       -0.45 ps              -25.65 ps            -58.70 ps
at endpoint             lane 0 sum_3[17]      lane 0 sum_1[17]     lane 0 sum_3[17]
10th, 100th worst       .                     -22.9, -18.0 ps      -53.3, -10.8 ps
clk_core registers      289.0 to 362.9 ps     303.2 to 390.3 ps    288.8 to 384.7 ps
======================  ====================  ===================  ================

The ten worst extracted endpoints are all lane multiplier stages. The table
below gives each one's worst path under both parasitics, in ps (the worst path
to an endpoint may start elsewhere under the other parasitics).

=================================  =========  =========  ==========  ==========  =========  =========
endpoint                           arrival    arrival    required    required    slack      slack
                                   estimate   extracted  estimate    extracted   estimate   extracted
=================================  =========  =========  ==========  ==========  =========  =========
g_lane[0].u_lane/sum_3[17]         1164.0     1182.2     1142.6      1123.5      -21.38     -58.70
g_lane[0].u_lane/sum_1[17]         1180.2     1194.6     1154.6      1136.2      -25.65     -58.36
g_lane[0].u_lane/sum_1[15]         1175.9     1192.8     1154.4      1135.8      -21.46     -56.99
g_lane[3].u_lane/plain_3[18]       1187.5     1198.5     1164.6      1142.1      -22.88     -56.48
g_lane[0].u_lane/plain_3[17]       1178.9     1193.4     1158.6      1137.1      -20.27     -56.37
g_lane[1].u_lane/sum_2[15]         1169.2     1183.9     1148.4      1129.1      -20.79     -54.85
g_lane[0].u_lane/sum_1[9]          1180.3     1196.8     1160.1      1142.1      -20.27     -54.78
g_lane[0].u_lane/sum_1[11]         1175.7     1190.6     1154.1      1136.1      -21.60     -54.55
g_lane[3].u_lane/sum_1[18]         1156.1     1174.6     1142.3      1121.3      -13.80     -53.30
g_lane[3].u_lane/plain_3[17]       1182.5     1193.7     1162.7      1140.4      -19.85     -53.28
=================================  =========  =========  ==========  ==========  =========  =========

Over the 84 of the 100 worst extracted endpoints that are also among the
estimate's 1,000 worst, the extracted arrival is later by a median of 6.2 ps
and the required time earlier by a median of 21.0 ps. Both halves of the
error show on the worst path (u_window/g_chain[0].entry_b[2] to lane 0
sum_3[17]), reported with both parasitics::

    global-route estimate                      extracted
    309.38  entry_b[2]/CLK (launch)            308.30
    490.08  u_window/_09625_/Y, 15.4 fF        494.32  (16.0 fF)
    568.31  u_window/_09648_/Y, 10.4 fF        578.61  (11.6 fF)
    774.82  u_window/_09707_/Y, 11.0 fF        794.97  (12.9 fF)
   1163.97  sum_3[17]/D                       1182.15
    984.98  clk_core_5_0_cell/Y, 40.9 fF        983.36  (36.4 fF)
   1025.22  clk_core_4_1_cell/Y, 46.1 fF       1019.95  (36.8 fF)
   1081.41  g_lane[0].u_gate/u_icg/GCLK        1068.72
   1180.53  sum_3[17]/CLK (capture)           1161.46

The data path gains 19 ps on the routed wires, mostly on the window's select
nets of high fanout and on the net that leaves u_window for the lane, whose
extracted load is 4% to 18% above the estimate. The capture clock loses 19
ps, because the trunk nets of the clock tree carry 10% to 22% less
capacitance than estimated, and in the estimate the slower edge makes the
lane's clock gate 7 ps slower. The launch clock in u_window differs by 1 ps. The
routed clock nets are on sparse tracks, and their fitted capacitance on M5 is
0.117 fF/um against 0.163 fF/um for signal nets on the same layer.

Summed over the design the estimate has more wire capacitance than the
extraction, 124.5 pF against 102.2 pF on signal nets and 4.8 pF against 3.6
pF on clock nets. It is high on short nets (extracted over estimated 0.57
for the 97,039 nets shorter than 5 um) and close on long ones (0.93 to 0.95
above 20 um). Over all clk_core registers the estimate puts the clock later
than the routed tree by a median of 19.7 ps, but at the u_window registers
only by 6.7 ps, and the latest register of both is in u_window. The error
is therefore in the skew between u_window and the lanes rather than in the
tree's latest arrival. Per endpoint the slack error has a standard deviation
of 14 ps.

3.3  Proposal
=============

Scaling the capacitance of set_layer_rc separately for the low layers (M2,
M3, mostly signal wire) and the clock layers (M4 to M7) was tried on the
same database, with the resistances left as they are. The table below gives
the global-route estimate for each. The error columns are estimate minus
extracted slack over the 100 worst extracted endpoints found in the
estimate's 1,000 worst.

====================  ======  ======  ======  ===============  ============  ========
C scale M2-M3, M4-M7  worst   10th    100th   latest clk_core  error median  error sd
====================  ======  ======  ======  ===============  ============  ========
1.0, 1.0 (setRC)      -25.65  -22.88  -18.00  390.3            27.9          13.9
1.1, 0.95             -36.63  -30.52  -27.04  385.5            19.7          14.9
1.15, 0.9             -43.04  -34.27  -30.36  380.4            17.2          15.9
1.2, 0.85             -49.68  -38.42  -33.91  375.2            14.6          16.6
1.1, 1.1              -47.39  -40.62  -35.04  402.0            9.0           13.6
1.25, 0.9             -62.77  -46.83  -42.38  381.2            8.0           15.8
1.3, 0.9              -72.93  -53.46  -48.53  381.6            1.1           16.0
extracted             -58.70  -53.28  -10.79  384.7            .             .
====================  ======  ======  ======  ===============  ============  ========

Uniform scales of 0.8 and 1.2 on every layer gave -7.47 ps and -88.74 ps with
the tree at 366.3 ps and 413.7 ps, and 1.5 on every resistance gave -113.91
ps with the tree at 421.6 ps. Resistance on M2 and M3 at 0.75 (towards the
extracted values) with their capacitance at 1.4 and M4 to M7 at 0.95 and
0.85 gave -81.58 ps and 373.1 ps, with the same spread per endpoint.

The proposal is M2 and M3 capacitance times 1.25 and M4 to M7 capacitance
times 0.9, resistance unchanged, which as set_layer_rc values is:

=====  ===============  ====================
layer  R (kohm/um)      C (fF/um)
=====  ===============  ====================
M2     4.62311E-02      2.30678E-01
M3     3.63251E-02      1.92444E-01
M4     2.03083E-02      1.70491E-01
M5     1.93005E-02      1.54434E-01
M6     1.18619E-02      1.58531E-01
M7     1.25311E-02      1.32327E-01
=====  ===============  ====================

On the same database it gives a worst setup slack of -62.77 ps against
-58.70 ps extracted and a latest clk_core register of 381.2 ps against 384.7
ps, both within 5 ps. It does so for the wrong endpoint. Its worst is
u_mem_tgt/addr_q[5], which is at -4.61 ps extracted, while the extracted
worst (lane 0 sum_3[17]) is estimated at -41.44 ps. The 100th worst is -42.4
ps against -10.8 ps, so a repair on these values would work on many paths
that routing leaves with positive slack. No per-layer scale removes the 14 to
16 ps spread per endpoint, which comes from short-net capacitance and from
the tree's skew between u_window and the lanes rather than from unit values.
A margin on the lane endpoints, or repair on extracted parasitics as the net
ECO already does, follows the routed figures more closely.

For the placement estimates of the tree stages, clock wire at 1.2 times the
M5 values (R 2.316E-02 kohm/um, C 2.059E-01 fF/um) put the latest register at
384.8 ps against 384.7 ps routed (1.15 times gave 377.7 ps). The data slack
of the placement estimate stayed far from the extraction (worst -9.60 ps).

=========================
4  Setup path classes
=========================

Setup at SS on the eighth pass's final database with its SPEF was worst at
+5.01 ps (g_lane[0].u_lane/acc_im[37] from u_update/load_source_d3[1]), as
at sign-off. The 200 worst clk_core endpoints, +5.01 ps to +27.13 ps, fall in
the classes below. No SRAM read path is among them.

=================================================  =====  ==========  ===============
class (endpoint registers)                         count  worst (ps)  cells on worst
=================================================  =====  ==========  ===============
lane accumulate (acc_re, acc_im)                   9      +5.01       19
lane multiplier stages (partial, sum, plain_3)     89     +5.17       13
update multipliers (u_mult_re, u_mult_im)          38     +5.71       24
basis powers (g_power, u_square_re, u_square_im)   26     +5.92       20
update narrowing (narrow_re, basis_input)          8      +7.80       22
update divider (divider_value)                     23     +8.21       9
SRAM input clock gate enables                      4      +15.56      18
sequencer coefficient read (coef_data)             2      +23.73      12
window taps                                        1      +25.63      17
=================================================  =====  ==========  ===============

The causes, from the worst path of each leading class:

- Lane accumulate. The path starts at the select register
  u_update/load_source_d3[1] at 395 ps and reaches the lane's accumulate
  adder at 802 ps. On the way are two slew buffers, the inverter that drives
  update_load_im[0], a BUFx16f pair across the 91.4 um net net5945 (23 ps of
  wire, 106 ps for the pair with it) and the select gates that form
  update_load_im[35]. The 38-bit adder then takes 320 ps to acc_im[37] at
  1122 ps. About 400 ps of the 904 ps period go to a select and a long
  broadcast ahead of a one-cycle accumulate. A register on update_load (the
  selected value, in u_update, with the select made a cycle earlier from
  load_source_d2) would take them off the accumulate path.
- Lane multiplier stages. The first stage is fed by the window's tap select.
  On the worst path (g_lane[3] sum_3[15] from u_window g_order[0].tap2[20])
  the tap passes an AO33, OR3 and OR4 select and arrives as window_b_im[58]
  at 778 ps, launched at 438 ps. On the path to g_lane[0] sum_1[15] the
  select u_sequencer/inversion_select[4] passes six buffers and inverters
  and the AO31, AND2, AO222 and OR4 of the window's select, and
  window_a_im[4] arrives 430 ps after launch. A
  register on window_a and window_b would remove the select from the
  multiplier stage, but it adds a cycle of latency, which the reference model
  and the cycle count (35,817 of at most 36,000) must then follow.
- Update multipliers. Cell depth, 24 cells from operand_b_re[15] through the
  Booth tree, with a BUFx16f fanout across the 56.1 um net
  u_update/u_mult_re/net5757 (29 ps).
- Basis powers. Cell depth, 20 cells from u_basis/m2_delay[2][1], with a
  chain of eight XOR and XNOR stages (about 350 ps) ahead of the final
  adder.
- Update divider. The decode of u_sequencer/count[8] (AND5, AND3, AND4, AND3
  over the 70.2 um net u_sequencer/_1301_) delivers divider_source[1] at 867
  ps after launch at 471 ps. Decoding a cycle earlier in u_sequencer, from
  the next count, would leave four cells in u_update.

=========================
5  Hold buffers by class
=========================

The flow's hold repairs name their buffers holdN (all BUFx2_ASAP7_75t_R).
The counts after each stage that inserts them are below. They come from the
eighth pass's 10_cts.odb, 11_shift_hold.odb and 12_route.odb, and the final
database holds the same 7,000. Each buffer is classed by the end loads of
its chain, followed through further hold buffers and through up to two
inverters or buffers (the scan flops have a QN output with an inverter
after it).

===========================  ======  =============  ========
what the buffer serves       10_cts  11_shift_hold  12_route
===========================  ======  =============  ========
SRAM inputs                  3,180   3,181          3,326
SRAM inputs and a scan SI    629     630            685
scan SI only                 1,670   2,065          2,332
scan SI and logic or D       139     145            221
logic, then a flop D         81      89             269
functional D directly        48      56             88
driven from input ports      62      79             79
total                        5,809   6,245          7,000
===========================  ======  =============  ========

No hold buffer drives an output port. The SRAM inputs take most of them. Of
the SRAM pins at the end of the chains 1,802 are write data, 267 address, 19
write enable and 15 chip enable. The scan SI buffers sit between a flop and
the next flop of its chain. The 79 buffers from input ports form 65 chains,
behind cmd_data (24), cap_data (23), scan_in (17) and cmd_valid (1).

==================
6  Not done here
==================

- No stage, routing or sign-off check was run. The drivers of the route
  stage's memory are counted, not measured by a trial, and the proposed
  set_layer_rc values were judged on the eighth pass's database only, not in
  a run of the flow.
- The router's ``-or_seed`` option and single-thread detailed routing were
  not tried.
- The setup classes and the causes use the eighth pass's final database with
  its SPEF at SS alone. TT, FF and the shift mode were not looked at.
- The seventh clean run's 13_vt_eco differs also in its placed components (78
  DEF lines), because the threshold ECO acts on different wires. It was not
  studied further.
