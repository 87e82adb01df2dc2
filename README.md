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

**Release 1.2** is the commit that lands the fourteenth pass's release run
(its message names it). The layout on main is the **fourteenth pass**
(runs/fourteenth_pass.rst),
of the RTL with the core-reset flush and saturation repairs. `make views
FLOW_THREADS=10` ran as one invocation in a fresh clone of commit c49d633
with an empty build folder; `make signoff FLOW_THREADS=10
SIGNOFF_FLAGS=--record` then ran in the project tree on that build folder,
with the coefficient port ECO added after a first sign-off run failed
scripts/check_coef_hold at FF (-8.1 ps), and ended in **SIGNOFF PASS** (28
passed, lock among them) with every own check passing: setup +13.3 ps at SS
and hold +6.1 ps at FF (both estimates, from the SRAM's typical-only view),
check_clock 341.7 ps, check_coef_hold +3.6 ps at FF, check_vt 7.41%, 32
scan chains of 9,751 flops, IR 2.83%, 107.2 mW. runs/signoff.csv and
runs/layout.png come from that run. A `signoff run --release` on the same
build folder in the project tree then ended in SIGNOFF PASS (29 passed,
lock and record among them, nothing open).

Release 1.1 is the commit that lands the twelfth pass's record run (its
message names it), on the RTL before the last two repairs, with the flow of
commit 93655f9 (runs/twelfth_pass.rst).

Release 1.0 is commit e721c35, from the ninth pass (a fresh clone of commit
9f05dcb; runs/ninth_pass.rst).

After routing, three scripted ECO stages run on the routed
database. A threshold ECO (flow/scripts/vt_eco.tcl) swaps cells only
between threshold flavours of equal outline, so it keeps every routed wire.
A net ECO (flow/scripts/net_eco.tcl) then buffers the few nets over the
slew limit or near a driver's capacitance limit, gives the capturing registers of the last setup paths a clock
buffer of their own (useful skew), sizes path cells and buffers the
endpoints short of hold, in fill sites of their own rows, routes only the
nets it changed, and repeats on the extracted new wires until the guard
bands of doc/plan.rst are met. A coefficient port ECO
(flow/scripts/coef_eco.tcl) last buffers each coef port that arrives less
than 3 ps after the actuators' hold requirement at FF, as
scripts/check_coef_hold measures it. signoff/pending is empty. The hand-off views
and their use at the chip top are described in doc/integration.rst.

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run that gave them. "Fourteenth pass" is runs/fourteenth_pass.rst:
`make views FLOW_THREADS=10` as one invocation in a fresh clone of commit
c49d633 with an empty build folder, the coefficient port ECO, and `make
signoff FLOW_THREADS=10 SIGNOFF_FLAGS=--record` on that build folder in the
project tree, with sign-off's own extraction.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | met, WNS +13.3 ps, an estimate (guard band +10 ps) | fourteenth pass, sign-off |
| core clock, TT and FF | 904.224 ps | met (+135.7 ps, +201.9 ps, the FF figure an estimate) | fourteenth pass, sign-off |
| sample clock | 2034.505 ps | met | fourteenth pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | met: +6.3 ps at SS (estimate), +5.6 ps at TT, +6.1 ps at FF (estimate, guard band +3 ps) | fourteenth pass, sign-off |
| shift mode, 100 MHz | 10 ns | met (setup +6.37 ns at SS, an estimate, hold as in func) | fourteenth pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 341.7 ps; port registers 300.1 ps to 311.6 ps | scripts/check_clock, fourteenth pass |
| coefficient writes at the actuators' flops | hold met at SS and FF | +60.6 ps at SS, +3.6 ps at FF (estimates) | scripts/check_coef_hold, fourteenth pass |
| port registers near their mean arrival | 45.2 ps (5% of the period) | 20.4 ps at SS | fourteenth pass, sign-off |
| slew | 320 ps | met, no pin over; worst 319.4 ps at SS (u_window/_10727_/A1) | fourteenth pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, fourteenth pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, fourteenth pass |
| size | about 50,000 cells, ceiling 100,000 | 99,353 cells at synthesis, buffers and ties aside (sign-off; 99,591 with them), 116,779 in the final netlist | fourteenth pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes, fourteenth pass |
| SLVT share | at most 28% of cells | 7.41% | scripts/check_vt, fourteenth pass |
| outline | 3:2, 52% starting utilization; die at most 51,460 um2 | core 271.35 x 180.90 um, die 51,459.7 um2, 57.5% after routing | fourteenth pass, sign-off |
| static IR drop | at most 3% per rail | 2.83% on the worse rail | fourteenth pass, sign-off |
| power, workload at TT | none | 107.2 mW | fourteenth pass, sign-off |
| DRC | clean | no judged rule broken (258 rules; one draw, no `--seed` repeats) | fourteenth pass, sign-off |
| LVS | clean | clean (metal traced to cell pins, no device extraction) | fourteenth pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. The changes made since are
listed in doc/plan.rst, each with the report line or failing test that called
for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, the testbench, and the implementation to a signed GDS.
`make views FLOW_THREADS=10`, run as one invocation in a fresh clone of
commit c49d633 with an empty build folder, ran kit set-up, synthesis, every
stage to the net ECO, the GDS and the views in 2 h 28 min on this machine
and returned 0. In the project tree on that build folder, `make signoff
FLOW_THREADS=10 SIGNOFF_FLAGS=--record` rebuilt nothing, and its sign-off
run ended in SIGNOFF PASS, but scripts/check_coef_hold failed at FF (21 of
65 ports early, worst -8.1 ps). With the coefficient port ECO added (stage
15_coef_eco, 50 min), the same command ran the final database, the views,
the whole sign-off run and the own checks in 33 min and returned 0
(runs/fourteenth_pass.rst). The sign-off run ended in SIGNOFF PASS (28
passed): lock, design, bench, coverage, mutants, gatesim (the 12 runs on
the synthesized and the final netlist), size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, lvs, drc, ir, clocks,
parasitics, electrical, slack, corners, sdc, constrained, exceptions, power
and goals passed; frozen, antenna, rebuilt, levels and faults had nothing
to judge (the configuration has no sections for them), and record wrote
runs/signoff.csv. The own checks on its final netlist:
scripts/check_clock (341.7 ps, port registers 300.1 ps to 311.6 ps),
scripts/check_coef_hold (+60.6 ps at SS, +3.6 ps at FF),
scripts/check_scan (32 chains, 9,751 flops, longest 308),
scripts/check_four_state and scripts/check_vt (7.41%) pass, and `make
check-cases` showed each own check failing on its bad input in
tests/cases. The layout was not made as one invocation from an empty
folder, since the coefficient port ECO came after the first sign-off run;
its stages up to the net ECO are that clean run's, and make rebuilt none
of them by content.

