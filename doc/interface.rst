#####################
dpd_adapter interface
#####################

.. sectnum::
   :depth: 2
   :suffix: .

dpd_adapter has three streams, each with valid and ready. The capture stream
brings paired reference and feedback samples on clk_sample. The command stream
brings configuration packets, capture packets and adaptation requests on
clk_core. The output stream writes coefficient and status words into the
actuators on clk_core. The block has no registers that can be read or written
from outside, so everything it does is seen on these streams. The algorithm,
the numerics and the cycle counts are given in "dpd_adapter specification".


=====
Ports
=====

The ports are listed below. The port budgets are given in "dpd_adapter
specification", section "Port budgets".

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 14 8 52

   * - port
     - dir
     - bits
     - clock
     - edge
     - function
   * - clk_core
     - in
     - 1
     -
     - north
     - core clock, at the centre of the edge
   * - rst_core_n
     - in
     - 1
     - clk_core
     - north
     - core reset, active low, synchronized inside
   * - clk_sample
     - in
     - 1
     -
     - west
     - sample clock, asynchronous to clk_core
   * - rst_sample_n
     - in
     - 1
     - clk_sample
     - west
     - sample reset, active low, synchronized inside
   * - cap_valid
     - in
     - 1
     - clk_sample
     - west
     - capture word offered
   * - cap_ready
     - out
     - 1
     - clk_sample
     - west
     - capture word accepted
   * - cap_data
     - in
     - 64
     - clk_sample
     - west
     - reference and feedback pair
   * - cmd_valid
     - in
     - 1
     - clk_core
     - north
     - command word offered
   * - cmd_ready
     - out
     - 1
     - clk_core
     - north
     - command word accepted
   * - cmd_data
     - in
     - 32
     - clk_core
     - north
     - command word
   * - coef_valid
     - out
     - 1
     - clk_core
     - east
     - output word offered
   * - coef_ready
     - in
     - 1
     - clk_core
     - east
     - output word accepted
   * - coef_data
     - out
     - 64
     - clk_core
     - east
     - coefficient or status word
   * - scan_en
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - scan_mode
     - in
     - 1
     -
     - south
     - test mode, 0 in functional mode
   * - scan_in
     - in
     - 32
     - bits 0 and 1 clk_sample, bits 2 to 31 clk_core
     - south
     - scan chain inputs
   * - scan_out
     - out
     - 32
     - as scan_in
     - south
     - scan chain outputs, stitched by the flow


=========
Handshake
=========

A word is transferred on a rising edge of the stream's clock at which valid and
ready are both high. A sender keeps valid high and its data stable from the
cycle in which it raises valid until the transfer.

cap_ready, cmd_ready and coef_valid are flop outputs gated only by registered
reset and flush terms. They never depend on an input in the same cycle, and they
change only just after a rising edge of their own clock.

cmd_ready is computed in each cycle from the word on cmd_data, because whether
a word is accepted depends on its opcode. It is therefore low in the first cycle
in which a word is offered and rises one cycle later at the earliest, and it is
low for at least one cycle after every handshake. A word that no rule of section
"Acceptance" holds is accepted in its second cycle, and a held word in the cycle
after the one in which its hold ends. The command port takes at most one word
every two cycles. A word changed before its handshake would be accepted under
the decision made for the word before it. A word that the rules of section
"Acceptance" hold is never accepted.


==============
Capture stream
==============

Word format
===========

Each capture word carries one reference sample and one feedback sample, in
16-bit two's complement, as listed below.

=====  ======  ===============================
bits   field   content
=====  ======  ===============================
15:0   ref_i   reference, in-phase
31:16  ref_q   reference, quadrature
47:32  fb_i    feedback, in-phase
63:48  fb_q    feedback, quadrature
=====  ======  ===============================

The reference is the chain's actuator output, which is the PA input, and never
the actuator input. The feedback is the feedback receiver's output for the same
chain. The front end aligns it to the reference to a fraction of a sample and
normalizes its gain, and the block's delay D trims whole samples only. With the
pairs of a block counted from 0, the reference of pair n + 3 is used with the
feedback of pair n + 3 + D. A value of -32,768 is taken as -32,767.

Flow control
============

The block pops every word that reaches the core side of its FIFO (8 words),
whether or not a capture is armed. cap_ready does not depend on arming. It is
low only while the FIFO is full, during a sample-domain reset and during a FIFO
flush. A stream with one pair in every clk_sample cycle keeps cap_ready high.

clk_sample may stop outside a sample reset. A stop acts as a gap in cap_valid, a
FIFO flush ends after the clock returns, and an adaptation on a complete block
does not need it.

Block contents
==============

