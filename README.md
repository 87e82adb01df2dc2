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

The design is **not signed off**. The sixth pass (runs/sixth_pass.rst) ran
`make signoff` as one invocation from a fresh clone, then added a threshold
ECO on the routed database (flow/scripts/vt_eco.tcl), which swaps cells
only between threshold flavours of equal outline and so keeps every routed
wire. On its GDS the whole `signoff` run leaves two items open, each in
signoff/pending: setup at the slow corner misses by 3.9 ps at 2 endpoints,
and 7 pins exceed the slew limit at the slow corner. Hold is met at every
corner in both modes, and the clock insertion cap of 350 ps is met (344.7
ps).

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run that gave them. "Sixth pass" is runs/sixth_pass.rst: RTL 2076d38,
the flow of commit 027a638, `make signoff BUILD=build/base3` on the stages
of a clean `make signoff` run, sign-off's own extraction.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | WNS -3.9 ps, 2 endpoints, TNS -3.9 ps | sixth pass, sign-off |
| core clock, TT and FF | 904.224 ps | met (+155.0 ps, +212.1 ps) | sixth pass, sign-off |
| sample clock | 2034.505 ps | met | sixth pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | met: +10.4 ps at SS, +7.6 ps at TT, +1.1 ps at FF | sixth pass, sign-off |
| shift mode, 100 MHz | 10 ns | met (setup +6.43 ns, hold as in func) | sixth pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 344.7 ps; port registers 300.7 ps to 311.7 ps | scripts/check_clock, sixth pass |
| port registers near their mean arrival | 45.2 ps (5% of the period) | 17.2 ps | sixth pass, sign-off |
| slew | 320 ps | 7 pins over at SS (worst 407 ps), 1 at TT, 1 at FF | sixth pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, sixth pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, sixth pass |
| size | about 50,000 cells, ceiling 100,000 | 99,624 cells at synthesis (sign-off), 117,875 in the final netlist | sixth pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes, sixth pass |
| SLVT share | at most 28% of cells | 5.98% | scripts/check_vt, sixth pass |
| outline | 3:2, 52% starting utilization | core 271.35 x 180.90 um, 56% placed, 57.6% after routing | sixth pass |
| static IR drop | at most 3% per rail | 2.83% on the worse rail | sixth pass, sign-off |
| power, workload at TT | none | 106.7 mW | sixth pass, sign-off |
| DRC | clean | no judged rule broken in the 107 of 532 windows checked | sixth pass, sign-off |
| LVS | clean | clean (metal traced to cell pins, no device extraction) | sixth pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. One change has been made since,
listed in doc/plan.rst with the report line that called for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, and the testbench. In the whole sign-off run of the sixth pass,
lock, design, bench, coverage, mutants, gatesim (the 12 runs on the
synthesized and the final netlist), size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, lvs, drc, ir, clocks, parasitics,
corners, sdc, constrained, exceptions, power and goals passed. The own
checks on its final netlist: scripts/check_clock (344.7 ps, port registers
300.7 ps to 311.7 ps), scripts/check_scan (32 chains, 9,707 flops, longest
306), scripts/check_four_state and scripts/check_vt (5.98%) pass. `make check-cases` shows each own
check failing on its bad input in tests/cases.

`make signoff` ran as one invocation from a fresh clone of commit a4a19f2
with an empty build folder (FLOW_THREADS=10, 1 h 45 min): every stage, the
views, the sign-off run (SIGNOFF OPEN, every failure on a pending row) and
the own checks, stopping at scripts/check_clock (384.7 ps), the last of
them. That commit's flow had no threshold ECO; the sixth pass's ECO, final
stage, views, sign-off run and own checks then ran by `make signoff` on the
stages of that clean run, whose content hashes the later commits do not
change. A second clean `make signoff`, of commit 027a638 with the threshold
ECO, ran every stage and the sign-off run, which read setup -6.1 ps and the
same 7 slew pins (its router's wires differ a little) and failed its record
check against that commit's stale runs/signoff.csv, so make stopped before
the own checks (runs/sixth_pass.rst). `make ci` (.ci/run) passed from a fresh clone with an empty HOME
in 9.0 minutes on commit 027a638, on the machine of the sixth pass.

Open, each with its row in signoff/pending:

- Setup at SS, -3.9 ps at 2 endpoints, from a sequencer select register
  through the window's buffered fanout into a lane. The threshold ECO's
  setup step stops there: each cell on the path is of the fastest flavour
  already or has 5 ps of hold slack or less. Closing it needs sizing or
  buffering, and so a routing ECO.
- Slew, 7 pins over 320 ps at SS (four scan inputs, two gate inputs and one
  register output), whose drivers the threshold ECO cannot make faster.
  They need a buffer or a larger driver, and so a routing ECO.

A routing ECO exists (`make eco`: flow/scripts/eco.tcl, then
flow/scripts/eco_route.tcl, which routes every signal net again), but on the
fifth pass its GDS read setup -75.3 ps and hold -28.5 ps against -60.3 ps
and -14.7 ps without it (runs/fifth_pass.rst), so it is not in the signed
flow. A tree of super-low-threshold cells with stronger clock gates reached
318.8 ps at the tree stage, but its route was not completed
(runs/sixth_pass.rst); the committed tree meets the cap after the threshold
ECO.

The design is larger than planned (about 100,000 cells against about
50,000); doc/plan.rst gives the reasons. The fit check does not reject a
half-sample feedback misalignment at the workload's bandwidth
(doc/convergence.rst). The design is flat, so the requirement for flat timing
across a hierarchy does not apply. `make signoff` writes the hand-off views
(GDS, LEF, DEF, netlist, SPEF, the SDC of both modes, and Liberty at the
slow, typical and fast corners, one session a corner) under build/, which is
not committed; they carry the open items above.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing, the threshold ECO, and the final database, netlist, SPEF and GDS (FINAL_SOURCE=build/flow/12_route.odb takes the route stage's database instead, build/flow/14_eco_route.odb the routing ECO's) |
| `make vt_eco` | the threshold ECO alone on the routed database (flow/scripts/vt_eco.tcl, flow/scripts/vt_steps.tcl, extraction in flow/scripts/extract.tcl) |
| `make eco` | the routing ECO, not in the signed flow: extraction of the routed database, the clock-tree step, slew, setup and hold repair (flow/scripts/eco.tcl, flow/scripts/clock_balance.tcl), then global and detailed routing of every signal net in a session of its own (flow/scripts/eco_route.tcl) |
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