Open, and weak points of the signed run (runs/fourteenth_pass.rst and the
records it names):

- The placement, tree and global-route estimates are not calibrated to
  sign-off's extraction. Global route read -22.9 ps and the routed database
  -61.8 ps before the ECOs, which make up the difference (-23.2 ps and
  -92.9 ps in the twelfth pass). The tree stage's
  estimate is unbiased on average but off by -15 to +8 ps per branch (long
  upper-tree hops); the global-route estimate's clock is late because the
  layer values exceed the clock wires' capacitance on M4 to M6 by 13 to
  27%. No calibration was adopted.
- The clk_core tree reaches 350.8 ps at its stage before padding and meets
  the 350 ps cap only after the ECOs (341.7 ps routed).
- Path classes: the lanes' load value is registered a cycle ahead
  (b6a2c4f). The history_preload broadcast, which the design repairs
  before routing into a serial chain of five repair buffers (198 ps of its
  routed path), and the lane multiplier class are not fixed at their cause;
  they close by threshold swaps, useful skew and sizing in the ECOs.
- The largest class of hold buffers, 4,011 of 7,000 in front of SRAM
  inputs (counted in the ninth pass), remains. Its cause is measured: the
  SRAM clock pins arrive 16 to 39 ps at FF (20 to 43 ps at SS) after the
  registers that drive the SRAM's inputs, on top of the SRAM's 50 ps hold
  time (runs/tenth_pass.rst). A tree with the SRAM feeds on a branch of
  their own clocked the SRAM 36 to 104 ps ahead of its input registers at
  the tree stage, and was not taken past that stage (runs/eleventh_pass.rst).
- The slew check passes by 0.6 ps: u_window/_10727_/A1 at 319.4 ps at SS
  against 320 ps. The net ECO's slew step keeps no margin.
- The coef ports' -75 ps minimum output delay in constraints/func.sdc
  approximates the actuators' requirement, and this tree left 21 ports
  short of it at FF; the coefficient port ECO closes them on the extracted
  wires (+3.6 ps). Its routing and extraction block repeats the net ECO's;
  sharing it would rerun the route and ECO stages, so it waits for the next
  full run.
