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

**Release 1.0** is commit e721c35 (tag v1.0), whose figures come from the ninth
pass: `make signoff FLOW_THREADS=10` run as one invocation in a fresh clone
of commit 9f05dcb with an empty build folder, which ended in **SIGNOFF PASS**
with every own check passing (runs/ninth_pass.rst). Later commits up to the
release change only the hand-off views' target, the read-back, records and
documents.

**Flow on main: the twelfth pass.** `make signoff FLOW_THREADS=10` run as
one invocation in a fresh clone of commit 93655f9 with an empty build
folder ended in **SIGNOFF PASS** (28 passed) and every own check passed:
setup +13.0 ps at SS, hold +6.0 ps at FF, check_clock 344.0 ps,
check_coef_hold +9.2 ps at FF, check_vt 6.66%, 32 scan chains of 9,750
flops, IR 2.84%, 107.09 mW (runs/twelfth_pass.rst). It adds to the ninth
pass's flow the lanes' load value registered a cycle ahead in
rtl/dpd_update.v (no cycle moved; doc/plan.rst names the report line), LVT
clock gates, a clock trim and a capacitance step in the net ECO. Its
`signoff run --record` was not run, so runs/signoff.csv, runs/layout.png
and the table below still carry the ninth pass, which release 1.0 signs.

After routing, two scripted ECO stages run on the routed
database. A threshold ECO (flow/scripts/vt_eco.tcl) swaps cells only
between threshold flavours of equal outline, so it keeps every routed wire.
A net ECO (flow/scripts/net_eco.tcl) then buffers the few nets over the
slew limit or near a driver's capacitance limit, gives the capturing registers of the last setup paths a clock
buffer of their own (useful skew), sizes path cells and buffers the
endpoints short of hold, in fill sites of their own rows, routes only the
nets it changed, and repeats on the extracted new wires until the guard
bands of doc/plan.rst are met. signoff/pending is empty. The hand-off views
and their use at the chip top are described in doc/integration.rst.

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run that gave them. "Ninth pass" is runs/ninth_pass.rst: RTL 2076d38,
`make signoff FLOW_THREADS=10` as one invocation in a fresh clone of commit
9f05dcb with an empty build folder, with sign-off's own extraction.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | met, WNS +11.4 ps (guard band +10 ps) | ninth pass, sign-off |
| core clock, TT and FF | 904.224 ps | met (+161.9 ps, +215.9 ps) | ninth pass, sign-off |
| sample clock | 2034.505 ps | met | ninth pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | met: +8.2 ps at SS, +8.3 ps at TT, +6.0 ps at FF (guard band +3 ps) | ninth pass, sign-off |
| shift mode, 100 MHz | 10 ns | met (setup +6.42 ns, hold as in func) | ninth pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 347.9 ps; port registers 300.5 ps to 314.7 ps | scripts/check_clock, ninth pass |
| coefficient writes at the actuators' flops | hold met at SS and FF | +73.7 ps at SS, +8.0 ps at FF | scripts/check_coef_hold, ninth pass |
| port registers near their mean arrival | 45.2 ps (5% of the period) | 14.9 ps | ninth pass, sign-off |
| slew | 320 ps | met, no pin over | ninth pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, ninth pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, ninth pass |
| size | about 50,000 cells, ceiling 100,000 | 99,624 cells at synthesis (sign-off), 118,036 in the final netlist | ninth pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes, ninth pass |
| SLVT share | at most 28% of cells | 5.84% | scripts/check_vt, ninth pass |
| outline | 3:2, 52% starting utilization; die at most 51,460 um2 | core 271.35 x 180.90 um, die 51,459.7 um2, 57.6% after routing | ninth pass |
| static IR drop | at most 3% per rail | 2.83% on the worse rail | ninth pass, sign-off |
| power, workload at TT | none | 106.8 mW | ninth pass, sign-off |
| DRC | clean | no judged rule broken in the 107 of 532 windows of each of three draws | ninth pass, sign-off and `--seed` 2 and 3 |
| LVS | clean | clean (metal traced to cell pins, no device extraction) | ninth pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. One change has been made since,
listed in doc/plan.rst with the report line that called for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, the testbench, and the implementation to a signed GDS.
`make signoff FLOW_THREADS=10`, run as one invocation in a fresh clone of
commit 9f05dcb with an empty build folder, ran kit set-up, synthesis, every
stage, the GDS, the views, the whole sign-off run and the own checks in
3 h 17 min on this machine and returned 0 (runs/ninth_pass.rst). The
sign-off run ended in SIGNOFF PASS: lock, design, bench, coverage, mutants,
gatesim (the 12 runs on the synthesized and the final netlist), size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, lvs,
drc, ir, clocks, parasitics, electrical, slack, corners, sdc, constrained,
exceptions, power, goals and record passed; frozen, antenna, rebuilt,
levels and faults had nothing to judge (the configuration has no sections
for them), and lock has nothing to compare in a clone outside the project's
tree. The own checks on its final netlist: scripts/check_clock (347.9 ps,
port registers 300.5 ps to 314.7 ps), scripts/check_coef_hold (+73.7 ps
at SS, +8.0 ps at FF), scripts/check_scan (32 chains, 9,707 flops, longest
306), scripts/check_four_state and scripts/check_vt (5.84%) pass, and
`make check-cases` showed each own check failing on its bad input in
tests/cases. In the project tree on the same build folder, `signoff run
signoff/dpd_adapter.toml --release` ended in SIGNOFF PASS (29 passed, lock
and record among them, nothing open), after a `--record` run wrote
runs/signoff.csv.

Open, and weak points of the signed run (runs/ninth_pass.rst,
runs/closure_analysis.rst):

