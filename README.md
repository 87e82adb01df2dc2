# dpd_adapter

dpd_adapter is the direct-learning predistortion adapter of a 5G massive-MIMO
radio unit. One adapter serves the unit's 16 transmit chains in turn: it
captures a block of reference and feedback samples on the 491.52 MHz sample
clock, fits a memory-polynomial model of the power amplifier, inverts it
sample by sample, fits the predistorter to the inverse and writes 16 complex
coefficients and a status word into the chain's actuator. It is built on
ASAP7 at 1.10592 GHz as one flat block with eighteen fakeram_256x64 macros,
used as nine 256 x 128 pairs because the current memory release withdraws the
256x128 shape.

![routed layout](runs/layout.png)

The sign-off run passes: **SIGNOFF PASS** on the seventh pass's GDS
(runs/seventh_pass.rst). After routing, two scripted ECO stages run on the
routed database. A threshold ECO (flow/scripts/vt_eco.tcl) swaps cells only
between threshold flavours of equal outline, so it keeps every routed wire;
it meets the clock insertion cap of 350 ps and hold. A net ECO
(flow/scripts/net_eco.tcl) then buffers the few nets over the slew limit
and sizes the cells of the last setup paths, in fill sites of their own
rows, and routes only the nets it changed. signoff/pending is empty.
`make signoff` from a fresh clone of the same flow did not pass: its
router laid other wires, and setup missed by 2.6 ps (Status).

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run that gave them. "Seventh pass" is runs/seventh_pass.rst: RTL 2076d38,
the flow of commit 5543df8, `make signoff BUILD=build/base3` on the stages
of the sixth pass's clean `make signoff` run, sign-off's own extraction.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | met, WNS +1.3 ps | seventh pass, sign-off |
| core clock, TT and FF | 904.224 ps | met (+155.2 ps, +210.9 ps) | seventh pass, sign-off |
| sample clock | 2034.505 ps | met | seventh pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | met: +10.6 ps at SS, +7.8 ps at TT, +1.0 ps at FF | seventh pass, sign-off |
| shift mode, 100 MHz | 10 ns | met (setup +6.43 ns, hold as in func) | seventh pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 344.8 ps; port registers 300.9 ps to 310.1 ps | scripts/check_clock, seventh pass |
| port registers near their mean arrival | 45.2 ps (5% of the period) | 17.2 ps | seventh pass, sign-off |
| slew | 320 ps | met, no pin over | seventh pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, seventh pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, seventh pass |
| size | about 50,000 cells, ceiling 100,000 | 99,624 cells at synthesis (sign-off), 117,880 in the final netlist | seventh pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes, seventh pass |
| SLVT share | at most 28% of cells | 5.98% | scripts/check_vt, seventh pass |
| outline | 3:2, 52% starting utilization | core 271.35 x 180.90 um, 56% placed, 57.6% after routing | seventh pass |
| static IR drop | at most 3% per rail | 2.83% on the worse rail | seventh pass, sign-off |
| power, workload at TT | none | 106.7 mW | seventh pass, sign-off |
| DRC | clean | no judged rule broken in the 107 of 532 windows checked | seventh pass, sign-off |
| LVS | clean | clean (metal traced to cell pins, no device extraction) | seventh pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. One change has been made since,
listed in doc/plan.rst with the report line that called for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, and the testbench. The whole sign-off run of the seventh pass
ended in SIGNOFF PASS: lock, design, bench, coverage, mutants, gatesim (the
12 runs on the synthesized and the final netlist), size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, lvs, drc, ir,
clocks, parasitics, electrical, slack, corners, sdc, constrained,
exceptions, power and goals passed; frozen, antenna, rebuilt, levels,
faults and record had nothing to judge (the configuration has no sections
for the first five, and --record writes the figures). The own checks on its
final netlist: scripts/check_clock (344.8 ps, port registers 300.9 ps to
310.1 ps), scripts/check_scan (32 chains, 9,707 flops, longest 306),
scripts/check_four_state and scripts/check_vt (5.98%) pass. `make
check-cases` shows each own check failing on its bad input in tests/cases.

The seventh pass ran the net ECO, the final stage, the views, the sign-off
run and the own checks by `make signoff BUILD=build/base3` on the stages of
the sixth pass's clean run, whose content hashes the later commits do not
change. Earlier clean runs of `make signoff` as one invocation from a fresh
clone: of commit a4a19f2 (no ECO; SIGNOFF OPEN, stopped at check_clock) and
of commit 027a638 (threshold ECO; setup -6.1 ps, 7 slew pins, stopped at
the stale record), both in runs/sixth_pass.rst.