- The interface's bounds on the flush (cap_ready within 22 clk_sample
  cycles, the CAPTURE hold within 32 and 40 clk_core cycles) rest on the
  specification's derivation; the bench measures at most 17 clk_sample
  cycles and a 14-cycle CAPTURE delay, and does not sweep a sample reset
  inside a core reset against the 40-cycle bound.
- A thirteenth pass, a development run and not signed
  (runs/thirteenth_pass.rst; its flow kept as runs/thirteenth_pass.patch,
  applies on release 1.1), gives every signal net of more than 64
  loads a fanout tree by place ahead of repair_design, trims the tree at
  its own stage, and gives the net ECO's slew step a 3% margin. Routed from
  the twelfth pass's stages 1 to 7, the history_preload path went from
  -92.9 to +28.1 ps and the routed worst from -92.9 to -53.6 ps (now the
  lane multiplier class), global route read within 26 ps of the routed
  setup (70 ps before), and the tree met the cap at its stage (344.9 ps)
  but arrived at 360.3 ps routed; hold came out worse (-9.2 ps at FF after
  the threshold ECO, against -0.4). No net ECO, clean run or sign-off of
  that flow was made.
- A tenth pass (runs/tenth_pass.rst) registered the lanes' load value a
  cycle ahead in dpd_update, with no cycle moved, and gave the tree LVT
  clock gates; it ended sign-off in SIGNOFF PASS but failed
  scripts/check_clock (350.1 ps), through a net ECO skew buffer judged
  before its net was routed. Its branch was lost with the machine.
- An eleventh pass (runs/eleventh_pass.rst; commit 55fd414, kept as
  runs/eleventh_pass.patch; on main since as b6a2c4f) wrote those two fixes again and
  added the threshold ECO's clock trim at the net ECO's end. From a fresh
  clone with an empty build folder it met the cap (scripts/check_clock
  344.0 ps) and the five own checks passed, run alone (not check-cases),
  but sign-off ended in
  SIGNOFF FAIL on electrical: one pin, u_sequencer/_4231_ driving
  ref_addr[2], at 23.76 fF against its 23.04 fF limit. The twelfth pass
  added a capacitance step to the net ECO and passed.
- The global-route estimate's error (-23.2 ps against -92.9 ps routed in
  the eleventh and twelfth passes) comes from the routed clock (5 to 36 ps
  earlier than estimated, unevenly) and a few long data nets, the
  history_preload chain among them (runs/eleventh_pass.rst,
  runs/twelfth_pass.rst).
- The detailed router's wires differed between runs of an identical input
  (setup -57.9 ps to -61.8 ps before the threshold ECO in five clean runs
  up to the ninth pass), though the twelfth pass's route equalled the
  eleventh's by DEF; so the implementation keeps guard bands of +10 ps of setup at SS and +3
  ps of hold at FF (doc/plan.rst). Detailed routing peaks at about 41 GB,
  so one route runs at a time on this machine.
- Signoff's coverage and mutation checks read the RTL at its default of
  four lanes and leave out the code that only five or six lanes build;
  scripts/check_lanes (in `make ci`) runs the bench there. Of twelve
  one-line hand mutants of that code, three pass it; the design review
  (Known limits) gives why each leaves the outputs unchanged, found by
  reading the RTL, not by a proof.
- Hold of the coefficient writes at FF has 3.6 ps over the actuators'
  requirement, which rests on an assumed actuator flop and on the
  actuators' latency at FF scaled from this block's tree.
- The net ECO's first pass loses its estimate when skew buffers' leaf nets
  are routed again, so it needs further passes (two, 57 min on this
  machine, in the fourteenth pass).

The design is larger than planned (about 100,000 cells against about
50,000); doc/plan.rst gives the reasons. The fit check does not reject a
half-sample feedback misalignment at the workload's bandwidth
(doc/convergence.rst). The design is flat, so the requirement for flat timing
across a hierarchy does not apply. The kit's fakeram_256x64 has a typical
view only, and every corner's timing uses it. Its delay arcs (the
clock-to-output) take a 10% derate, and its 50 ps setup and hold times are
those of the typical view at every corner. The setup and hold figures at SS
and FF and the Liberty views at those corners are therefore estimates. In
the fourteenth pass the worst hold path at every corner ends at a scan
input (u_window/g_order[0].tap2[29]/SI), not at an SRAM input.
Earlier passes and their misses are in runs/runs.rst and the records beside
it.