While no capture is armed, the pairs that leave the FIFO are discarded. Once a
CAPTURE packet is accepted, the next N + D + 3 pairs that leave the FIFO form the
block. A pair accepted on the capture port after the CAPTURE handshake is always
stored, up to the count. A pair accepted 16 or more clk_core cycles before the
handshake (from the clk_sample edge of its transfer to the clk_core edge of the
handshake) is never part of the new block. A pair accepted in between may or may
not be, and the order is free. A sender that needs a defined block therefore
starts the block after the CAPTURE handshake. With a continuous stream the block
is always N + D + 3 consecutive pairs.

Gaps in cap_valid only delay the completion of the block and never change its
contents.


==============
Command stream
==============

Packet formats
==============

Each packet is one 32-bit word with its opcode in bits 31:28. Bits not listed
are reserved and ignored. The packets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 13 45 36

   * - op
     - name
     - fields
     - rejected when
   * - 0x1
     - SET_MODEL
     - [1:0] P - 1 (orders 1, 3, ..., 2P - 1), [3:2] M - 1 (taps 0 to M - 1),
       [7:4] K iterations, [13:8] S sweeps
     - K = 0 or S = 0
   * - 0x2
     - SET_STEP
     - [15:0] mu, unsigned Q1.15
     - mu = 0 or mu > 0x8000
   * - 0x3
     - SET_BLOCK
     - [9:0] N, [19:10] D
     - N < 64 or N + D + 3 > 1,024
   * - 0x4
     - SET_SCALE
     - [15:0] s, unsigned Q1.15
     - s < 0x4000 or s > 0x8000
   * - 0x8
     - CAPTURE
     - [3:0] chain
     - never
   * - 0x9
     - ADAPT
     - none
     - never

Configuration
=============

The configuration packets (0x1 to 0x4) write a staging copy. A core reset sets
the staging copy to the defaults listed below.

=====  =======  =======================
field  default  meaning
=====  =======  =======================
P      4        orders 1, 3, 5, 7
M      4        taps 0 to 3
K      4        inversion iterations
S      13       Gauss-Seidel sweeps
mu     0x8000   inversion step, 1.0
N      256      block length
D      0        feedback delay
s      0x8000   target scale, 1.0
=====  =======  =======================

A rejected packet and a packet with an unknown opcode (0x0, 0x5 to 0x7, 0xA to
0xF) are accepted and dropped. They leave every field of the staging copy
unchanged and set the sticky flag config_error. The flag is latched and cleared
when an ADAPT is decoded, and it is reported in that ADAPT's status word. A word
rejected while an adaptation is running is therefore reported in the next
response, because the next ADAPT is held until the running one has ended. A
core reset also clears the flag.

Acceptance
==========

A capture is in progress from its CAPTURE handshake until its last pair is
written or it is abandoned. An adaptation is running from its ADAPT handshake
until its status word is accepted. The packets are accepted as follows.

* A configuration packet or an unknown opcode is accepted at any time outside a
  core reset. It changes only the staging copy.
* CAPTURE is held while a capture is in progress, and while an adaptation is
  running until its target pass has ended, because that pass makes the last read
  of the reference buffer. An adaptation answered by a status word alone holds
  CAPTURE until that word is accepted. After a core reset, CAPTURE is also held
  until the core half of the FIFO sees a flush request acknowledged in or after
  the reset. While clk_sample runs, the hold ends at most 32 clk_core cycles
  after rst_core_n rises, or, where a sample reset meets the core reset, at
  most 40 clk_core cycles after the later of the two releases. After a core
  reset of 32 clk_core cycles or more without a sample reset, it has ended
  before cmd_ready can rise. Otherwise CAPTURE is accepted. The block record
  then takes the chain from the packet and N and D from the staging copy, and
  the previous block is discarded.
* ADAPT is held while an adaptation is running or a capture is in progress.
  Otherwise it is accepted. An ADAPT held only by a capture in progress is
  accepted at most 8 clk_core cycles after the last pair of that capture's block
  is accepted on the capture port. With a complete block the adaptation starts,
  and its working copy takes chain, N and D from the block record and P, M, K,
  S, mu and s from the staging copy. It uses only those until its status word is
  accepted. Without a complete block the request is answered with a status word
  alone (section "Status word" gives its fields).
* The stream is processed in order, so a held packet holds every packet behind
  it.

A block stays complete after an adaptation, so the same block can be adapted
again, until a CAPTURE is accepted or the core is reset. A sample reset does not
affect a complete block.

Requests that meet
==================