Open: `make signoff` as one invocation from a fresh clone of commit 5543df8,
the flow with the net ECO, ran every stage and the sign-off run in 2 h 31
min and ended in SIGNOFF FAIL on slack alone: setup at SS -2.64 ps at 2
endpoints (u_sequencer/inversion_select[4] into g_lane[0].u_lane/sum_1[15]
and sum_1[17]), every other check passed, and make stopped before the own
checks (runs/seventh_pass.rst). Its router laid other wires than the
sixth pass's runs, and the net ECO's sizing, judged on the old wires'
parasitics, lost its gain on the new ones. signoff/pending has no row for
it, since the signed GDS above has no miss; a second sizing round on the
routed wires is the next step.

`make ci` (.ci/run) passed from a fresh clone of commit 7d752a1 with an
empty HOME in 10.6 minutes on this machine; later commits change only
records and docs.

A routing ECO that routes every signal net again also exists (`make eco`:
flow/scripts/eco.tcl, then flow/scripts/eco_route.tcl), but on the fifth
pass its GDS read setup -75.3 ps and hold -28.5 ps against -60.3 ps and
-14.7 ps without it (runs/fifth_pass.rst), so it is not in the signed flow.
A tree of super-low-threshold cells with stronger clock gates reached
318.8 ps at the tree stage, but its route was not completed
(runs/sixth_pass.rst); the committed tree meets the cap after the threshold
ECO.

Weak points, not failures of the signed run: the setup margin at SS is 1.3
ps and the hold margin at FF 1.0 ps; the net ECO judges its sizing on the
old wires' parasitics, which the clean clone's new wires took back; it
takes a family's masters by outline width, not drive (the kit's XOR2x1 is
wider than its XOR2x2); and the detailed router's wires differ from run to
run at a fixed thread count (runs/seventh_pass.rst).

The design is larger than planned (about 100,000 cells against about
50,000); doc/plan.rst gives the reasons. The fit check does not reject a
half-sample feedback misalignment at the workload's bandwidth
(doc/convergence.rst). The design is flat, so the requirement for flat timing
across a hierarchy does not apply. `make signoff` writes the hand-off views
(GDS, LEF, DEF, netlist, SPEF, the SDC of both modes, and Liberty at the
slow, typical and fast corners, one session a corner) under build/, which is
not committed.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing, the threshold ECO, the net ECO, and the final database, netlist, SPEF and GDS (FINAL_SOURCE=build/flow/13_vt_eco.odb takes the threshold ECO's database instead, build/flow/12_route.odb the route stage's, build/flow/14_eco_route.odb the rerouting ECO's) |
| `make vt_eco` | the threshold ECO alone on the routed database (flow/scripts/vt_eco.tcl, flow/scripts/vt_steps.tcl, extraction in flow/scripts/extract.tcl) |
| `make net_eco` | the net ECO alone on the threshold ECO's database (flow/scripts/net_eco.tcl, flow/scripts/net_steps.tcl): slew buffers and setup sizing in fill sites, routing of the changed nets only, extraction, then a hold step |
| `make eco` | the rerouting ECO, not in the signed flow: extraction of the routed database, the clock-tree step, slew, setup and hold repair (flow/scripts/eco.tcl, flow/scripts/clock_balance.tcl), then global and detailed routing of every signal net in a session of its own (flow/scripts/eco_route.tcl) |
| `make picture-clock`, `make picture-final` | the clock tree picture (runs/clock_tree.png) and the routed layout picture (runs/layout.png) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout and the views, then the whole `signoff` run and the project's own checks, stopping at the first failure (SIGNOFF_FLAGS=--record writes runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates the test vectors in tests/cases |

build/ may be a link to a folder under /var/cache; nothing in it is committed.

## Tools

The project needs the `signoff` command, which is the project's sign-off
(only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy and pytest.
.ci/run installs what the distribution provides.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the Verilog, one module per file |
| tb/ | the self-checking testbench and simulation models of the clock gate and SRAM |
| model/ | the reference model, the PA model, the vector generator and the convergence study |
| tests/ | vectors (tests/cases) and the harnesses of the own checks |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | kit set-up, synthesis settings and the project's Tcl stages |
| scripts/ | the own checks |
| signoff/ | the sign-off configuration, the specification's limits and open items |
| doc/ | the specification, interface and review table |
| runs/ | the runs table, run records and pictures |
