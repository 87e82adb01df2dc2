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

The sign-off run passes: **SIGNOFF PASS** from `make signoff` run as one
invocation in a fresh clone of commit 071b14d with an empty build folder
(runs/eighth_pass.rst); the own checks passed in the same invocation.
After routing, two scripted ECO stages run on the routed database. A
threshold ECO (flow/scripts/vt_eco.tcl) swaps cells only between threshold
flavours of equal outline, so it keeps every routed wire; it meets the
clock insertion cap of 350 ps and hold. A net ECO
(flow/scripts/net_eco.tcl) then buffers the few nets over the slew limit,
gives the capturing registers of the last setup paths a clock buffer of
their own (useful skew) and sizes path cells, in fill sites of their own
rows, routes only the nets it changed, and repeats on the extracted new
wires while setup is below 1 ps. signoff/pending is empty.

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run that gave them. "Eighth pass" is runs/eighth_pass.rst: RTL 2076d38,
`make signoff FLOW_THREADS=10` as one invocation in a fresh clone of commit
071b14d with an empty build folder, sign-off's own extraction (the
figures of its `SIGNOFF_FLAGS=--record` repeat on the same database are
the same).

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | met, WNS +5.0 ps | eighth pass, sign-off |
| core clock, TT and FF | 904.224 ps | met (+157.2 ps, +211.4 ps) | eighth pass, sign-off |
| sample clock | 2034.505 ps | met | eighth pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | met: +12.9 ps at SS, +8.1 ps at TT, +0.02 ps at FF | eighth pass, sign-off |
| shift mode, 100 MHz | 10 ns | met (setup +6.43 ns, hold as in func) | eighth pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 345.1 ps; port registers 300.4 ps to 310.0 ps | scripts/check_clock, eighth pass |
| port registers near their mean arrival | 45.2 ps (5% of the period) | 17.0 ps | eighth pass, sign-off |
| slew | 320 ps | met, no pin over | eighth pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, eighth pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, eighth pass |
| size | about 50,000 cells, ceiling 100,000 | 99,624 cells at synthesis (sign-off), 117,884 in the final netlist | eighth pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes, eighth pass |
| SLVT share | at most 28% of cells | 5.89% | scripts/check_vt, eighth pass |
| outline | 3:2, 52% starting utilization | core 271.35 x 180.90 um, 57.6% after routing | eighth pass |
| static IR drop | at most 3% per rail | 2.83% on the worse rail | eighth pass, sign-off |
| power, workload at TT | none | 106.7 mW | eighth pass, sign-off |
| DRC | clean | no judged rule broken in the 107 of 532 windows checked | eighth pass, sign-off |
| LVS | clean | clean (metal traced to cell pins, no device extraction) | eighth pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. One change has been made since,
listed in doc/plan.rst with the report line that called for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, and the testbench. `make signoff FLOW_THREADS=10`, run as one
invocation in a fresh clone of commit 071b14d with an empty build folder,
ran kit set-up, synthesis, every stage, the GDS, the views, the whole
sign-off run and the own checks in 3 h 2 min on this machine and returned
0 (runs/eighth_pass.rst). The sign-off run ended in SIGNOFF PASS: lock,
design, bench, coverage, mutants, gatesim (the 12 runs on the synthesized
and the final netlist), size, equiv, rtl, structure, crossings, placement,
macros, grid, routing, lvs, drc, ir, clocks, parasitics, electrical,
slack, corners, sdc, constrained, exceptions, power, goals and record
passed; frozen, antenna, rebuilt, levels and faults had nothing to judge
(the configuration has no sections for them), and lock has nothing to
compare in a clone outside the project's tree. The own checks on its final
netlist: scripts/check_clock (345.1 ps, port registers 300.4 ps to 310.0
ps), scripts/check_scan (32 chains, 9,707 flops, longest 306),
scripts/check_four_state and scripts/check_vt (5.89%) pass, and `make
check-cases` showed each own check failing on its bad input in
tests/cases. runs/signoff.csv holds that database's figures.

Earlier clean runs of `make signoff` did not pass: of commit a4a19f2
(no ECO, stopped at check_clock), of 027a638 (setup -6.1 ps at SS, stopped
at a stale record; runs/sixth_pass.rst) and of 5543df8 (setup -2.64 ps,
runs/seventh_pass.rst), since the detailed router lays other wires from
run to run and the net ECO judged its sizing on the old wires; the net
ECO now adds useful skew at the capturing register and repairs again on
the extracted new wires.

`make ci` (.ci/run) passed from a fresh clone of commit 06fce2c with an
empty HOME in 8.7 minutes on this machine.

A routing ECO that routes every signal net again also exists (`make eco`:
flow/scripts/eco.tcl, then flow/scripts/eco_route.tcl), but on the fifth
pass its GDS read setup -75.3 ps and hold -28.5 ps against -60.3 ps and
-14.7 ps without it (runs/fifth_pass.rst), so it is not in the signed flow.
A tree of super-low-threshold cells with stronger clock gates reached
318.8 ps at the tree stage, but its route was not completed
(runs/sixth_pass.rst); the committed tree meets the cap after the threshold
ECO.

Weak points, not failures of the signed run: hold at FF passes by 0.02
ps (scan_in[5] to u_capture/fb_pack[1][29]/SI, a scan-input port path) and
setup at SS by 5.0 ps; the net ECO's first pass lost 4.6 ps of its
estimate when the two registers' shared clock leaf was routed again,
which moved the other registers on it, and a second pass was needed in
both runs of it; the net ECO's steps judge each change on the wires before
it, so their figures hold only after extraction; and the detailed router's
wires differ from run to run at a fixed thread count (setup -58.7 ps,
-59.3 ps, -61.8 ps and -57.9 ps before the threshold ECO in four clean
runs), so a figure of one run does not carry to the next
(runs/eighth_pass.rst).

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
| `make net_eco` | the net ECO alone on the threshold ECO's database (flow/scripts/net_eco.tcl, flow/scripts/net_steps.tcl): slew buffers, useful-skew clock buffers and setup sizing in fill sites, routing of the changed nets only, extraction, further passes while setup is below 1 ps, then a hold step |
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
