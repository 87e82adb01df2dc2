#########################
dpd_adapter specification
#########################

.. sectnum::
   :depth: 2
   :suffix: .

dpd_adapter is the direct-learning predistortion adapter of a 5G massive-MIMO
radio unit. One adapter serves the unit's 16 transmit chains in turn. For one
chain at a time it captures a block of reference and feedback samples, fits a
memory-polynomial model of the power amplifier (PA), inverts the model sample by
sample and fits the predistorter to the inverse. It then writes 16 complex
coefficients and a status word into that chain's actuator. Every coefficient set
comes from one captured block and equals the reference model's set bit for bit,
and an adaptation takes exactly the number of cycles that the reference model
counts.

The main figures of the block are listed below.

==============================  ===============================================
technology                      ASAP7, sign-off at SS 0.63 V 100 C and at FF
core clock clk_core             1.10592 GHz (904.224 ps)
sample clock clk_sample         491.52 MHz (2034.505 ps), asynchronous
lanes (parameter LANES)         4, accepted 4 to 6
memories                        18 fakeram_256x64, used as nine 256 x 128 pairs
adaptation at N 256, K 4, S 13  35,817 cycles (32.39 us), limit 36,000
logic                           about 100,000 cells, limit 100,000
==============================  ===============================================

The RTL is frozen at commit 8bc1aeb, the RTL of the first full pass to the
GDS. A later change to rtl/ needs a reason from a report, a review or a
failing test, named in its commit message. The changes since the freeze are
listed in the table below.

==========================  ==================================================
file                        change and the report line that called for it
==========================  ==================================================
rtl/dpd_sequencer.v         ``entry_kind`` keeps its binary code
                            (``fsm_encoding = "none"``), and the solve delay
                            lines end at their last read stage. Sign-off rtl
                            check, item registers: "26 of 9781 registers'
                            next states differ from the RTL", with 4 RTL
                            registers that have no partner. Synthesis had
                            recoded ``entry_kind`` one-hot and renumbered
                            the trimmed delay lines from 0.
rtl/dpd_update.v            The lanes' 40-bit load value is a register
                            (``select_load_re``/``select_load_im``),
                            selected a cycle ahead by ``load_source_d2`` over
                            the next values of its source registers, so no
                            cycle moves; ``load_source_d3`` is gone. Sign-off
                            setup report at SS of the eighth pass, worst
                            path: ``u_update/load_source_d3[1]`` through the
                            40-bit load select to
                            ``g_lane[0].u_lane/acc_im[37]``.
rtl/dpd_capture.v           In a core reset the flush request stays high once
                            acknowledged until the core logic is released, so
                            the core reset's flush is one cycle. With
                            rtl/dpd_sequencer.v and rtl/dpd_adapter.v, the
                            new output ``flush_waiting`` (sequencer input
                            ``capture_flushing``) holds CAPTURE until a
                            flush request is acknowledged in or after the
                            reset. Testbench
                            test ``core_reset_stream``, which failed before
                            the change: pairs were accepted while the core
                            logic was in reset, and a block started later
                            than the first pair accepted after the CAPTURE
                            handshake.
rtl/dpd_update.v            The saturation flag takes the clamps of the
                            coefficient results only while ``fit_rejected``
                            is clear, because the b(i) products of the
                            normalization run after the fit check whatever
                            its outcome. Vectors test, case ``fit_clamp``:
                            status flags 0x1C against the model's 0x0C.
==========================  ==================================================


=========
Algorithm
=========

Model
=====

The basis is the main branch of the memory polynomial in "Design and
Implementation of a Neural Network Based Predistorter for Enhanced Mobile
Broadband", section "Memory Polynomial Predistortion", with the odd orders
p = 1, 3, 5, 7 and the memory taps m = 0 to 3 (P = 7 and M = 3 in that paper's
notation). The conjugate branch and the constant term are left out. The 16 terms
are ``phi_i(n) = psi_p(x(n - m))`` with ``psi_p(x) = x |x|^(p-1)`` and term index
``i = 4 * order_index + m``, where ``order_index = (p - 1) / 2``. In the
configuration fields of the interface, P counts the enabled orders (1 to 4, from
p = 1 upwards) and M the enabled taps (1 to 4, from m = 0).

Signals
=======

The reference r is the chain's actuator output, which is the PA input. The
feedback y is the feedback receiver's output. The front end aligns y to r to a
fraction of a sample and normalizes its gain, and the configured delay D trims
whole samples. The reference must be the actuator output, because a fit against
the actuator input would model the PA together with the set already applied, and
the next set would converge to identity.

Direct learning
===============

The adapter fits the PA in the forward direction (y from r) and then inverts the
fitted model, instead of fitting a post-inverse to the PA output. As the same
paper states in its section "Introduction", an indirect-learning fit converges to
a biased solution because of the noise in the PA output. In the forward fit the
feedback noise enters only the right-hand side of the normal equations, so it
does not bias the model.

Capture
=======

A capture is a packet of its own. A CAPTURE packet names a chain and arms the
capture buffer, which stores the next N + D + 3 sample pairs. The block records
its chain, N and D, and is complete once its last word has been written. An
adaptation request is started only with a complete block, and its cycle count
begins at its acceptance. The count therefore never depends on the sample stream
or on the phase between the two clocks, and the same block can be adapted again.

Steps
=====

An adaptation produces one set of 16 coefficients in seven steps.

1. The basis pass computes psi_1, psi_3, psi_5 and psi_7 of every reference
   sample of the block, three history samples included.
2. The Gram pass sums ``G = Phi(r)^H Phi(r)`` (16 diagonal and 120 upper
   entries) and ``c_y = Phi(r)^H y`` (16 entries), 152 complex 40-bit entries in
   all.
3. The model solve runs S Gauss-Seidel sweeps on ``G a = c_y`` from a = 0. The
   vector a is the PA model in the forward direction.
4. The model is normalized by 1/a(0), so the inversion loop has unit linear gain
   and zero phase on every chain. The fit is rejected if ``|a(0)|`` does not
   exceed ``|a(1)| + |a(2)| + |a(3)|`` (order 1, taps 0 to 3), because the inversion's
   recursion would then amplify an error from one sample to the next.
5. The inversion walks the block sample by sample. For sample n it starts from
   t(n) = r(n) and runs K iterations of ``t(n) += mu (z(n) - yhat(n))``, where
   yhat(n) is the normalized model over t(n) to t(n-3) and z(n) = s r(n). Earlier
   samples are final, so each corrected sample feeds the memory taps of the
   next. The final targets and model outputs are stored.
6. The target pass sums ``c_t = Phi(r)^H t``, and the DPD solve runs S sweeps on
   ``G w = c_t``, reusing G and its reciprocals.
7. The coefficients w, scaled by s^-p and rounded to 18-bit I and Q, are written
   to the chain's actuator, followed by the status word.

