#########################
dpd_adapter design review
#########################

.. sectnum::
   :suffix: .

The specification was reviewed before design work began, by working concrete
cases through it: budgets and pin counts against the floorplan, the schedule,
the numerics at their limits, resets and mode changes. Each finding below gives
the failing case, its severity, the fix now in the specification (or the reason
for none), and the testbench run (by its plusargs) or the check that covers it.
Rows DR-15 to DR-19 come from a second review of the revised specification.
DR-20 was found by the testbench on the RTL, and DR-21 by the four-state check
on the synthesized netlist. DR-22 and DR-23 were seen at the ports of the RTL
after sign-off, and DR-24 to DR-27 come from a review of the mended flush
handshake, given only the requirements, the specification and the interface.
DR-28 is a one-line fault of the six-lane RTL that passed every test of the
continuous integration, and DR-29 a hand mutant of the lane add enable that
scripts/check_lanes, written for DR-28, did not catch.


========
Findings
========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - id
     - case
     - severity
     - fix
     - covered by
   * - DR-01
     - A request for chain 5 right after a capture for chain 4 started the
       basis pass on reference words still being written. Waiting for them
       made the count depend on the phase of the two clocks, and at D = 765
       the total reached 36,200 cycles.
     - high
     - A capture is a packet of its own. ADAPT is accepted only with a complete
       block, and the count starts at its handshake.
     - test=requests,case=gain_phase
   * - DR-02
     - On a Gram matrix with a condition number near 10^6, S = 8 sweeps left
       the linearization at about -40 dB, against -65 to -79 dB with exact
       solves.
     - high
     - Gauss-Seidel stays, as required. S is a configuration field, and the
       model's study states the distance from the exact solution and the
       linearization at S = 8, 13, 16 and 32. The default is S = 13.
     - model/convergence.py, test=workload,case=workload
   * - DR-03
     - With a fitted linear gain of phase 1 rad the inversion was worse than no
       predistortion, and at 2 rad it drove t into the clip.
     - high
     - The model is normalized by 1/a(0) before the inversion.
     - test=vectors,case=gain_phase
   * - DR-04
     - With the actuator input as the reference, the second adaptation fitted
       the PA together with the first set, found nearly identity and wrote
       identity, so the sets alternated.
     - high
     - The reference is the actuator output (the PA input).
     - test=workload,case=workload (consecutive adaptations of one chain, each
       applying the last set)
   * - DR-05
     - A full-scale tone at N = 1,021 summed the psi_1 diagonal to twice the
       40-bit range, and the corner sample (-32,768, -32,768) wrapped at
       N = 256, so a negative diagonal went out in a valid set.
     - high
     - Samples, basis words and targets saturate at 32,767, and every product
       is shifted right by max(0, ceil(log2 N) - 8).
     - test=vectors,case=overflow
   * - DR-06
     - An all-zero capture, or one at -20 dBFS, gave zero diagonals and
       divisions by zero, and the zero set was committed.
     - high
     - Diagonal floor, skipped rows with zero coefficients, flag diag_floor,
       and a valid bit on which the actuator commits.
     - test=vectors,case=low_level,misalign,fit_clamp
   * - DR-07
     - A four-cycle core reset cleared the FIFO's read side while its write
       side took two more words, so the pointers never agreed again.
     - high
     - A flush is one request and acknowledgement cycle between the halves,
       counted by both, during which both pointers are held at zero.
     - test=resets,case=orders, test=core_sweep,case=orders and
       test=sample_sweep,case=orders (resets of 1 to 4 cycles at swept phase
       with a CAPTURE in the first cycle after)
   * - DR-08
     - SET_BLOCK N = 512 during the Gram pass of an N = 256 adaptation made the
       later passes sum stale words, and K = 0 left another chain's targets in
       place.
     - medium
     - Staging and working configuration, each block with its own N and D, and
       K = 0 and S = 0 rejected.
     - test=config,case=gain_phase, test=rejects,case=orders
   * - DR-09
     - With a loop delay of 12.6 samples and D = 12, the fit split the linear
       gain between taps 0 and 1, and the inversion diverged while still
       matching the model.
     - high
     - The front end aligns the feedback to a fraction of a sample. The fit
       check of step 4 rejects such a model only for a wideband signal
       (specification, section "Normalization by 1/a0 and fit check").
     - test=vectors,case=low_level,misalign,fit_clamp
   * - DR-10
     - In iteration 1 the m = 1 products needed psi of the final t(n-1) while
       the basis generator was busy with r(n). A further generator slot in
       every sample would have taken the total past 36,000 cycles.
     - medium
     - Iteration 1 reads psi(r(n)) from the basis pairs, and the generator
       takes the final t(n-1) in its cycle 0.
     - test=workload,case=workload (adapt_cycles equal to model_cycles at
       R = 17)
   * - DR-11
     - The first synthesis counted 10,444 flops, more than 20 chains of 400
       can hold, and the FIFO storage alone is 512 flops of clk_sample.
     - medium
     - 32 chains of at most 400 flops, chains 0 and 1 on clk_sample and 2 to
       31 on clk_core, with the reset synchronizer flops left out.
     - scripts/check_scan in the back end
   * - DR-12
     - The nearest-size rule picked LANES = 3 at about 51,000 cells, which
       misses the 36,000-cycle limit.
     - medium
     - LANES = 3 is excluded by the cycle limit, and LANES = 4 is
       built. Its first synthesis was far above 50,000 cells, so the planned
       size is corrected to about 100,000 cells without cutting function.
     - cell counts of the first synthesis (specification, section "Units")
   * - DR-13
     - Five facing pairs in one row need 227 um and fit only above 5,255 um2 of
       cells, and the north pins lost their gap above 5,730 um2.
     - medium
     - Four pairs a row with a central pin gap in the north row, and the gram
       pair as a column at the east edge beside the band.
     - scripts/check_floorplan in the back end
   * - DR-14
     - The core reset reached the sample domain through a plain synchronizer,
       so 2 to 3 samples were taken after the core entered reset, and
       cmd_ready and coef_valid completed a transfer on the asserting edge.
     - high
     - The handshake outputs are gated after their flops by a registered port
       reset, which closes each port before its logic resets. DR-19 gives the
       assertion.
     - test=resets,case=orders, test=core_sweep,case=orders
   * - DR-15
     - A CAPTURE accepted during an adaptation replaced the chain and N that
       the adaptation still used.
     - high
     - The working copy takes chain, N and D at the ADAPT handshake, and
       CAPTURE is held until the target pass has ended.
     - test=config,case=gain_phase, test=requests,case=gain_phase
   * - DR-16
     - An ADAPT with no block held the command port, so the CAPTURE behind it
       never arrived and the stream stalled until a reset.
     - high
     - The request is accepted and answered with a status word that carries
       no_block.
     - test=requests,case=gain_phase, test=rejects,case=orders
   * - DR-17
     - From the second adaptation on, the inversion asked for outputs that the
       PA cannot reach, because the reference is the actuator output and
       already carries the predistortion.
     - high
     - The target is s r with a configured s, and each coefficient is divided
       by s^p through the output scale factors.
     - test=stalls,case=scale
   * - DR-18
     - Clock insertion had only an upper limit, so a short tree could make the
       coefficient writes fail hold at the actuators' flops.
     - high
     - At most 350 ps latest arrival and port registers from 300 ps, with a
       scripted clk_core tree in place of the stock builder. The coef outputs
       take a minimum output delay of -75 ps against the clock's mean
       register arrival, and their earliest arrivals must reach the
       actuators' latency, flop hold and 8 ps uncertainty at SS and FF.
     - scripts/check_clock in the back end; passes on the sixth pass after
       the threshold ECO, 344.7 ps and port registers from 300.7 ps (runs/
       sixth_pass.rst). scripts/check_coef_hold on the final database at SS
       and FF fails on the eighth pass, by 7.2 ps at SS and 26.0 ps at FF,
       and passes on the ninth, +73.7 ps at SS and +8.0 ps at FF, with
       check_clock at 347.9 ps (runs/ninth_pass.rst)
   * - DR-19
     - An asynchronous reset assertion changed valid and ready between clock
       edges, at the neighbours' sampling edge.
     - high
     - Assertion and release are both synchronized, and the ports close on a
       clock edge one cycle before the logic resets.
     - test=resets,case=orders, test=core_sweep,case=orders and
       test=sample_sweep,case=orders, with the bench's assertion on the
       handshake outputs
   * - DR-20
     - A second sample reset that ended early in the flush of a first one let
       the sample half reopen cap_ready while the core half ran a second
       cycle. That cycle zeroed the write pointer and lost up to four pairs of
       the next capture, so its ADAPT was held for ever.
     - high
     - Fixed in the RTL. Both halves count the same flush cycle, as section
       "Clocks, resets and crossings" of the specification gives.
     - test=sample_sweep,case=orders
   * - DR-21
     - The flush acknowledgement had no reset and fed itself, so in a
       four-state simulation of the synthesized netlist cap_ready stayed
       unknown after both resets, and a random start could leave the
       handshake waiting on a stale acknowledgement.
     - medium
     - Fixed in the RTL. The sample half holds its acknowledgement high,
       uncounted, during its reset and four clk_sample cycles after it, as
       section "Clocks, resets and crossings" of the specification gives.
     - scripts/check_four_state on the synthesized netlist, and
       test=core_sweep,case=orders for the four-cycle tail
   * - DR-22
     - Under a continuous capture stream, a long core reset made the core half
       raise a new flush request after every acknowledgement. cap_ready
       reopened between the cycles and the pairs accepted then were
       discarded, and after the release a cycle acknowledged in the reset was
       repeated, so a block armed in the first cycle started late.
     - high
     - Fixed in the RTL. A core reset's flush is one cycle whose request stays
       high until the release, and CAPTURE is held until a request is
       acknowledged in or after the reset.
     - test=core_reset_stream,case=defaults
   * - DR-23
     - A fit rejected with an a(0) small against a(1) to a(3) reported
       saturation from the clamps of the b(i) products, which the
       normalization runs whatever the fit check decided.
     - low
     - Fixed in the RTL. Those clamps set the flag only for a fit that passes.
     - test=vectors,case=low_level,misalign,fit_clamp
   * - DR-24
     - After a sample reset met a core reset (the power-on order), CAPTURE was
       held up to about 30 clk_core cycles after the releases, and a stopped
       clk_sample prolongs the hold, so the hold had no stated bound for
       these cases.
     - medium
     - The bounds are derived in section "Clocks, resets and crossings" of the
       specification (32 clk_core cycles after a core reset alone, 40 after
       the later release) and stated with clk_sample running.
     - the derivation; test=core_reset_stream,case=defaults measures the short
       core resets
   * - DR-25
     - The documents named different requests as the end of the CAPTURE hold,
       and a request raised before the reset would never end it under one
       reading.
     - medium
     - One rule everywhere: a request acknowledged in or after the reset,
       whenever it was raised.
     - test=core_reset_stream,case=defaults
   * - DR-26
     - When a flush cycle was ending as a core reset began, cap_ready rose for
       three to four clk_sample cycles before the reset's flush reached the
       sample half, and those pairs were discarded.
     - low
     - None in the RTL, because the sample half learns of a core reset only
       through the request. The interface states it with pairs accepted
       before cap_ready falls.
     - the interface, section "Core reset alone"
   * - DR-27
     - A bound of 20 clk_sample cycles for cap_ready after a release is
       exceeded under one cycle of uncertainty in each synchronizer (21.6
       clk_sample cycles after a sample reset).
     - low
     - The bound is 22 clk_sample cycles, derived in the specification.
     - the derivation; test=core_reset_stream,case=defaults measures it
   * - DR-28
     - The testbench ran the design only at its default of four lanes, and it
       overrides no parameter, so the code that only five or six lanes build
       was never simulated: the operand window's staged selects, the
       sequencer's early chain load and commit, and the update unit's held
       sixth result. With the staged selects' load enable inverted
       (rtl/dpd_window.v, ``if (!(select_commit))``), a six-lane adapter sends
       wrong coefficients, and every test passed.
     - medium
     - No change to the RTL. scripts/check_lanes runs the testbench's twelve
       runs at five and at six lanes, each on a copy of the RTL whose top
       default is that count, with the cases of tests/cases/lanes5 and
       tests/cases/lanes6 (model/gen_vectors.py --lanes N). It runs in the
       continuous integration (make check-lanes) and must fail on the fault
       above (tests/cases/lanes_commit_inverted.txt).
     - scripts/check_lanes, at 5 and 6 lanes
   * - DR-29
     - With the lanes' add enable held at one, at four or at six lanes, the
       lanes also sum the products of disabled terms. No case had a disabled
       term whose G(i,i) would change sG, so every run passed, though the
       specification zeroes such rows and columns.
     - low
     - No change to the RTL. Case disabled_taps (P 4, M 1) puts the three
       history pairs at full scale ahead of a -40 dBFS block: summed, the
       disabled taps' diagonals would raise sG from 5 to 16.
     - test=vectors,case=low_level,misalign,fit_clamp,disabled_taps


