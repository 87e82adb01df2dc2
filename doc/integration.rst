##############################
dpd_adapter integration notes
##############################

.. sectnum::
   :depth: 2
   :suffix: .

dpd_adapter is delivered to the radio-unit top as a hard block. It is one flat
level with eighteen fakeram_256x64 macros, two asynchronous clocks and a power
grid on M8 and M9 whose M9 straps are the block's supply pins. The top places
it with the front end abutting its west edge and the actuators' coefficient bus
leaving its east edge, times it through its Liberty views, and merges its GDS.
The figures below are those of the ninth pass (runs/ninth_pass.rst),
measured on its final database, netlist and parasitics, and each table names
that run.


=====================
Outline and pin map
=====================

Outline
=======

The outline is fixed. The block's origin is the lower-left corner of the die at
(0, 0), and the LEF places its foreign cell at that point with no offset. The
outline of the ninth pass's LEF and DEF, the same as the eighth pass's, is
listed below.

==========================  ==================================================
item                        value
==========================  ==================================================
die                         277.83 x 185.22 um, (0, 0) to (277.83, 185.22)
core                        271.35 x 180.90 um, (3.24, 2.16) to (274.59, 183.06)
signal routing inside       M1 to M7
supply pins                 M9 straps over the core (section "Power")
obstruction in the LEF      M1 to M9 and the threshold layers, whole outline
orientation                 R0, which keeps each interface on its edge
==========================  ==================================================

Pins by interface
=================

Each interface sits on one edge, as the specification's requirements place
them. Positions are pin centres along the edge, measured from the origin. The
pin map of the ninth pass, the same as the eighth pass's, is listed below.

===================  =======  ========  =====  =======================  ========
interface            pins     edge      layer  span along the edge      pitch
===================  =======  ========  =====  =======================  ========
capture, clk_sample  68       west      M6     y 96.080 to 104.656 um   0.128 um
command, clk_core    36       north     M5     x 137.628 to 146.844 um  0.096 um
coefficient          66       east      M6     y 88.784 to 97.104 um    0.128 um
scan                 66       south     M5     x 222.012 to 228.252 um  0.096 um
supply               50 each  top face  M9     x 5.94 to 273.24 um      2.7 um
===================  =======  ========  =====  =======================  ========

The pitches are two tracks of the pin layer. The pins on M6 are 0.069 um deep
and 0.032 um wide, those on M5 0.024 um wide and 0.084 um deep, all at the die
edge. The west edge holds, from south to north, clk_sample, rst_sample_n,
cap_valid, cap_ready and cap_data from bit 0 to bit 63. The east edge holds,
from south to north, coef_valid, coef_ready and coef_data from bit 0 to bit
63. The south edge holds, from west to east, scan_en, scan_mode, scan_in from
bit 0 to bit 31 and scan_out from bit 0 to bit 31. The M9 straps alternate
between the nets, VSS westmost.

The north edge is not in bit order. From west to east it holds
cmd_data[13], [7], [12], [4], [18], cmd_ready, cmd_valid, cmd_data[2], [3],
[29], [11], [14], clk_core, rst_core_n, cmd_data[10], [9], [28], [31], [15],
[16], [17], [19], [1], [5], [8], [30], [6] and [0], each 0.096 um from the
next. cmd_data[27] to [20], which every packet format reserves and the block
ignores, follow 5.95 um further east, from x 146.172 um.


======
Clocks
======

Clock ports and trees
=====================

The two clocks are listed below. In shift mode both run at 10 ns from the
tester.

==========  ===================  ===========  ===========  ====================
clock       pin                  frequency    period       tree
==========  ===================  ===========  ===========  ====================
clk_core    north, x 138.780 um  1.10592 GHz  904.224 ps   scripted
clk_sample  west, y 96.080 um    491.52 MHz   2034.505 ps  stock tree builder
==========  ===================  ===========  ===========  ====================

