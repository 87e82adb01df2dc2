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

![placed layout](runs/placed.png)

The design is **not signed off**. It has been taken through detailed
placement and a first clock tree, whose insertion misses the specification's
350 ps; routing, the GDS and a whole `signoff` run are still to come (see
Status).

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run or commit that gave them.

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | WNS -15.0 ps at placement (ideal clocks), -39.2 ps after the clock tree | run4, runs/second_placement.rst |
| sample clock | 2034.505 ps | met at placement | run4 |
| hold, FF corner | 8 ps uncertainty | -8.3 ps after the clock tree and 10,624 hold buffers | run4 clock tree |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, commit acc5ef8 |
| count against the reference model | equal | 35,817 = 35,817 | bench, commit acc5ef8 |
| size | about 50,000 cells, ceiling 100,000 | 99,575 cells at synthesis | run4 (planned size corrected in doc/plan.rst) |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes on run4's netlist |
| SLVT share | at most 28% of cells | 1.9% | run4 placed database |
| outline | 3:2, 52% starting utilization | core 271.35 x 180.90 um, 51.8% | run4 floorplan |
| core clock insertion | at most 350 ps (320 ps to 350 ps by design) | 229 ps to 599 ps, missed | run4 clock tree, runs/first_clock_tree.rst |
| static IR drop | at most 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

## Status

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, and the testbench. `signoff run signoff/dpd_adapter.toml --only
lock,design,bench,coverage,mutants` on commit 3c379ab passes: 12 bench runs in
15.1 s of simulation, 99.8% of lines and branches covered, mutants 30 of 30
and 20 of 20 in control logic. One drawn mutant, `g_lane[3].u_lane.sub_d3`
stuck at 0, was set aside by the check's own rule: no input sets that
register, because lanes 1 to 3 never subtract, and earlier draws listed it as
a survivor. `scripts/check_four_state` passes on a synthesized netlist of the
capture fix (commit 8bc1aeb); the check was not run again on later netlists.
CI (`make ci`, .ci/run) passed from a fresh clone in 14.5 minutes on commit
8243814.

Open: a clock tree within the 350 ps insertion cap, detailed routing, the
GDS, hand-off views, the own checks on a routed netlist, and a whole sign-off
run in both modes. signoff/pending has no rows yet, because no whole run has
been made. The RTL is not frozen. The design is larger than planned (about 100,000 cells against
about 50,000); doc/plan.rst gives the reasons. The fit check does not reject a
half-sample feedback misalignment at the workload's bandwidth (doc/convergence.rst).
The design is flat, so the requirement for flat timing across a hierarchy does
not apply.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing and the final database, netlist, SPEF and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every stage from a clean checkout, then `signoff` and the project's own checks |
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