The target is s r rather than r because, from the second adaptation on, r
already carries the predistortion and its peaks ask for outputs that the PA
cannot deliver. A scale s below 1.0 keeps the targets reachable. The fitted map
takes r to the PA input t that yields the output s r. Written for that output, a
term of order p scales by 1/s^p, so each coefficient of order p is multiplied by
s^-p before it is sent, and the actuator keeps the scale of its input.

Solve and sweeps
================

Gauss-Seidel converges slowly on this Gram matrix, whose condition number
reaches 10^5 to 10^7, so the sweep count S is a configuration field (default 13).
Each sweep added costs 544 cycles over the two solves. Section "Gauss-Seidel
convergence of the solve" gives the distance from the exact solution and the
linearization reached at S = 8, 13, 16 and 32. The default after a core reset
is S = 13, the largest S that keeps the planned adaptation within 36,000 cycles
at four lanes. At S = 8 one set in eight was worse than no predistortion.
Another S is set by a SET_MODEL packet.


========
Numerics
========

The model and the RTL implement exactly the arithmetic of this section.

Notation
========

The operators are defined as follows.

* ``>>>`` is an arithmetic shift right (floor), ``>>`` a shift of an unsigned
  value.
* ``round_shift(v, k) = (v + 2^(k-1)) >>> k`` for k >= 1.
* ``satW(v)`` clamps v to the symmetric range
  ``[-(2^(W-1) - 1), 2^(W-1) - 1]``, so sat16 gives -32,767 to 32,767.
* Complex products are exact integers:
  ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)`` and
  ``conj(u) v = (ur vr + ui vi) + j(ur vi - ui vr)``. The three-multiply form in
  the lanes gives the same integers.
* An operation applied "per part" acts on the real and the imaginary part
  separately.

Formats
=======

Every quantity has the width and format below. A value in Q4.13 is the integer
X standing for X / 2^13, and one in Q1.15 the unsigned integer X standing for
X / 2^15.

=================================================  =====  ======================
quantity                                           bits   format
=================================================  =====  ======================
samples r, y, t, z, psi, stored model output          16  two's complement
squared magnitude m2                                  17  unsigned
lane product                                          37  two's complement
sums G, c_y, c_t (each part)                          40  two's complement
normalized Gram entries Gn (each part)                18  two's complement
normalized correlations cn (each part)                22  two's complement
reciprocal rcp, rcpP                                  19  unsigned
solve accumulator (each part)                         36  saturated
coefficients a, b, w and output w' (each part)        18  Q4.13
step mu, scale s                                      16  unsigned Q1.15
inversion residual e (each part)                      18  saturated
residual peak                                         16  unsigned
=================================================  =====  ======================

Capture
=======

Each of ref_i, ref_q, fb_i and fb_q is passed through sat16 on entry, so -32,768
becomes -32,767.

Basis
=====

For a sample x = (xi, xq) in sat16 range the generator computes the following.

* ``m2 = (xi*xi + xq*xq) >> 15`` (unsigned, 0 to 65,534).
* ``psi1 = x``.
* ``psi3 = (sat16((xi * m2) >>> 15), sat16((xq * m2) >>> 15))``.
* psi5 applies the same step to psi3, and psi7 to psi5, each with m2 of x.

From x in cycle c, m2 is valid in c+3, psi3 in c+5, psi5 in c+7 and psi7 in c+9
(two-stage multipliers).

Terms and enables
=================

``phi_i(n) = psi_p(r(n - m))`` with ``i = 4 * order_index + m``. Term i is
enabled when order_index < P and m < M. The lanes add no product of a disabled
term, so its row and column of G are zero and add nothing to OR_diag below.

Gram pass and product shift
===========================

Every product is shifted right by ``sh = max(0, ceil(log2 N) - 8)`` before it is
summed: sh is 0 for N = 64 to 256, 1 for 257 to 512 and 2 for 513 to 1,021. For
every entry with i <= j,

::

   G(i,j) = sum over n = 0..N-1 of  (re(conj(phi_i) phi_j) >>> sh)
                                 + j (im(conj(phi_i) phi_j) >>> sh)

in 40-bit two's complement. c_y(i) replaces phi_j by y(n), and c_t(i) by t(n).
A part of one product is below 2^31 and N / 2^sh never exceeds 256, so no sum
can reach 2^39.

Normalization shift
===================

OR_diag is the bitwise OR of re(G(i,i)) over i = 0 to 15 (all are >= 0), e is
the index of its leading one (e = -1 when OR_diag is 0) and
``sG = max(0, e - 16)``. Then

::

   Gn(i,j) = (sat18(re(G(i,j)) >>> sG), sat18(im(G(i,j)) >>> sG))
   cn(i)   = (sat22(re(c(i))   >>> sG), sat22(im(c(i))   >>> sG))

for c_y and c_t alike, with the same sG. For j < i, Gn(i,j) = conj(Gn(j,i)). The
saturation flag is set if any of these clamps changed a value.

Diagonal floor and reciprocals
==============================

Row i is skipped when term i is disabled or ``re(Gn(i,i)) < 64``. The diag_floor
flag is set when the row of an enabled term is skipped. At the normal drive of
-11 dBFS the order-7 rows can sit under the floor, so diag_floor is often set on
valid sets. For a kept row,
``d = re(Gn(i,i))`` (64 to 131,071), ``q(i) = floor(log2 d)`` and
``rcp(i) = floor(2^(q(i)+18) / d)``, so 2^17 < rcp(i) <= 2^18. A serial divider
computes the 16 reciprocals during the Gram pass, once the diagonal entries are
summed.

Gauss-Seidel solve
==================

The solution starts at x(0..15) = 0 (complex, Q4.13). For sweep = 1 to S and row
i = 0 to 15:

