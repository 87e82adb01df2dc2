// ---------------------------------------------------------------
// dpd_sequencer.v  commands, phase schedule and output words
// ---------------------------------------------------------------
`default_nettype none

module dpd_sequencer #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                port_reset,

    // command stream
    input  wire                cmd_valid,
    output wire                cmd_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [31:0]         cmd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // output stream
    output wire                coef_valid,
    input  wire                coef_ready,
    output reg  [63:0]         coef_data,

    // capture
    output reg                 arm,
    output reg  [10:0]         arm_count,
    input  wire                capture_done,
    input  wire                capture_abandoned,
    input  wire                capture_flushing,

    // working configuration
    output reg  [15:0]         step,
    output reg  [15:0]         scale,

    // memory requests
    output reg                 ref_ce,
    output reg  [7:0]          ref_addr,
    output reg                 fb_ce,
    output reg  [7:0]          fb_addr,
    output reg                 bas_ce,
    output reg                 bas_we,
    output reg  [7:0]          bas_addr,
    output reg                 tgt_ce,
    output reg                 tgt_we,
    output reg  [7:0]          tgt_addr,
    output reg                 mdl_ce,
    output reg                 mdl_we,
    output reg  [7:0]          mdl_addr,
    output reg                 gram_ce,
    output reg                 gram_we,
    output reg  [7:0]          gram_addr,

    // clock enables
    output wire                lanes_enable,
    output wire                lane0_enable,
    output wire                basis_enable,
    output wire                window_enable,

    // basis generator input
    output wire                basis_from_t,
    output reg  [1:0]          ref_lane,

    // window
    output reg                 stream_shift,
    output reg                 basis_shift,
    output reg                 history_shift,
    output reg                 history_preload,
    output reg  [1:0]          stream_lane,
    output reg                 side_load,
    output wire                side_from_target,
    output reg  [1:0]          side_lane,
    output reg                 select_shift,
    output reg                 select_commit,
    output reg  [3:0]          select_a,
    output reg  [4:0]          select_b,
    output reg                 select_enable,
    output reg                 lane_valid,
    output wire                inversion,
    output reg  [4:0]          inversion_select,

    // lanes
    output reg                 lane_conj,
    output wire [1:0]          lane_shift,
    output reg                 lane_load,
    output reg                 lane_sub,
    output reg                 lane_a_update,
    output reg                 lane_b_update,

    // update unit
    output wire                adapt_start,
    output reg                 lane_a_first_coef,
    output reg  [1:0]          load_source,
    output reg  [3:0]          coef_select,
    output reg                 entry_wide,
    output reg                 entry_check,
    output reg                 coef_clear,
    output reg                 coef_unit,
    output reg  [2:0]          mult_op,
    output reg  [3:0]          mult_index,
    output reg                 mult_scale_after,
    output reg                 divider_start,
    output reg  [1:0]          divider_source,
    output reg                 divider_term_enable,
    output reg                 gain_start,
    output reg                 rcp_load,
    output reg                 rcp_row0,
    output reg                 fit_capture,
    output reg  [2:0]          gram_write_lane,
    output reg                 gram_hold,
    output reg                 gram_write_rcp,
    output reg                 diag_accumulate,
    output reg                 t_preload,
    output reg                 t_start,
    output reg                 r_next_load,
    output reg                 z_swap,
    output reg                 tgt_capture,
    output reg  [1:0]          tgt_lane,
    output reg                 mdl_sample_load,
    output reg                 mdl_capture,
    output reg  [1:0]          mdl_lane,

    // update results
    input  wire [35:0]         coef_operand,
    input  wire [15:0]         residual_peak,
    input  wire                saturation,
    input  wire                fit_rejected,
    input  wire                diag_floor
);

    // ---------------------------------------------------------------
    // Constants
    // ---------------------------------------------------------------
    localparam [3:0] OPCODE_MODEL   = 4'h1;
    localparam [3:0] OPCODE_STEP    = 4'h2;
    localparam [3:0] OPCODE_BLOCK   = 4'h3;
    localparam [3:0] OPCODE_SCALE   = 4'h4;
    localparam [3:0] OPCODE_CAPTURE = 4'h8;
    localparam [3:0] OPCODE_ADAPT   = 4'h9;

    localparam [3:0] PHASE_IDLE   = 4'd0;
    localparam [3:0] PHASE_SETUP  = 4'd1;
    localparam [3:0] PHASE_BASIS  = 4'd2;
    localparam [3:0] PHASE_GRAM   = 4'd3;
    localparam [3:0] PHASE_MODEL  = 4'd4;
    localparam [3:0] PHASE_NORM   = 4'd5;
    localparam [3:0] PHASE_INVERT = 4'd6;
    localparam [3:0] PHASE_TARGET = 4'd7;
    localparam [3:0] PHASE_DPD    = 4'd8;
    localparam [3:0] PHASE_OUTPUT = 4'd9;

    localparam [2:0] OP_SOLVE  = 3'd1;
    localparam [2:0] OP_NORM   = 3'd2;
    localparam [2:0] OP_SCALE  = 3'd3;
    localparam [2:0] OP_Z      = 3'd4;
    localparam [2:0] OP_PEAK   = 3'd5;
    localparam [2:0] OP_UPDATE = 3'd6;
    localparam [2:0] OP_GAIN   = 3'd7;

    localparam [1:0] KIND_LOAD    = 2'd1;
    localparam [1:0] KIND_PRODUCT = 2'd2;
    localparam [1:0] KIND_RCP     = 2'd3;

    localparam [1:0] ENTRY_DIAGONAL = 2'd0;
    localparam [1:0] ENTRY_UPPER    = 2'd1;
    localparam [1:0] ENTRY_SIDE     = 2'd2;
    localparam [1:0] ENTRY_DONE     = 2'd3;

    localparam integer GRAM_GROUPS   = (152 + LANES - 1) / LANES;
    localparam integer TARGET_GROUPS = (16 + LANES - 1) / LANES;
    localparam integer RCP_FIRST     = TARGET_GROUPS + 1;
    localparam integer RCP_LAST      = TARGET_GROUPS + 16;

    // The selection chain loads in slots 2 .. LANES+1 and lane results leave
    // in slots 6 .. LANES+5. Six lanes load in slots 0 .. 5 into a staged
    // chain, copied at slot 6, and hold their last result for slot 11.
    localparam integer STAGED        = (LANES > 5) ? 1 : 0;
    localparam integer SELECT_START  = (LANES > 5) ? 0 : 2;
    localparam integer WRITE_END     = LANES + 6;

    // ---------------------------------------------------------------
    // Command intake
    // ---------------------------------------------------------------
    reg         cmd_ready_q;
    reg  [23:0] word;
    reg         word_valid;

    assign cmd_ready = cmd_ready_q & ~port_reset;

    wire        cmd_handshake = cmd_valid & cmd_ready;
    wire [3:0]  word_opcode   = word[23:20];
    wire [3:0]  offer_opcode  = cmd_data[31:28];

    wire decode_capture = word_valid & (word_opcode == OPCODE_CAPTURE);
    wire decode_adapt   = word_valid & (word_opcode == OPCODE_ADAPT);

    assign adapt_start = decode_adapt;

    always @(posedge clk) begin
        word_valid <= cmd_handshake;
        if (cmd_handshake) begin
            word <= {cmd_data[31:28], cmd_data[19:0]};
        end
        if (reset) begin
            word_valid <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Staging configuration and block record
    // ---------------------------------------------------------------
    reg  [1:0]  staged_orders;
    reg  [1:0]  staged_taps;
    reg  [3:0]  staged_iterations;
    reg  [5:0]  staged_sweeps;
    reg  [15:0] staged_step;
    reg  [9:0]  staged_length;
    reg  [9:0]  staged_delay;
    reg  [15:0] staged_scale;
    reg         config_error;

    reg  [3:0]  block_chain;
    reg  [9:0]  block_length;
    reg  [9:0]  block_delay;
    reg         block_complete;
    reg         capture_busy;

    wire [11:0] block_span   = {2'd0, word[9:0]} + {2'd0, word[19:10]} + 12'd3;
    wire        model_good   = (word[7:4] != 4'd0) & (word[13:8] != 6'd0);
    wire        step_good    = (word[15:0] != 16'd0) & (word[15:0] <= 16'h8000);
    wire        block_good   = (word[9:0] >= 10'd64) & (block_span <= 12'd1024);
    wire        scale_good   = (word[15:0] >= 16'h4000) & (word[15:0] <= 16'h8000);

    reg         word_rejected;

    always @(*) begin
        case (word_opcode)
            OPCODE_MODEL:   word_rejected = ~model_good;
            OPCODE_STEP:    word_rejected = ~step_good;
            OPCODE_BLOCK:   word_rejected = ~block_good;
            OPCODE_SCALE:   word_rejected = ~scale_good;
            OPCODE_CAPTURE: word_rejected = 1'b0;
            OPCODE_ADAPT:   word_rejected = 1'b0;
            default:        word_rejected = 1'b1;
        endcase
    end

    wire status_load;

    always @(posedge clk) begin
        if (word_valid) begin
            if (word_opcode == OPCODE_MODEL && model_good) begin
                staged_orders     <= word[1:0];
                staged_taps       <= word[3:2];
                staged_iterations <= word[7:4];
                staged_sweeps     <= word[13:8];
            end
            if (word_opcode == OPCODE_STEP && step_good) begin
                staged_step <= word[15:0];
            end
            if (word_opcode == OPCODE_BLOCK && block_good) begin
                staged_length <= word[9:0];
                staged_delay  <= word[19:10];
            end
            if (word_opcode == OPCODE_SCALE && scale_good) begin
                staged_scale <= word[15:0];
            end
        end

        if (word_valid && word_rejected) begin
            config_error <= 1'b1;
        end else if (decode_adapt) begin
            config_error <= 1'b0;
        end

        arm <= decode_capture;
        if (decode_capture) begin
            arm_count    <= {1'b0, staged_length} + {1'b0, staged_delay} + 11'd3;
            block_chain  <= word[3:0];
            block_length <= staged_length;
            block_delay  <= staged_delay;
        end

        if (decode_capture) begin
            block_complete <= 1'b0;
            capture_busy   <= 1'b1;
        end else if (capture_done) begin
            block_complete <= 1'b1;
            capture_busy   <= 1'b0;
        end else if (capture_abandoned) begin
            block_complete <= 1'b0;
            capture_busy   <= 1'b0;
        end

        if (reset) begin
            staged_orders     <= 2'd3;
            staged_taps       <= 2'd3;
            staged_iterations <= 4'd4;
            staged_sweeps     <= 6'd13;
            staged_step       <= 16'h8000;
            staged_length     <= 10'd256;
            staged_delay      <= 10'd0;
            staged_scale      <= 16'h8000;
            config_error      <= 1'b0;
            arm               <= 1'b0;
            block_chain       <= 4'd0;
            block_complete    <= 1'b0;
            capture_busy      <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Working configuration
    // ---------------------------------------------------------------
    reg  [3:0]  chain;
    reg  [9:0]  length;
    reg  [9:0]  delay;
    reg  [1:0]  orders;
    reg  [1:0]  taps;
    reg  [3:0]  iterations;
    reg  [5:0]  sweeps;
    reg         no_block;
    reg         report_error;

    always @(posedge clk) begin
        if (decode_adapt) begin
            chain      <= block_chain;
            length     <= block_length;
            delay      <= block_delay;
            orders     <= staged_orders;
            taps       <= staged_taps;
            iterations <= staged_iterations;
            sweeps     <= staged_sweeps;
            step       <= staged_step;
            scale      <= staged_scale;
            no_block   <= ~block_complete;
            report_error <= config_error;
        end
    end

    function term_enabled;
        input [3:0] term;
        begin
            term_enabled = (term[3:2] <= orders) & (term[1:0] <= taps);
        end
    endfunction

    // block bounds, registered with the working configuration
    reg  [10:0] last_sample;
    reg  [10:0] last_slot;
    reg  [10:0] last_index;
    reg  [10:0] basis_total;
    reg  [10:0] basis_last;
    reg  [10:0] gram_first;
    reg  [1:0]  block_shift;

    always @(posedge clk) begin
        if (decode_adapt) begin
            last_sample <= {1'b0, block_length} + 11'd2;
            last_slot   <= {1'b0, block_length} + 11'd3;
            last_index  <= {1'b0, block_length} - 11'd1;
            basis_total <= ({1'b0, block_length} + 11'd6) & 11'h7fc;
            basis_last  <= {1'b0, block_length} + 11'd31;
            gram_first  <= {1'b0, block_length} + 11'd29;
            block_shift <= (block_length > 10'd512) ? 2'd2 : (block_length > 10'd256) ? 2'd1 : 2'd0;
        end
    end

    // ---------------------------------------------------------------
    // Phase register and counters
    // ---------------------------------------------------------------
    reg  [3:0]  phase;
    reg         inverting;
    reg  [10:0] count;

    reg         stream_run;
    reg         stream_target;
    reg  [10:0] slot;
    reg  [5:0]  group;

    reg  [6:0]  sweep;
    reg  [3:0]  row;
    reg  [4:0]  offset;
    reg         solve_dpd;

    reg         prologue;
    reg  [10:0] sample;
    reg  [3:0]  iteration;
    reg  [4:0]  step_cycle;

    reg  [4:0]  out_index;
    reg         out_status;
    reg         coef_valid_q;
    reg         adapt_running;
    reg         capture_hold;

    assign coef_valid = coef_valid_q & ~port_reset;

    assign lane_shift = (phase == PHASE_GRAM || phase == PHASE_TARGET) ?
                        block_shift : 2'd0;

    wire output_handshake = coef_valid & coef_ready;
    wire status_handshake = output_handshake & out_status;

    assign lanes_enable  = (phase == PHASE_GRAM) | (phase == PHASE_TARGET);
    assign lane0_enable  = lanes_enable | (phase == PHASE_MODEL) | (phase == PHASE_NORM) |
                           (phase == PHASE_INVERT) | (phase == PHASE_DPD);
    assign basis_enable  = (phase == PHASE_SETUP) | (phase == PHASE_BASIS) | (phase == PHASE_INVERT);
    assign window_enable = basis_enable | lanes_enable;
    assign basis_from_t  = inverting;
    assign inversion     = inverting;
    assign side_from_target = stream_target;

    // stream: one pass over the block per group, started two cycles early
    wire [5:0]  stream_groups = stream_target ? TARGET_GROUPS[5:0] : GRAM_GROUPS[5:0];
    wire        stream_reads  = stream_run & (group < stream_groups);
    wire        stream_end    = stream_run & (group == stream_groups) & (slot == 11'd9);
    wire        slot_wrap     = (slot == last_slot);

    // solve: rows of 17 cycles, S sweeps and a 16-cycle tail
    wire        solve_phase   = (phase == PHASE_MODEL) | (phase == PHASE_DPD);
    wire        solve_rows    = solve_phase & (sweep <= {1'b0, sweeps});
    wire        solve_tail    = solve_phase & (sweep == {1'b0, sweeps} + 7'd1);
    wire        solve_end     = solve_tail & (offset == 5'd15);
    wire        last_sweep    = (sweep == {1'b0, sweeps});

    // inversion: 17-cycle steps, K per sample
    wire        last_iteration = (iteration == iterations);
    wire        next_first     = prologue | last_iteration;
    wire        real_sample    = ~prologue & (sample < {1'b0, length});
    wire        final_sample   = ~prologue & (sample == {1'b0, length});
    wire        inversion_end  = (phase == PHASE_INVERT) & final_sample & (step_cycle == 5'd1);

    wire        basis_end      = (phase == PHASE_BASIS) & (count == basis_last);
    wire        setup_end      = (phase == PHASE_SETUP) & (count == 11'd15);
    wire        norm_end       = (phase == PHASE_NORM) & (count == 11'd47);

    assign status_load = (setup_end & no_block) | (norm_end & fit_rejected);

    // copy of the inversion phase for the wide operand selects
    always @(posedge clk) begin
        if (decode_adapt) begin
            inverting <= 1'b0;
        end else if (norm_end) begin
            inverting <= ~fit_rejected;
        end else if (inversion_end) begin
            inverting <= 1'b0;
        end
        if (reset) begin
            inverting <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (phase != PHASE_IDLE) begin
            count <= count + 11'd1;
        end

        if (decode_adapt) begin
            phase <= PHASE_SETUP;
            count <= 11'd1;
        end else begin
            case (phase)
                PHASE_SETUP: begin
                    if (setup_end) begin
                        phase <= no_block ? PHASE_OUTPUT : PHASE_BASIS;
                    end
                end
                PHASE_BASIS: begin
                    if (basis_end) begin
                        phase <= PHASE_GRAM;
                    end
                end
                PHASE_GRAM: begin
                    if (stream_end) begin
                        phase <= PHASE_MODEL;
                    end
                end
                PHASE_MODEL: begin
                    if (solve_end) begin
                        phase <= PHASE_NORM;
                        count <= 11'd0;
                    end
                end
                PHASE_NORM: begin
                    if (norm_end) begin
                        phase <= fit_rejected ? PHASE_OUTPUT : PHASE_INVERT;
                    end
                end
                PHASE_INVERT: begin
                    if (inversion_end) begin
                        phase <= PHASE_TARGET;
                    end
                end
                PHASE_TARGET: begin
                    if (stream_end) begin
                        phase <= PHASE_DPD;
                    end
                end
                PHASE_DPD: begin
                    if (solve_end) begin
                        phase <= PHASE_OUTPUT;
                    end
                end
                PHASE_OUTPUT: begin
                    // closed by the status handshake below
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end

        // the status handshake closes the output phase, last for timing
        if (status_handshake) begin
            phase <= PHASE_IDLE;
        end

        if (reset) begin
            phase <= PHASE_IDLE;
        end
    end

    // stream counters
    wire stream_start_gram   = (phase == PHASE_BASIS) & (count == gram_first);
    wire stream_start_target = (phase == PHASE_INVERT) & real_sample & last_iteration &
                               (sample == last_index) & (step_cycle == 5'd16);

    always @(posedge clk) begin
        if (stream_start_gram | stream_start_target) begin
            stream_run    <= 1'b1;
            stream_target <= stream_start_target;
            slot          <= 11'd0;
            group         <= 6'd0;
        end else if (stream_end) begin
            stream_run <= 1'b0;
        end else if (stream_run) begin
            if (slot_wrap) begin
                slot  <= 11'd0;
                group <= group + 6'd1;
            end else begin
                slot <= slot + 11'd1;
            end
        end
        if (reset) begin
            stream_run <= 1'b0;
        end
    end

    // solve counters
    wire       solve_start   = (phase == PHASE_GRAM || phase == PHASE_TARGET) & stream_end;
    wire       row_over      = (offset == 5'd16);
    wire [4:0] offset_next   = row_over ? 5'd0 : offset + 5'd1;
    wire [3:0] row_next      = row_over ? row + 4'd1 : row;
    wire [3:0] column_next   = row_next + offset_next[3:0];
    wire [7:0] entry_base    = solve_dpd ? 8'd152 : 8'd136;

    // The solve reads one Gram word a cycle; its address is formed a cycle
    // ahead and registered, because the gram pair sits far from this unit.
    reg  [7:0] solve_address;

    always @(posedge clk) begin
        if (solve_start) begin
            solve_address <= (phase == PHASE_TARGET) ? 8'd152 : 8'd136;
        end else if (offset_next == 5'd0) begin
            solve_address <= entry_base + {4'd0, row_next};
        end else if (offset_next == 5'd16) begin
            solve_address <= 8'd168 + {4'd0, row_next};
        end else if (column_next < row_next) begin
            solve_address <= upper_address(column_next, row_next);
        end else begin
            solve_address <= upper_address(row_next, column_next);
        end
    end

    always @(posedge clk) begin
        if (solve_start) begin
            sweep     <= 7'd1;
            row       <= 4'd0;
            offset    <= 5'd0;
            solve_dpd <= (phase == PHASE_TARGET);
        end else if (solve_rows) begin
            offset <= offset_next;
            row    <= row_next;
            if (row_over && row == 4'd15) begin
                sweep <= sweep + 7'd1;
            end
        end else if (solve_tail) begin
            offset <= offset + 5'd1;
        end
    end

    // inversion counters
    always @(posedge clk) begin
        if (norm_end) begin
            prologue   <= 1'b1;
            step_cycle <= 5'd3;
            sample     <= 11'd0;
            iteration  <= 4'd1;
        end else if (phase == PHASE_INVERT) begin
            if (step_cycle == 5'd16) begin
                step_cycle <= 5'd0;
                prologue   <= 1'b0;
                if (!prologue) begin
                    if (last_iteration) begin
                        iteration <= 4'd1;
                        sample    <= sample + 11'd1;
                    end else begin
                        iteration <= iteration + 4'd1;
                    end
                end
            end else begin
                step_cycle <= step_cycle + 5'd1;
            end
        end
    end

    // ---------------------------------------------------------------
    // Gram entry iterator for the selection chain
    // ---------------------------------------------------------------
    reg  [3:0] entry_i;
    reg  [4:0] entry_j;

    // Synthesis must keep the binary code: a recoded state register
    // without reset cannot be paired with the RTL register bit by bit.
    (* fsm_encoding = "none" *)
    reg  [1:0] entry_kind;

    wire [10:0] select_start = SELECT_START[10:0];
    wire [10:0] select_index = slot - select_start;
    wire [10:0] lane_total   = LANES[10:0];
    wire        select_slot  = stream_reads & (select_index < lane_total);

    always @(posedge clk) begin
        if (stream_start_gram) begin
            entry_i    <= 4'd0;
            entry_j    <= 5'd0;
            entry_kind <= ENTRY_DIAGONAL;
        end else if (stream_start_target) begin
            entry_i    <= 4'd0;
            entry_j    <= 5'd16;
            entry_kind <= ENTRY_SIDE;
        end else if (select_slot) begin
            case (entry_kind)
                ENTRY_DIAGONAL: begin
                    if (entry_i == 4'd15) begin
                        entry_i    <= 4'd0;
                        entry_j    <= 5'd1;
                        entry_kind <= ENTRY_UPPER;
                    end else begin
                        entry_i <= entry_i + 4'd1;
                        entry_j <= entry_j + 5'd1;
                    end
                end
                ENTRY_UPPER: begin
                    if (entry_j == 5'd15) begin
                        if (entry_i == 4'd14) begin
                            entry_i    <= 4'd0;
                            entry_j    <= 5'd16;
                            entry_kind <= ENTRY_SIDE;
                        end else begin
                            entry_i <= entry_i + 4'd1;
                            entry_j <= {1'b0, entry_i} + 5'd2;
                        end
                    end else begin
                        entry_j <= entry_j + 5'd1;
                    end
                end
                default: begin
                    if (entry_i == 4'd15) begin
                        entry_kind <= ENTRY_DONE;
                    end else begin
                        entry_i <= entry_i + 4'd1;
                    end
                end
            endcase
        end
    end

    // ---------------------------------------------------------------
    // Stream delay lines: window, side register, lane inputs, mdl reads
    // ---------------------------------------------------------------
    wire [9:0]  side_index = slot[9:0] + (stream_target ? 10'd0 : delay);
    wire        sample_slot = stream_reads & (slot <= last_sample);
    wire        used_slot   = sample_slot & (slot >= 11'd3);
    wire        peak_group  = stream_target & (group == 6'd0);

    reg  [3:1]  window_valid;
    reg  [3:1]  window_peak;
    reg  [1:0]  window_lane [1:3];
    reg  [3:1]  side_valid;
    reg  [1:0]  side_lane_line [1:3];
    reg  [4:1]  input_valid;
    reg  [4:1]  input_first;
    reg  [4:1]  mdl_valid;
    reg  [7:0]  mdl_line_addr [1:4];

    integer tap;

    always @(posedge clk) begin
        window_valid[1]   <= sample_slot;
        window_peak[1]    <= used_slot & peak_group;
        window_lane[1]    <= slot[1:0];
        side_valid[1]     <= used_slot;
        side_lane_line[1] <= side_index[1:0];
        input_valid[1]    <= used_slot;
        input_first[1]    <= (slot == 11'd3);
        mdl_valid[1]      <= sample_slot & (slot[1:0] == 2'd0) & peak_group;
        mdl_line_addr[1]  <= slot[9:2];
        for (tap = 2; tap <= 3; tap = tap + 1) begin
            window_valid[tap]   <= window_valid[tap - 1];
            window_peak[tap]    <= window_peak[tap - 1];
            window_lane[tap]    <= window_lane[tap - 1];
            side_valid[tap]     <= side_valid[tap - 1];
            side_lane_line[tap] <= side_lane_line[tap - 1];
        end
        for (tap = 2; tap <= 4; tap = tap + 1) begin
            input_valid[tap]   <= input_valid[tap - 1];
            input_first[tap]   <= input_first[tap - 1];
            mdl_valid[tap]     <= mdl_valid[tap - 1];
            mdl_line_addr[tap] <= mdl_line_addr[tap - 1];
        end
        if (reset) begin
            window_valid <= 3'd0;
            window_peak  <= 3'd0;
            side_valid   <= 3'd0;
            input_valid  <= 4'd0;
            mdl_valid    <= 4'd0;
        end
    end

    // ---------------------------------------------------------------
    // Solve delay lines: lane inputs (5 stages) and row results (7)
    // ---------------------------------------------------------------
    wire [3:0]  solve_column = row + offset[3:0];
    wire        last_row     = solve_dpd & last_sweep & (row == 4'd15);

    reg  [1:0]  entry_line_kind  [1:5];
    reg  [3:0]  entry_line_column [1:4];
    reg  [4:1]  entry_line_conj;
    reg  [4:1]  entry_line_scale;
    reg  [3:1]  entry_line_row0;
    reg  [7:1]  result_valid;
    reg  [3:0]  result_row [1:7];
    reg  [7:1]  result_after;

    reg  [1:0]  entry_kind_in;

    integer stage;

    always @(*) begin
        entry_kind_in = 2'd0;
        if (solve_rows) begin
            if (offset == 5'd0) begin
                entry_kind_in = KIND_LOAD;
            end else if (offset == 5'd16) begin
                entry_kind_in = KIND_RCP;
            end else begin
                entry_kind_in = KIND_PRODUCT;
            end
        end
    end

    always @(posedge clk) begin
        entry_line_kind[1]   <= entry_kind_in;
        entry_line_column[1] <= (offset == 5'd16) ? 4'd1 : solve_column;
        entry_line_conj[1]   <= (solve_column < row);
        entry_line_scale[1]  <= solve_rows & last_row & (offset != 5'd0) & (offset != 5'd2);
        entry_line_row0[1]   <= (row == 4'd0);
        result_valid[1]      <= solve_rows & (offset == 5'd16);
        result_row[1]        <= row;
        result_after[1]      <= last_row;
        for (stage = 2; stage <= 5; stage = stage + 1) begin
            entry_line_kind[stage] <= entry_line_kind[stage - 1];
        end
        for (stage = 2; stage <= 4; stage = stage + 1) begin
            entry_line_column[stage] <= entry_line_column[stage - 1];
            entry_line_conj[stage]   <= entry_line_conj[stage - 1];
            entry_line_scale[stage]  <= entry_line_scale[stage - 1];
        end
        for (stage = 2; stage <= 3; stage = stage + 1) begin
            entry_line_row0[stage] <= entry_line_row0[stage - 1];
        end
        for (stage = 2; stage <= 7; stage = stage + 1) begin
            result_valid[stage] <= result_valid[stage - 1];
            result_row[stage]   <= result_row[stage - 1];
            result_after[stage] <= result_after[stage - 1];
        end
        if (reset) begin
            for (stage = 1; stage <= 5; stage = stage + 1) begin
                entry_line_kind[stage] <= 2'd0;
            end
            entry_line_scale <= 4'd0;
            result_valid     <= 7'd0;
        end
    end

    // ---------------------------------------------------------------
    // Inversion product schedule
    // ---------------------------------------------------------------
    // Products of the window fill the slots the generator leaves free:
    // cycles 11..16 feed the next step, 1..4, 6 and 8 the current one.
    // The operand selects of these products are decoded a cycle ahead,
    // further down.
    wire        window_product    = (step_cycle >= 5'd11) |
                                    (~prologue & (((step_cycle >= 5'd1) & (step_cycle <= 5'd4)) |
                                                  (step_cycle == 5'd6) | (step_cycle == 5'd8)));
    wire        generator_product = (step_cycle == 5'd0) | (step_cycle == 5'd5) |
                                    (step_cycle == 5'd7) | (step_cycle == 5'd9);

    wire [9:0]  next_index  = sample[9:0] + 10'd4;
    wire [9:0]  tgt_index   = sample[9:0] + 10'd2;
    wire [9:0]  mdl_index   = sample[9:0] + 10'd3;

    // ---------------------------------------------------------------
    // Per-cycle control
    // ---------------------------------------------------------------
    // basis pass: read word w at count 1+4w, sample k enters the generator at 5+k
    wire [10:0] basis_word        = count - 11'd1;
    wire [10:0] basis_shift_ahead = count - 11'd13;
    wire [10:0] basis_write       = count - 11'd18;
    wire        basis_window      = ((phase == PHASE_SETUP) | (phase == PHASE_BASIS)) & ~no_block;

    // reciprocal of row i in Gram group TARGET_GROUPS + 1 + i
    wire [5:0]  rcp_first         = RCP_FIRST[5:0];
    wire [5:0]  rcp_last          = RCP_LAST[5:0];
    wire [3:0]  rcp_row_index     = group[3:0] - rcp_first[3:0];
    wire        rcp_group         = stream_reads & ~stream_target & (group >= rcp_first) & (group <= rcp_last);

    // lane results of the previous group
    wire [5:0]  write_group       = group - 6'd1;
    wire [2:0]  write_lane        = slot[2:0] - 3'd6;
    wire [10:0] write_end         = WRITE_END[10:0];
    wire [8:0]  write_entry       = {3'd0, write_group} * lane_total[8:0] + {6'd0, write_lane};
    wire        write_slot        = stream_run & (group != 6'd0) & (slot >= 11'd6) & (slot < write_end) &
                                    (write_entry < (stream_target ? 9'd16 : 9'd152));

    always @(*) begin
        ref_ce              = 1'b0;
        ref_addr            = 8'd0;
        fb_ce               = 1'b0;
        fb_addr             = 8'd0;
        bas_ce              = 1'b0;
        bas_we              = 1'b0;
        bas_addr            = 8'd0;
        tgt_ce              = 1'b0;
        tgt_we              = 1'b0;
        tgt_addr            = 8'd0;
        mdl_ce              = 1'b0;
        mdl_we              = 1'b0;
        mdl_addr            = 8'd0;
        gram_ce             = 1'b0;
        gram_we             = 1'b0;
        gram_addr           = 8'd0;
        select_shift        = 1'b0;
        select_commit       = 1'b0;
        gram_hold           = 1'b0;
        select_a            = entry_i;
        select_b            = entry_j;
        select_enable       = 1'b0;
        lane_valid          = 1'b0;
        lane_load           = 1'b0;
        lane_sub            = 1'b0;
        load_source         = 2'd0;
        entry_wide          = 1'b0;
        entry_check         = 1'b0;
        coef_clear          = 1'b0;
        coef_unit           = 1'b0;
        divider_start       = 1'b0;
        divider_source      = 2'd0;
        divider_term_enable = 1'b0;
        gain_start          = 1'b0;
        rcp_load            = 1'b0;
        rcp_row0            = 1'b0;
        fit_capture         = 1'b0;
        gram_write_lane     = 3'd0;
        gram_write_rcp      = 1'b0;
        diag_accumulate     = 1'b0;
        t_preload           = 1'b0;
        t_start             = 1'b0;
        r_next_load         = 1'b0;
        z_swap              = 1'b0;
        tgt_capture         = 1'b0;
        tgt_lane            = 2'd0;
        mdl_sample_load     = 1'b0;
        mdl_capture         = 1'b0;
        mdl_lane            = 2'd0;

        // basis pass and scale factors, from the second set-up cycle
        if (basis_window) begin
            if (count >= 11'd1 && basis_word[1:0] == 2'd0 && basis_word < basis_total) begin
                ref_ce   = 1'b1;
                ref_addr = basis_word[9:2];
            end
            if (count >= 11'd18 && basis_write[1:0] == 2'd0 && basis_write < basis_total) begin
                bas_ce   = 1'b1;
                bas_we   = 1'b1;
                bas_addr = basis_write[9:2];
            end
            if (count == 11'd1) begin
                divider_start  = 1'b1;
                divider_source = 2'd2;
            end
            if (count == 11'd23) begin
                gain_start = 1'b1;
            end
        end

        // Gram and target streams
        if (stream_reads && sample_slot && slot[1:0] == 2'd0) begin
            bas_ce   = 1'b1;
            bas_addr = slot[9:2];
            if (peak_group) begin
                ref_ce   = 1'b1;
                ref_addr = slot[9:2];
            end
        end
        if (used_slot && (slot == 11'd3 || side_index[1:0] == 2'd0)) begin
            if (stream_target) begin
                tgt_ce   = 1'b1;
                tgt_addr = side_index[9:2];
            end else begin
                fb_ce   = 1'b1;
                fb_addr = side_index[9:2];
            end
        end
        if (mdl_valid[4]) begin
            mdl_ce   = 1'b1;
            mdl_addr = mdl_line_addr[4];
        end
        if (STAGED == 1 && stream_reads && slot == 11'd6) begin
            select_commit = 1'b1;
        end
        if (STAGED == 1 && stream_run && group != 6'd0 && slot == 11'd10) begin
            gram_hold = 1'b1;
        end
        if (select_slot) begin
            select_shift  = 1'b1;
            select_enable = (entry_kind != ENTRY_DONE) & term_enabled(entry_i) &
                            (entry_j[4] | term_enabled(entry_j[3:0]));
        end
        if (lanes_enable) begin
            lane_valid = input_valid[4];
            lane_load  = input_valid[4] & input_first[4];
        end
        if (write_slot) begin
            gram_ce         = 1'b1;
            gram_we         = 1'b1;
            gram_addr       = stream_target ? (8'd152 + write_entry[7:0]) : write_entry[7:0];
            gram_write_lane = write_lane;
            diag_accumulate = ~stream_target & (write_entry < 9'd16);
        end
        if (rcp_group) begin
            if (slot == 11'd18) begin
                gram_ce   = 1'b1;
                gram_addr = {4'd0, rcp_row_index};
            end
            if (slot == 11'd23) begin
                divider_start       = 1'b1;
                divider_source      = 2'd0;
                divider_term_enable = term_enabled(rcp_row_index);
            end
            if (slot == 11'd45) begin
                gram_ce        = 1'b1;
                gram_we        = 1'b1;
                gram_addr      = 8'd168 + {4'd0, rcp_row_index};
                gram_write_rcp = 1'b1;
            end
        end

        // solves
        if (solve_phase) begin
            load_source   = 2'd1;
            if (solve_rows) begin
                gram_ce   = 1'b1;
                gram_addr = solve_address;
                if (sweep == 7'd1 && row == 4'd0 && offset == 5'd0) begin
                    coef_clear = 1'b1;
                end
            end
            if (entry_line_kind[3] == KIND_RCP) begin
                rcp_load = 1'b1;
                rcp_row0 = entry_line_row0[3];
            end
            if (entry_line_kind[5] == KIND_LOAD) begin
                lane_load   = 1'b1;
                entry_wide  = 1'b1;
                entry_check = 1'b1;
            end
            if (entry_line_kind[5] == KIND_PRODUCT) begin
                lane_sub    = 1'b1;
                entry_check = 1'b1;
            end
        end

        // normalization and fit check
        if (phase == PHASE_NORM) begin
            if (count == 11'd3) begin
                divider_start  = 1'b1;
                divider_source = 2'd1;
            end
            if (count == 11'd8) begin
                fit_capture = 1'b1;
            end
            if (count == 11'd44) begin
                coef_unit = 1'b1;
            end
        end

        // inversion
        if (phase == PHASE_INVERT) begin
            load_source   = next_first ? 2'd2 : 2'd3;
            if (window_product) begin
                lane_sub  = 1'b1;
                lane_load = (step_cycle == 5'd11);
            end
            if (generator_product && real_sample) begin
                lane_sub  = 1'b1;
            end
            if (prologue && step_cycle == 5'd3) begin
                ref_ce   = 1'b1;
                bas_ce   = 1'b1;
            end
            if (prologue && step_cycle == 5'd6) begin
                t_preload       = 1'b1;
                r_next_load     = 1'b1;
            end
            if ((real_sample || final_sample) && iteration == 4'd1 && step_cycle == 5'd0) begin
                tgt_capture = 1'b1;
                tgt_lane    = tgt_index[1:0];
                if (tgt_index[1:0] == 2'd3 || final_sample) begin
                    tgt_ce   = 1'b1;
                    tgt_we   = 1'b1;
                    tgt_addr = tgt_index[9:2];
                end
            end
            if (real_sample && iteration == 4'd1) begin
                if (step_cycle == 5'd0) begin
                    t_start  = 1'b1;
                    z_swap   = 1'b1;
                    ref_ce   = 1'b1;
                    ref_addr = next_index[9:2];
                    bas_ce   = 1'b1;
                    bas_addr = next_index[9:2];
                end
                if (step_cycle == 5'd3) begin
                    r_next_load = 1'b1;
                end
            end
            if (real_sample && last_iteration && step_cycle == 5'd14) begin
                mdl_sample_load = 1'b1;
            end
            if (real_sample && last_iteration && step_cycle == 5'd15) begin
                mdl_capture = 1'b1;
                mdl_lane    = mdl_index[1:0];
                if (mdl_index[1:0] == 2'd3 || sample == last_index) begin
                    mdl_ce   = 1'b1;
                    mdl_we   = 1'b1;
                    mdl_addr = mdl_index[9:2];
                end
            end
        end
    end

    // ---------------------------------------------------------------
    // Operand selects and window control, decoded a cycle ahead
    // ---------------------------------------------------------------
    // These drive wide multiplexers, so each is registered from the
    // condition of the following cycle.
    wire solve_ahead  = (solve_phase & ~solve_end) | (((phase == PHASE_GRAM) | (phase == PHASE_TARGET)) & stream_end);
    wire norm_ahead   = ((phase == PHASE_MODEL) & solve_end) | ((phase == PHASE_NORM) & ~norm_end);
    wire invert_ahead = inverting & ~inversion_end;

    // inversion products of the next step cycle
    wire [4:0] step_ahead = (step_cycle == 5'd16) ? 5'd0 : step_cycle + 5'd1;

    reg        ahead_window;
    reg  [3:0] ahead_number;
    reg        ahead_first;

    always @(*) begin
        ahead_window = 1'b0;
        ahead_number = 4'd0;
        ahead_first  = (iteration == 4'd1);
        if (step_ahead >= 5'd11) begin
            ahead_window = 1'b1;
            ahead_number = step_ahead[3:0] - 4'd11;
            ahead_first  = next_first;
        end else if (step_ahead >= 5'd1 && step_ahead <= 5'd4) begin
            ahead_window = ~prologue;
            ahead_number = step_ahead[3:0] + 4'd5;
        end else if (step_ahead == 5'd6) begin
            ahead_window = ~prologue;
            ahead_number = 4'd10;
        end else if (step_ahead == 5'd8) begin
            ahead_window = ~prologue;
            ahead_number = 4'd11;
        end
    end

    wire [1:0] ahead_order = ahead_number[1:0];
    wire [1:0] ahead_which = ahead_number[3:2];
    reg  [1:0] ahead_tap;
    reg  [1:0] ahead_delay;

    always @(*) begin
        if (ahead_first) begin
            ahead_tap   = ahead_which;
            ahead_delay = (ahead_which == 2'd0) ? 2'd0 : ahead_which + 2'd1;
        end else begin
            ahead_tap   = ahead_which + 2'd1;
            ahead_delay = ahead_which + 2'd1;
        end
    end

    // The generator's first product opens a step, and iteration 1 follows
    // the prologue or a last iteration. Its select is also set for a
    // sample past the block, where the lane does not accumulate.
    wire       ahead_generator       = (step_ahead == 5'd0) | (step_ahead == 5'd5) |
                                       (step_ahead == 5'd7) | (step_ahead == 5'd9);
    wire [1:0] ahead_generator_order = (step_ahead == 5'd0) ? 2'd0 : (step_ahead == 5'd5) ? 2'd1 :
                                       (step_ahead == 5'd7) ? 2'd2 : 2'd3;
    wire       ahead_iteration_one   = (step_ahead == 5'd0) ? next_first : (iteration == 4'd1);

    wire [3:0] out_select_next = out_index[3:0] + 4'd1;
    wire [3:0] out_select_skip = out_index[3:0] + 4'd2;

    always @(posedge clk) begin
        lane_a_update     <= solve_ahead | norm_ahead;
        lane_b_update     <= solve_ahead | norm_ahead | invert_ahead;
        lane_a_first_coef <= norm_ahead;
        lane_conj         <= ~invert_ahead;
        coef_select       <= 4'd0;
        inversion_select  <= 5'd0;

        // solves
        if (solve_ahead) begin
            lane_conj   <= entry_line_conj[4];
            coef_select <= entry_line_column[4];
        end
        if (solve_phase && solve_tail && offset == 5'd14 && solve_dpd) begin
            coef_select <= 4'd0;
        end

        // normalization
        if (phase == PHASE_NORM && count >= 11'd21 && count <= 11'd35) begin
            coef_select <= count[3:0] - 4'd4;
        end

        // inversion
        if (invert_ahead) begin
            if (ahead_window) begin
                inversion_select <= {1'b0, ahead_order, ahead_tap};
                coef_select      <= {ahead_order, ahead_delay};
            end
            if (ahead_generator) begin
                inversion_select <= 5'd17 + {3'd0, ahead_generator_order};
                coef_select      <= {ahead_generator_order, 1'b0, ahead_iteration_one};
            end
        end

        // output words; only the word counter follows coef_ready
        if (solve_end & solve_dpd) begin
            coef_select <= 4'd1;
        end else if (phase == PHASE_OUTPUT) begin
            coef_select <= output_handshake ? out_select_skip : out_select_next;
        end

        if (reset) begin
            lane_a_update     <= 1'b0;
            lane_b_update     <= 1'b0;
            lane_a_first_coef <= 1'b0;
            lane_conj         <= 1'b1;
        end
    end

    // window shifts and lane selects
    always @(posedge clk) begin
        stream_shift    <= window_valid[2];
        stream_lane     <= window_lane[2];
        side_load       <= side_valid[2];
        side_lane       <= side_lane_line[2];
        basis_shift     <= basis_window & (count >= 11'd13) & (basis_shift_ahead < basis_total);
        history_preload <= inverting & prologue & (step_cycle == 5'd5);
        history_shift   <= 1'b0;
        if (inverting && real_sample && iteration == 4'd1 && step_cycle == 5'd8) begin
            history_shift <= 1'b1;
            stream_lane   <= next_index[1:0];
        end
        if (reset) begin
            stream_shift    <= 1'b0;
            side_load       <= 1'b0;
            basis_shift     <= 1'b0;
            history_preload <= 1'b0;
            history_shift   <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Multiplier operations, decoded a cycle ahead
    // ---------------------------------------------------------------
    // Each condition is the one of the following cycle, so the update
    // unit's operand selects start from registers.
    wire [10:0] basis_feed_ahead = count - 11'd3;

    always @(posedge clk) begin
        ref_lane         <= 2'd0;
        mult_op          <= 3'd0;
        mult_index       <= 4'd0;
        mult_scale_after <= 1'b0;

        // basis pass and scale factors
        if (basis_window) begin
            if (count >= 11'd3 && basis_feed_ahead < basis_total) begin
                ref_lane <= basis_feed_ahead[1:0];
            end
            if (count == 11'd23 || count == 11'd28 || count == 11'd33 || count == 11'd38) begin
                mult_op <= OP_GAIN;
            end
            if (count == 11'd28) begin
                mult_index <= 4'd1;
            end
            if (count == 11'd33) begin
                mult_index <= 4'd2;
            end
            if (count == 11'd38) begin
                mult_index <= 4'd3;
            end
        end

        // residual peak in the target pass
        if (window_peak[2]) begin
            mult_op    <= OP_PEAK;
            mult_index <= {2'd0, window_lane[2]};
            ref_lane   <= window_lane[2];
        end

        // solves; both lines are empty outside a solve
        if (entry_line_scale[4]) begin
            mult_op    <= OP_SCALE;
            mult_index <= entry_line_column[4];
        end
        if (result_valid[7]) begin
            mult_op          <= OP_SOLVE;
            mult_index       <= result_row[7];
            mult_scale_after <= result_after[7];
        end

        // normalization
        if (phase == PHASE_NORM && count >= 11'd24 && count <= 11'd38) begin
            mult_op    <= OP_NORM;
            mult_index <= count[3:0] - 4'd7;
        end

        // inversion
        if (inverting) begin
            if (prologue && step_cycle == 5'd5) begin
                ref_lane <= 2'd3;
                mult_op  <= OP_Z;
            end
            if (real_sample && iteration == 4'd1 && step_cycle == 5'd2) begin
                ref_lane <= next_index[1:0];
                mult_op  <= OP_Z;
            end
            if (real_sample && step_cycle == 5'd12) begin
                mult_op <= OP_UPDATE;
            end
        end

        if (reset) begin
            mult_op <= 3'd0;
        end
    end

    // word of G(first, second), first < second: row base plus column
    function [7:0] upper_address;
        input [3:0] first;
        input [3:0] second;
        reg   [7:0] base;
        begin
            case (first)
                4'd0:    base = 8'd15;
                4'd1:    base = 8'd29;
                4'd2:    base = 8'd42;
                4'd3:    base = 8'd54;
                4'd4:    base = 8'd65;
                4'd5:    base = 8'd75;
                4'd6:    base = 8'd84;
                4'd7:    base = 8'd92;
                4'd8:    base = 8'd99;
                4'd9:    base = 8'd105;
                4'd10:   base = 8'd110;
                4'd11:   base = 8'd114;
                4'd12:   base = 8'd117;
                4'd13:   base = 8'd119;
                default: base = 8'd120;
            endcase
            upper_address = base + {4'd0, second};
        end
    endfunction

    // ---------------------------------------------------------------
    // Output formatter
    // ---------------------------------------------------------------
    wire [63:0] coefficient_word = {chain, 1'b0, (phase == PHASE_OUTPUT) ? (out_index[3:0] + 4'd1) : 4'd0,
                                    19'd0, coef_operand};
    wire [63:0] status_word = {chain, 1'b1, 4'd0, 19'd0, 4'd0, residual_peak, 10'd0,
                               report_error, saturation, fit_rejected & ~no_block, diag_floor, no_block,
                               ~no_block & ~fit_rejected};

    // coef_ready only picks between the held word and the prepared next one
    wire [63:0] next_word = (out_index[3:0] == 4'd15) ? status_word : coefficient_word;

    always @(posedge clk) begin
        if (status_load) begin
            coef_data    <= status_word;
            coef_valid_q <= 1'b1;
            out_status   <= 1'b1;
        end else if (solve_end & solve_dpd) begin
            coef_data    <= coefficient_word;
            coef_valid_q <= 1'b1;
            out_status   <= 1'b0;
            out_index    <= 5'd0;
        end

        // A word is offered only after both loads above, so the handshake
        // comes last and drives the final multiplexer level.
        if (output_handshake) begin
            if (out_status) begin
                coef_valid_q <= 1'b0;
                out_status   <= 1'b0;
            end else begin
                coef_data  <= next_word;
                out_index  <= out_index + 5'd1;
                out_status <= (out_index[3:0] == 4'd15);
            end
        end
        if (reset) begin
            coef_valid_q <= 1'b0;
            out_status   <= 1'b0;
            out_index    <= 5'd0;
        end
    end

    // ---------------------------------------------------------------
    // Command acceptance
    // ---------------------------------------------------------------
    wire target_over = (phase == PHASE_TARGET) & stream_end;

    wire capture_busy_next  = decode_capture | (capture_busy & ~capture_done & ~capture_abandoned);
    wire adapt_running_next = decode_adapt | (adapt_running & ~status_handshake);
    wire capture_hold_next  = decode_adapt | (capture_hold & ~target_over & ~status_handshake);
    wire block_capture      = capture_busy_next | capture_hold_next | capture_flushing;
    wire block_adapt        = capture_busy_next | adapt_running_next;
    wire offer_waiting      = cmd_valid & ~cmd_handshake;
    wire offer_acceptable   = (offer_opcode == OPCODE_CAPTURE) ? ~block_capture :
                              (offer_opcode == OPCODE_ADAPT)   ? ~block_adapt : 1'b1;

    always @(posedge clk) begin
        adapt_running <= adapt_running_next;
        capture_hold  <= capture_hold_next;
        cmd_ready_q   <= offer_waiting & offer_acceptable;
        if (reset) begin
            adapt_running <= 1'b0;
            capture_hold  <= 1'b0;
            cmd_ready_q   <= 1'b0;
        end
    end

endmodule

`default_nettype wire