The outcome of each packet in each state of the block is listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 24 26 22

   * - state
     - configuration packet
     - CAPTURE
     - ADAPT
   * - idle, no complete block
     - accepted
     - accepted, capture starts
     - accepted, status word with no_block
   * - idle, complete block
     - accepted
     - accepted, block discarded, capture starts
     - accepted, adaptation starts
   * - capture in progress
     - accepted, the capture keeps its own N and D
     - held
     - held
   * - adaptation, from set-up to the end of the target pass, or until a status
       word sent alone is accepted
     - accepted, the adaptation keeps its working copy
     - held
     - held
   * - adaptation, DPD solve and output, no capture in progress
     - accepted, the adaptation keeps its working copy
     - accepted, capture starts beside the adaptation
     - held
   * - core reset
     - not accepted
     - not accepted
     - not accepted
   * - after a core reset, until the sample half acknowledges its flush request
     - accepted
     - held
     - accepted, status word with no_block

The following cases follow from those rules.

* Configuration during a capture changes only the staging copy. N and D written
  after a CAPTURE handshake apply to the next capture, not to the block being
  captured nor to its adaptations.
* Configuration during any phase of an adaptation changes only the staging
  copy. P, M, K, S, mu and s take effect at the next ADAPT handshake, and N and
  D at the next CAPTURE handshake.
* A CAPTURE that arrives during an adaptation waits until the target pass has
  ended. Once accepted, the new capture writes the reference and feedback
  buffers while the adaptation finishes from the Gram buffer and its registers.
  The running adaptation keeps its chain, N and D, and its words carry its own
  chain. The next ADAPT is held until the new block is complete.
* An ADAPT without a complete block (none captured since the core reset, or the
  last capture abandoned by a reset) is accepted, and its status word is
  accepted in cycle 17 with coef_ready high.
* A second ADAPT waits until the status word of the first has been accepted.
  Without a new CAPTURE in between it adapts the same block again.


=============
Output stream
=============

Coefficient word
================

A coefficient word has the layout below.

=====  ==============================================
bits   content
=====  ==============================================
63:60  chain
59     0
58:55  coefficient index i (0 to 15)
54:36  0
35:18  w_q, 18-bit two's complement, Q4.13
17:0   w_i, 18-bit two's complement, Q4.13
=====  ==============================================

Index i is ``4 * order_index + m``, with order_index 0 to 3 for the orders 1, 3,
5, 7 and tap m 0 to 3. A disabled term (order_index >= P or m >= M) is sent as
zero.

Status word
===========

A status word has the layout below.

=====  ==============================================
bits   content
=====  ==============================================
63:60  chain
59     1
58:32  0
31:16  residual peak, unsigned
15:6   0
5:0    flags
=====  ==============================================

The flags are listed below.