* a skipped row gives x(i) = 0,
* a kept row computes ``acc = (cn(i) << 13) - sum over j != i of Gn(i,j) x(j)``
  (complex and exact, j < i using this sweep's values), clamps each part with
  sat36 and sets ``x(i) = sat18(round_shift(acc * rcp(i), q(i) + 18))`` per
  part.

The model solve on c_y gives a. The DPD solve on c_t starts again from zero and
gives w.

Normalization by 1/a0 and fit check
===================================

Let a_m = x(m) of the model solve (order 1, tap m, zero for a disabled tap),
``mag_lo(z) = max(|zr|, |zi|)`` and
``mag_hi(z) = max(|zr|, |zi|) + (min(|zr|, |zi|) >> 1)``. The fit is rejected
(fit_rejected) if row 0 was skipped or if
``mag_lo(a_0) <= mag_hi(a_1) + mag_hi(a_2) + mag_hi(a_3)``.

Otherwise ``Pw = ar0^2 + ai0^2`` (> 0), ``qP = floor(log2 Pw)`` and
``rcpP = floor(2^(qP+18) / Pw)``. For every i, ``n(i) = a(i) conj(a(0))``
(complex, exact) and

::

   b(i) = (sat18(round_shift(re(n(i)) * rcpP, qP + 5)),
           sat18(round_shift(im(n(i)) * rcpP, qP + 5)))

after which b(0) is set to (8192, 0). A clamp here sets the saturation flag,
except for b(0).

The check does not reject a half-sample misalignment at the workload's bandwidth
of 0.2 of the sample rate for any S from 8 to 32, because the first sweeps put
almost the whole response on tap 0. It does reject one at 0.4 of the sample
rate, which is the bandwidth of the misaligned test vectors (section "Fit check
under a half-sample misalignment"). The fractional alignment of the front end is
therefore what keeps a misaligned feedback out of the fit.

Inversion
=========

The target is ``z(n) = (round_shift(s * r_i(n), 15), round_shift(s * r_q(n), 15))``.
History samples are t(n') = r(n') for n' < 0, and their basis words are those of
the basis buffers. For n = 0 to N-1, t = r(n), and for it = 1 to K:

* ``Sy = sum over the 16 terms of b(i) psi_p(t(n - m))`` (complex, exact), with
  the current t for m = 0 and the final t(n-1), t(n-2), t(n-3) for m = 1 to 3.
  In iteration 1, psi(t) = psi(r(n)) is read from the basis buffers.
* ``yh = round_shift(Sy, 13)`` per part, without a clamp, and
  ``e = sat18(z - yh)`` per part.
* ``t = sat16(t + round_shift(mu * e, 15))`` per part. A clamp here sets the
  saturation flag.

After the K-th iteration t(n) is final. The target buffer takes t(n) and the
model buffer takes sat16(yh) of the K-th iteration, computed before that
iteration's update.

The residual peak is the maximum over n of
``max(|zr(n) - mr(n)|, |zi(n) - mi(n)|)``, where m(n) is the stored model
output, and it is clamped to 65,535. The target pass computes it from the
reference and model buffers.

Target pass and output scaling
==============================

c_t follows the Gram rule with t(n) from the target buffer, cn uses the same sG,
and the DPD solve skips the same rows and uses the same reciprocals. The scale
factors are

::

   u  = floor(2^30 / s)
   g1 = u
   g2 = round_shift(u * u, 15)
   g3 = round_shift(g2 * u, 15)
   g5 = round_shift(g3 * g2, 15)
   g7 = round_shift(g5 * g2, 15)

where g2 serves only as a step. Output coefficient i of order p is
``w'(i) = sat18(round_shift(w(i) * g_p, 15))`` per part, and zero for a
disabled term. A clamp here sets the saturation flag.

The set is valid unless no_block or fit_rejected is set. diag_floor and
saturation are reported but do not by themselves make the set invalid.


========
Schedule
========

The sequencer runs phases of fixed length, so the cycle count depends only on N,
K, S and LANES. adapt_cycles is the cycle of the status word's handshake counted
from the ADAPT handshake, which is cycle 0, with coef_ready held high. The
set-up phase begins in cycle 1 and the phases follow without gaps. The phases of
an adaptation with a complete block are listed below, with their lengths at the
planned values LANES = 4, N = 256, K = 4 and S = 13.

===============================  ===================================  =========
phase                            cycles                               planned
===============================  ===================================  =========
set-up                           16                                          16
basis pass                       N + 16                                     272
Gram pass                        ceil(152 / LANES) * (N + 4) + 8          9,888
model solve                      S * 16 * 17 + 16                         3,552
normalization and fit check      48                                          48
inversion                        N * K * 17 + 16                         17,424
target pass                      ceil(16 / LANES) * (N + 4) + 8           1,048
DPD solve                        S * 16 * 17 + 16                         3,552
output                           17                                          17
total                                                                    35,817
===============================  ===================================  =========

The output phase begins in cycle start_out. Word w (0 to 15) is offered from
cycle start_out + w on and, with coef_ready high, accepted in that cycle. The
status word is accepted in cycle start_out + 16, the last cycle of the phase.
Cycles with coef_ready low only add to the count.

A rejected fit stops after the normalization phase and sends the status word
alone, so adapt_cycles = 16 + (N + 16) + Gram pass + model solve + 48 + 1, which
is 13,777 at the planned values. A request without a complete block gives
adapt_cycles = 17.

Gram group g (0 to ceil(152 / LANES) - 1) holds entries LANES * g to
LANES * g + LANES - 1 below 152, and lane k takes entry LANES * g + k. The
diagonal entries come first, so they are all summed after ceil(16 / LANES)
groups. Target-pass group g holds entries 152 + LANES * g + k.

The lane count changes only the two passes. The totals at N = 256, K = 4 and
S = 13 for each lane count are listed below. LANES = 3 misses the 36,000-cycle
limit and is not accepted.

=====  ======
LANES  cycles
=====  ======
3      39,717
4      35,817
5      33,997
6      32,437
=====  ======

The testbench prints the measured count as ``FIGURE adapt_cycles`` and the
model's count for the same adaptation as ``FIGURE model_cycles``. They must be
equal, and the count at the planned values may not exceed 36,000.

The testbench runs the design at its default of four lanes. scripts/check_lanes
runs each of its runs at five and at six lanes, on a copy of the RTL whose top
default is that count, with the cases of tests/cases/lanes5 and
tests/cases/lanes6, which model/gen_vectors.py --lanes N writes with the same
words and that count's cycles.


=====
Units
=====

The design is one flat level with top module dpd_adapter. Eighteen macros and
about 100,000 cells can be routed flat in one run, and a hardened partition
would add a second insertion delay under the clock's limit. Macros sit behind
dpd_sram_pair, clock gates behind dpd_clock_gate (the ICGx1_ASAP7_75t_R cell)
and synchronizers behind dpd_sync (two flops, parameter WIDTH). dpd_mult is a
signed multiplier registered twice. The flow finds objects by the instance names
below.

The units are listed below with their first estimates and the counts of the
first synthesis at LANES = 4 (cells, submodules included). That synthesis mapped
ripple-carry adders, and its counts are not final.

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 34 8 8

   * - unit
     - instance
     - module
     - contents
     - estimate
     - first synthesis
   * - reset
     - u_reset
     - dpd_reset
     - reset synchronizers of both domains
     - not estimated
     - 19
   * - capture buffer
     - u_capture
     - dpd_capture
     - asynchronous FIFO (8 x 64 bits, Gray pointers), flush handshake, word
       packing, reference and feedback writes
     - 3,000
     - 4,341
   * - sequencer
     - u_sequencer
     - dpd_sequencer
     - command decoder, staging and working configuration, phase control,
       output formatter and status
     - 3,000
     - 3,601
   * - operand window
     - u_window
     - dpd_window
     - 16 terms, y and t, history
     - with the lanes
     - 10,316
   * - basis generator
     - u_basis
     - dpd_basis
     - m2, psi3, psi5, psi7 with two-stage multipliers, shared by the basis
       pass and the inversion
     - 13,000
     - 13,212
   * - lane array
     - g_lane[k].u_lane
     - dpd_lane x LANES
     - complex multiply-accumulate in the three-multiply form, 40-bit
       accumulator
     - 7,000 a lane
     - 10,772 a lane
   * - residual and update
     - u_update
     - dpd_update
     - normalization shifter, divider, reciprocal multiply, residual and
       update, scale factors, with their multipliers
     - 6,000
     - 16,923
   * - memory interfaces
     - u_mem_ref ... u_mem_gram
     - dpd_sram_pair x 9
     - input registers, read registers
     - 2,400
     - 537 a pair
   * - top level
     - dpd_adapter
     -
     - memory port selects, buffers that synthesis adds at the top
     - not estimated
     - 14,260
   * - total at LANES = 4
     -
     -
     -
     - 55,400
     - 110,593

The planned size of about 50,000 cells could not be met without cutting
function, so it is corrected to about 100,000 cells. The locked ceiling of the
specification is 100,000 cells, and sign-off admits 1.5 times that figure at
synthesis. The size is set by the following:

* three 19 x 19 multipliers in every lane,
* ten multipliers in the basis generator,
* the reciprocal and scale multipliers of the update unit,
* 267 flops in each of the nine memory interfaces (138 input, 128 read and the
  read flag),
* the 512 flops of the FIFO storage,
* an inverter on every DFFHQN flop, because the ASAP7 scan flops have only a QN
  output.

With prefix adders and Booth multipliers the synthesis counted 106,306 cells and
10,501 flops. After the timing changes of the RTL (registered operand selects,
coef_ready decoupled from the datapath, the lane's load value taken at the
product's cycle) it counts 99,608 cells and 9,734 flops. LANES stays at 4,
because every further lane adds about 10,800 cells and would take the block past
the ceiling.


========
Memories
========

The nine logical 256 x 128 buffers of the original banking are eighteen
fakeram_256x64 macros on the same address map. Each dpd_sram_pair holds u_lo
(bits 63:0) and u_hi (bits 127:64), which share address, enable and write
strobe. Both halves are read in the same cycle and the 128-bit word is
registered at once, so each buffer keeps the bandwidth (one word a cycle) and
the read latency of the withdrawn 256 x 128, and the schedule is unchanged. The
kit set-up script removes the withdrawn fakeram_256x128 views, so an instance of
that shape fails synthesis.

A request in cycle c (ce, we, addr, wdata) is registered at the end of c, and
the macros act at the end of c+1. Read data is valid in the read register from
cycle c+3 (read latency 3) and holds until the next read lands. A write
requested in cycle c is in the array from cycle c+2. The macro has no bit mask
and every write is a full word assembled in registers.

Each sample buffer holds 1,024 complex samples as 256 words of four. Sample k is
word k >> 2, bits ``32*(k&3)+31 : 32*(k&3)``, with Q in the upper and I in the
lower 16 bits. A captured block occupies indices 0 to N+D+2 of ref and fb, and
unused lanes of its last word are written zero, so N + D + 3 may not exceed
1,024. Indices map to the algorithm's samples as r(n) = ref[n+3] for n = -3 to
N-1 and y(n) = fb[n+3+D] for n = 0 to N-1.

The buffers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 44 20 22

   * - instance
     - contents
     - written by
     - read by
   * - u_mem_ref
     - reference r, indices 0 to N+D+2
     - capture
     - basis pass, inversion, target pass
   * - u_mem_fb
     - feedback y, indices 0 to N+D+2
     - capture
     - Gram pass
   * - u_mem_tgt
     - tgt[n+3] = final t(n)
     - inversion
     - target pass
   * - u_mem_bas1, u_mem_bas3, u_mem_bas5, u_mem_bas7
     - psi_p of ref[k] for k = 0 to N+2, all four orders whatever P is
     - basis pass
     - Gram pass, target pass, inversion
   * - u_mem_mdl
     - mdl[n+3] = sat16 of yh(n) from the last iteration
     - inversion
     - target pass (residual peak)
   * - u_mem_gram
     - entry e (0 to 167) in word e, im in bits 79:40, re in bits 39:0,
       upper bits zero
     - lanes
     - normalization, solves

Gram entries are ordered as follows: e = 0 to 15 hold G(i,i); e = 16 to 135 hold
G(i,j) for i < j, row by row (i = 0 with j = 1 to 15, then i = 1 with j = 2 to
15, and so on); e = 136 to 151 hold c_y(i); and e = 152 to 167 hold c_t(i). The
vectors a, b and w are held in registers, because a solve reads one Gram entry
and one coefficient every cycle.


===============================
Clocks, resets and crossings
===============================

clk_sample clocks only the write side of the capture FIFO, its synchronizers,
the sample-domain reset and cap_ready. Everything else, the 18 macros included,
is on clk_core. The two clocks are asynchronous.

Every reset is synchronous, because the ASAP7 scan flops have no asynchronous
one, and flops that need no reset have none (the FIFO's write pointer is
cleared only by the flush request). Each reset is synchronized in its own domain for assertion and
for release. In dpd_reset, rst_X_n passes a two-flop synchronizer and one more
stage register. port_reset_X is registered from the OR of the synchronizer
output and the stage, and logic_reset_X is registered from the stage. The port
reset therefore asserts one cycle before the logic reset and releases with it,
so a reset seen for a single cycle still closes the ports for as long as the
logic is in reset. The handshake outputs are ANDs of flop outputs,

::

   cmd_ready  = cmd_ready_q  & ~port_reset_core
   coef_valid = coef_valid_q & ~port_reset_core
   cap_ready  = cap_ready_q  & ~port_reset_sample & ~flush_sample

and the flops behind cmd_ready and coef_valid are cleared by the logic reset,
so these ports open one cycle after the logic is released at the earliest.
cap_ready stays low until the FIFO flush has ended. The sample domain's logic
reset is also synchronized into clk_core for the FIFO flush. The core reset
reaches the sample domain only as the flush request. scan_mode = 1 holds
port_reset_X and logic_reset_X at 0. The reset synchronizer flops stay out of the
scan chains.

A flush is one four-phase cycle of a request from the core half and an
acknowledgement from the sample half. The core half stops popping and holds its
read pointer at zero from a core reset or a sample reset seen in clk_core until
one cycle after a counted cycle has ended. It raises the request only while it
sees no acknowledgement. The sample half holds its write pointer at zero and
cap_ready low while it sees the request, and after its own reset it also keeps
cap_ready low until it has acknowledged a request.

In a core reset with no sample reset seen in clk_core, the core half keeps an
acknowledged request high until the core logic is released, so the core reset's
flush is one cycle, and the write pointer stays at zero from the sample half's
first sight of the request until after the release.
A core reset shorter than the request's way to the sample half ends before that
half has cleared its write pointer, and pairs accepted until then are
discarded. The core half therefore holds CAPTURE (flush_waiting of dpd_capture,
capture_flushing of dpd_sequencer) from the core reset until it sees a request
acknowledged in or after the reset, so a CAPTURE accepted after a core reset
stores every pair accepted after its handshake.

Both halves count the same cycle. While its port reset is asserted and for four
clk_sample cycles after it, the sample half holds its acknowledgement high
without counting it. That gives every handshake flop a defined value after a
reset and makes the core half drop any request it had in flight, since the core
half drops an acknowledged request while it sees a sample reset, in a core
reset too. The four cycles let such a stale request leave the sample half's
synchronizer before the acknowledgement may fall (margin 3 x 2,034.505 - 4 x
904.224 ps, about 2.5 ns). The core half keeps its flush start one core cycle
past the end of the sample reset seen in clk_core, so the forced
acknowledgement is never counted there either (margin 2,034.505 - 904.224 ps,
about 1.13 ns), and it repeats a cycle only when the sample half did not count
it. These margins assume one cycle of uncertainty in each synchronizer and rely
on clk_sample being slower than clk_core. Both domains must be reset once after
power-up. The behaviour seen at the ports is given in "dpd_adapter interface",
section "Resets".

The bounds that the interface gives for the flush follow from the steps below,
with clk_sample running. Each crossing takes at most three cycles of the
receiving clock and the register that acts on it one more, so a step across
the domains costs 4 Ts or 4 Tc (Ts = 2,034.505 ps, Tc = 904.224 ps). A reset's
logic is released at most 5 cycles of its clock after its input rises, the
logic of the shortest core reset starts at most 4 Tc after rst_core_n rises,
and the forced acknowledgement falls at most 5 Ts after the sample logic's
release.

=============================================  ===============================  ==========
bound                                          worst case                       limit
=============================================  ===============================  ==========
cap_ready high after a sample reset            10 Ts + 4 Tc + 4 Ts + 4 Tc +     22 Ts
                                               4 Ts = 43.9 ns = 21.6 Ts
cap_ready high after a core reset, an earlier  4 Tc + 4 Ts + 4 Tc + 4 Ts +      22 Ts
flush cycle ending as it begins                4 Tc + 4 Ts = 35.3 ns = 17.3 Ts
CAPTURE hold after a core reset alone          4 Tc + 4 Ts + 4 Tc + 4 Ts +      32 Tc
                                               3 Tc = 26.2 ns = 29.0 Tc
CAPTURE hold after the later release, a        10 Ts + 4 Tc + 4 Ts + 3 Tc =     40 Tc
sample reset meeting the core reset            34.8 ns = 38.5 Tc
=============================================  ===============================  ==========

The signals that cross between the domains are listed below. Nothing else
crosses. Arming is done in the core domain, which counts the pairs it pops, so
the sample side never needs N.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - crossing
     - scheme
   * - rst_core_n into clk_core, rst_sample_n into clk_sample
     - two-flop synchronizer and two registers (dpd_reset)
   * - sample-domain logic reset into clk_core
     - two-flop synchronizer
   * - flush request to the sample half, acknowledgement to the core half
     - two-flop synchronizer each
   * - FIFO write pointer to core, read pointer to sample
     - Gray code, two-flop synchronizer
   * - FIFO data to core
     - qualified by the synchronized write pointer


==========
Test modes
==========

The block has two modes, listed below.

=====  =======  =========  ============================================
mode   scan_en  scan_mode  clocks
=====  =======  =========  ============================================
func   0        0          clk_core 904.224 ps, clk_sample 2034.505 ps
shift  1        1          both 10 ns from the tester
=====  =======  =========  ============================================

The design is fully scanned with 32 chains, so scan_in and scan_out are 32 bits
wide. Each chain stays inside one clock domain and holds at most 400 flops.
Chains 0 and 1 are on clk_sample, because the FIFO storage alone is 512 flops,
and chains 2 to 31 on clk_core. The RTL ties scan_out to 0 and the flow
stitches the chains. The ASAP7 scan flop (SDFH) has only a QN output, so the
chains invert.

The clock gates are ICG cells behind dpd_clock_gate, with SE on scan_en, so
every gated clock runs during shift. The gated groups are the lanes, the basis
generator, the operand window and the input registers of each memory pair.


=========
Floorplan
=========

The floorplan was first derived from the cell estimate of section "Units",
and each synthesis sized it again until the RTL freeze. The outline is now
fixed at the freeze and given to the floorplan stage as figures
(FLOW_CORE_WIDTH and FLOW_CORE_HEIGHT in flow/config.mk). The die area is a
goal of the locked limits, at most 51,460 um2.

The outline follows from the frozen netlist as shown below. Its synthesis
counts about twice the estimated cells, so the least core width given under
"Sizes" no longer binds.

==============================================  ===============================
item                                            value
==============================================  ===============================
cells at synthesis (frozen netlist)             12,785.9 um2
macros, 18 x 16.72 x 42.0 um                    12,640.3 um2
core area at 52% utilization                    48,896.5 um2
core height, 3:2, up to a whole row pair        180.55 um, so 180.90 um (670 rows)
core width, 1.5 x 180.90 um                     271.35 um (5,025 sites)
starting utilization                            51.8%
die, with margins of 3.24 um and 2.16 um        277.83 x 185.22 um (51,459.7 um2)
==============================================  ===============================

The stage stops if the given core is not a whole number of row pairs and
sites, or is narrower than the macro rows need. It measures the synthesized
cell area and keeps it with the design, and scripts/check_floorplan fails the
placed design if the starting utilization is more than one point from 52% or
the core differs from the given figures. A netlist that grows past that point
needs a new outline, which is a change of the locked limits.

Sizes
=====

Utilization counts cells and macros over the core, the outline is a 3:2
rectangle, and the core is a whole number of row pairs high. The main sizes at
the estimate are listed below.

==============================================  ===============================
item                                            value
==============================================  ===============================
macro area, 18 x 16.72 x 42.0 um                12,640 um2
standard-cell area (estimate)                   7,000 um2
core at 52% utilization, 3:2                    238.1 x 158.8 um
pair, 16.72 + 12.0 + 16.72 um                   45.44 x 42.0 um
least core width, 4 x 45.44 + 20 + 2 x 24.72    251.2 um
core at the estimate, 622 rows                  251.9 x 167.9 um (46.4%)
band between the macro rows, 167.9 - 2 x 42.0   83.9 um
die margins, 60 sites and 8 rows                3.24 um and 2.16 um
die at the estimate                             258.4 x 172.3 um
==============================================  ===============================

The macro rows and the gram column need a core at least 251.2 um wide: four
pairs, the 20 um pin gap, and on each side of the centred rows one macro width
and 8 um of spacing for the gram column. At the estimate this width binds, so
the core is raised by row pairs until it is wide enough and the utilization
falls to 46.4%. The 52% start holds from about 9,240 um2 of cells on.

Macro rows
==========

The macros stand upright in two rows, flush with the north and south core
edges, so no row of cells is cut short against a macro. Each pair is placed as
a facing pair: u_lo mirrored so that its pins face east, a 12 um channel, and
u_hi unmirrored with its pins facing west. The pair's buses meet in the channel,
and its read register sits at the channel mouth on the band side. Pairs abut on
their pin-less edges. The macros of the south row are also flipped top to
bottom, so that their read-data pins face the band as in the north row.

Both rows are centred on the core's vertical centre line. The north row holds
ref and bas1 west of a 20 um pin gap and bas3 and tgt east of it, and the gap
carries the cmd pins, clk_core and rst_core_n. The south row holds fb, bas5,
bas7 and mdl from the same west end. The gram pair stands as a column at the
east edge of the core, 8 um from the row ends, u_hi above and u_lo below the
band's centre line. Both face west, so their read-data pins meet at the band's
centre beside the update unit.

Every macro has a 2 um halo, and the rows under the macros and their halos are
cut.

Channels
========

A fakeram_256x64 has 139 signal pins on one 42 um edge in M4 (64 read, 64
write, 8 address, enable, write strobe and clock), about 0.29 um apart, and it
blocks M1 to M4. A pair's channel therefore carries 278 pin nets. The 12 um
channel is sized for two loads.

* Cells: the pair's 138 input flops and 128 read flops (SDFHx1, 97 um2) and
  about five hold buffers for each of the 148 macro inputs (43 um2) fill 42% of
  the 336 um2 of rows left between the halos.
* Wires: the channel has about 770 vertical tracks on M3, M5 and M7. The 266
  nets that leave the mouth for the band (read data, write data and controls)
  use about a third of them, which leaves the rest for the clock and the power
  vias.

Band
====

The band holds the logic from west to east: the capture FIFO next to the west
pins, the operand window, the basis generator and the lanes in the middle, and
the update unit and the output formatter east of the lanes, beside the gram
column. The clock root is at the band centre, and clk_core reaches it from its
north pin through the gap.

Pins
====

The ports are grouped by interface, one edge each. Pins on the west and east
edges are on M6, those on the north and south edges on M5, at least two tracks
apart. The edges and the room each interface has at the
estimate are listed below.

=====  ============================================  ====  ===================
edge   ports                                         pins  room
=====  ============================================  ====  ===================
west   clk_sample, rst_sample_n, cap_*                 68  band, 79.9 um
north  clk_core, rst_core_n                             2  centre, 2 um
north  cmd_*                                           34  gap, 16.0 um
east   coef_*                                          66  band, 79.9 um
south  scan_en, scan_mode, scan_in, scan_out           66  24.3 um
=====  ============================================  ====  ===================

The band's pins lie between the halos of the macro rows. The east pins cross the
gram column on M6, above its M1 to M4 blockage. The scan pins lie between the
south row's east end and the gram column, where the 66 pins at two M5 tracks
take 6.3 um.

Layers and grid
===============

Signals route on M2 to M7. The power grid is straps on M8 and M9, with via
stacks down to the M1 and M2 rails and to the macros' M4 supply pins. The
block's power pins are the M9 straps. The grid's shapes are listed in the
table below (widths and pitches in um, the pitch between straps of one net).

==================  =============================================  =====  =====
layer               shape                                          width  pitch
==================  =============================================  =====  =====
M1, M2              rails along the rows                           0.018  0.54
M9                  straps across the rows, VDD and VSS alternate  1.6    5.4
M8                  straps along the rows, each between two rails  0.144  1.08
M2 to M9 stacks     one cut a level, at each rail under its strap  --     --
M4 to M9 stacks     across the strap's width, at each macro bar    --     --
==================  =============================================  =====  =====

The stacks down to the rails pass through M8, so an M8 strap over a rail
would meet the stacks of that rail. Each M8 strap therefore lies in the gap
between two rails and clears both rails' stacks by 43 nm, and its own M8 to
M9 cuts stay apart from the stacks' cuts. With the straps 2.7 um apart, three
straps of each net cross every macro.


==============
Timing budgets
==============

Sign-off is at the slow corner (SS, 0.63 V, 100 C) with OCV, and hold also at
the fast corner. Setup uncertainty is 27 ps on clk_core and 60 ps on clk_sample,
and hold uncertainty 8 ps.

Port budgets
============

Port delays count from the mean clock arrival at the registers. Each
interface's returning ready takes the interface's own figure. The budgets are
listed below, with the time left inside the block after the outside delay and
the setup uncertainty.

==================================  ==========  =========  =======  ==========
ports                               clock       period ps  outside  inside ps
==================================  ==========  =========  =======  ==========
cap_valid, cap_data in              clk_sample  2,034.505      815     1,159.5
cap_ready out                       clk_sample  2,034.505      815     1,159.5
cmd_valid, cmd_data in              clk_core      904.224      450       427.2
cmd_ready out                       clk_core      904.224      450       427.2
coef_valid, coef_data out           clk_core      904.224      405       472.2
coef_ready in                       clk_core      904.224      405       472.2
scan, cap, cmd, coef in shift mode  both         10,000      3,000     6,940.0
==================================  ==========  =========  =======  ==========

The minimum delay of every port is 0 ps, except for coef_valid and coef_data,
whose -75 ps is derived under "Coefficient hold at the actuators".

SRAM read path
==============

Each read of a pair must reach its read register in one cycle. The macro has
only a typical view, so its clock-to-output of 218 ps takes a 10% derate, and
the figures below are estimates until the routed design is timed.

======================================================  ======
item                                                    ps
======================================================  ======
setup uncertainty                                           27
skew between the macro clock pin and the read register      30
macro clock-to-output, 218 ps + 10%                        240
wire, macro pin to read register at the channel mouth       60
load select at the read register                            35
setup of the scan flop                                      40
total                                                      432
slack                                                      472
======================================================  ======

The macro's view asks 50 ps of setup and 50 ps of hold on every input. The input
registers sit in the channel, and the hold buffers of section "Channels" cover
the hold at the fast corner.

Accumulate
==========

Each lane's 40-bit accumulate closes in one cycle. The budget is listed below.

======================================================  ======
item                                                    ps
======================================================  ======
setup uncertainty                                           27
skew                                                        30
clock-to-output of the product register                     60
shift by sh and sign select                                 80
load select                                                 35
setup of the scan flop                                      40
left for the 40-bit add and its wires                      632
======================================================  ======

Inversion recurrence
====================

Each corrected sample feeds the next sample's memory taps, so the inversion is a
recurrence that pipelining cannot shorten. One iteration takes R = 17 cycles
(the specification's limit is 18), with every stage in one cycle. The stages
of an iteration are listed below, counted from the cycle in which t enters the
basis generator.

=====  =====================================================================
cycle  result
=====  =====================================================================
0      t of this iteration enters the basis generator
3      m2 of t
5      psi3
7      psi5
9      psi7
13     last m = 0 product summed, Sy complete
14     residual e = sat18(z - yh)
16     mu e
17     updated t, which is cycle 0 of the next iteration
=====  =====================================================================

The m = 1 to 3 products use final samples and are summed earlier. Iteration 1
takes psi(r(n)) from the basis pairs, because t(n) starts at r(n), which frees
the basis generator in its cycle 0 for the final t(n-1). Its psi words arrive on
the same path as the m = 0 words of later iterations and are kept for the m = 1
to 3 products of the following iterations and samples.

Clock tree
==========

The clk_core tree is built by script (flow/scripts/clock_tree.tcl) rather
than by the stock tree builder, which gave the ungated registers a six-level
tree, padded its branches with chains of delay buffers to its slowest one and
reached 600 ps. Every register is seven stages below the entry buffer beside
the clk_core pin: the root and levels 4 to 0. Level 0 buffers (leaves) drive
at most 20 register clock pins within 24 um. Each level above is formed by
splitting its loads in halves across the wider side, with the buffer at the
centre of what it drives. Upper levels use BUFx16f and BUFx24 cells because
they drive long wires, and the leaves BUFx8 to BUFx16f, chosen towards the
median arrival.

A clock gate takes the place of the buffer at its level, is moved to the
centre of its registers and drives one buffer beside it. The window's term gate
hangs directly on the window gate. Each SRAM clock pin has a buffer beside it,
fed from a buffer at the mouth of its pair's channel, with the feed on the
tree's level 3. The aim was to clock the SRAM ahead of the registers that
drive its inputs and so ease its 50 ps hold time. It does not: those
registers (addr_q, wdata_q and the enables) sit below the pair's input gate,
and on the ninth pass's final database with its SPEF the SRAM clock pins
arrive 16 to 39 ps after them at FF and 20 to 43 ps after them at SS (the
worst hold path to wd_in[7] and addr_in[2] of each pair's low macro, read by
OpenSTA with the func.sdc derates). That lateness plus the 50 ps hold time is
why the SRAM inputs take the largest class of hold buffers (runs/
closure_analysis.rst, hold buffers by class; runs/tenth_pass.rst). clk_sample,
with about 540 registers in the capture unit, takes the stock
tree builder.

The latest arrival at any clk_core register or SRAM clock pin at the slow
corner is at most 350 ps, the specification's cap. Registers on the command and
coefficient ports may not arrive before 300 ps, which narrows the gap to the
actuators' 350 ps; the output paths pay the rest (see "Coefficient hold at
the actuators"). Delay buffers, where the tree arrives
early, go on the trunk between the entry and the root, never on branches.
scripts/check_clock measures both figures. The flops and the clock tree's
buffers are built of LVT cells, and so are the clock gates: the tree stage
swaps each of the RTL's RVT ICGx1 for the LVT ICGx1, or for the LVT ICGx2
where the gate drives another gate (flow/scripts/clock_tree.tcl). The window
taps sit behind two gates in series, and with RVT gates they arrived last,
beyond the cap (runs/tenth_pass.rst). SLVT cells may not exceed 28% of
all cells.

Routed, the tree arrives about 20 ps later than its estimate at the tree
stage (384.7 ps against 363.5 ps at SS), so the routed database goes through
a threshold ECO (flow/scripts/vt_eco.tcl) before the final stage. It swaps
cells only between the kit's threshold flavours, which share outline and pin
shapes, so every routed wire and its extracted parasitics stay. Tree cells
and clock gates above registers later than 345 ps take a faster flavour and
those above port registers earlier than 300 ps a slower one; then the tree
cells next to the registers of failing paths step where that lowers the
setup and hold misses, the cells of setup-critical paths go faster and those
of hold-critical paths slower, and the drivers of nets over the slew limit
go faster. So the tree keeps its structure and LVT cells but for the stepped
ones, which are SLVT or RVT (runs/sixth_pass.rst).

A net ECO (flow/scripts/net_eco.tcl) follows it, for the few misses that a
flavour cannot close. Each net with a pin over the slew limit gets a buffer
of the slowest flavour in front of its loads farther than 20 um from the
driver, halfway to them. For each path with less than 13 ps of setup slack, the
capturing register then gets its clock through a buffer of its own (useful
skew): of six buffer cells, the one that leaves the most slack on both sides
of the register, its own path and the paths that it launches, where its
inputs keep 5 ps of hold, its clock arrives by 345 ps, and it is not a port
register. The cells of paths still short take another size of their family
and flavour, and the capturing register its faster flavour, where the path
gains and hold keeps 5 ps. Each endpoint short of hold by less than 6 ps at
SS or FF, port paths included, then gets a BUFx2 of the slowest flavour in
front of its pin (for an output port, in front of the port's output buffer),
where the endpoint keeps 13 ps of setup. Last in each pass, each net whose
driver's load is within 10% of the driver's capacitance limit or over it
gets a buffer as the slew step gives one (its farther half of loads if none
is farther than 20 um). Sign-off judges capacitance on every driver, and no
step after routing judged it before the twelfth pass: in the eleventh pass
one driver ended over its limit on the routed wires (u_sequencer/_4231_, an
AOI21x1 on ref_addr[2], 23.76 fF against 23.04 fF; runs/eleventh_pass.rst).
The step comes last since, until the next extraction, the driver's net keeps
its old wire in the estimate: on the eleventh pass's final database the
three buffers that it gives there (ref_addr[2], [0] and [6], each a single
load at u_mem_ref's address register) took the estimated setup slack of
those paths from 26.5, 30.3 and 36.1 ps to 2.1, 11.3 and 15.2 ps, and the
setup step would act on that. The flavour swaps alone cannot help
a path whose cells are already of the slowest flavour, as on the eighth
pass's worst hold path (scan_in[5] to u_capture/fb_pack[1][29]/SI). New and
resized cells take fill sites in their own row, so no other cell moves, and
only the nets of the changed cells lose their wires and are routed again.
The new wires are then extracted. Since each change is judged on the wires
before it, a further pass repairs on the new parasitics while setup is below
10 ps, hold below 6 ps, or a pin is over its slew or capacitance limit, up
to four passes. A skew buffer's clock arrival
is judged before its net is routed: in the tenth pass one kept at 343.4 ps
arrived at 350.1 ps routed (runs/tenth_pass.rst). So, on the last
extraction, the tree cells above registers later than 345 ps take a faster
flavour, as in the threshold ECO's clock trim. Last, the cells of paths short
of hold go slower, with any driver that a slower flavour would put over the
slew limit held at its flavour (runs/seventh_pass.rst, runs/eighth_pass.rst),
and any cell of a net that a slower load would put over its driver's
capacitance limit taken back to its flavour.

Coefficient hold at the actuators
=================================

coef_valid and coef_data leave port registers in u_sequencer and are taken by
the shadow registers of the 16 actuators, which share clk_core. Hold is met at
an actuator flop when the earliest arrival at the coef port is at least the
actuator's clock latency plus the hold time of its flop and the hold
uncertainty of 8 ps. The arrival counts from the clock edge at the clk_core pin
and includes the block's own insertion at the port register, its
clock-to-output and the minimum delay of the output path.

The actuators' trees are balanced to 350 ps at the slow corner. They are built
from the same library, so their latency at FF is taken as 350 ps scaled by the
ratio of this block's latest clk_core register arrival at FF to that at SS,
both measured on the same database. On the final database of the eighth pass
these arrivals are 227.0 ps and 345.1 ps, which gives 230.2 ps.

The actuators' flops are taken to be DFFHQNx1_ASAP7_75t_L. Its hold_rising
constraint in the kit's LVT sequential Liberty, the larger of the rise and fall
tables for data and clock slews up to 40 ps, is 23.0 ps at SS and 14.3 ps at FF,
both from the fall table. These are rounded up to 25 ps and 15 ps.

scripts/check_coef_hold measures the clock arrivals and the earliest arrival at
each of the 65 coef ports on the final database with its extracted parasitics,
in one timing session at SS and one at FF with that corner's Liberty, and
fails if any port arrives before its corner's requirement. The requirement
comes from the measured arrivals, not from the minimum output delay in
constraints/func.sdc. The requirement and the figures of the eighth and
ninth passes are listed below.

======  ======  ==========  =======  ===========  ===========  =============  =========
pass    corner  latency ps  hold ps  required ps  earliest ps  port           margin ps
======  ======  ==========  =======  ===========  ===========  =============  =========
eighth  SS           350.0       25        383.0        375.8  coef_data[12]       -7.2
eighth  FF           230.2       15        253.2        227.2  coef_data[12]      -26.0
ninth   SS           350.0       25        383.0        456.7  coef_data[7]       +73.7
ninth   FF           236.7       15        259.7        267.6  coef_data[7]        +8.0
======  ======  ==========  =======  ===========  ===========  =============  =========

The eighth pass fails this check. At SS 13 of the 65 ports arrive early, and at
FF all 65 do. The port registers' floor of 300 ps therefore does not by itself
keep the coefficient writes clear of hold.

The gap is paid from the output paths rather than by clocking the port
registers later. The port registers already sit at 300 ps to 310 ps of the
350 ps cap, together with the command registers, and moving them would change
the tree. The coefficient outputs have over 148 ps of setup slack at SS in the
eighth pass, so delay on their paths costs nothing. constraints/func.sdc gives
them a minimum output delay of -75 ps against the clock's mean register
arrival (about 174 ps at FF in the eighth pass), so that hold repair at every
stage holds the earliest arrival at FF to about 174 + 75 + 8 = 257 ps, above
the 253.2 ps required. One figure serves every corner in an SDC, and at FF the
gap to the mean is smaller than at SS in picoseconds but binds, since the
output path's delay grows by about half again from FF to SS. At SS the SDC
asks only for about 339 ps, so the SS requirement rests on that growth, and
scripts/check_coef_hold judges both corners. The ninth pass, the first built
with the -75 ps delay, meets both (runs/ninth_pass.rst).

The -75 ps rests on the gap between the mean register arrival and the
actuators' latency, which follows the latest arrival. The fourteenth pass's
tree lies lower at its mean against its latest arrival, and its net ECO left
21 ports short at FF, by up to 8.1 ps (runs/fourteenth_pass.rst). A
coefficient port ECO (flow/scripts/coef_eco.tcl) therefore follows the net
ECO. It runs scripts/check_coef_hold on the net ECO's extracted wires and, in
its own session, lowers the ports' minimum output delay until each port's
hold slack at FF equals its margin to the requirement less the 3 ps hold
band. The net ECO's hold buffer step then puts a BUFx2 of the slowest flavour
in front of each port still short, and only the changed nets are routed
again. A port that stays short after the new wires are extracted stops the
stage.

Guard bands
===========

The implementation closes to guard bands above the specification's limits,
since the detailed router's wires differ between runs of the same input and
the ECOs that follow are judged on this flow's own extraction. The bands and
their derivation are listed below. The locked limits do not change.

==========================  =========  ==================================================
figure                      band       derivation
==========================  =========  ==================================================
setup at SS, sign-off       +10 ps     four clean runs read -57.9 ps to -61.8 ps before
                                       the threshold ECO, a spread of 3.9 ps from the
                                       router alone, and the net ECO's estimate missed
                                       its routed result by 3.7 ps in the seventh pass
                                       (+1.06 ps against -2.64 ps); 10 ps covers both
hold at FF, sign-off        +3 ps      covers the 2.7 ps by which sign-off's extraction
                                       read the eighth pass's worst hold path below this
                                       flow's (0.02 ps against 2.66 ps)
net ECO setup target        10 ps      this flow's SS setup matched sign-off's to 0.1 ps
                                       in the eighth pass
net ECO hold target         6 ps       the 3 ps band plus the 2.7 ps difference of the
                                       two extractions at FF
threshold ECO setup margin  12 ps      works beyond the setup band, so the net ECO
                                       starts closer to it
==========================  =========  ==================================================

A run that passes sign-off but misses a band is recorded as such.


=====================
Power and IR drop
=====================

The IR-drop figure of the specification, 3% of the supply on each rail (VDD and
VSS), is this block's share of the chip's drop budget. It covers the drop from
the block's M9 power pins to every cell and macro pin. The chip's package, bumps
and top-level grid take their own share on top of it, because the drops of the
levels add. The static analysis runs at the typical corner, where 3% of 0.70 V
is 21 mV.

Each rail is fed at bumps of 16 um on a 50 um grid, the VDD and VSS arrays
offset by 25 um in both directions and centred on the die, since the block
cannot know where the chip's bumps fall. A bump feeds the M9 straps of its
net under it at three points, 6 um apart. flow/scripts/power_sources.tcl
prints these points into the sign-off configuration.

Each active fakeram_256x64 is taken at 1.5 mW. The drop analysis counts all 18
macros as active, 27 mW or about 39 mA, although at most eight pairs are active
at once (in the target pass). The logic's power is taken from the workload
run of the testbench on the final netlist.

.. include:: convergence.rst
