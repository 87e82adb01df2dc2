##############
Hand-off views
##############

The hand-off views were written and read back from the ninth pass's final
database (runs/ninth_pass.rst: the clean run of commit 9f05dcb, RTL
2076d38, SIGNOFF PASS). Its final folder (database, netlist, SPEF, LEF and
GDS) was copied into a scratch build folder, and one invocation of
``make views readback BUILD=<scratch>/flow VIEW_SOURCE=<copy of the final folder>``
wrote the hand-off folder and read every view back, in 4 min 19 s. The
scripts were those of this record's commit, which differ from 9f05dcb only
in the views section of flow/backend.mk and in the read-back scripts. The
ninth pass was built with the current functional SDC, whose coefficient
outputs have a minimum output delay of -75 ps, so every view in the folder
is the ninth pass's own.

The eighth pass's views (commit 071b14d) were read back earlier with the
same scripts, and all 22 checks passed there as well. The eighth pass was
built with a minimum output delay of 0 ps on the coefficient outputs.

==================
Views and the SPEF
==================

``make views`` writes one folder, $(BUILD)/views, afresh from the final
database, and nothing else goes into it. The DEF, which only feeds the GDS
stream and has its obstructions removed, is not copied. Each Liberty view
is written by flow/scripts/timing_view.tcl in a session with one corner
loaded, from the SDC without its driving cell. Each session has a folder of
its own under $(BUILD)/timing_views for its copy of the SDC, so the three
sessions never share one file. The GDS, LEF, netlist and SPEF are the ninth
pass's final files.

The kit has one set of extraction rules. rcx_patterns.rules holds a single
density model, and the final stage extracts with one process corner on model
index 0 (flow/scripts/parasitics.tcl), the same call that
flow/scripts/extract.tcl makes for the ECO stages. An extraction for each
corner would write the same file three times, so one SPEF is shipped for SS,
TT and FF. The corners differ only in their cell libraries.

The hand-off folder holds the files listed below.

=========================  ======================================================
file                       content
=========================  ======================================================
dpd_adapter.gds            layout, top cell dpd_adapter, SRAM cells empty
dpd_adapter.lef            abstract, 277.83 x 185.22 um, pins and obstructions
dpd_adapter_slow.lib       timing model at SS, 0.63 V, 100 C (estimate)
dpd_adapter_typical.lib    timing model at TT, 0.70 V, 25 C
dpd_adapter_fast.lib       timing model at FF (estimate)
dpd_adapter.v              final netlist, without taps, fill and decoupling cells
dpd_adapter.spef           parasitics of the final routing, for every corner
func.sdc                   functional mode constraints
shift.sdc                  scan shift mode constraints
kit_setup.sh               ASAP7 copy without the withdrawn 256x128 SRAM
=========================  ======================================================

=========
Read-back
=========

``make readback`` reads the folder as the chip top would, outside CI. It
first runs the handed-off kit_setup.sh into its work folder, and every later
step reads the kit from that copy. Three OpenROAD sessions follow
(flow/scripts/readback.tcl), then one KLayout session
(flow/scripts/readback_gds.py). The top session reads the tech, cell and
block LEF, the three Liberty views in corners of their own, and
tests/cases/handoff_top.v, an empty top that connects every pin of
dpd_adapter to a top port of the same name. The pin edges and layers are
those of the specification's pin plan, with west and east pins on M6 and
north and south pins on M5. The func and shift sessions link the final
netlist on the kit's SS views. The func session reads the SPEF and func.sdc,
and the shift session reads shift.sdc. Each check prints PASS or FAIL, and
any FAIL makes the target fail after every part has run.

All 22 checks passed and none failed. The top session passed 11, the func
session 4, the shift session 3 and the GDS session 4. The results are listed
below, with the eighth pass's where they differ.

===============  =========================================================  ================
check            ninth pass                                                 eighth pass
===============  =========================================================  ================
kit set-up       copy made, fakeram_256x128 views removed                   the same
lef_read         tech, cell and block LEF read without a warning            the same
lef_class        BLOCK, 277.83 x 185.22 um                                  the same
pin_edges        236 signal pins on their planned edges and layers, VDD     the same
                 and VSS on M9
pin_spacing      neighbouring pins at least two tracks apart on every edge  the same
pin_centre       clk_core and rst_core_n within 1 um, cmd pins within 10    the same
                 um of the north edge's centre
obstructions     M1 to M7 each obstructed over the whole outline            the same
liberty, each    every signal pin of the LEF with its direction, 351 arc    27,808.6 um2
corner           sets, an arc on every pin but scan_en, scan_mode and
                 cmd_data[27:20], area 27,817.8 um2
top_link         handoff_top linked without a warning                       the same
top_instance     every signal pin of u_adapter on its top port, timing      the same
                 model dpd_adapter_slow
netlist_link     linked without a warning, 118,054 instances, in both       117,902
                 sessions                                                   instances
netlist_ports    236 ports, each a signal pin of the LEF with its            the same
                 direction
spef             every driver with a load annotated                         the same
sdc_func         no unmatched object, 2 clocks                              the same
sdc_shift        no unmatched object, 2 clocks                              the same
gds_top          one top cell, dpd_adapter                                  the same
gds_outline      (0 0) to (277.83 185.22) um, as the LEF                    the same
gds_cells        283 cells, the only empty one fakeram_256x64               281 cells
gds_labels       238 pin labels, each inside its LEF shape on its layer     the same
===============  =========================================================  ================

