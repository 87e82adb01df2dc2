// ---------------------------------------------------------------
// dpd_adapter_tb.sv  self-checking testbench of the adapter
// ---------------------------------------------------------------

`timescale 1ns/1fs

module dpd_adapter_tb;

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------

  localparam int          HISTORY        = 3;
  localparam int          VECTOR_WORDS   = 1 << 16;
  localparam int          MAX_ADAPT      = 64;
  localparam logic [63:0] UNUSED_WORD    = 64'hdead_0bad_f00d_c0de;
  localparam real         SAMPLE_PERIOD  = 2.034505;
  localparam real         EDGE_MARGIN    = 0.025;

  // Lane count of the design under test: 4, the design's default, unless
  // +lanes=N names another accepted count (5 or 6). The bench overrides no
  // parameter; scripts/check_lanes builds it on a copy of the RTL whose
  // default is N, and the cases then come from tests/cases/lanesN, which
  // model/gen_vectors.py --lanes N writes with that count's cycles.
  int                     lanes          = 4;

  // A port may still complete a transfer at the first three own edges after
  // its reset asserts, and must be closed from the fourth edge until the
  // fifth edge after the release. A word waiting at the port must be taken
  // by the eighth edge after the release. cap_ready must be high again by the
  // twenty-second clk_sample edge after the last reset release.
  localparam int          CLOSE_EDGE     = 4;
  localparam int          REOPEN_EDGE    = 5;
  localparam int          OPEN_EDGES     = 8;
  localparam int          CAP_WAIT_LIMIT = 64;
  localparam int          REOPEN_LIMIT   = 22;
  localparam longint      WAIT_LIMIT     = 200000;

  // A pair leaves the FIFO within 16 clk_core cycles of its transfer, so a
  // block whose last pair has been sent is written well inside this limit.
  localparam int          STORE_LIMIT    = 32;

  localparam logic [3:0]  OP_SET_MODEL   = 4'h1;
  localparam logic [3:0]  OP_SET_STEP    = 4'h2;
  localparam logic [3:0]  OP_SET_BLOCK   = 4'h3;
  localparam logic [3:0]  OP_SET_SCALE   = 4'h4;
  localparam logic [3:0]  OP_CAPTURE     = 4'h8;
  localparam logic [3:0]  OP_ADAPT       = 4'h9;
  localparam logic [31:0] ADAPT_WORD     = 32'h9000_0000;

  localparam int          FULL           = 0;
  localparam int          REJECTED       = 1;
  localparam int          NO_BLOCK       = 2;

  localparam int          EXPECT_FILE    = 0;
  localparam int          EXPECT_NONE    = 1;

  typedef struct packed {
    logic [2:0]  orders;
    logic [2:0]  taps;
    logic [3:0]  iterations;
    logic [5:0]  sweeps;
    logic [15:0] step;
    logic [9:0]  length;
    logic [9:0]  delay;
    logic [15:0] scale;
  } staging_t;

  // ---------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------

  logic        clk_core     = 1'b0;
  logic        clk_sample   = 1'b0;
  logic        rst_core_n   = 1'b0;
  logic        rst_sample_n = 1'b0;
  logic        cap_valid    = 1'b0;
  wire         cap_ready;
  logic [63:0] cap_data     = '0;
  logic        cmd_valid    = 1'b0;
  wire         cmd_ready;
  logic [31:0] cmd_data     = '0;
  wire         coef_valid;
  logic        coef_ready   = 1'b0;
  wire  [63:0] coef_data;
  logic        scan_en      = 1'b0;
  logic        scan_mode    = 1'b0;
  logic [31:0] scan_in      = '0;
  wire  [31:0] scan_out;

  dpd_adapter dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .clk_sample   (clk_sample),
    .rst_sample_n (rst_sample_n),
    .cap_valid    (cap_valid),
    .cap_ready    (cap_ready),
    .cap_data     (cap_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .coef_valid   (coef_valid),
    .coef_ready   (coef_ready),
    .coef_data    (coef_data),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------
  // Failure and random numbers
  // ---------------------------------------------------------------

  bit finished = 1'b0;

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s (at %0.3f ns)", reason, $realtime);
      $finish;
    end
  endfunction

  // own xorshift, so that runs repeat whatever the simulator seeds
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------

  real core_period   = 0.904224;
  real sample_period = SAMPLE_PERIOD;

  initial begin : core_clock
    longint period_fs;
    real    high;
    real    low;
    void'($value$plusargs("period_ns=%f", core_period));
    period_fs = longint'(core_period * 1.0e6 + 0.5);
    high = real'(period_fs / 2) / 1.0e6;
    low  = real'(period_fs - period_fs / 2) / 1.0e6;
    forever begin
      #(low);
      clk_core = 1'b1;
      #(high);
      clk_core = 1'b0;
    end
  end

  initial begin : sample_clock
    longint period_fs;
    real    high;
    real    low;
    period_fs = longint'(sample_period * 1.0e6 + 0.5);
    high = real'(period_fs / 2) / 1.0e6;
    low  = real'(period_fs - period_fs / 2) / 1.0e6;
    #(0.3137);
    forever begin
      #(low);
      clk_sample = 1'b1;
      #(high);
      clk_sample = 1'b0;
    end
  end

  // ---------------------------------------------------------------
  // Vector file
  // ---------------------------------------------------------------

  logic [63:0] vectors [VECTOR_WORDS];

  int          adapt_total    = 0;
  int          command_first  [MAX_ADAPT];
  int          command_count  [MAX_ADAPT];
  int          sample_first   [MAX_ADAPT];
  int          sample_count   [MAX_ADAPT];
  int          output_first   [MAX_ADAPT];
  int          output_count   [MAX_ADAPT];
  longint      model_cycles   [MAX_ADAPT];
  int          outcome        [MAX_ADAPT];
  staging_t    staging_before [MAX_ADAPT];
  staging_t    working        [MAX_ADAPT];
  logic [3:0]  block_chain    [MAX_ADAPT];
  int          block_source   [MAX_ADAPT];
  bit          commands_valid [MAX_ADAPT];
  bit          plan_values    [MAX_ADAPT];
  longint      measured       [MAX_ADAPT];

  function automatic staging_t defaults();
    staging_t staging;
    staging.orders     = 3'd4;
    staging.taps       = 3'd4;
    staging.iterations = 4'd4;
    staging.sweeps     = 6'd13;
    staging.step       = 16'h8000;
    staging.length     = 10'd256;
    staging.delay      = 10'd0;
    staging.scale      = 16'h8000;
    return staging;
  endfunction

  // configuration decoder, 0 for a rejected word
  function automatic bit decode(input logic [31:0] word, inout staging_t staging);
    staging_t next;
    int       length;
    int       delay;
    next = staging;
    case (word[31:28])
      OP_SET_MODEL: begin
        if (word[7:4] == 4'd0 || word[13:8] == 6'd0)
          return 1'b0;
        next.orders     = {1'b0, word[1:0]} + 3'd1;
        next.taps       = {1'b0, word[3:2]} + 3'd1;
        next.iterations = word[7:4];
        next.sweeps     = word[13:8];
      end
      OP_SET_STEP: begin
        if (word[15:0] == 16'd0 || word[15:0] > 16'h8000)
          return 1'b0;
        next.step = word[15:0];
      end
      OP_SET_BLOCK: begin
        length = int'(word[9:0]);
        delay  = int'(word[19:10]);
        if (length < 64 || length + delay + HISTORY > 1024)
          return 1'b0;
        next.length = word[9:0];
        next.delay  = word[19:10];
      end
      OP_SET_SCALE: begin
        if (word[15:0] < 16'h4000 || word[15:0] > 16'h8000)
          return 1'b0;
        next.scale = word[15:0];
      end
      default:
        return 1'b0;
    endcase
    staging = next;
    return 1'b1;
  endfunction

  function automatic logic [31:0] set_model_word(input staging_t staging);
    logic [1:0] orders_field;
    logic [1:0] taps_field;
    orders_field = 2'(staging.orders - 3'd1);
    taps_field   = 2'(staging.taps - 3'd1);
    return {OP_SET_MODEL, 14'd0, staging.sweeps, staging.iterations, taps_field, orders_field};
  endfunction

  function automatic logic [31:0] set_step_word(input logic [15:0] step);
    return {OP_SET_STEP, 12'd0, step};
  endfunction

  function automatic logic [31:0] set_block_word(input logic [9:0] length, input logic [9:0] delay);
    return {OP_SET_BLOCK, 8'd0, delay, length};
  endfunction

  function automatic logic [31:0] set_scale_word(input logic [15:0] scale);
    return {OP_SET_SCALE, 12'd0, scale};
  endfunction

  function automatic logic [31:0] capture_word(input logic [3:0] chain);
    return {OP_CAPTURE, 24'd0, chain};
  endfunction

  // ---------------------------------------------------------------
  // Schedule
  // ---------------------------------------------------------------

  function automatic longint phase_length(input int phase, input int length, input int iterations,
                                          input int sweeps);
    case (phase)
      0:       return 16;
      1:       return length + 16;
      2:       return longint'((152 + lanes - 1) / lanes) * (length + 4) + 8;
      3:       return sweeps * 16 * 17 + 16;
      4:       return 48;
      5:       return longint'(length) * iterations * 17 + 16;
      6:       return longint'((16 + lanes - 1) / lanes) * (length + 4) + 8;
      7:       return sweeps * 16 * 17 + 16;
      default: return 17;
    endcase
  endfunction

  // first cycle of a phase, counted from the ADAPT handshake as cycle 0
  function automatic longint phase_first(input int phase, input int length, input int iterations,
                                         input int sweeps);
    longint first;
    first = 1;
    for (int index = 0; index < phase; index++)
      first += phase_length(index, length, iterations, sweeps);
    return first;
  endfunction

  function automatic longint schedule_cycles(input int kind, input int length, input int iterations,
                                             input int sweeps);
    case (kind)
      FULL:     return phase_first(8, length, iterations, sweeps) + 16;
      REJECTED: return phase_first(5, length, iterations, sweeps);
      default:  return 17;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Vector loading and cross-check against the command rules
  // ---------------------------------------------------------------

  task automatic load_vectors(input string case_name);
    string       path;
    int          handle;
    int          position;
    staging_t    staging;
    bit          error_flag;
    bit          record_valid;
    logic [3:0]  record_chain;
    int          record_length;
    int          record_delay;
    bit          complete;
    int          source;
    logic [63:0] header;
    logic [63:0] status;
    logic [31:0] word;
    logic [3:0]  chain;

    path = lanes == 4 ? $sformatf("tests/cases/%s.hex", case_name)
                      : $sformatf("tests/cases/lanes%0d/%s.hex", lanes, case_name);
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("vector file %s not found", path));
    $fclose(handle);
    foreach (vectors[index])
      vectors[index] = UNUSED_WORD;
    $readmemh(path, vectors);

    adapt_total = int'(vectors[0]);
    if (adapt_total < 1 || adapt_total > MAX_ADAPT)
      fail($sformatf("vectors: %0d adaptations in %s", adapt_total, path));

    staging       = defaults();
    error_flag    = 1'b0;
    record_valid  = 1'b0;
    record_chain  = 4'd0;
    record_length = 0;
    record_delay  = 0;
    complete      = 1'b0;
    source        = -1;
    position      = 1;

    for (int adaptation = 0; adaptation < adapt_total; adaptation++) begin
      header = vectors[position];
      if (header[15:0] != 16'(lanes))
        fail($sformatf("vectors: adaptation %0d counted for %0d lanes", adaptation, header[15:0]));
      command_count[adaptation]  = int'(header[63:48]);
      sample_count[adaptation]   = int'(header[47:32]);
      output_count[adaptation]   = int'(header[31:16]);
      model_cycles[adaptation]   = longint'(vectors[position + 1]);
      command_first[adaptation]  = position + 2;
      sample_first[adaptation]   = command_first[adaptation] + command_count[adaptation];
      output_first[adaptation]   = sample_first[adaptation] + sample_count[adaptation];
      position                   = output_first[adaptation] + output_count[adaptation];
      staging_before[adaptation] = staging;
      commands_valid[adaptation] = 1'b1;
      if (position >= VECTOR_WORDS || output_count[adaptation] < 1)
        fail($sformatf("vectors: adaptation %0d runs past the file", adaptation));

      // commands in model order
      for (int index = 0; index < command_count[adaptation]; index++) begin
        word = vectors[command_first[adaptation] + index][31:0];
        if (word[31:28] == OP_CAPTURE) begin
          if (index != command_count[adaptation] - 1)
            fail($sformatf("vectors: adaptation %0d has words after its CAPTURE", adaptation));
          record_valid  = 1'b1;
          record_chain  = word[3:0];
          record_length = int'(staging.length);
          record_delay  = int'(staging.delay);
          if (sample_count[adaptation] != record_length + record_delay + HISTORY)
            fail($sformatf("vectors: adaptation %0d has %0d samples for a block of %0d", adaptation,
                           sample_count[adaptation], record_length + record_delay + HISTORY));
          complete = 1'b1;
          source   = adaptation;
        end
        else if (word[31:28] == OP_ADAPT)
          fail($sformatf("vectors: adaptation %0d lists an ADAPT word", adaptation));
        else if (!decode(word, staging)) begin
          error_flag = 1'b1;
          commands_valid[adaptation] = 1'b0;
        end
      end
      if (sample_count[adaptation] != 0 && source != adaptation)
        fail($sformatf("vectors: adaptation %0d has samples but no CAPTURE", adaptation));

      // expected outcome against the schedule and the flags
      status = vectors[output_first[adaptation] + output_count[adaptation] - 1];
      chain  = record_valid ? record_chain : 4'd0;
      if (status[63:60] != chain || status[59] != 1'b1 || status[58:36] != '0 || status[15:6] != '0)
        fail($sformatf("vectors: adaptation %0d status word %016x is malformed", adaptation, status));
      if (status[5] != error_flag)
        fail($sformatf("vectors: adaptation %0d config_error %0d, the command rules give %0d",
                       adaptation, status[5], error_flag));
      if (status[1] != !complete)
        fail($sformatf("vectors: adaptation %0d no_block %0d with block complete %0d", adaptation,
                       status[1], complete));
      error_flag = 1'b0;
      if (!complete)
        outcome[adaptation] = NO_BLOCK;
      else if (status[3])
        outcome[adaptation] = REJECTED;
      else
        outcome[adaptation] = FULL;
      if (status[0] != (outcome[adaptation] == FULL))
        fail($sformatf("vectors: adaptation %0d valid flag %0d", adaptation, status[0]));
      if (output_count[adaptation] != (outcome[adaptation] == FULL ? 17 : 1))
        fail($sformatf("vectors: adaptation %0d has %0d output words", adaptation, output_count[adaptation]));
      for (int index = 0; index < output_count[adaptation] - 1; index++) begin
        header = vectors[output_first[adaptation] + index];
        if (header[63:60] != chain || header[59] != 1'b0 || header[58:55] != 4'(index) || header[54:36] != '0)
          fail($sformatf("vectors: adaptation %0d coefficient word %0d is malformed", adaptation, index));
      end
      working[adaptation]        = staging;
      working[adaptation].length = 10'(record_length);
      working[adaptation].delay  = 10'(record_delay);
      block_chain[adaptation]    = chain;
      block_source[adaptation]   = complete ? source : -1;
      if (model_cycles[adaptation] != schedule_cycles(outcome[adaptation], record_length,
                                                       int'(staging.iterations), int'(staging.sweeps)))
        fail($sformatf("vectors: adaptation %0d counts %0d cycles, the schedule gives %0d", adaptation,
                       model_cycles[adaptation], schedule_cycles(outcome[adaptation], record_length,
                       int'(staging.iterations), int'(staging.sweeps))));
      plan_values[adaptation] = outcome[adaptation] == FULL && record_length == 256 &&
                                staging.iterations == 4'd4 && staging.sweeps == defaults().sweeps &&
                                staging.orders == 3'd4 && staging.taps == 3'd4;
      measured[adaptation] = -1;
    end

    if (vectors[position] != UNUSED_WORD)
      fail($sformatf("vectors: %s holds words past its last adaptation", path));
    for (int index = 0; index < position; index++)
      if (vectors[index] == UNUSED_WORD)
        fail($sformatf("vectors: %s ends early (word %0d missing)", path, index));
    $display("vectors %s: %0d adaptations, %0d words", case_name, adapt_total, position);
  endtask

  // ---------------------------------------------------------------
  // State the testbench expects the adapter to hold
  // ---------------------------------------------------------------

  staging_t    staging;
  bit          config_error_pending   = 1'b0;
  bit          record_valid           = 1'b0;
  logic [3:0]  record_chain           = 4'd0;
  int          record_length          = 0;
  int          record_delay           = 0;
  bit          capture_armed          = 1'b0;
  bit          capture_abandoned      = 1'b0;
  int          capture_needed         = 0;
  longint      capture_start          = 0;
  bit          capture_known_idle     = 1'b0;
  int          capture_source         = 0;
  int          pending_capture_source = -1;

  // adaptation in progress
  bit          active        = 1'b0;
  longint      adapt_edge    = 0;
  int          active_kind   = 0;
  int          active_file   = 0;
  int          active_words  = 0;
  logic [63:0] active_expect [17];
  longint      active_cycles = 0;
  longint      start_out     = 0;
  longint      target_end    = 0;
  int          word_index    = 0;
  longint      stalls        = 0;
  int          done_count    = 0;

  // expectation for the next ADAPT handshake
  bit          next_set  = 1'b0;
  int          next_kind = 0;
  int          next_file = 0;

  // ports and resets
  longint      core_cycle         = 0;
  longint      sample_cycle       = 0;
  realtime     core_edge_time     = 0.0;
  realtime     sample_edge_time   = 0.0;
  longint      cmd_fire_count     = 0;
  longint      cap_fire_count     = 0;
  bit          cap_fired          = 1'b0;
  bit          checks_on          = 1'b0;
  bit          core_reset_busy    = 1'b1;
  longint      core_release_edge  = 0;
  longint      core_close_first   = -1;
  longint      core_close_last    = -2;
  longint      sample_close_first = -1;
  longint      sample_close_last  = -2;

  // core cycle until which a CAPTURE may wait for the FIFO flush after a reset
  longint      flush_end_cycle = -1;
  longint      capture_cycle   = -1;

  // reset episode, for the reopening of cap_ready
  bit          reopen_episode   = 1'b1;
  bit          reopen_pending   = 1'b0;
  bit          reopen_fell      = 1'b0;
  bit          reopen_sure      = 1'b1;
  longint      reopen_base      = 0;
  longint      reopen_last      = -1;
  longint      reopen_longest   = -1;
  realtime     core_fall_time   = 0.0;
  realtime     sample_fall_time = 0.0;
  bit          core_reset_alone = 1'b0;

  // continuous capture stream, random pairs when its queue is empty
  bit          stream_on     = 1'b0;
  bit          stream_hold   = 1'b0;
  logic [63:0] stream_first  = '0;
  int          stream_source = -1;
  bit          offer_taken   = 1'b0;
  bit          flush_closed  = 1'b0;

  // a CAPTURE accepted this close to a sample reset may be abandoned with it
  longint      sample_race_end     = -1;
  bit          capture_may_abandon = 1'b0;
  bit          capture_lost        = 1'b0;

  function automatic void clear_tracking();
    staging              = defaults();
    config_error_pending = 1'b0;
    record_valid         = 1'b0;
    record_chain         = 4'd0;
    record_length        = 0;
    record_delay         = 0;
    capture_armed        = 1'b0;
    capture_abandoned    = 1'b0;
    capture_known_idle   = 1'b1;
    capture_source       = -1;
    active               = 1'b0;
  endfunction

  function automatic bit capture_in_progress();
    return capture_armed && !capture_abandoned && cap_fire_count - capture_start < capture_needed;
  endfunction

  function automatic bit block_complete();
    return capture_armed && !capture_abandoned && cap_fire_count - capture_start >= capture_needed;
  endfunction

  // ---------------------------------------------------------------
  // Command handshake
  // ---------------------------------------------------------------

  function automatic void on_command(input logic [31:0] word, input longint cycle_now);
    staging_t   next;
    logic [3:0] chain;
    bit         lost;
    lost = 1'b0;
    case (word[31:28])
      OP_CAPTURE: begin
        if (capture_in_progress())
          fail($sformatf("CAPTURE accepted in cycle %0d while a capture was in progress", cycle_now));
        record_valid       = 1'b1;
        record_chain       = word[3:0];
        record_length      = int'(staging.length);
        record_delay       = int'(staging.delay);
        capture_armed      = 1'b1;
        capture_abandoned  = 1'b0;
        capture_needed     = record_length + record_delay + HISTORY;
        capture_start      = cap_fire_count;
        capture_known_idle = 1'b0;
        capture_source     = pending_capture_source;
        capture_may_abandon = cycle_now <= sample_race_end;
        pending_capture_source = -1;
        capture_cycle       = cycle_now;
        if (stream_on && stream_source >= 0)
          stream_block_start();
      end

      OP_ADAPT: begin
        if (capture_may_abandon && capture_in_progress()) begin
          $display("CAPTURE next to the sample reset was abandoned, ADAPT in cycle %0d", cycle_now);
          capture_abandoned = 1'b1;
          capture_source    = -1;
          capture_lost      = 1'b1;
          lost              = 1'b1;
        end
        if (active)
          fail($sformatf("ADAPT accepted in cycle %0d while an adaptation was running", cycle_now));
        if (capture_in_progress())
          fail($sformatf("ADAPT accepted in cycle %0d with %0d of %0d capture samples sent", cycle_now,
                         cap_fire_count - capture_start, capture_needed));
        if (!next_set)
          fail($sformatf("ADAPT accepted in cycle %0d before the testbench offered one", cycle_now));
        if (next_kind == EXPECT_NONE || outcome[next_file] == NO_BLOCK || lost) begin
          if (block_complete())
            fail($sformatf("ADAPT in cycle %0d found a complete block where none should be", cycle_now));
          chain = record_valid ? record_chain : 4'd0;
          active_kind      = NO_BLOCK;
          active_words     = 1;
          active_expect[0] = {chain, 1'b1, 43'd0, 10'd0, config_error_pending, 3'b000, 1'b1, 1'b0};
          active_cycles    = 17;
          active_file      = next_kind == EXPECT_FILE && !lost ? next_file : -1;
        end
        else begin
          if (!block_complete())
            fail($sformatf("ADAPT in cycle %0d found no complete block", cycle_now));
          next = working[next_file];
          if (record_chain != block_chain[next_file] || record_length != int'(next.length) ||
              record_delay != int'(next.delay) || staging.orders != next.orders ||
              staging.taps != next.taps || staging.iterations != next.iterations ||
              staging.sweeps != next.sweeps || staging.step != next.step || staging.scale != next.scale)
            fail($sformatf("testbench sequencing: configuration at ADAPT differs from adaptation %0d",
                           next_file));
          if (capture_source != block_source[next_file])
            fail($sformatf("testbench sequencing: block of adaptation %0d not captured", next_file));
          active_kind  = outcome[next_file];
          active_words = output_count[next_file];
          for (int index = 0; index < active_words; index++)
            active_expect[index] = vectors[output_first[next_file] + index];
          active_expect[active_words - 1][5] = config_error_pending;
          active_cycles = model_cycles[next_file];
          active_file   = next_file;
        end
        start_out  = active_cycles - active_words + 1;
        target_end = active_cycles - 17 - phase_length(7, 0, 0, int'(staging.sweeps));
        config_error_pending = 1'b0;
        capture_known_idle   = 1'b1;
        next_set    = 1'b0;
        active      = 1'b1;
        adapt_edge  = cycle_now;
        word_index  = 0;
        stalls      = 0;
      end

      default: begin
        next = staging;
        if (decode(word, next))
          staging = next;
        else
          config_error_pending = 1'b1;
      end
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Core clock monitor
  // ---------------------------------------------------------------

  bit          coef_hold_pending = 1'b0;
  logic [63:0] coef_hold_data    = '0;
  bit          cmd_fired_last    = 1'b0;
  bit          offer_live        = 1'b0;
  logic [31:0] offer_word        = '0;
  longint      offer_first       = 0;

  always @(posedge clk_core) begin : core_monitor
    longint cycle_now;
    bit     window;
    bit     cmd_fire;
    bit     coef_fire;
    longint relative;
    longint due;
    bit     may_wait;

    core_cycle     = core_cycle + 1;
    core_edge_time = $realtime;
    cycle_now      = core_cycle;
    cmd_fire  = cmd_valid && cmd_ready;
    coef_fire = coef_valid && coef_ready;
    window    = core_reset_busy || cycle_now <= core_release_edge + OPEN_EDGES;
    relative  = cycle_now - adapt_edge;

    if (checks_on && !finished) begin
      // known outputs
      if ($isunknown({cmd_ready, coef_valid}) || (coef_valid && $isunknown(coef_data)))
        fail($sformatf("unknown control output in cycle %0d", cycle_now));

      // closed ports while the core domain is in reset
      if (cycle_now >= core_close_first && cycle_now <= core_close_last) begin
        if (cmd_ready)
          fail($sformatf("cmd_ready high in cycle %0d during the core reset", cycle_now));
        if (coef_valid)
          fail($sformatf("coef_valid high in cycle %0d during the core reset", cycle_now));
      end

      // coefficient word held until accepted
      if (coef_hold_pending && !window) begin
        if (!coef_valid)
          fail($sformatf("coef_valid dropped in cycle %0d before coef_ready", cycle_now));
        else if (coef_data != coef_hold_data)
          fail($sformatf("coef_data changed in cycle %0d before coef_ready (%016x to %016x)", cycle_now,
                         coef_hold_data, coef_data));
      end

      // command acceptance, cmd_ready may follow a new word one cycle late
      if (cmd_valid && !(offer_live && cmd_data == offer_word)) begin
        offer_live  = 1'b1;
        offer_word  = cmd_data;
        offer_first = cycle_now;
      end
      if (cmd_fired_last && cmd_ready)
        fail($sformatf("cmd_ready high in cycle %0d, right after a handshake", cycle_now));
      if (cmd_valid && !window) begin
        case (cmd_data[31:28])
          OP_CAPTURE: begin
            may_wait = !capture_known_idle || (active && (active_kind != FULL || relative <= target_end)) ||
                       cycle_now == offer_first || cycle_now <= flush_end_cycle;
            if (cmd_fire && active && active_kind == FULL && relative <= target_end)
              fail($sformatf("CAPTURE accepted in cycle %0d of the adaptation, its target pass ends in cycle %0d",
                             relative, target_end));
            if (!cmd_fire && !may_wait)
              fail($sformatf("CAPTURE held in cycle %0d with no capture or target pass running", cycle_now));
          end
          OP_ADAPT: begin
            may_wait = active || !capture_known_idle || cycle_now == offer_first;
            if (!cmd_fire && !may_wait)
              fail($sformatf("ADAPT held in cycle %0d with no adaptation or capture running", cycle_now));
          end
          default: begin
            if (!cmd_fire && cycle_now > offer_first)
              fail($sformatf("configuration word %08x held from cycle %0d to %0d", cmd_data, offer_first, cycle_now));
          end
        endcase
      end

      // output schedule
      if (active) begin
        due = start_out + word_index + stalls;
        if (coef_valid && relative < due)
          fail($sformatf("coef_valid in cycle %0d of the adaptation with %016x, word %0d is due in cycle %0d",
                         relative, coef_data, word_index, due));
        if (!coef_valid && relative >= due && !window)
          fail($sformatf("word %0d not offered in cycle %0d of the adaptation", word_index, relative));
        if (coef_valid && !coef_ready && relative >= due)
          stalls++;
      end
      else if (coef_valid && !window)
        fail($sformatf("coef_valid in cycle %0d with no adaptation running", cycle_now));
    end

    coef_hold_pending = coef_valid && !coef_ready;
    coef_hold_data    = coef_data;
    cmd_fired_last    = cmd_fire;

    // handshakes
    if (cmd_fire) begin
      offer_live = 1'b0;
      cmd_fire_count++;
      if (checks_on)
        on_command(cmd_data, cycle_now);
    end
    if (coef_fire && checks_on)
      on_coefficient(coef_data, cycle_now);
  end

  // ---------------------------------------------------------------
  // Coefficient handshake
  // ---------------------------------------------------------------

  function automatic void on_coefficient(input logic [63:0] word, input longint cycle_now);
    longint relative;
    longint due;
    string  name;
    if (!active) begin
      fail($sformatf("coefficient word %016x accepted in cycle %0d with no adaptation running", word, cycle_now));
      return;
    end
    relative = cycle_now - adapt_edge;
    due      = start_out + word_index + stalls;
    name     = active_file >= 0 ? $sformatf("adaptation %0d", active_file) : "request without a block";
    if (word != active_expect[word_index])
      fail($sformatf("%s word %0d is %016x, expected %016x (differing bits %016x)", name, word_index, word,
                     active_expect[word_index], word ^ active_expect[word_index]));
    if (word_index == active_words - 1 && relative != active_cycles + stalls)
      fail($sformatf("%s took %0d cycles, expected %0d (model %0d, %0d stall cycles)", name, relative,
                     active_cycles + stalls, active_cycles, stalls));
    if (relative != due)
      fail($sformatf("%s word %0d accepted in cycle %0d, due in cycle %0d", name, word_index, relative, due));
    word_index++;
    if (word_index == active_words) begin
      $display("%s: chain %0d, %0d words, %0d cycles (model %0d, %0d stall cycles)", name, word[63:60],
               active_words, relative, active_cycles, stalls);
      if (active_file >= 0 && stalls == 0)
        measured[active_file] = relative > measured[active_file] ? relative : measured[active_file];
      active           = 1'b0;
      done_count++;
    end
  endfunction

  // ---------------------------------------------------------------
  // Sample clock monitor
  // ---------------------------------------------------------------

  always @(posedge clk_sample) begin : sample_monitor
    longint since;
    sample_cycle     = sample_cycle + 1;
    sample_edge_time = $realtime;
    if (checks_on && !finished) begin
      if ($isunknown(cap_ready))
        fail($sformatf("unknown cap_ready in clk_sample cycle %0d", sample_cycle));
      if (sample_cycle >= sample_close_first && sample_cycle <= sample_close_last && cap_ready)
        fail($sformatf("cap_ready high in clk_sample cycle %0d during the sample reset", sample_cycle));

      // reopening after the last release, counted in edges of the release
      if (reopen_episode && !cap_ready)
        reopen_fell = 1'b1;
      if (reopen_pending) begin
        since = sample_cycle - 1 - reopen_base;
        if (cap_ready && reopen_fell) begin
          reopen_last    = since;
          reopen_longest = since > reopen_longest ? since : reopen_longest;
          reopen_pending = 1'b0;
          reopen_episode = 1'b0;
        end
        else if (since >= REOPEN_LIMIT) begin
          if (reopen_fell)
            fail($sformatf("cap_ready still low %0d clk_sample cycles after the reset release", since));
          else if (reopen_sure)
            fail($sformatf("cap_ready did not fall for the flush by %0d clk_sample cycles after the reset release",
                           since));
          reopen_pending = 1'b0;
          reopen_episode = 1'b0;
        end
      end

      // a core reset alone: no pair between the flush's fall of cap_ready and the core release
      if (stream_on && core_reset_alone && core_cycle >= core_close_first &&
          (core_reset_busy || core_cycle < core_release_edge + CLOSE_EDGE)) begin
        if (!cap_ready)
          flush_closed = 1'b1;
        else if (flush_closed && cap_valid)
          fail($sformatf("pair accepted in clk_sample cycle %0d between the flush's fall of cap_ready and the core release",
                         sample_cycle));
      end
      else
        flush_closed = 1'b0;
    end
    cap_fired = cap_valid && cap_ready;
    if (cap_fired) begin
      cap_fire_count++;
      offer_taken = 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // Reset episodes for the reopening of cap_ready
  // ---------------------------------------------------------------

  // A pulse shorter than two periods may reset nothing, and then cap_ready need
  // not fall at all. The episode lasts from the first assertion until cap_ready
  // has been judged, so overlapping resets count from the last release.
  function automatic void reset_asserted();
    if (!reopen_episode) begin
      reopen_episode = 1'b1;
      reopen_fell    = 1'b0;
      reopen_sure    = 1'b0;
    end
    reopen_pending = 1'b0;
  endfunction

  function automatic void reset_released(input realtime low_time, input real period);
    if (low_time >= 2.0 * period)
      reopen_sure = 1'b1;
    if (rst_core_n && rst_sample_n) begin
      reopen_pending = 1'b1;
      reopen_base    = sample_cycle;
    end
  endfunction

  always @(negedge rst_core_n) begin
    core_fall_time   = $realtime;
    core_reset_alone = rst_sample_n && !reopen_episode;
    reset_asserted();
  end

  always @(posedge rst_core_n)
    reset_released($realtime - core_fall_time, core_period);

  always @(negedge rst_sample_n) begin
    sample_fall_time = $realtime;
    core_reset_alone = 1'b0;
    reset_asserted();
  end

  always @(posedge rst_sample_n)
    reset_released($realtime - sample_fall_time, sample_period);

  // ---------------------------------------------------------------
  // Handshake outputs change only at their own clock edge
  // ---------------------------------------------------------------

  always @(cap_ready)
    if (checks_on && $realtime != sample_edge_time)
      fail("cap_ready changed between clk_sample edges");

  always @(cmd_ready)
    if (checks_on && $realtime != core_edge_time)
      fail("cmd_ready changed between clk_core edges");

  always @(coef_valid)
    if (checks_on && $realtime != core_edge_time)
      fail("coef_valid changed between clk_core edges");

  // ---------------------------------------------------------------
  // Capture stream driver
  // ---------------------------------------------------------------

  logic [63:0] sample_queue [$];
  int          sample_gap_percent = 0;
  bit          flush_watch        = 1'b0;
  bit          flush_low_seen     = 1'b0;
  int          flush_wait         = 0;
  bit          withdraw_on_close  = 1'b0;
  bit          keep_streaming     = 1'b0;

  // The pair waiting at the handshake is the block's first when the stream
  // holds it, else the block follows the pair just taken.
  function automatic void stream_block_start();
    if (!offer_taken && !(cap_valid && cap_data == stream_first))
      fail("testbench: the pair waiting at the CAPTURE handshake is not the block's first");
    sample_queue.delete();
    for (int index = offer_taken ? 0 : 1; index < sample_count[stream_source]; index++)
      sample_queue.push_back(vectors[sample_first[stream_source] + index]);
    stream_hold   = 1'b0;
    stream_source = -1;
  endfunction

  initial begin : capture_driver
    int waited;
    waited = 0;
    forever begin
      @(negedge clk_sample);
      if (stream_on) begin
        if (!cap_valid || offer_taken) begin
          if (stream_hold)
            cap_data = stream_first;
          else if (sample_queue.size() != 0)
            cap_data = sample_queue.pop_front();
          else
            cap_data = {random32(), random32()};
          cap_valid   = 1'b1;
          offer_taken = 1'b0;
        end
        continue;
      end

      if (cap_valid && cap_fired) begin
        void'(sample_queue.pop_front());
        cap_valid = 1'b0;
        waited    = 0;
      end

      // the FIFO flush that a core reset starts must close cap_ready for a while
      if (flush_watch) begin
        flush_wait++;
        if (!cap_ready) begin
          flush_low_seen = 1'b1;
          if (!keep_streaming) begin
            sample_queue.delete();
            cap_valid = 1'b0;
            waited    = 0;
          end
        end
        else if (flush_low_seen) begin
          flush_watch     = 1'b0;
          flush_end_cycle = core_cycle + 16;
        end
        if (flush_wait > CAP_WAIT_LIMIT)
          fail("cap_ready never dropped for the FIFO flush after the core reset");
      end
      if (withdraw_on_close && !cap_ready) begin
        withdraw_on_close = 1'b0;
        sample_queue.delete();
        cap_valid = 1'b0;
        waited    = 0;
      end

      if (cap_valid) begin
        waited++;
        if (waited > CAP_WAIT_LIMIT)
          fail($sformatf("cap_ready low for %0d clk_sample cycles", waited));
      end
      else if (sample_queue.size() != 0 && random_range(0, 99) >= sample_gap_percent) begin
        cap_data  = sample_queue[0];
        cap_valid = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------
  // Coefficient stream receiver
  // ---------------------------------------------------------------

  int          coef_stall_percent = 0;
  int          coef_hold_word     = -1;
  int          coef_hold_cycles   = 0;

  initial begin : coefficient_receiver
    forever begin
      @(negedge clk_core);

      // ready during the core reset, so that an open port would complete a transfer
      if (core_cycle >= core_close_first - 1 && core_cycle <= core_close_last)
        coef_ready = 1'b1;
      else if (active && word_index == coef_hold_word && coef_hold_cycles > 0) begin
        coef_ready = 1'b0;
        if (coef_valid)
          coef_hold_cycles--;
      end
      else
        coef_ready = random_range(0, 99) >= coef_stall_percent;
    end
  end

  // ---------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------

  localparam real WATCHDOG_NS = 3.0e6;

  initial begin : watchdog
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: run still going after %0.0f ns", WATCHDOG_NS));
  end

  // ---------------------------------------------------------------
  // Command stream tasks
  // ---------------------------------------------------------------

  int cmd_gap_percent = 0;

  task automatic cmd_put(input logic [31:0] word);
    longint start;
    longint fired_before;
    start = core_cycle;
    while (cmd_valid) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail("command stream stuck");
    end
    fired_before = cmd_fire_count;
    cmd_data  = word;
    cmd_valid = 1'b1;
    while (cmd_fire_count == fired_before) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail($sformatf("command %08x not accepted in %0d cycles", word, WAIT_LIMIT));
    end
    cmd_valid = 1'b0;
    while (random_range(0, 99) < cmd_gap_percent)
      @(negedge clk_core);
  endtask

  // offered from a thread of its own, so that the caller can go on
  task automatic cmd_offer(input logic [31:0] word);
    fork
      cmd_put(word);
    join_none
    #0;
  endtask

  task automatic wait_cmd_idle();
    longint start;
    start = core_cycle;
    while (cmd_valid) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail("command stream stuck");
    end
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic expect_file(input int adaptation);
    next_set  = 1'b1;
    next_kind = EXPECT_FILE;
    next_file = adaptation;
  endtask

  task automatic expect_no_block();
    next_set  = 1'b1;
    next_kind = EXPECT_NONE;
    next_file = 0;
  endtask

  task automatic wait_done(input int target);
    longint start;
    start = core_cycle;
    while (done_count < target) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail($sformatf("no status word %0d cycles after the request", WAIT_LIMIT));
    end
  endtask

  // until the running adaptation reaches a cycle
  task automatic wait_relative(input longint relative);
    longint start;
    int     entry_done;
    start      = core_cycle;
    entry_done = done_count;
    while (!(active && core_cycle - adapt_edge >= relative) && done_count == entry_done) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail($sformatf("adaptation never reached cycle %0d", relative));
    end
  endtask

  function automatic longint phase_middle(input int phase, input staging_t work);
    return phase_first(phase, int'(work.length), int'(work.iterations), int'(work.sweeps)) +
           phase_length(phase, int'(work.length), int'(work.iterations), int'(work.sweeps)) / 2;
  endfunction

  // ---------------------------------------------------------------
  // Capture stream tasks
  // ---------------------------------------------------------------

  task automatic push_block(input int source);
    for (int index = 0; index < sample_count[source]; index++)
      sample_queue.push_back(vectors[sample_first[source] + index]);
  endtask

  task automatic push_junk(input int count);
    for (int index = 0; index < count; index++)
      sample_queue.push_back({random32(), random32()});
  endtask

  task automatic wait_samples(input longint count);
    longint start;
    start = core_cycle;
    while (cap_fire_count - capture_start < count) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail("capture samples not accepted");
    end
  endtask

  // Once cap_ready is high after the fifth edge of a sample reset's release, the
  // flush has ended and the core side has seen the reset, so a CAPTURE accepted
  // from here on is never abandoned with it.
  task automatic wait_capture_reopen();
    longint start;
    start = sample_cycle;
    do begin
      @(negedge clk_sample);
      if (sample_cycle - start > CAP_WAIT_LIMIT)
        fail($sformatf("cap_ready not open %0d clk_sample cycles after the sample reset", CAP_WAIT_LIMIT));
    end while (!(cap_ready && sample_cycle > sample_close_last));
    sample_race_end = core_cycle;
  endtask

  // nothing left in flight, so that a CAPTURE sees only the samples sent after it
  task automatic wait_stream_idle();
    longint start;
    start = core_cycle;
    while (sample_queue.size() != 0 || cap_valid || flush_watch || withdraw_on_close) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail("capture stream stuck");
    end
    wait_core(24);
  endtask

  // ---------------------------------------------------------------
  // Adaptation tasks
  // ---------------------------------------------------------------

  task automatic send_commands(input int adaptation);
    logic [31:0] word;
    for (int index = 0; index < command_count[adaptation]; index++) begin
      word = vectors[command_first[adaptation] + index][31:0];
      if (word[31:28] == OP_CAPTURE) begin
        wait_stream_idle();
        pending_capture_source = adaptation;
      end
      cmd_put(word);
      if (word[31:28] == OP_CAPTURE)
        push_block(adaptation);
    end
  endtask

  task automatic request(input int adaptation);
    int target;
    target = done_count + 1;
    expect_file(adaptation);
    cmd_put(ADAPT_WORD);
    wait_done(target);
  endtask

  task automatic run_file(input int adaptation);
    send_commands(adaptation);
    request(adaptation);
  endtask

  // every pair of the armed block sent, then an ADAPT that only the capture could hold
  task automatic request_stored(input int adaptation);
    int     target;
    longint start;
    wait_samples(capture_needed);
    target = done_count + 1;
    expect_file(adaptation);
    cmd_offer(ADAPT_WORD);
    start = core_cycle;
    while (!active && done_count < target) begin
      @(negedge clk_core);
      if (core_cycle - start > STORE_LIMIT)
        fail($sformatf("ADAPT held %0d clk_core cycles after the last of %0d pairs sent after the CAPTURE handshake",
                       core_cycle - start, capture_needed));
    end
    wait_done(target);
    wait_cmd_idle();
  endtask

  task automatic request_no_block();
    int target;
    target = done_count + 1;
    expect_no_block();
    cmd_put(ADAPT_WORD);
    wait_done(target);
  endtask

  // staging as the model had it before the adaptation's own words
  task automatic restore_staging(input int adaptation);
    staging_t target;
    target = staging_before[adaptation];
    cmd_put(set_model_word(target));
    cmd_put(set_step_word(target.step));
    cmd_put(set_block_word(target.length, target.delay));
    cmd_put(set_scale_word(target.scale));
  endtask

  // block and staging of an adaptation, whatever came before
  task automatic restore_setup(input int adaptation);
    staging_t work;
    work = working[adaptation];
    wait_stream_idle();
    cmd_put(set_block_word(work.length, work.delay));
    pending_capture_source = block_source[adaptation];
    cmd_put(capture_word(block_chain[adaptation]));
    push_block(block_source[adaptation]);
    cmd_put(set_model_word(work));
    cmd_put(set_step_word(work.step));
    cmd_put(set_scale_word(work.scale));
  endtask

  // the model's order for one adaptation, after any disturbance
  task automatic prepare(input int adaptation);
    int source;
    source = block_source[adaptation];
    wait_stream_idle();
    if (source >= 0 && source != adaptation && !(block_complete() && capture_source == source)) begin
      cmd_put(set_block_word(working[adaptation].length, working[adaptation].delay));
      pending_capture_source = source;
      cmd_put(capture_word(block_chain[adaptation]));
      push_block(source);
      wait_stream_idle();
    end
    restore_staging(adaptation);
  endtask

  // ---------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------

  function automatic bit near_edge(input realtime moment, input realtime last_edge, input real period,
                                   input real margin);
    real offset;
    offset = moment - last_edge;
    offset = offset - period * $floor(offset / period);
    return offset < margin || period - offset < margin;
  endfunction

  // a reset edge must not fall on either clock's edge
  task automatic wait_clear_of_edges(input real core_margin, input real sample_margin);
    repeat (80) begin
      if (!near_edge($realtime, core_edge_time, core_period, core_margin) &&
          !near_edge($realtime, sample_edge_time, sample_period, sample_margin))
        return;
      #(EDGE_MARGIN);
    end
    fail("testbench: no time clear of both clocks' edges");
  endtask

  // Core reset from now for a number of clk_core cycles. A nonzero probe word is offered
  // after the third edge, which is still inside the reset when it is three cycles or
  // longer, so an open port would take it.
  task automatic core_reset_now(input int cycles, input logic [31:0] probe);
    longint base;
    rst_core_n        = 1'b0;
    base              = core_cycle;
    core_reset_busy   = 1'b1;
    core_close_first  = base + CLOSE_EDGE;
    core_close_last   = base + 1000000;
    flush_end_cycle   = core_cycle + 1000000;
    fork
      begin
        #(cycles * core_period);
        wait_clear_of_edges(EDGE_MARGIN, EDGE_MARGIN);
        rst_core_n        = 1'b1;
        core_close_last   = core_cycle + REOPEN_EDGE;
        core_release_edge = core_cycle;
        core_reset_busy   = 1'b0;
        if (core_cycle - base != cycles)
          fail($sformatf("testbench: core reset saw %0d edges, %0d wanted", core_cycle - base, cycles));
      end
      begin
        // a word accepted before the port closed is lost to the reset, so
        // the next one is offered only after the third edge
        while (core_cycle < base + CLOSE_EDGE - 1)
          @(negedge clk_core);
        clear_tracking();
        if (probe != 32'd0)
          cmd_offer(probe);
      end
    join
  endtask

  // core reset a fraction of a clk_sample period after its edge
  task automatic pulse_core_reset(input int cycles, input real phase, input logic [31:0] probe);
    @(posedge clk_sample);
    #(phase * sample_period);
    wait_clear_of_edges(6.0 * EDGE_MARGIN, EDGE_MARGIN);
    flush_watch       = 1'b1;
    flush_low_seen    = 1'b0;
    flush_wait        = 0;
    core_reset_now(cycles, probe);
    $display("core reset of %0d cycles released at %0.3f ns", cycles, $realtime);
  endtask

  // core reset falling in the middle of a clk_core cycle, the phase to clk_sample set as above
  task automatic mid_core_reset(input int cycles, input real phase);
    @(posedge clk_sample);
    #(phase * sample_period);
    @(posedge clk_core);
    #(0.5 * core_period);
    wait_clear_of_edges(6.0 * EDGE_MARGIN, EDGE_MARGIN);
    core_reset_now(cycles, 32'd0);
  endtask

  // sample reset of a number of clk_sample cycles, a fraction of a clk_core period after its edge
  task automatic pulse_sample_reset(input int cycles, input real phase);
    longint base;
    @(posedge clk_core);
    #(phase * core_period);
    wait_clear_of_edges(EDGE_MARGIN, 6.0 * EDGE_MARGIN);
    rst_sample_n       = 1'b0;
    base               = sample_cycle;
    sample_close_first = base + CLOSE_EDGE;
    sample_close_last  = base + 1000000;
    sample_race_end    = core_cycle + 1000000;
    if (capture_in_progress()) begin
      capture_abandoned = 1'b1;
      capture_source    = -1;
    end
    #(cycles * sample_period);
    wait_clear_of_edges(EDGE_MARGIN, EDGE_MARGIN);
    rst_sample_n       = 1'b1;
    sample_close_last  = sample_cycle + REOPEN_EDGE;
    sample_race_end    = core_cycle + 32;
    flush_end_cycle    = core_cycle + 32;
    if (sample_cycle - base != cycles)
      fail($sformatf("testbench: sample reset saw %0d edges, %0d wanted", sample_cycle - base, cycles));
    $display("sample reset of %0d cycles released at %0.3f ns", cycles, $realtime);
  endtask

  task automatic initial_reset();
    clear_tracking();
    repeat (10) @(negedge clk_sample);
    checks_on = 1'b1;
    #(0.37);
    wait_clear_of_edges(EDGE_MARGIN, EDGE_MARGIN);
    rst_sample_n      = 1'b1;
    repeat (3) @(negedge clk_core);
    #(0.11);
    wait_clear_of_edges(EDGE_MARGIN, EDGE_MARGIN);
    rst_core_n        = 1'b1;
    core_release_edge = core_cycle;
    core_reset_busy   = 1'b0;
    wait_core(OPEN_EDGES + 4);
  endtask

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------

  // model order, each adaptation's words after the previous status word
  task automatic run_in_order();
    for (int adaptation = 0; adaptation < adapt_total; adaptation++)
      run_file(adaptation);
  endtask

  task automatic run_workload();
    int     longest;
    longest = -1;
    run_in_order();
    for (int adaptation = 0; adaptation < adapt_total; adaptation++)
      if (plan_values[adaptation] && (longest < 0 || measured[adaptation] > measured[longest]))
        longest = adaptation;
    if (longest < 0)
      fail("workload: no adaptation at plan values");
    $display("FIGURE adapt_cycles %0d", measured[longest]);
    $display("FIGURE model_cycles %0d", model_cycles[longest]);
  endtask

  // One word, then a request without a block, whose status word shows
  // whether that word alone was dropped.
  task automatic judge_word(input logic [31:0] word);
    cmd_put(word);
    request_no_block();
  endtask

  task automatic field_limits();
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      judge_word(set_block_word(10'(1022 - (1 << bit_index)), 10'(1 << bit_index)));
      judge_word(set_block_word(10'(1021 - (1 << bit_index)), 10'(1 << bit_index)));
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      judge_word(set_block_word(10'(63 - (1 << bit_index)), 10'd0));
      judge_word(set_block_word(10'(64 | (1 << bit_index)), 10'd0));
    end
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      judge_word(set_step_word(16'h8000 | 16'(1 << bit_index)));
      judge_word(set_step_word(16'(1 << bit_index)));
      judge_word(set_scale_word(16'h8000 | 16'(1 << bit_index)));
    end
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      judge_word(set_scale_word(16'h3fff & ~16'(1 << bit_index)));
      judge_word(set_scale_word(16'h4000 | 16'(1 << bit_index)));
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      judge_word({OP_SET_MODEL, 14'd0, 6'(1 << bit_index), 4'd0, 4'(bit_index)});
      judge_word({OP_SET_MODEL, 14'd0, 6'd0, 4'(1 << (bit_index % 4)), 4'(bit_index)});
      judge_word({OP_SET_MODEL, 14'd0, 6'(1 << bit_index), 4'(1 << (bit_index % 4)), 4'(bit_index)});
    end
    for (int opcode = 0; opcode < 16; opcode++)
      if (opcode < 1 || (opcode > 4 && opcode != 8 && opcode != 9))
        judge_word({4'(opcode), 28'h00_8000});
    judge_word(set_step_word(16'h8000));
    judge_word(set_scale_word(16'h8000));
  endtask

  // rejected words and boundary values between adaptations
  task automatic run_rejects();
    logic [31:0] rejected [16];
    logic [31:0] boundary [6];
    rejected[0]  = 32'h0000_0000;
    rejected[1]  = 32'h5123_4567;
    rejected[2]  = 32'hf000_0001;
    rejected[3]  = 32'h1000_3f0f;
    rejected[4]  = 32'h1000_0035;
    rejected[5]  = 32'h2000_0000;
    rejected[6]  = 32'h2000_8001;
    rejected[7]  = 32'h20ff_ffff;
    rejected[8]  = 32'h3000_003f;
    rejected[9]  = 32'h3000_5bea;
    rejected[10] = 32'h4000_3fff;
    rejected[11] = 32'h4000_8001;
    rejected[12] = 32'ha000_0000;
    rejected[13] = 32'h7fff_ffff;
    rejected[14] = 32'h3fff_fc00;
    rejected[15] = 32'h4000_0000;
    boundary[0]  = set_block_word(10'd1021, 10'd0);
    boundary[1]  = set_block_word(10'd64, 10'd957);
    boundary[2]  = set_step_word(16'h8000);
    boundary[3]  = set_step_word(16'h0001);
    boundary[4]  = set_scale_word(16'h4000);
    boundary[5]  = {OP_SET_MODEL, 14'h3fff, 6'd63, 4'd15, 2'd0, 2'd0};


    // every field just inside and just outside its range, each word answered alone
    field_limits();

    for (int adaptation = 0; adaptation < adapt_total; adaptation++) begin
      for (int index = 0; index < 3 && adaptation % 2 == 0; index++)
        cmd_put(rejected[(3 * adaptation + index) % 16]);
      cmd_put(boundary[adaptation % 6]);
      cmd_put(boundary[(adaptation + 3) % 6]);
      if (adaptation > 0 && outcome[adaptation] != NO_BLOCK && block_source[adaptation] != adaptation)
        prepare(adaptation);
      else
        restore_staging(adaptation);
      run_file(adaptation);
    end
  endtask

  task automatic run_stalls();
    coef_stall_percent = 30;
    sample_gap_percent = 35;
    cmd_gap_percent    = 40;
    for (int adaptation = 0; adaptation < adapt_total; adaptation++) begin
      coef_hold_word   = random_range(1, 15);
      coef_hold_cycles = random_range(20, 60);
      run_file(adaptation);
    end
    coef_hold_word = 16;
    coef_hold_cycles = 40;
    request(adapt_total - 1);
  endtask

  function automatic logic [31:0] random_configuration();
    logic [31:0] word;
    int          length;
    word = random32();
    case (random_range(1, 4))
      1: begin
        word[31:28] = OP_SET_MODEL;
        if (word[7:4] == 4'd0)
          word[4] = 1'b1;
        if (word[13:8] == 6'd0)
          word[8] = 1'b1;
      end
      2: begin
        word[31:28] = OP_SET_STEP;
        word[15:0]  = 16'(random_range(1, 32768));
      end
      3: begin
        word[31:28] = OP_SET_BLOCK;
        length      = random_range(64, 1021);
        word[9:0]   = 10'(length);
        word[19:10] = 10'(random_range(0, 1021 - length));
      end
      default: begin
        word[31:28] = OP_SET_SCALE;
        word[15:0]  = 16'(random_range(16384, 32768));
      end
    endcase
    return word;
  endfunction

  // configuration words during the capture and during every phase
  task automatic run_config();
    staging_t    work;
    logic [31:0] word;
    int          target;
    int          stray_length;
    for (int adaptation = 0; adaptation < adapt_total; adaptation++) begin
      work   = working[adaptation];
      target = done_count + 1;
      if (adaptation > 0)
        prepare(adaptation);
      for (int index = 0; index < command_count[adaptation]; index++) begin
        word = vectors[command_first[adaptation] + index][31:0];
        if (word[31:28] == OP_CAPTURE) begin
          wait_stream_idle();
          pending_capture_source = adaptation;
          word[27:4] = 24'(random32());
        end
        cmd_put(word);
      end
      if (block_source[adaptation] == adaptation) begin
        push_block(adaptation);
        repeat (4)
          cmd_put(random_configuration());
        cmd_put(set_block_word(10'(random_range(64, 500)), 10'(random_range(0, 500))));
        cmd_put(set_model_word(work));
        cmd_put(set_step_word(work.step));
        cmd_put(set_scale_word(work.scale));
      end
      expect_file(adaptation);
      cmd_put({OP_ADAPT, 28'(random32())});
      if (outcome[adaptation] == FULL) begin
        for (int phase = 0; phase < 9; phase++) begin
          wait_relative(phase_middle(phase, work));
          if (adaptation == 1 && phase == 2) begin
            // another chain and block length waiting behind the adaptation
            stray_length = random_range(64, 200);
            cmd_put(set_block_word(10'(stray_length), 10'd5));
            pending_capture_source = -1;
            cmd_put(capture_word(block_chain[adaptation] ^ 4'h5));
            push_junk(stray_length + 5 + HISTORY);
          end
          else if (active) begin
            cmd_put(random_configuration());
            cmd_put(random_configuration());
          end
        end
      end
      wait_done(target);
    end
  endtask

  // requests around a capture, captures during an adaptation and a capture
  task automatic run_requests();
    int list [4];
    int found;
    int target;
    found = 0;
    for (int adaptation = 0; adaptation < adapt_total && found < 4; adaptation++)
      if (outcome[adaptation] == FULL && block_source[adaptation] == adaptation && commands_valid[adaptation])
        list[found++] = adaptation;
    if (found < 4)
      fail("requests: the case needs four adaptations with captures of their own");

    // no block yet
    request_no_block();

    // request during the capture
    prepare(list[0]);
    send_commands(list[0]);
    request(list[0]);

    // request before a capture, the same block again with the next capture behind it
    target = done_count + 2;
    expect_file(list[0]);
    cmd_put(ADAPT_WORD);
    prepare(list[1]);
    send_commands(list[1]);
    expect_file(list[1]);
    cmd_put(ADAPT_WORD);

    // capture during the adaptation, request well after the capture
    wait_relative(phase_middle(2, working[list[1]]));
    prepare(list[2]);
    send_commands(list[2]);
    wait_done(target);
    wait_stream_idle();
    wait_core(200);
    request(list[2]);

    // capture packet during a capture
    sample_gap_percent = 70;
    prepare(list[3]);
    send_commands(list[3]);
    wait_samples(20);
    pending_capture_source = list[3];
    cmd_put(vectors[command_first[list[3]] + command_count[list[3]] - 1][31:0]);
    sample_gap_percent = 0;
    push_block(list[3]);
    request(list[3]);
  endtask

  // each reset alone in mid-traffic
  task automatic run_resets(input int reference);
    staging_t work;
    int       target;
    bit       stream_busy;
    work = working[reference];

    // baseline
    restore_setup(reference);
    request(reference);

    // core reset in a stream of configuration words
    for (int cycles = 1; cycles <= 4; cycles += 3) begin
      stream_busy = 1'b1;
      fork
        begin
          repeat (12)
            cmd_put(random_configuration());
          stream_busy = 1'b0;
        end
      join_none
      wait_core(9);
      pulse_core_reset(cycles, 0.5, 32'd0);
      while (stream_busy)
        @(negedge clk_core);
      restore_setup(reference);
      request(reference);
    end

    // core reset during a capture, ADAPT waiting behind it
    restore_setup(reference);
    wait_samples(capture_needed / 3);
    target = done_count + 1;
    expect_no_block();
    cmd_offer(ADAPT_WORD);
    wait_core(3);
    pulse_core_reset(3, 0.3, 32'd0);
    wait_done(target);
    wait_cmd_idle();
    restore_setup(reference);
    request(reference);

    // core reset during the inversion, ADAPT waiting
    restore_setup(reference);
    expect_file(reference);
    cmd_put(ADAPT_WORD);
    wait_relative(phase_middle(5, work));
    target = done_count + 1;
    expect_no_block();
    cmd_offer(ADAPT_WORD);
    pulse_core_reset(2, 0.6, 32'd0);
    wait_done(target);
    wait_cmd_idle();
    restore_setup(reference);
    request(reference);

    // core reset in the output phase with a transfer pending on every port
    restore_setup(reference);
    expect_file(reference);
    cmd_put(ADAPT_WORD);
    coef_hold_word   = 5;
    coef_hold_cycles = 1000000;
    wait_relative(start_out + 8);
    target = done_count + 1;
    expect_no_block();
    cmd_offer(ADAPT_WORD);
    push_junk(40);
    wait_core(2);
    pulse_core_reset(4, 0.85, 32'd0);
    coef_hold_word = -1;
    wait_done(target);
    wait_cmd_idle();
    restore_setup(reference);
    request(reference);

    // sample reset during a capture, ADAPT waiting
    restore_setup(reference);
    wait_samples(capture_needed / 3);
    target = done_count + 1;
    expect_no_block();
    cmd_offer(ADAPT_WORD);
    pulse_sample_reset(2, 0.4);
    wait_done(target);
    wait_cmd_idle();
    restore_setup(reference);
    request(reference);

    // sample reset during the Gram pass, the next CAPTURE waiting
    restore_setup(reference);
    expect_file(reference);
    cmd_put(ADAPT_WORD);
    wait_relative(phase_middle(2, work) - 400);
    pending_capture_source = -1;
    push_junk(30);
    wait_core(20);
    pulse_sample_reset(3, 0.7);
    wait_stream_idle();
    target = done_count + 1;
    pending_capture_source = block_source[reference];
    cmd_put(capture_word(block_chain[reference]));
    push_block(block_source[reference]);
    wait_done(target);
    request(reference);

    // sample reset in the output phase with a transfer pending on every port
    expect_file(reference);
    cmd_put(ADAPT_WORD);
    coef_hold_word   = 8;
    coef_hold_cycles = 30;
    wait_relative(start_out + 9);
    target = done_count + 2;
    expect_file(reference);
    cmd_offer(ADAPT_WORD);
    push_junk(20);
    wait_core(3);
    pulse_sample_reset(4, 0.2);
    wait_done(target);
    coef_hold_word = -1;
  endtask

  // short resets of either domain at swept phase, each followed by a capture and an adaptation
  task automatic run_core_sweep(input int reference);
    staging_t work;
    work = working[reference];
    for (int cycles = 1; cycles <= 4; cycles++) begin
      for (int step = 0; step < 4; step++) begin
        restore_setup(reference);
        wait_samples(20);
        pulse_core_reset(cycles, 0.125 + 0.25 * step + 0.03 * cycles, set_block_word(work.length, work.delay));

        // capture packet right behind the first word
        pending_capture_source = block_source[reference];
        cmd_put(capture_word(block_chain[reference]));
        wait_stream_idle();
        push_block(block_source[reference]);
        cmd_put(set_model_word(work));
        cmd_put(set_step_word(work.step));
        cmd_put(set_scale_word(work.scale));
        request(reference);
      end
    end

    // a second core reset during the flush of the first, with pairs still flowing
    for (int delay = 0; delay < 14; delay += 2) begin
      restore_setup(reference);
      wait_samples(20);
      keep_streaming = 1'b1;
      push_junk(80);
      pulse_core_reset(1, 0.3, 32'd0);
      wait_core(delay);
      keep_streaming = 1'b0;
      pulse_core_reset(1 + delay % 3, 0.7, set_block_word(work.length, work.delay));
      wait_stream_idle();
      pending_capture_source = block_source[reference];
      cmd_put(capture_word(block_chain[reference]));
      push_block(block_source[reference]);
      cmd_put(set_model_word(work));
      cmd_put(set_step_word(work.step));
      cmd_put(set_scale_word(work.scale));
      request(reference);
    end

    // a one-cycle sample reset swept across the flush request of a core reset,
    // then a CAPTURE once cap_ready has reopened and the block after its handshake
    for (int step = 0; step < 128; step++) begin
      fork
        begin
          wait_core(8);
          pulse_core_reset(1, 0.3 + 0.5 * (step % 2), 32'd0);
        end
        begin
          wait_core(step / 8);
          pulse_sample_reset(1, 0.1 + 0.25 * ((step / 2) % 4));
        end
      join
      wait_capture_reopen();

      // neither reset may flush again, so cap_ready stays high while no pair is offered
      repeat (32) begin
        @(negedge clk_sample);
        if (!cap_ready)
          fail("cap_ready fell again after the flush of both resets had ended");
      end

      cmd_put(set_block_word(work.length, work.delay));
      cmd_put(set_model_word(work));
      cmd_put(set_step_word(work.step));
      cmd_put(set_scale_word(work.scale));
      pending_capture_source = block_source[reference];
      cmd_put(capture_word(block_chain[reference]));
      push_block(block_source[reference]);
      request_stored(reference);
    end
  endtask

  task automatic run_sample_sweep(input int reference);
    staging_t work;
    int       target;
    work = working[reference];
    for (int cycles = 1; cycles <= 4; cycles++) begin
      for (int step = 0; step < 4; step++) begin
        restore_setup(reference);
        wait_samples(20);
        if (step % 2 == 0) begin
          // capture packet in the first clk_core cycle after the reset
          withdraw_on_close = 1'b1;
          capture_lost      = 1'b0;
          pulse_sample_reset(cycles, 0.125 + 0.25 * step + 0.05 * cycles);
          pending_capture_source = block_source[reference];
          cmd_put(capture_word(block_chain[reference]));
          wait_stream_idle();
          push_block(block_source[reference]);
          request(reference);
          if (capture_lost) begin
            restore_setup(reference);
            request(reference);
          end
        end
        else begin
          // capture samples offered in the first clk_sample cycle after the reset
          target = done_count + 1;
          expect_no_block();
          cmd_offer(ADAPT_WORD);
          pulse_sample_reset(cycles, 0.125 + 0.25 * step + 0.05 * cycles);
          wait_done(target);
          wait_cmd_idle();
          restore_setup(reference);
          request(reference);
        end
      end
    end

    // a second sample reset released at each point of the flush that the first one started
    for (int step = 0; step < 40; step++) begin
      pulse_sample_reset(2, 0.35);
      wait_core(8 + step / 4);
      pulse_sample_reset(1, 0.1 + 0.25 * (step % 4));
      push_junk(12);
      if (step % 4 == 3) begin
        restore_setup(reference);
        request(reference);
      end
      else
        wait_stream_idle();
    end

    // the second release swept from the first release to past the end of its flush,
    // then a CAPTURE once cap_ready has reopened and the block after its handshake
    cmd_put(set_block_word(work.length, work.delay));
    cmd_put(set_model_word(work));
    cmd_put(set_step_word(work.step));
    cmd_put(set_scale_word(work.scale));
    for (int step = 0; step < 112; step++) begin
      pulse_sample_reset(2, 0.35);
      wait_core(step / 4);
      pulse_sample_reset(1, 0.1 + 0.25 * (step % 4));
      wait_capture_reopen();
      pending_capture_source = block_source[reference];
      cmd_put(capture_word(block_chain[reference]));
      push_block(block_source[reference]);
      request_stored(reference);
    end
  endtask

  // ---------------------------------------------------------------
  // Core resets in a stream that never pauses
  // ---------------------------------------------------------------

  task automatic wait_reopen();
    longint start;
    start = core_cycle;
    while (reopen_episode) begin
      @(negedge clk_core);
      if (core_cycle - start > WAIT_LIMIT)
        fail("cap_ready never judged after the reset");
    end
  endtask

  // Core reset with the stream running, then CAPTURE, and ADAPT if asked, offered in the
  // first clk_core cycle after the release. From just before the reset to the CAPTURE
  // handshake the stream repeats the block's first pair, so that the pair waiting at the
  // port through the flush starts the block without a change of data under cap_valid.
  task automatic stream_core_reset(input int source, input int cycles, input real phase, input bit adapt,
                                   output longint capture_edge);
    int target;
    target        = done_count + 1;
    stream_first  = vectors[sample_first[source]];
    stream_source = source;
    stream_hold   = 1'b1;
    capture_cycle = -1;
    fork
      mid_core_reset(cycles, phase);
      begin
        wait (!rst_core_n);
        wait (rst_core_n);
        pending_capture_source = source;
        cmd_offer(capture_word(block_chain[source]));
        if (adapt) begin
          expect_file(source);
          cmd_offer(ADAPT_WORD);
        end
      end
    join
    if (!core_reset_alone)
      fail("testbench: a core reset in the stream met another reset's flush");

    // from 20 cycles on, the flush request reaches the sample half inside the reset
    if (cycles >= 20 && !flush_closed)
      fail($sformatf("cap_ready did not fall for the flush during a core reset of %0d cycles", cycles));

    // CAPTURE may wait until 16 clk_core cycles after cap_ready reopens
    wait_reopen();
    flush_end_cycle = core_cycle + 16;

    if (adapt)
      wait_done(target);
    else begin
      wait_cmd_idle();
      wait_samples(capture_needed);
      wait_core(STORE_LIMIT);
    end
    wait_cmd_idle();
    capture_edge = capture_cycle - core_release_edge;
    if (adapt)
      $display("core reset of %0d cycles in the stream: cap_ready open at clk_sample edge %0d, CAPTURE at clk_core edge %0d of the release",
               cycles, reopen_last, capture_edge);
  endtask

  task automatic run_core_reset_stream();
    int     long_cycles   [4]  = '{20, 300, 3000, 4300};
    int     short_cycles  [11] = '{2, 3, 4, 5, 6, 8, 11, 15, 20, 28, 40};
    int     sample_cycles [3]  = '{2, 40, 700};
    int     source;
    longint capture_edge;
    longint longest;

    source = -1;
    for (int adaptation = adapt_total - 1; adaptation >= 0; adaptation--)
      if (outcome[adaptation] == FULL && block_source[adaptation] == adaptation && working[adaptation] == defaults())
        source = adaptation;
    if (source < 0)
      fail("core_reset_stream: the case needs a full adaptation of its own block at the defaults");

    stream_on = 1'b1;
    wait_reopen();
    wait_core(40);

    // long resets
    for (int index = 0; index < 8; index++)
      stream_core_reset(source, long_cycles[index / 2], 0.15 + 0.5 * (index % 2), 1'b1, capture_edge);

    // short resets, the CAPTURE held until the flush reaches the sample half
    longest = -1;
    for (int index = 0; index < 11; index++) begin
      stream_core_reset(source, short_cycles[index], 0.07 + 0.29 * index, 1'b1, capture_edge);
      longest = capture_edge > longest ? capture_edge : longest;
    end

    // the CAPTURE delay swept over length and phase, each block streamed to its end
    for (int cycles = 2; cycles <= 40; cycles += cycles < 16 ? 1 : 4) begin
      for (int step = 0; step < 4; step++) begin
        stream_core_reset(source, cycles, 0.1 + 0.25 * step + 0.013 * cycles, 1'b0, capture_edge);
        longest = capture_edge > longest ? capture_edge : longest;
      end
    end
    $display("FIGURE capture_delay_cycles %0d", longest);

    // sample resets
    for (int index = 0; index < 6; index++) begin
      pulse_sample_reset(sample_cycles[index / 2], 0.2 + 0.45 * (index % 2));
      wait_reopen();
      $display("sample reset of %0d cycles in the stream: cap_ready open at clk_sample edge %0d of the release",
               sample_cycles[index / 2], reopen_last);
      wait_core(40);
    end
  endtask

  // ---------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------

  string case_names [$];

  function automatic void split_cases(input string list);
    int start;
    start = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        case_names.push_back(list.substr(start, index - 1));
        start = index + 1;
      end
  endfunction

  // each case from a core reset, as the model starts it
  task automatic run_cases();
    for (int index = 0; index < case_names.size(); index++) begin
      if (index > 0) begin
        pulse_core_reset(4, 0.4, 32'd0);
        load_vectors(case_names[index]);
      end
      run_in_order();
    end
  endtask

  initial begin : main
    string test_name;
    string case_list;
    int    reference;
    int    seed;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "vectors";
    if (!$value$plusargs("case=%s", case_list))
      fail("no +case given");
    if ($value$plusargs("lanes=%d", lanes) && (lanes < 4 || lanes > 6))
      fail($sformatf("+lanes=%0d is not an accepted lane count", lanes));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ 32'(seed);
    split_cases(case_list);
    if (case_names.size() > 1 && test_name != "vectors")
      fail($sformatf("test %s takes one case", test_name));
    load_vectors(case_names[0]);

    // the shortest full adaptation is the one to return to after resets
    reference = -1;
    if (!$value$plusargs("index=%d", reference))
      for (int adaptation = adapt_total - 1; adaptation >= 0; adaptation--)
        if (outcome[adaptation] == FULL && (reference < 0 || model_cycles[adaptation] <= model_cycles[reference]))
          reference = adaptation;
    if ((test_name == "resets" || test_name == "core_sweep" || test_name == "sample_sweep") &&
        (reference < 0 || reference >= adapt_total || outcome[reference] != FULL))
      fail("no adaptation with a full coefficient set to return to after resets");

    initial_reset();
    case (test_name)
      "workload":          run_workload();
      "vectors":           run_cases();
      "rejects":           run_rejects();
      "stalls":            run_stalls();
      "config":            run_config();
      "requests":          run_requests();
      "resets":            run_resets(reference);
      "core_sweep":        run_core_sweep(reference);
      "sample_sweep":      run_sample_sweep(reference);
      "core_reset_stream": run_core_reset_stream();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cmd_idle();
    wait_core(40);
    if (active)
      fail("adaptation still running at the end");
    $display("FIGURE cap_reopen_cycles %0d", reopen_longest);
    $display("%0d adaptations checked in %0d clk_core cycles", done_count, core_cycle);
    $display("BENCH PASS");
    finished = 1'b1;
    $finish;
  end

endmodule
