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

The design is **not signed off**. The fourth pass (runs/fourth_pass.rst) took
the current RTL to a routed GDS with no router violation and with the macros'
supply stacks redrawn, and the whole `signoff` run on it ended in SIGNOFF
FAIL: drc failed only on its two pending rows, which nothing fails under any
more (removed since), and setup, hold and slew remain open, each listed in
signoff/pending with its figure. An ECO on the routed database is now part
of the flow, but its routing session has not completed yet, so the signed
database carries no ECO. The fifth pass (runs/fifth_pass.rst) rebuilt every
stage from an empty build folder on a new machine with the same figures up
to the route stage, and ran the ECO with a new clock-tree step. The ECO's
routing session completed for the first time (every net routed again, 0
violations in 1 h 00 min), and the whole sign-off run on its GDS cleared the
slew limit but read setup -75.3 ps, hold -28.5 ps and a port skew of 49.7
ps against 45.2 ps, all worse than without the ECO, so the route stage's
database stays the signed source.

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run that gave them. "Fourth pass" is runs/fourth_pass.rst (RTL 2076d38,
flow 9c730ab, sign-off extraction); "third pass" is runs/third_pass.rst.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | WNS -60.3 ps, 263 endpoints, TNS -3.56 ns | fourth pass, sign-off |
| core clock, TT and FF | 904.224 ps | met | fourth pass, sign-off |
| sample clock | 2034.505 ps | met | fourth pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | -14.7 ps at FF (51 endpoints), -3.0 ps at SS, -0.6 ps at TT | fourth pass, sign-off |
| shift mode, 100 MHz | 10 ns | setup met, hold as in func | fourth pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 384.9 ps; port registers 293.8 ps to 311.4 ps | scripts/check_clock, fourth pass |
| port registers near their mean arrival | 45.2 ps (5% of the period) | met | fourth pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, fourth pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, fourth pass |
| size | about 50,000 cells, ceiling 100,000 | 99,624 cells at synthesis (sign-off), 117,875 in the final netlist | fourth pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes on the synthesis that the third and fourth passes share |
| SLVT share | at most 28% of cells | 4.52% | scripts/check_vt, fourth pass |
| outline | 3:2, 52% starting utilization | core 271.35 x 180.90 um, 56% placed, 58% after routing | fourth pass |
| static IR drop | at most 3% per rail | VDD 2.72%, VSS 2.83% | fourth pass, sign-off |
| power, workload at TT | none | 106.5 mW | fourth pass, sign-off |
| DRC | clean | no judged rule broken in the 107 of 532 windows checked | fourth pass, sign-off |
| LVS | clean | clean (metal traced to cell pins, no device extraction) | fourth pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. One change has been made since,
listed in doc/plan.rst with the report line that called for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, and the testbench. In the whole sign-off run of the fourth pass,
lock, design, bench, coverage, mutants, gatesim (the 12 runs on the
synthesized and the final netlist), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, lvs, ir, clocks, parasitics, corners,
sdc, constrained, exceptions, power and goals passed; drc failed only on its
two stale pending rows. The own
checks on its final netlist: scripts/check_scan (32 chains, 9,707 flops,
longest 306), scripts/check_four_state and scripts/check_vt (4.52%) pass;
scripts/check_clock fails (384.9 ps). `make check-cases` shows each own check
failing on its bad input in tests/cases. `make ci` (.ci/run) passed from a
fresh clone with an empty HOME in 19.3 minutes on commit b974cf1, on the
machine of the fifth pass.

Open, each with its row in signoff/pending:

- Clock insertion. The scripted tree (flow/scripts/clock_tree.tcl) gave 363.5
  ps at its stage, but after routing the clk_core arrivals spread from 148 ps
  to 384.9 ps at SS, the gated branches arriving early. A repeater spine for
  the upper tree reached 347.8 ps at the stage but lost 71 ps of setup, so it
  ps at the stage but lost 71 ps of setup, so it
  was not taken. The ECO's clock step (flow/scripts/clock_balance.tcl)
  took the latest register from 363.5 ps to 339.3 ps on the tree stage's
  placement estimates, but on the fifth pass's extracted wires it left the
  latest register at 397.4 ps after stepping 124 buffers stronger: the
  cells that make those registers late are not on its ladder, and were not
  read yet.
- Setup at SS, -60.3 ps at 263 endpoints, and hold, -14.7 ps at FF, both
  following that spread, and slew, 242 pins over 320 ps at SS (scan inputs
  and long nets). The ECO (`make eco`; flow/scripts/eco.tcl, then
  flow/scripts/eco_route.tcl) repairs all three on the routed database: on
  the fourth pass it took setup from -60.3 ps to +2.9 ps and hold to +10.0
  ps with its new nets estimated (130 slew buffers, 1,440 cells resized, 752
  hold buffers). Its routing session does not complete: with the guides of
  the incremental global route, 14,463 nets had pins outside their guides,
  and with every net routed globally again, 676 nets that the ECO had not
  touched came out of the first iteration broken and the router stopped on
  signal 11. In the same session as the repair, the router ran past 44 GB of
  the machine's 47 and was stopped. The routing session now removes every
  signal wire after its global route and routes all nets again, which
  completed on the fifth pass with 0 violations; but the sign-off run on
  that GDS read setup -75.3 ps and hold -28.5 ps, since routing the clock
  nets again and the clock step moved the arrivals that the repair had
  used (runs/fifth_pass.rst). Next: keep the clock nets' wires, leave the
  clock step out, and repair against the rerouted clock. Until the routing session completes, the
  final stage reads the route stage's database (FINAL_SOURCE in
  flow/backend.mk), and the figures above carry no ECO.

The design is larger than planned (about 100,000 cells against about
50,000); doc/plan.rst gives the reasons. The fit check does not reject a
half-sample feedback misalignment at the workload's bandwidth
(doc/convergence.rst). The design is flat, so the requirement for flat timing
across a hierarchy does not apply. `make views` wrote the hand-off views of
the fourth pass (GDS, LEF, DEF, netlist, SPEF, the SDC of both modes, and
Liberty at the slow, typical and fast corners, one session a corner) under
build/, which is not committed; they carry the open items above. `make
signoff` has not been run end to end from a clean checkout: the fifth pass
rebuilt every stage from an empty build folder by `make detail_place`, `make
route` and `make eco` in turn, then `make final` on the ECO's database and the whole
sign-off run, but not as one `make signoff` invocation.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing, and the final database, netlist, SPEF and GDS from the route stage's database (with FINAL_SOURCE=build/flow/14_eco_route.odb, from the ECO's) |
| `make eco` | the ECO alone: extraction of the routed database, the clock-tree step, slew, setup and hold repair (flow/scripts/eco.tcl, flow/scripts/clock_balance.tcl), then global and detailed routing of every signal net in a session of its own (flow/scripts/eco_route.tcl) |
| `make picture-clock`, `make picture-final` | the clock tree picture (runs/clock_tree.png) and the routed layout picture (runs/layout.png) |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout and the views, then the whole `signoff` run and the project's own checks, stopping at the first failure |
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