- The placement, tree and global-route estimates are not calibrated to
  sign-off's extraction. Global route read -30.5 ps and the routed database
  -61.7 ps before the ECOs, which make up the difference; per-layer scales
  did not predict the worst endpoint, so none was adopted.
- The clk_core tree reaches 363.5 ps at its stage and meets the 350 ps cap
  only after the threshold ECO (347.9 ps routed).
- No setup path class was fixed at its cause. The worst class, the lane
  multiplier stages behind the window's tap select, closes by useful skew
  and sizing in the net ECO.
- The largest class of hold buffers, 4,011 of 7,000 in front of SRAM
  inputs, remains. Its cause is measured: the SRAM clock pins arrive 16 to
  39 ps at FF (20 to 43 ps at SS) after the registers that drive the SRAM's
  inputs, on top of the SRAM's 50 ps hold time (runs/tenth_pass.rst). At
  the tree stage no hold buffer serves an SRAM input; a tree with the SRAM
  feeds on a branch of their own clocked the SRAM 36 to 104 ps ahead of its
  input registers there, and was not taken past that stage
  (runs/eleventh_pass.rst).
- The twelfth pass (runs/twelfth_pass.rst) found the tree stage's
  estimate unbiased on average but off by -15 to +8 ps per branch (long
  upper-tree hops), the global-route estimate's clock late because the
  layer values exceed the clock wires' capacitance on M4 to M6 by 13 to
  27%, and the history_preload broadcast built as a serial chain of five
  repair buffers; none of these was fixed. Its route stage gave the same
  wires as the eleventh pass's on the same input.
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
  the eleventh pass) does not come from the layer values, which equal or
  exceed the extraction's; it comes from the routed clock (5 to 36 ps
  earlier than estimated, unevenly) and a few long data nets
  (runs/eleventh_pass.rst).
- The detailed router's wires differ between runs of an identical input
  (setup -57.9 ps to -61.8 ps before the threshold ECO in five clean runs),
  so the implementation keeps guard bands of +10 ps of setup at SS and +3
  ps of hold at FF (doc/plan.rst). Detailed routing peaks at about 41 GB,
  so one route runs at a time on this machine.
- Hold of the coefficient writes at FF has 8.0 ps over the actuators'
  requirement, which rests on an assumed actuator flop and on the
  actuators' latency at FF scaled from this block's tree.
- The net ECO's first pass loses its estimate when skew buffers' leaf nets
  are routed again, so it needs further passes (three, 82 minutes, in the
  ninth pass).

The design is larger than planned (about 100,000 cells against about
50,000); doc/plan.rst gives the reasons. The fit check does not reject a
half-sample feedback misalignment at the workload's bandwidth
(doc/convergence.rst). The design is flat, so the requirement for flat timing
across a hierarchy does not apply. The Liberty views at SS and FF rest on
the SRAM's typical-only view, so their figures are estimates. Earlier
passes and their misses are in runs/runs.rst and the records beside it.

`make ci` (.ci/run) passed from a fresh clone of commit f4747a8 with an
empty HOME in 11.9 minutes on this machine, and from one of 9f05dcb before
the ninth pass.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing, the threshold ECO, the net ECO, and the final database, netlist, SPEF and GDS (FINAL_SOURCE=build/flow/13_vt_eco.odb takes the threshold ECO's database instead, build/flow/12_route.odb the route stage's) |
| `make vt_eco` | the threshold ECO alone on the routed database (flow/scripts/vt_eco.tcl, flow/scripts/vt_steps.tcl, extraction in flow/scripts/extract.tcl) |
| `make net_eco` | the net ECO alone on the threshold ECO's database (flow/scripts/net_eco.tcl, flow/scripts/net_steps.tcl): slew buffers, useful-skew clock buffers and setup sizing in fill sites, routing of the changed nets only, extraction, capacitance buffers, further passes while setup is below 10 ps, hold below 6 ps or a pin over its slew or capacitance limit, then a clock trim and a hold step |
| `make picture-clock`, `make picture-final` | the clock tree picture (runs/clock_tree.png) and the routed layout picture (runs/layout.png) |
| `make views` | the hand-off folder build/flow/views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of both modes and the kit set-up script (doc/integration.rst) |
| `make readback` | reads the hand-off folder back as the chip top would (not in CI; runs/handoff_views.rst) |
| `make signoff` | every stage from a clean checkout and the views, then the whole `signoff` run and the project's own checks (check_clock, check_coef_hold, check_scan, check_four_state, check_vt, each first shown to fail on its bad input), stopping at the first failure (SIGNOFF_FLAGS=--record writes runs/signoff.csv) |
| `python3 model/gen_vectors.py` | regenerates the test vectors in tests/cases |

build/ may be a link to a folder under /var/cache; nothing in it is committed.

The commands above were tried in a fresh clone of commit f4747a8 with an
empty build folder: `python3 model/gen_vectors.py` rewrote tests/cases
unchanged and `make detail_place FLOW_THREADS=4` ran in 12 min 22 s and
returned 0. `make signoff`, which runs `make final`, `make vt_eco`,
`make net_eco` and `make views`, is the ninth pass's clean run of commit
9f05dcb; `make views readback` ran on the ninth pass's final folder with
the current scripts (runs/handoff_views.rst); `make ci` is the CI line
above. `make picture-clock` and `make picture-final` were only checked
with `make -n`; runs/layout.png was drawn by picture-final's KLayout script
on the ninth pass's GDS. The synthesis settings hold the checkout's
absolute RTL paths, so a checkout at another path runs synthesis and every
later stage again even where a build folder holds their results (the
eleventh pass's flow, not merged, makes the synthesis hash path-free, but
the netlist's source attributes still carry the path).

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