Lines from the sessions' logs::

    kit_setup: .../readback/asap7 from /opt/orfs/flow/platforms/asap7, fakeram_256x128 views removed
    [INFO ODB-0227] LEF file: .../views/dpd_adapter.lef, created 1 library cells
    PASS  pin_edges: 236 signal pins on their planned edges and layers, supply pins on M9
    PASS  liberty_slow: every signal pin of the abstract with its direction and an arc, but the 10 held or reserved, area 27817.8 um2
    readback: top, all 11 checks passed
    PASS  netlist_link: dpd_adapter.v linked on the kit's SS views, 118054 top-level instances
    Found 293 unannotated drivers.
    Found 0 partially unannotated drivers.
    PASS  spef: every driver with a load annotated, 293 drivers without a load have no wire
    PASS  sdc_func: func.sdc read with no unmatched object, 2 clocks
    readback: func, all 4 checks passed
    readback: shift, all 3 checks passed
    PASS  gds_cells: 283 cells, empty: fakeram_256x64
    readback: gds, all 4 checks passed

The 293 drivers without parasitics drive no load, so they have no wire. They
are the 8 reserved command inputs cmd_data[27:20], the outputs of the 41 load
cells of the clock trees (clkload0 to clkload40), and 244 cell outputs that
the netlist leaves open, 192 in the lanes, 48 in u_mem_gram, 3 in
u_sequencer and 1 in u_reset. The split is that of the eighth pass. The
check fails only on a driver with a load.

==========
Bad inputs
==========

Four checks were seen to fail on bad inputs made from the ninth pass's
views. READBACK_MOVE=coef_valid moves that pin's shape 10 um into the block
in a copy of the LEF, and the top and GDS sessions then read the copy. A
second folder held the same views with one line added to func.sdc
(``set_input_delay 0 -clock clk_core [get_ports cmd_dta]``) and the first
net of the SPEF removed. Each run passed its other 20 checks and returned
nonzero. The results before and after are listed below. The eighth pass's
views failed in the same four checks with the same lines.

=====================  ===========  ============================================================
input                  hand-off     bad input
=====================  ===========  ============================================================
LEF, coef_valid moved  PASS         FAIL pin_edges: coef_valid at (267.761 98.768 267.830 98.800)
                                    on M6, planned east edge on M6
GDS against that LEF   PASS         FAIL gds_labels: coef_valid at (277.796 88.784) on M6;
                                    coef_valid has no label
func.sdc, extra line   PASS         FAIL sdc_func: [WARNING STA-0366] port 'cmd_dta' not found.
SPEF, one net removed  PASS         FAIL spef: g_lane\[0\].u_lane\/_06929_\/_084__227/L drives a
                                    loaded net that the SPEF misses
=====================  ===========  ============================================================

===============
Liberty figures
===============

A few figures of the three models are listed below, in ps, for the ninth
pass and the eighth. The SRAM has a typical view only, so the SS and FF
models are estimates. The clock tree paths carry the block's insertion with
a source latency of 0, and the clock-to-output figures are at a load of
5.76 fF.

=============================================  ======  ==============  =====  ==============
figure                                         pass    SS (estimate)   TT     FF (estimate)
=============================================  ======  ==============  =====  ==============
clk_core max_clock_tree_path, rise             ninth   317.0           251.1  216.9
                                               eighth  314.3           245.9  209.0
clk_sample max_clock_tree_path, rise           ninth   99.5            75.0   61.4
                                               eighth  99.2            74.8   61.2
coef_valid clock to output, latest             ninth   616.7           464.5  376.1
                                               eighth  576.5           435.0  352.5
coef_data clock to output, latest              ninth   517.0           377.0  298.6
                                               eighth  436.4           320.3  255.3
cap_valid setup                                ninth   377.5           271.3  211.4
                                               eighth  372.6           266.2  206.4
=============================================  ======  ==============  =====  ==============

The coefficient outputs leave the block 40 ps to 81 ps later at SS than in
the eighth pass. The ninth pass's hold repair delays those paths against
the -75 ps minimum output delay, so that the writes clear the actuators'
hold (doc/integration.rst, section "Coefficient writes at the actuators").

===========
Not checked
===========

- Timing was not judged here. The SDC files were read for unmatched objects
  only, and the Liberty models were not compared with timing of the netlist.
  Sign-off times the database.
- shift.sdc was read without the SPEF, and the SPEF was read at one corner.
- No DRC or LVS ran on the GDS. The 18 SRAM cells are empty, because the kit
  holds no layout for them, so the memory release's layout must be merged at
  the top.
- The LEF's antenna data, its M8 and M9 obstructions and the pins' widths
  were not judged.
- The Liberty area is 27,817.8 um2, the cells and macros, not the 51,459.7 um2
  of the outline, and the models list VDD and VSS as plain inputs. Neither is
  checked.
- Both SDC files source /opt/signoff/sdc.tcl, which this machine has. They
  were not read where it is missing.
- Only pin_edges, gds_labels, sdc_func and spef were seen to fail. The other
  checks were not given a bad input.
- The read-back ran on a copy of the ninth pass's final folder, not inside
  ``make signoff`` from a fresh clone.
