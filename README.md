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

The design is **not signed off**. The third pass (runs/third_pass.rst) took
the current RTL to a routed GDS with no router violation, and the whole
`signoff` run on it ended in SIGNOFF FAIL: 20 checks passed, five failed only
on rows of signoff/pending that no longer had anything under them (removed
since), and setup, hold, slew and two DRC rules in the macros' supply stacks
remain open, each listed in signoff/pending with its figure. No ECO has been
run on the routed database yet.

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run that gave them. "Third pass" is runs/third_pass.rst (RTL 2076d38,
flow b70e77e, sign-off extraction); "first pass" is runs/first_full_pass.rst.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | WNS -61.1 ps, 210 endpoints, TNS -3.0 ns | third pass, sign-off |
| core clock, TT and FF | 904.224 ps | met | third pass, sign-off |
| sample clock | 2034.505 ps | met | third pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | -15.3 ps at FF (81 endpoints), -9.9 ps at SS, -4.2 ps at TT | third pass, sign-off |
| shift mode, 100 MHz | 10 ns | setup met, hold as in func | third pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 384.8 ps; port registers 296.2 ps to 313.2 ps | scripts/check_clock, third pass |
| port registers near their mean arrival | 45.2 ps (5% of the period) | met | third pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, third pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, third pass |
| size | about 50,000 cells, ceiling 100,000 | 99,624 cells at synthesis (sign-off), 117,755 in the final netlist | third pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes, third pass |
| SLVT share | at most 28% of cells | 4.17% | scripts/check_vt, third pass |
| outline | 3:2, 52% starting utilization | core 271.35 x 180.90 um, 56% placed, 58% after routing | third pass |
| static IR drop | at most 3% per rail | VDD 2.71%, VSS 2.83% | third pass, sign-off |
| power, workload at TT | none | 106.5 mW | third pass, sign-off |
| DRC | clean | M7.W.2 382 and M5.W.3 66 markers in the macros' supply stacks (107 of 532 windows checked) | third pass, sign-off |
| LVS | clean | clean (metal traced to cell pins, no device extraction) | third pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. One change has been made since,
listed in doc/plan.rst with the report line that called for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, and the testbench. In the whole sign-off run of the third pass,
lock, design, bench, coverage, mutants, gatesim (the 12 runs on the
synthesized and the final netlist), size, equiv, structure, crossings,
placement, macros, grid, parasitics, corners, sdc, constrained, exceptions,
power and goals passed. rtl, routing, ir, lvs and clocks passed every item
but the stale pending rows for the register miss, the short, the drop and the
port-register skew, which the grid and RTL changes of this pass cleared.
The own checks on its final netlist: scripts/check_scan (32 chains, 9,707
flops, longest 306), scripts/check_four_state and scripts/check_vt pass;
scripts/check_clock fails (384.8 ps). `make check-cases` shows each own check
failing on its bad input in tests/cases. `make ci` (.ci/run) passed from a
fresh clone in 16.3 minutes on commit c293750.

Open, each with its row in signoff/pending:

- Clock insertion. The scripted tree (flow/scripts/clock_tree.tcl) gave 363.5
  ps at its stage, but after routing the clk_core arrivals spread from 148 ps
  to 384.8 ps at SS, the gated branches arriving early. A repeater spine for
  the upper tree reached 347.8 ps at the stage but lost 71 ps of setup, so it
  was not taken.
- Setup at SS, -61.1 ps at 210 endpoints, and hold, -15.3 ps at FF, both
  following that spread; the worst setup path also has a register driving 10
  loads at 246 ps slew. An ECO with setup repair on the routed database
  (`make eco ECO_REPAIRS="setup hold"`) crashed in repair_timing (signal 11
  in the global router's callback as a cell was resized) before any change;
  no other ECO has been run.
- Slew: 228 pins over 320 ps at SS (the tie nets are split now; 3,777 on the
  first pass).
- DRC: the macros' M4 to M9 stacks span the M9 strap's width, to cut the drop
  at the macros, and their M7 and M5 pads break M7.W.2 and M5.W.3.

The design is larger than planned (about 100,000 cells against about
50,000); doc/plan.rst gives the reasons. The fit check does not reject a
half-sample feedback misalignment at the workload's bandwidth
(doc/convergence.rst). The design is flat, so the requirement for flat timing
across a hierarchy does not apply. `make views` wrote the hand-off views of
the third pass (GDS, LEF, DEF, netlist, SPEF, the SDC of both modes, and
Liberty at the slow, typical and fast corners, one session a corner) under
build/, which is not committed; they carry the open items above. `make
signoff` has not been run end to end from a clean checkout.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing, the ECO on the routed database, and the final database, netlist, SPEF and GDS |
| `make eco` | the ECO alone: extraction of the routed database, slew, setup and hold repair (flow/scripts/eco.tcl), then detailed routing of the touched nets in a session of its own (flow/scripts/eco_route.tcl) |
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
