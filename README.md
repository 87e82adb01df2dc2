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

The design is **not signed off**. The first full pass reached a routed GDS
with no router violation, and the whole `signoff` run on it ended in SIGNOFF
FAIL; every failing item is listed in signoff/pending with its figure, but
for the structure item, which has been settled since.
That pass used the stock clock tree builder, which misses the specification's
350 ps insertion cap by 208 ps. The scripted tree that replaces it reaches 366
ps at the clock tree stage and has not been routed yet (see Status).

## Targets and results

The targets are the specification's (doc/plan.rst); the measured figures name
the run or commit that gave them. "First pass" is runs/first_full_pass.rst
(RTL 8bc1aeb, flow 6d78a0c, sign-off extraction), "second tree" is
runs/second_clock_tree.rst (flow 503b68d, placement parasitics).

| target | limit | measured | source |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 904.224 ps | WNS -139.8 ps, 296 endpoints (SRAM write data) | first pass, sign-off |
| core clock, TT and FF | 904.224 ps | met | first pass, sign-off |
| sample clock | 2034.505 ps | met | first pass, sign-off |
| hold, every corner and mode | 8 ps uncertainty | -4.5 ps at FF, 7 endpoints | first pass, sign-off |
| shift mode, 100 MHz | 10 ns | setup met, hold as in func | first pass, sign-off |
| core clock insertion | at most 350 ps (port registers 300 ps to 350 ps) | 558.1 ps (scripts/check_clock); 366.1 ps with the scripted tree | first pass; second tree |
| port registers near their mean arrival | 45.2 ps (5% of the period) | 105.6 ps at SS, 10 of 167 over | first pass, sign-off |
| adaptation, N 256, K 4, 4 lanes | at most 36,000 cycles | 35,817 | bench, first pass |
| count against the reference model | equal | 35,817 = 35,817 | bench, first pass |
| size | about 50,000 cells, ceiling 100,000 | 99,567 cells at synthesis, 119,270 in the final netlist | first pass |
| withdrawn 256x128 shape | none in any netlist | none | scripts/check_shapes, first pass |
| SLVT share | at most 28% of cells | 5.40% | scripts/check_vt, first pass |
| outline | 3:2, 52% starting utilization | core 271.35 x 180.90 um, 51.8%; 58% after routing | first pass |
| static IR drop | at most 3% per rail | VDD 13.1%, VSS 13.7% | first pass, sign-off |
| power, workload at TT | none | 108.5 mW | first pass, sign-off |
| DRC | clean | 2,614 markers in three M8 and V8 rules, all in the power grid's M8 to M9 via arrays (107 of 532 windows checked) | first pass, sign-off |
| LVS | clean | one VDD to VSS short | first pass, sign-off |

## Status

The RTL is frozen at commit 8bc1aeb (doc/plan.rst); a later RTL change needs a
reason from a report, a review or a failing test. One change has been made since,
listed in doc/plan.rst with the report line that called for it.

Closed: the specification, the bit-exact and cycle-exact reference model, the
full RTL, and the testbench. In the whole sign-off run of the first pass,
lock, design, bench, coverage, mutants, gatesim (the 12 runs on the
synthesized and the final netlist), size, equiv, crossings, placement, macros,
grid, parasitics, corners, sdc, constrained, exceptions, power and goals
passed, and the run ended in SIGNOFF FAIL.
The own checks on its final netlist: scripts/check_scan (32 chains, 9,708
flops, longest 306), scripts/check_four_state and scripts/check_vt pass;
scripts/check_clock fails (558.1 ps). `make check-cases` shows each own check
failing on its bad input in tests/cases. `make ci` (.ci/run) passed from a
fresh clone in 17.2 minutes on commit ad32648.

Open, each with its row in signoff/pending:

- Clock insertion. The stock tree of the first pass reached 558.1 ps. The
  scripted tree (flow/scripts/clock_tree.tcl) reaches 366.1 ps with placement
  parasitics and a 105 ps slew on its root net, and is not yet routed.
- Setup at SS, 296 endpoints, worst -139.8 ps into the fb pair's SRAM write
  data, and hold misses of at most 4.5 ps at 7 endpoints, both with the stock
  tree's skew. The scripted tree met setup (-0.58 ps) and hold (+5.0 ps) at
  its stage.
- Port-register skew: 10 of 167 clk_core port registers lie up to 105.6 ps
  from the mean (capture unit), against 45.2 ps.
- Slew: 3,777 pins over 320 ps at SS. At least 2,521 sit on 18 nets driven by
  single tie cells, up to 453 pins a net. The resize stage now gives each load
  a tie cell of its own; that has not yet run through the back end.
- LVS: one short between VDD and VSS in the GDS; routing finds one on M8 near
  the south-west corner.
- RTL against the final netlist: 26 registers of u_sequencer and u_window are
  reported to differ, although equiv and gatesim pass; not analysed yet.
- Structure: the reserved command bits cmd_data[27:20] were reported unread;
  they are now listed under [[allow]], and the structure check alone then
  passed on the same database.
- Power grid: the M8 to M9 via arrays break three DRC rules (2,614 markers),
  an M8 strap shorts VDD to VSS near the south-west corner, and the static drop
  is 13.1% on VDD and 13.7% on VSS against 3%.

No ECO was run, because detailed routing alone took 2 h 40 min on 8 threads.
Of the hand-off views, only the Liberty models were written for the first
pass (slow, typical and fast, one session a corner). The design is larger
than planned (about 100,000 cells against about 50,000); doc/plan.rst gives
the reasons. The fit check does not reject a half-sample feedback misalignment
at the workload's bandwidth (doc/convergence.rst). The design is flat, so the
requirement for flat timing across a hierarchy does not apply.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: signoff's lock, design, bench, coverage and mutants checks, the flow through global placement with its constraint checks, `signoff run --early` on the placed database, and the floorplan and scan check |
| `make detail_place` | synthesis and the project's stages to a placed database under build/flow |
| `make final` | clock tree, routing and the final database, netlist, SPEF and GDS |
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