clk_sample is asynchronous to clk_core. It clocks only the write side of the
capture FIFO, its synchronizers, the sample-domain reset and cap_ready. The
clk_core tree has its root at the centre of the band between the macro rows.
It puts every register seven stages below an entry buffer beside the pin.
Each SRAM clock pin arrives 16 to 43 ps after the registers that drive the
SRAM's inputs, which the block's hold buffers cover ("dpd_adapter
specification", section "Clock tree").

The port budgets count from the mean clock arrival at the block's registers
("dpd_adapter specification", section "Port budgets"). The Liberty views carry
the block's insertion inside their arcs, with a source latency of 0, so the top
times each interface through them from its own clock arrival at the block's
clock pins.

Insertion window
================

clk_core is shared with the 16 actuators, whose trees are balanced to an
insertion of 350 ps at SS. The block's latest arrival at any clk_core register
or SRAM clock pin is held to at most 350 ps at SS. Its port registers, which
capture the cmd and coef inputs or launch the cmd and coef outputs, arrive
between 300 ps and 350 ps. scripts/check_clock measures both on the final
database at SS. The window is defined at SS only.

The arrivals of the ninth pass at each corner are listed below, in ps from the
rising edge at the clock pin, on the final database with its SPEF and
constraints/func.sdc, with one corner loaded in each timing session. A late
arrival carries the 1.05 late derate, as scripts/check_clock reads it, and an
early arrival the 0.95 early derate. The cmd paths have 27 port registers and
the coef paths 82, 107 in all.

======  ==============  ==============  ==============  ==============  ==============  ==============
corner  clk_core        SRAM clock      cmd port        coef port       coef port       clk_sample
        registers,      pins, late      registers,      registers,      registers,      registers,
        late                            late            late            early           late
======  ==============  ==============  ==============  ==============  ==============  ==============
SS      277.2 to 347.9  294.5 to 313.8  310.9 to 314.7  300.5 to 313.9  258.2 to 268.6  114.9 to 120.9
TT      206.7 to 273.9  231.2 to 251.6  245.7 to 249.2  231.3 to 247.6  199.5 to 212.4  83.6 to 89.7
FF      167.4 to 235.3  195.3 to 216.1  208.8 to 211.9  192.4 to 210.8  166.1 to 180.7  65.6 to 72.0
======  ==============  ==============  ==============  ==============  ==============  ==============

Coefficient writes at the actuators
===================================

coef_valid and coef_data leave port registers in u_sequencer and are taken by
the actuators' shadow registers at the next clk_core edge. The output budget
covers setup. Hold is at risk, because the actuators' flops are clocked later
than the block's port registers.

Hold is met at an actuator's flop when the earliest arrival at a coef port,
counted from the edge at the clk_core pin, is at least the actuator's clock
latency plus the hold time of its flop plus the 8 ps hold uncertainty. The
latency is 350 ps at SS. At FF it is taken as 350 ps scaled by the block's own
ratio of the latest clk_core register arrival at FF to that at SS, since the
actuators are built from the same library. The flop's hold time is taken as
25 ps at SS and 15 ps at FF, those of an LVT DFFHQNx1 rounded up.
scripts/check_coef_hold measures the earliest arrival at each of the 65 coef
ports on the final database with its extracted parasitics, in one session at SS
and one at FF, and fails if any port arrives before its corner's requirement
("dpd_adapter specification", section "Coefficient hold at the actuators").

constraints/func.sdc gives the coef outputs a minimum output delay of -75 ps
against the clock's mean register arrival. The flow's hold repair therefore adds
delay to the output paths for the gap between the block's clock and the
actuators', so that the coefficient writes clear the actuators' hold.

The ninth pass was built with these constraints, and it meets the
requirement at both corners, by 73.7 ps at SS and by 8.0 ps at FF. Its
figures from scripts/check_coef_hold are listed below in ps. The FF latency
is 350 ps x 235.3 / 347.9, from the latest clk_core register arrivals of
section "Insertion window".

======  ===========  =========  ========  ==================  =========  =========
corner  actuator     flop hold  required  earliest arrival    margin     ports
        latency                           (coef_data[7])                 early
======  ===========  =========  ========  ==================  =========  =========
SS      350.0        25         383.0     456.7               73.7       0 of 65
FF      236.7        15         259.7     267.6               8.0        0 of 65
======  ===========  =========  ========  ==================  =========  =========

FF is the binding corner. There 2 of the 65 ports arrive within 10 ps of the
requirement and 57 within 20 ps. A top whose actuators' flops hold longer
than the assumed 15 ps at FF, or whose actuator clock arrives later there
than the scaled latency, repeats the check with its own figures. The
eighth pass, built with a minimum output delay of 0 ps there, missed the
requirement by 7.2 ps at SS and by 26.0 ps at FF.


======
Resets
======

rst_core_n and rst_sample_n are active low and asynchronous at the pins. Each
enters a two-flop synchronizer and a stage register in its own domain, which
assert the domain's port reset one cycle before its logic reset. The block's
SDC bounds each reset pin to one period of its own clock with latency ignored
and drops its hold check, so the top need not align the release to a clock
edge.

Both domains must be reset once after power-up, with both clocks running,
before the block is used, and their outputs are undefined until then. No order
between the two resets is required, because a reset of either domain alone is
defined at any time and the FIFO flush handshake makes the two flush intervals
overlap. A reset held low for at least two periods of its clock always resets
its domain, and a shorter pulse resets it completely or not at all. While
scan_mode is 1, both domains are held out of reset.

In the table below, edge 1 is the first rising edge of the domain's clock at
which its synchronizer takes the new level of the reset pin, which is the first
or the second edge after the change. What each port does in and after a reset
of its own domain is listed below ("dpd_adapter interface", section "Resets",
gives the whole behaviour).

===================  ======  ==========================  =========================
port                 domain  in reset                    after the release
===================  ======  ==========================  =========================
cmd_ready            core    low from just after edge 3  may rise just after edge 5
cmd_valid, cmd_data  core    no word accepted            accepted once cmd_ready
                                                         rises
coef_valid           core    low from just after edge 3  may rise just after edge 5
coef_data            core    carries no word             as before the reset
coef_ready           core    ignored                     as before the reset
cap_ready            sample  low from just after edge 3  rises once the FIFO flush
                                                         has ended, at most 22
                                                         clk_sample cycles after
                                                         the release
cap_valid, cap_data  sample  no pair accepted            accepted once cap_ready
                                                         rises
===================  ======  ==========================  =========================

A word offered on the command port in the first cycle after rst_core_n rises is
accepted once cmd_ready rises, and is decoded against the default
configuration. A CAPTURE there may be held until the core reset's flush has
reached the sample half ("dpd_adapter interface", section "Acceptance"). A pair offered in the first cycle after rst_sample_n rises is
likewise accepted once cap_ready rises. A set that a core reset cuts short is
never completed, and its status word is never sent, so the actuator keeps its
active set. Pairs accepted once cap_ready is seen high at or after the fifth
clk_sample edge after the release are not lost to that reset's flush.

A core reset also abandons a running adaptation and a capture in progress,
returns the configuration to its defaults and flushes the capture FIFO, so
cap_ready goes low for the flush as well. A sample reset abandons only the
capture in progress and flushes the FIFO, and leaves the command and
coefficient ports alone.


====
Scan
====

The block is fully scanned with 32 chains, each inside one clock domain and at
most 400 flops long. The flow stitches them after global placement by location
(flow/scripts/scan_stitch.tcl). The flops of a domain are cut into vertical
strips of equal count, and each chain climbs the west half of its strip and
comes back down the east half, so that it starts and ends near the scan pins on
the south edge. The reset synchronizer flops are left out of the chains.

scan_en and scan_mode are both 0 in functional mode and both 1 in shift mode,
where the tester runs both clocks at 100 MHz. scan_en selects the scan input of
every flop and opens every clock gate (SE of the ICG cells), and scan_mode
holds both domains out of reset. No chain crosses between the clocks, so the
tester needs no phase relation between them. constraints/shift.sdc gives every
scan and interface port 3 ns outside the block, with 60 ps of setup and 8 ps
of hold uncertainty.

The chains of the ninth pass, from scripts/check_scan on the final netlist,
are listed below. They are the same as the eighth pass's. The ASAP7 scan flop
has only a QN output, so a chain delivers its input inverted when it holds an
odd number of inversions.

=========  ==========  =======================  ========
chain      clock       flops                    inverts
=========  ==========  =======================  ========
0          clk_sample  269                      yes
1          clk_sample  268                      no
2 to 30    clk_core    306 each                 no
31         clk_core    296                      no
all        both        9,707, longest 306
=========  ==========  =======================  ========

In the ninth pass shift mode met setup by 6.42 ns at SS, and its hold figures
were those of the functional mode.


=====
Power
=====

Grid and feed points
====================

The block's supply pins are its M9 straps, 1.6 um wide and running north to
south over the full core height. VDD and VSS alternate 2.7 um apart, so each
net repeats every 5.4 um, 50 straps of each. Below them M8 straps along the
rows, 0.144 um wide at a pitch of 1.08 um, tie the M9 straps together, and via
stacks reach the M1 and M2 rails and the macros' M4 supply bars
(flow/scripts/pdn.tcl). The top connects its supply to the M9 straps from
above.

The block cannot know where the chip's bumps fall, so its drop analysis feeds
each rail from a bump array centred on the die. Bumps of 16 um sit on a 50 um
grid, the VDD and VSS arrays offset by 25 um in both directions, and each bump
feeds the M9 straps of its net under it at three points 6 um apart.
flow/scripts/power_sources.tcl prints these points into the [power] sources of
signoff/dpd_adapter.toml. The bumps of each rail are listed below.

====  =====  ======  =============================  =============================
rail  bumps  points  bump centres, x (um)           bump centres, y (um)
====  =====  ======  =============================  =============================
VDD   24     204     13.915 + 50 i, i = 0 to 5      17.61 + 50 j, j = 0 to 3
VSS   15     135     38.915 + 50 i, i = 0 to 4      42.61 + 50 j, j = 0 to 2
====  =====  ======  =============================  =============================

Current and IR drop
===================

The power comes from the testbench's workload run on the final netlist at TT
(0.70 V). The 18 macros are all counted as active, at the power of their
Liberty view plus the 1.5 mW each that the specification's IR-drop target
assumes. The drop is static, with ideal supplies at the feed points above. The
figures of the ninth pass are listed below.

==================================  ===========================================
figure                              value
==================================  ===========================================
power, workload at TT               106.8 mW, of which the macros 82.9 mW
                                    (55.9 mW from their view, 27.0 mW assumed),
                                    clock 7.2 mW, registers 8.3 mW, other
                                    logic 8.4 mW
current per rail                    152.5 mA (106.8 mW at 0.70 V)
VDD, worst static drop              19.0 mV (2.72%), at u_mem_bas3/u_hi
VSS, worst static drop              19.8 mV (2.83%), at u_mem_gram/u_hi
left of 3% (21 mV) for the top      VDD 2.0 mV (0.28%), VSS 1.2 mV (0.17%)
==================================  ===========================================

The drop at a cell is the drop of the chip's package, bumps and top grid at the
block's feed points plus the block's own, since the drops add. The
specification gives the block 3% per rail as its share. Where the chip holds
the whole drop at the block's cells to 3%, the top may drop only what the block
leaves, as in the last row. Feed points other than the assumed array change
the block's own drop, so the top repeats the analysis with its own bump map.


=============
Kit set-up
=============

The current memory release withdraws the 256x128 SRAM shape. flow/kit_setup.sh
makes a run-time copy of the ASAP7 platform without it, and every netlist of
the block is built from that copy. It takes the platform from FLOW_HOME (the
OpenROAD-flow-scripts flow folder) and writes the copy to the folder given as
its argument (build/kit/asap7 by default)::

   FLOW_HOME=/opt/orfs/flow flow/kit_setup.sh build/kit/asap7

The script deletes every file whose name contains fakeram_256x128 (the LEF,
Liberty and Verilog views) and lists them in withdrawn_views.txt in the copy.
It fails if the name still appears in any file of the copy, compressed Liberty
included, so an instance of the shape stays an unknown module and synthesis
fails on it. The top can run the same script for its own flow.

scripts/check_shapes takes one or more netlists and fails if any of them names
fakeram_256x128, or is missing or holds no module. The Makefile runs it on the
synthesized netlist before the netlist is kept, and CI runs it on every
landing. Its results on the ninth pass's netlists are listed below.

==========================  ====================================================
netlist                     result
==========================  ====================================================
synthesized (1_synth.v)     no fakeram_256x128, 2 lines instantiate
                            fakeram_256x64 (in the pair module, used nine
                            times)
final (dpd_adapter.v)       no fakeram_256x128, 18 lines instantiate
                            fakeram_256x64
==========================  ====================================================


============================
What the views leave out
============================

The views serve placement, routing and timing at the top, with the limits
listed below.

======================  ========================================================
view                    left out, and what follows from it
======================  ========================================================
Liberty, SS and FF      The kit's fakeram_256x64 has a typical view only
                        (0.70 V, 25 C), and every corner's timing uses it. Its
                        delay arcs (the clock-to-output) take a 10% derate in
                        place of the 5% of characterized cells, and its 50 ps
                        setup and hold times are those of the typical view at
                        every corner. The SRAM is not characterized at SS or
                        FF, so the block's closure at those corners and its SS
                        and FF views are estimates.
Liberty, every corner   Functional mode only. The views have no shift-mode arcs,
                        no arcs on scan_en and scan_mode, and no power or
                        leakage. Their arcs carry the 5% derate of
                        constraints/func.sdc and the block's insertion, with a
                        source latency of 0.
SPEF                    The kit has one extraction rule set, so one SPEF serves
                        SS, TT and FF, and the corners differ only in their
                        cell libraries.
LEF                     No antenna data on the pins. The obstruction covers M1
                        to M9 over the whole outline, so the top routes no
                        signal over the block.
GDS                     The 18 fakeram_256x64 cells are empty, because the kit
                        holds no layout for them, so the memory release's
                        layout must be merged at the top. Sign-off's DRC ran on
                        107 of the die's 532 windows, and its LVS traces metal
                        to cell pins without device extraction.
netlist                 No supply pins, and no taps, fill or decoupling cells.
SDC                     Both files source /opt/signoff/sdc.tcl, which finds the
                        register nearest the mean clock arrival for the port
                        delays, so they read only where that file is installed.
                        A scan capture cycle (scan_en 0 with scan_mode 1) has
                        no mode of its own and is not timed.
power and IR drop       The activity comes from a simulation without cell
                        delays, so glitch power is left out. The macros' power
                        rests on their typical view and the assumed 1.5 mW
                        each, so the power and the drop are estimates. The drop
                        is static only, with ideal supplies at the assumed feed
                        points.
======================  ========================================================


===================
Hand-off folder
===================

``make views`` writes the hand-off folder, build/flow/views, afresh from the
final database. The three Liberty views are written in sessions of their own,
one corner each, from the functional SDC without its driving cell. The
folder holds the files listed below.

=========================  ======================================================
file                       content
=========================  ======================================================
dpd_adapter.gds            layout, top cell dpd_adapter; the 18 fakeram_256x64
                           cells are empty, and the memory release's layout is
                           merged at the top
dpd_adapter.lef            abstract, 277.83 x 185.22 um, CLASS BLOCK, pins on
                           M5, M6 and M9, obstruction on M1 to M9 over the
                           whole outline
dpd_adapter_slow.lib       timing model at SS, 0.63 V, 100 C, functional mode,
                           an estimate (typical-only SRAM view)
dpd_adapter_typical.lib    timing model at TT, 0.70 V, 25 C, functional mode
dpd_adapter_fast.lib       timing model at FF, functional mode, an estimate
                           (typical-only SRAM view)
dpd_adapter.v              final netlist, without taps, fill and decoupling
                           cells
dpd_adapter.spef           parasitics of the final routing, one extraction for
                           SS, TT and FF
func.sdc                   functional mode constraints
shift.sdc                  scan shift mode constraints
kit_setup.sh               set-up script that makes the ASAP7 copy without the
                           withdrawn 256x128 SRAM
=========================  ======================================================

``make readback`` reads each view back as the top would (runs/handoff_views.rst).