============
Known limits
============

The following limits remain.

* g_lane[3].u_lane.sub_d3 is a register that no input can set, because lanes 1
  to 3 never subtract. The mutation check sets it aside by its own rule or
  lists it as a survivor, depending on the draw.
* Three hand mutants of the core-reset flush survive every bench run. Without
  the acknowledge term of flush_waiting, CAPTURE comes one cycle later after a
  short core reset, and that cycle depends on a synchronizer, so the interface
  only bounds it. Without the sample-reset terms of request_hold, the ports
  showed the same traces (sample_reset_late), or a CAPTURE accepted early
  after a sample reset inside a core reset whose block was stored or
  abandoned as the 32-cycle rule after a sample reset allows
  (sample_reset_core).
* Signoff's coverage and mutation checks read the RTL at its default of four
  lanes, so they neither count nor draw from the code that only five or six
  lanes build; scripts/check_lanes runs the testbench on it. Of twelve one-line
  hand mutants of that code at six lanes, nine fail scripts/check_lanes (one
  of them only since case disabled_taps, DR-29) and three pass it. Each of
  the three was found, by reading the RTL and not by a proof, to leave every
  output unchanged. A commit of the staged selects outside the read groups
  (``select_commit`` without ``stream_reads``), and a load of the held sixth
  result outside a stream (``gram_hold`` without ``stream_run``), copy a
  value that is already there or that is loaded again before it is read. A
  load of the held sixth result in every cycle but slot 10 keeps the value
  of slot 9, which equals that of slot 10 because the lanes' sums stand
  still from slot 6 until the next group's first product.
* The four-cycle acknowledgement tail after a sample reset is reached only by
  the swept double reset of test=core_sweep,case=orders. Its margins rest on
  the analysis in the specification, section on resets and crossings.
* The fit check does not reject every misaligned feedback, and diag_floor is
  often set on valid sets at normal drive. Both are stated in the
  specification, sections "Normalization by 1/a0 and fit check" and "Diagonal
  floor and reciprocals".
* The clock insertion of DR-18 is met only after the threshold ECO: the
  routed tree alone reaches 384.7 ps (runs/sixth_pass.rst).
* Slew failed on 7 pins at the slow corner after the threshold ECO (scan
  inputs and u_mem_bas3 nets); the net ECO buffers them and the sign-off
  run finds none over the limit (runs/seventh_pass.rst). On the clean
  ``make signoff`` of the ninth pass, setup at SS is met by 11.4 ps and hold
  at FF by 6.0 ps, above the guard bands of 10 ps and 3 ps, after three
  passes of the net ECO, whose hold step now buffers port paths too
  (runs/ninth_pass.rst).