===  ============  ===========================================================
bit  flag          set when
===  ============  ===========================================================
0    valid         the set is valid, neither no_block nor fit_rejected is set
1    no_block      the request found no complete block
2    diag_floor    the row of an enabled term was skipped under the floor
3    fit_rejected  the fit check rejected the model
4    saturation    one of the clamps that the specification's numerics tie to
                   this flag changed a value (Gn, cn, b(i) except b(0), the
                   update of t, w')
5    config_error  a word was dropped since the previous ADAPT or core reset
===  ============  ===========================================================

The residual peak is the largest difference per part between the scaled target
and the stored model output, as defined in "dpd_adapter specification", section
"Inversion". It is 0 in a status word sent alone. In a status word with no_block
the chain is that of the block record, or 0 after a core reset, and only
config_error may be set besides no_block. A status word with fit_rejected may
also carry saturation and diag_floor from the steps before the fit check.

Sequence and stalls
===================

A valid adaptation sends 16 coefficient words, index 0 to 15 in order, then the
status word with valid = 1. An adaptation with no_block or fit_rejected sends
the status word alone, with valid = 0. With coef_ready high, one word is
accepted in every cycle of the output phase.

coef_valid stays high and coef_data stable until coef_ready is high, and no word
is dropped or repeated. When coef_ready is held low in the middle of a set, the
remaining words follow in order once it returns, and the adaptation's count
grows by the cycles lost. During such a stall the next ADAPT stays held, while a
CAPTURE can be accepted, because the target pass has ended.


======
Resets
======

Timing at the ports
===================

Each reset is sampled by its own clock, which must run while the reset is
asserted. In the table below, edge 1 is the first rising edge of that clock at
which the synchronizer takes the new level of the reset input, which is the
first or the second edge after the change.

=============================================  ==================================
event                                          when
=============================================  ==================================
handshake outputs of the domain forced low     just after edge 3 of the assertion
logic of the domain held in reset              from just after edge 4
logic released and outputs no longer forced    just after edge 4 of the release
cmd_ready and coef_valid may rise again        just after edge 5, at the earliest
cap_ready rises again                          once the FIFO flush has ended,
                                               at most 22 clk_sample cycles after
                                               the release (the later release
                                               where both resets are asserted
                                               together)
=============================================  ==================================

So no transfer completes in a domain from edge 4 of the assertion until its
handshake outputs rise after the release. A transfer completed at an earlier
edge counts, and whatever it started is abandoned with the reset. A reset input
held low for at least two periods of its clock always resets the domain. A
shorter pulse resets it completely or not at all, and a pulse taken at a single
edge holds the logic in reset for one cycle and the outputs low for two. Both
domains must be reset once, with both clocks running, before the block is used,
and their outputs are undefined until then. scan_mode = 1 holds both domains out
of reset.

Core reset alone
================

A reset of clk_core's domain has the following effects.

* cmd_ready and coef_valid go low. A partly sent set is never completed and its
  status word is never sent. The output stream restarts clean with the next
  adaptation.
* A running adaptation and a capture in progress are abandoned. The block
  record is cleared, so no complete block remains and the chain reads 0.
* The staging copy returns to the defaults and config_error is cleared.
* Both FIFO halves are flushed, in one flush cycle. cap_ready falls when the
  sample half sees the reset's flush request, a few clk_sample cycles after the
  core logic enters reset (after the release, for a reset of a few cycles), and
  whether it falls before or after the command port closes is free. It stays
  low until the core logic has been released and the flush has ended, so no
  pair is accepted between its fall and the release. Pairs accepted before
  cap_ready falls are discarded. If an earlier flush cycle is ending as the core
  reset begins, cap_ready can rise for up to six clk_sample cycles before it
  falls for the reset's flush, and the pairs accepted then are discarded too.
* The sample domain is not reset otherwise.

Sample reset alone
==================

A reset of clk_sample's domain has the following effects.

* cap_ready goes low and stays low until the flush has ended. Once cap_ready is
  seen high at or after the fifth clk_sample edge after the release, that
  reset's flush has ended, and the reset does not flush the FIFO again. Pairs
  accepted from then on are not lost to it. A pulse shorter than two clk_sample
  periods may be taken at a single edge, and a pair accepted while cap_ready is
  still high just after such a pulse may be discarded.
* Both FIFO halves are flushed.
* A capture in progress is abandoned. The block record keeps its chain, and the
  next ADAPT is answered with no_block and that chain. A block whose last pair
  is accepted at edges 1 to 3 of the assertion may complete or be abandoned,
  and a following ADAPT shows which through no_block.
* A complete block, a running adaptation, the command port and the output
  stream are not affected.
* A CAPTURE accepted while rst_sample_n is low, or up to 32 clk_core cycles
  after its release, may be abandoned with the reset or may survive it. A
  following ADAPT shows which through no_block.

First cycle after a reset
=========================

After a core reset, a command word offered in the first cycle after rst_core_n
rises is accepted once cmd_ready rises, and is decoded against the defaults. A
CAPTURE there stores every pair accepted after its handshake, up to the count,
like any other. An ADAPT there is answered with no_block and chain 0.

After a sample reset, a pair offered in the first clk_sample cycle after
rst_sample_n rises is accepted once cap_ready rises. It is stored as the first
pair of the block when a capture is armed at that time, and discarded otherwise.


===========
Integration
===========

Actuators
=========

Each of the 16 chains has an actuator on clk_core that forms the same 16 terms
of its input as the specification's basis and weights them by the coefficients.
The identity set has coefficient 0 at (8192, 0) and all others at zero. An
actuator takes a coefficient word whose chain field is its own into the shadow
register of its index, and copies all 16 shadow registers to its active set only
on a status word of its own chain with valid = 1. A set without such a status
word, whether rejected, invalid or cut by a core reset, leaves the active set
unchanged.

Clock insertion and coefficient writes
======================================

clk_core is shared with the actuators, whose clock trees are balanced to an
insertion of 350 ps at the slow corner. The block's own insertion is held to the
window given in "dpd_adapter specification", section "Clock tree", just below
that figure. coef_valid and coef_data leave flops and land in the actuators'
shadow registers at the next edge, within the output budget. coef_ready
returns from the actuator side within the same budget.

Two checks cover the hold of these outputs. constraints/func.sdc gives them a
minimum output delay of -75 ps against the clock's mean register arrival, so
the flow's hold repair pays for the actuators' later clock from the output
paths. scripts/check_coef_hold measures the earliest arrival at every coef port
on the final database with extracted parasitics, at SS and at FF, and requires
it to reach the actuators' latency plus the hold time of their flop and the
8 ps hold uncertainty ("dpd_adapter specification", section "Coefficient hold
at the actuators").

Front end
=========

The front end abuts the block's west edge. It sends the chain's actuator output
as the reference and the aligned, gain-normalized feedback, as section "Capture
stream" requires. It keeps streaming while no capture is armed, and the block
discards those pairs.

Scan
====

Bits 0 and 1 of scan_in and scan_out are the chains on clk_sample, and bits 2
to 31 the chains on clk_core. scan_en and scan_mode select the modes given in
"dpd_adapter specification", section "Test modes", and both are 0 in use.