`make ci` (.ci/run) passed from a fresh clone of commit 84cdce6 with an
empty HOME in 16 minutes on this machine (check-lanes among it: 12 runs
passing at each of 5 and 6 lanes, 9 of 12 failing on the bad input), and
earlier from clones of c0e242a, 93655f9, f4747a8 and 9f05dcb. The gate-level
runs (gatesim) were not repeated with case disabled_taps, since they need a
layout build; the fourteenth pass ran them with the cases before it.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: the model's tests, signoff's lock, design, bench, coverage and mutants checks, `make check-lanes`, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make check-lanes` | scripts/check_lanes: the bench's twelve runs at 5 and at 6 lanes, each on a copy of the RTL whose top default is that count (signoff's bench runs the default of 4 and overrides no parameter), then the check on its bad input, tests/cases/lanes_commit_inverted.txt, a six-lane fault that it must catch |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing, the threshold ECO, the net ECO, the coefficient port ECO, and the final database, netlist, SPEF and GDS (FINAL_SOURCE=build/flow/14_net_eco.odb takes the net ECO's database instead, build/flow/13_vt_eco.odb the threshold ECO's, build/flow/12_route.odb the route stage's) |
| `make vt_eco` | the threshold ECO alone on the routed database (flow/scripts/vt_eco.tcl, flow/scripts/vt_steps.tcl, extraction in flow/scripts/extract.tcl) |
| `make net_eco` | the net ECO alone on the threshold ECO's database (flow/scripts/net_eco.tcl, flow/scripts/net_steps.tcl): slew buffers, useful-skew clock buffers and setup sizing in fill sites, routing of the changed nets only, extraction, capacitance buffers, further passes while setup is below 10 ps, hold below 6 ps or a pin over its slew or capacitance limit, then a clock trim and a hold step |
| `make coef_eco` | the coefficient port ECO alone on the net ECO's database (flow/scripts/coef_eco.tcl): scripts/check_coef_hold's requirement at FF on the extracted wires, a hold buffer in front of each coef port short of it by less than 3 ps, routing of the changed nets only, extraction |
| `make picture-clock`, `make picture-final` | the clock tree picture (runs/clock_tree.png) and the routed layout picture (runs/layout.png) |
| `make views` | the hand-off folder build/flow/views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of both modes and the kit set-up script (doc/integration.rst) |
| `make readback` | reads the hand-off folder back as the chip top would (not in CI; runs/handoff_views.rst) |
| `make signoff` | every stage from a clean checkout and the views, then the whole `signoff` run and the project's own checks (check_clock, check_coef_hold, check_scan, check_four_state, check_vt, each first shown to fail on its bad input), stopping at the first failure (SIGNOFF_FLAGS=--record writes runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates the test vectors in tests/cases (`--lanes 5` or `--lanes 6`: the same cases with that lane count's cycles, in tests/cases/lanes5 or lanes6) |

build/ may be a link to a folder under /var/cache; nothing in it is committed.

The commands above were tried in a fresh clone of commit f4747a8 with an
empty build folder: `python3 model/gen_vectors.py` rewrote tests/cases
unchanged and `make detail_place FLOW_THREADS=4` ran in 12 min 22 s and
returned 0. `make signoff`, which runs `make final`, `make vt_eco`,
`make net_eco`, `make coef_eco` and `make views`, ran in the fourteenth
pass as `make views` in a fresh clone and, after the coefficient port ECO
was added, as `make coef_eco` and `make signoff` on that build folder in
the project tree (runs/fourteenth_pass.rst); the twelfth pass's clean run
of 93655f9 ran it as one invocation. `make views readback` ran on the
ninth pass's final folder with the scripts of that time
(runs/handoff_views.rst) and was not run since; `make ci` is the CI line
above. `make picture-clock` and `make picture-final` were only checked
with `make -n`; runs/layout.png was drawn by picture-final's KLayout script,
run by hand, on the fourteenth pass's GDS. The stage hashes hold paths
relative to the checkout, so a build folder serves a clone at another
path: a clone of later flow work at another path, given copies of the
twelfth pass's stage files and hashes, started at the first stage whose
script had changed. The netlist's source attributes still carry the
checkout's path, so the databases of two clones differ in those bytes.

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
| scripts/ | the own checks; scripts/compare_stages, which compares two build folders stage by stage (by DEF where the databases' bytes differ); scripts/study/, scripts run by hand for the records in runs/ |
| signoff/ | the sign-off configuration, the specification's limits and open items |
| doc/ | the specification, interface, review table and integration notes |
| runs/ | the runs table, run records and pictures |
