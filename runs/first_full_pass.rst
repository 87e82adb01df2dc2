################
First full pass
################

The current RTL (commit 8bc1aeb) was taken from synthesis to the GDS with the
flow of commit 6d78a0c, whose clock tree stage was still the stock tree builder:
``make final FLOW_THREADS=8`` in build/flow, then ``signoff run
signoff/dpd_adapter.toml -D build=build/flow -j 10 --record`` on the result.
The whole run covered both modes (func, shift) at the SS, TT and FF corners,
and it does not pass.

=======
Results
=======

The figures by stage are listed below. Slack before the final stage is from
OpenROAD with placement or global-route parasitics, and after it from the
sign-off run's own extraction.

=====================================  =========================================
figure                                 value
=====================================  =========================================
cells at synthesis                     99,567
placement, slow corner, ideal clocks   WNS -14.5 ps, TNS -0.70 ns
clk_core insertion (SS, placement)     220 ps to 600 ps
clk_core insertion (SS, extracted)     latest 558.1 ps, scripts/check_clock
cmd and coef port registers (SS)       434.8 ps to 452.3 ps (17.5 ps apart)
after the clock tree stage             setup -19.4 ps, hold -27.1 ps
hold buffers in the final netlist      5,581
shift-mode hold stage                  563 buffers, hold +15.0 ps
global route                           0 overflow, 18.4% usage (M2 41.1%),
                                       839,677 um
setup at global route after repair     -138.7 ps
detailed route                         0 violations after 2 h 40 min (8 threads,
                                       peak 40 GB)
antenna                                0 (the kit states no antenna rule)
cells in the final netlist             119,270, SLVT 5.40%
area                                   cells 15,683 um2 (sign-off), 28,530
                                       um2 with the macros, 58% of the core
power, workload at TT                  108.5 mW (sign-off)
=====================================  =========================================

The sign-off run's timing figures by mode and corner are listed below
(worst slack, failing endpoints of about 20,700).

=========  =======  ======================  ============================
mode       corner   setup                   hold
=========  =======  ======================  ============================
func       SS       -139.8 ps, 296 ends     -2.3 ps, 5 ends
func       TT       met                     -2.0 ps, 2 ends
func       FF       met                     -4.5 ps, 7 ends
shift      SS       met                     -2.3 ps, 5 ends
shift      TT       met                     -2.0 ps, 2 ends
shift      FF       met                     -4.5 ps, 7 ends
=========  =======  ======================  ============================

The other sign-off checks of the run are listed below. An excerpt of the
reports follows in section "Report excerpts".

=====================  ========================================================
check                  result
=====================  ========================================================
ir                     VDD 13.1% (91.5 mV at the gram SRAM), VSS 13.7% (96 mV
                       near the north edge), limit 3%
drc                    M8.L.1 560, V8.S.1-2 902, V8.W.1 1,152 markers, all in
                       the M8 to M9 via arrays of the power grid; 107 of 532
                       windows checked; 37,565 markers in 17 rules that stock
                       blocks break too are not judged
routing                no router marker; one VDD to VSS short on M8 at
                       (11.340, 4.065) um
lvs                    one VDD to VSS short
clocks                 port-register skew 105.6 ps at SS (limit 45.2 ps)
electrical             3,777 pins over the 320 ps slew limit at SS
structure              eight unread inputs, cmd_data[27:20], which every
                       packet format reserves; listed under [[allow]] after
                       this run, and ``--only structure`` on the same
                       database then passed (7 of 7 items)
rtl                    26 of 9,781 registers reported to differ from the RTL
                       (u_sequencer entry_i, entry_j, entry_kind and
                       u_window g_chain[3].entry_enable), 4 RTL registers
                       without a partner; not analysed yet
passed                 lock, design, bench, coverage, mutants, gatesim, size,
                       equiv, crossings, placement, macros, grid, parasitics,
                       corners, sdc, constrained, exceptions, power, goals
verdict                SIGNOFF FAIL; failed: rtl, structure, routing, ir,
                       drc, lvs, slack, clocks, electrical; 50 min on 10 jobs
=====================  ========================================================

=====================
Failures by class
=====================

Clock tree
   The stock tree builder reaches 558 ps against the 350 ps cap. It pads its
   branches to the slowest one with chains of delay buffers (runs/
   first_clock_tree.rst). The skew also costs the hold buffers and the setup
   misses below. The scripted tree (runs/second_clock_tree.rst) replaces it.

Setup
   296 endpoints miss at SS in func mode, the worst (-139.8 ps) from a write
   data register of the fb pair into the SRAM's wd_in. The SRAM's timing view
   is typical only, so every path that touches it is an estimate.

Hold
   Up to 7 endpoints miss by at most 4.5 ps. The worst at each corner is a
   scan input (SI) fed from a register of another unit, such as a memory
   pair's write data into the window or a lane. The flow's hold margin of 10
   ps at placement parasitics did not cover extraction.

Electrical
   3,777 pins at SS exceed the 320 ps slew limit, the worst at 7.7 ns. At least
   2,521 of them sit on 18 nets driven by single tie cells (TIELO or TIEHI),
   which feed constant inputs of the wrapped Booth multipliers and prefix
   adders, up to 453 pins a net. The flow never splits tie nets
   (repair_tie_fanout), and the stages' repair_design leaves them alone. The
   rest were not traced in this pass. The resize stage now splits them: on the
   stitched placement the 18 tie nets of up to 665 pins became 3,785 tie cells
   with one load each.

LVS
   One short between VDD and VSS in the GDS. Its place was not found in this
   pass.

=================
Report excerpts
=================

The worst setup path at SS in func mode (timing/func/SS/setup.rpt of the
run, abridged) shows its cause. Hold repair strung 16 buffers between the
write data register and the SRAM input, because the stock tree clocks the
SRAM 39 ps after the register, on top of the SRAM's own hold time::

    0.3915 ^ u_mem_fb/wdata_q[41]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4702 ^ u_mem_fb/wdata_q[41]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    0.5122 ^ hold11955/Y (BUFx2_ASAP7_75t_R)
             ... 14 more hold buffers ...
    1.3989 v u_mem_fb/hold6769/Y (BUFx2_ASAP7_75t_R)
    1.4018 v u_mem_fb/u_lo/wd_in[41] (fakeram_256x64)
    1.3344 ^ u_mem_fb/u_lo/clk (fakeram_256x64), capture edge at 0.9042
   -0.1398   slack (VIOLATED)

The static drop on VDD (ir/VDD.log)::

    Total power      : 1.08e-01 W
    Supply voltage   : 7.00e-01 V
    Average IR drop  : 1.02e-02 V
    Worstcase IR drop: 9.15e-02 V
    Percentage drop  : 13.07 %

The first DRC markers of the power grid's via arrays (drc/violations.txt)::

    V8.S.1-2 113.863 79.853 113.903 79.9
    V8.S.1-2 113.977 80.423 114.017 80.44
    V8.S.1-2 113.863 80.48 113.903 80.497

=========
Not done
=========

No ECO was run on this database, because detailed routing alone took 2 h 40
min. Of the hand-off views, the Liberty models were written for it at the slow,
typical and fast corners by flow/scripts/timing_view.tcl, one session a
corner, outside make; the rest of ``make views`` was not run.
