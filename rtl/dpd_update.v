// ---------------------------------------------------------------
// dpd_update.v  solve arithmetic, inversion update and scaling
// ---------------------------------------------------------------
`default_nettype none

module dpd_update #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    reset,

    // lane results
    input  wire [LANES*40-1:0]     acc_re,
    input  wire [LANES*40-1:0]     acc_im,
    input  wire signed [36:0]      prod_re,
    input  wire signed [36:0]      prod_im,

    // memory read words
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [127:0]            gram_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [127:0]            ref_rdata,
    input  wire [127:0]            mdl_rdata,

    // working configuration
    input  wire [15:0]             step,
    input  wire [15:0]             scale,

    // lane operand control
    input  wire                    lane_a_first_coef,
    input  wire [1:0]              load_source,
    input  wire [3:0]              coef_select,
    input  wire                    entry_wide,
    input  wire                    entry_check,

    // coefficient register control
    input  wire                    adapt_start,
    input  wire                    coef_clear,
    input  wire                    coef_unit,

    // multiplier operations
    input  wire [2:0]              mult_op,
    input  wire [3:0]              mult_index,
    input  wire                    mult_scale_after,
    input  wire [1:0]              ref_lane,
    input  wire                    basis_from_t,

    // divider and reciprocals
    input  wire                    divider_start,
    input  wire [1:0]              divider_source,
    input  wire                    divider_term_enable,
    input  wire                    gain_start,
    input  wire                    rcp_load,
    input  wire                    rcp_row0,
    input  wire                    fit_capture,

    // Gram write data
    input  wire [2:0]              gram_write_lane,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                    gram_hold,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                    gram_write_rcp,
    input  wire                    diag_accumulate,

    // inversion sample control
    input  wire                    t_preload,
    input  wire                    t_start,
    input  wire                    r_next_load,
    input  wire                    z_swap,
    input  wire                    tgt_capture,
    input  wire [1:0]              tgt_lane,
    input  wire                    mdl_sample_load,
    input  wire                    mdl_capture,
    input  wire [1:0]              mdl_lane,

    // lane operands
    output wire [17:0]             lane_a_re,
    output wire [17:0]             lane_a_im,
    output wire [17:0]             lane_b_re,
    output wire [17:0]             lane_b_im,
    output wire [39:0]             lane_load_re,
    output wire [39:0]             lane_load_im,

    // results
    output wire [31:0]             sample_t,
    output wire [31:0]             basis_x,
    output wire [35:0]             coef_operand,
    output wire [127:0]            gram_wdata,
    output wire [127:0]            tgt_wdata,
    output wire [127:0]            mdl_wdata,
    output reg  [15:0]             residual_peak,
    output reg                     saturation,
    output reg                     fit_rejected,
    output reg                     diag_floor
);

    // ---------------------------------------------------------------
    // Operation codes
    // ---------------------------------------------------------------
    localparam [2:0] OP_NONE   = 3'd0;
    localparam [2:0] OP_SOLVE  = 3'd1;
    localparam [2:0] OP_NORM   = 3'd2;
    localparam [2:0] OP_SCALE  = 3'd3;
    localparam [2:0] OP_Z      = 3'd4;
    localparam [2:0] OP_PEAK   = 3'd5;
    localparam [2:0] OP_UPDATE = 3'd6;
    localparam [2:0] OP_GAIN   = 3'd7;

    localparam [1:0] SOURCE_DIAGONAL = 2'd0;
    localparam [1:0] SOURCE_POWER    = 2'd1;

    // ---------------------------------------------------------------
    // Helpers
    // ---------------------------------------------------------------
    function [5:0] leading_one;
        input [39:0] value;
        integer bit_index;
        begin
            leading_one = 6'd0;
            for (bit_index = 0; bit_index < 40; bit_index = bit_index + 1) begin
                if (value[bit_index]) begin
                    leading_one = bit_index[5:0];
                end
            end
        end
    endfunction

    // Clamps test the sign and the bits above the limit instead of
    // comparing, so no carry chain follows the arithmetic they check.
    function [1:0] beyond16;
        input [39:0] value;
        begin
            beyond16 = {~value[39] & (|value[38:15]), value[39] & ~((&value[38:15]) & (|value[14:0]))};
        end
    endfunction

    function [1:0] beyond18;
        input [39:0] value;
        begin
            beyond18 = {~value[39] & (|value[38:17]), value[39] & ~((&value[38:17]) & (|value[16:0]))};
        end
    endfunction

    function [1:0] beyond22;
        input [39:0] value;
        begin
            beyond22 = {~value[39] & (|value[38:21]), value[39] & ~((&value[38:21]) & (|value[20:0]))};
        end
    endfunction

    function [17:0] saturate18;
        input [39:0] value;
        reg   [1:0]  side;
        begin
            side = beyond18(value);
            if (side[1]) begin
                saturate18 = 18'sd131071;
            end else if (side[0]) begin
                saturate18 = -18'sd131071;
            end else begin
                saturate18 = value[17:0];
            end
        end
    endfunction

    function [21:0] saturate22;
        input [39:0] value;
        reg   [1:0]  side;
        begin
            side = beyond22(value);
            if (side[1]) begin
                saturate22 = 22'sd2097151;
            end else if (side[0]) begin
                saturate22 = -22'sd2097151;
            end else begin
                saturate22 = value[21:0];
            end
        end
    endfunction

    function [15:0] saturate16;
        input [39:0] value;
        reg   [1:0]  side;
        begin
            side = beyond16(value);
            if (side[1]) begin
                saturate16 = 16'sd32767;
            end else if (side[0]) begin
                saturate16 = -16'sd32767;
            end else begin
                saturate16 = value[15:0];
            end
        end
    endfunction

    function [35:0] saturate36;
        input [39:0] value;
        begin
            if (~value[39] & (|value[38:35])) begin
                saturate36 = 36'sd34359738367;
            end else if (value[39] & ~((&value[38:35]) & (|value[34:0]))) begin
                saturate36 = -36'sd34359738367;
            end else begin
                saturate36 = value[35:0];
            end
        end
    endfunction

    function [24:0] clamp25;
        input [56:0] value;
        begin
            if (~value[56] & (|value[55:24])) begin
                clamp25 = 25'sd16777215;
            end else if (value[56] & ~(&value[55:24])) begin
                clamp25 = -25'sd16777216;
            end else begin
                clamp25 = value[24:0];
            end
        end
    endfunction

    function [16:0] magnitude17;
        input signed [17:0] value;
        begin
            magnitude17 = value[17] ? (~value[16:0] + 17'd1) : value[16:0];
        end
    endfunction

    // ---------------------------------------------------------------
    // Lane 0 accumulator
    // ---------------------------------------------------------------
    wire signed [39:0] acc0_re = acc_re[39:0];
    wire signed [39:0] acc0_im = acc_im[39:0];
    wire signed [26:0] residual_re = acc0_re[39:13];
    wire signed [26:0] residual_im = acc0_im[39:13];

    // ---------------------------------------------------------------
    // Gram entry copy and normalization
    // The read word is copied before any arithmetic because the read
    // register sits at the memory pair, far from this unit.
    // ---------------------------------------------------------------
    reg  [79:0]        gram_word;
    reg  [39:0]        diagonal_or;
    reg  [4:0]         normal_shift;

    always @(posedge clk) begin
        gram_word <= gram_rdata[79:0];
    end

    wire signed [39:0] entry_re = gram_word[39:0];
    wire signed [39:0] entry_im = gram_word[79:40];
    wire signed [39:0] shifted_re = entry_re >>> normal_shift;
    wire signed [39:0] shifted_im = entry_im >>> normal_shift;

    // normalized entry registers at 22 and 18 bits
    reg  [21:0] wide_re;
    reg  [21:0] wide_im;
    reg  [17:0] narrow_re;
    reg  [17:0] narrow_im;
    reg         narrow_clamped;
    reg         wide_clamped;

    always @(posedge clk) begin
        wide_re        <= saturate22(shifted_re);
        wide_im        <= saturate22(shifted_im);
        narrow_re      <= saturate18(shifted_re);
        narrow_im      <= saturate18(shifted_im);
        narrow_clamped <= (|beyond18(shifted_re)) | (|beyond18(shifted_im));
        wide_clamped   <= (|beyond22(shifted_re)) | (|beyond22(shifted_im));
    end

    wire        entry_clamped = entry_wide ? wide_clamped : narrow_clamped;

    // diagonal OR and shift sG
    wire [5:0] diagonal_lead   = leading_one(diagonal_or);
    wire [4:0] diagonal_excess = diagonal_lead[4:0] - 5'd16;

    always @(posedge clk) begin
        if (adapt_start) begin
            diagonal_or <= 40'd0;
        end else if (diag_accumulate) begin
            diagonal_or <= diagonal_or | gram_wdata[39:0];
        end
        if (diagonal_lead > 6'd16) begin
            normal_shift <= diagonal_excess;
        end else begin
            normal_shift <= 5'd0;
        end
    end

    // ---------------------------------------------------------------
    // Coefficient registers x(i): a, then b, then w
    // ---------------------------------------------------------------
    reg  [17:0] coef_re [0:15];
    reg  [17:0] coef_im [0:15];

    wire        write_enable;
    wire [3:0]  write_index;
    wire [17:0] write_re;
    wire [17:0] write_im;

    integer term;

    always @(posedge clk) begin
        for (term = 0; term < 16; term = term + 1) begin
            if (coef_clear) begin
                coef_re[term] <= 18'd0;
                coef_im[term] <= 18'd0;
            end else if (coef_unit && term == 0) begin
                coef_re[term] <= 18'd8192;
                coef_im[term] <= 18'd0;
            end else if (write_enable && write_index == term[3:0]) begin
                coef_re[term] <= write_re;
                coef_im[term] <= write_im;
            end
        end
    end

    // one-hot AND-OR read port
    wire [15:0] coef_pick = 16'd1 << coef_select;
    reg  [17:0] operand_re;
    reg  [17:0] operand_im;
    integer     pick;

    always @(*) begin
        operand_re = 18'd0;
        operand_im = 18'd0;
        for (pick = 0; pick < 16; pick = pick + 1) begin
            operand_re = operand_re | ({18{coef_pick[pick]}} & coef_re[pick]);
            operand_im = operand_im | ({18{coef_pick[pick]}} & coef_im[pick]);
        end
    end

    assign coef_operand = {operand_im, operand_re};

    // ---------------------------------------------------------------
    // Lane operands
    // ---------------------------------------------------------------
    reg  [31:0] target_next;
    reg  [31:0] target_now;

    // Gram entry in the solves, a(0) in the normalization
    assign lane_a_re = lane_a_first_coef ? coef_re[0] : narrow_re;
    assign lane_a_im = lane_a_first_coef ? coef_im[0] : narrow_im;
    assign lane_b_re = operand_re;
    assign lane_b_im = operand_im;

    // The lanes take the load value with their product, three cycles
    // after the load. The solve's entry is held from its load cycle, and
    // z stays unchanged from an inversion load to its product. The load
    // value is registered here (select_load_re/im, below the round
    // stage): it is selected a cycle ahead, by load_source_d2 over the
    // next values of its source registers, so the lanes read it from a
    // flop in the same cycle as before.
    reg  [1:0]  load_source_d1;
    reg  [1:0]  load_source_d2;
    reg  [21:0] load_entry_re;
    reg  [21:0] load_entry_im;

    always @(posedge clk) begin
        load_source_d1 <= load_source;
        load_source_d2 <= load_source_d1;
        if (entry_wide) begin
            load_entry_re <= wide_re;
            load_entry_im <= wide_im;
        end
    end

    // ---------------------------------------------------------------
    // Divider: floor(2^(q+18) / d) with d normalized to bit 35
    // ---------------------------------------------------------------
    reg  [35:0] divider_value;
    reg         divider_skip;
    reg  [5:0]  divider_lead;
    reg  [35:0] divisor;
    reg  [36:0] remainder;
    reg  [18:0] quotient;
    reg  [4:0]  divider_count;
    reg         divider_lead_step;
    reg         divider_align_step;

    reg  [35:0] divider_input;

    always @(*) begin
        case (divider_source)
            SOURCE_DIAGONAL: divider_input = {18'd0, narrow_re};
            SOURCE_POWER:    divider_input = prod_re[35:0];
            default:         divider_input = {20'd0, scale};
        endcase
    end

    wire diagonal_low = narrow_re[17] | (narrow_re[16:6] == 11'd0);
    wire        quotient_bit   = (remainder >= {1'b0, divisor});
    wire [36:0] remainder_kept = quotient_bit ? (remainder - {1'b0, divisor}) : remainder;

    always @(posedge clk) begin
        divider_lead_step  <= divider_start;
        divider_align_step <= divider_lead_step;

        if (divider_start) begin
            divider_value <= divider_input;
            divider_skip  <= ~divider_term_enable | diagonal_low;
        end

        if (divider_lead_step) begin
            divider_lead <= leading_one({4'd0, divider_value});
        end

        if (divider_align_step) begin
            divisor       <= divider_value << (6'd35 - divider_lead);
            remainder     <= 37'd1 << 35;
            quotient      <= 19'd0;
            divider_count <= 5'd19;
        end else if (divider_count != 5'd0) begin
            divider_count <= divider_count - 5'd1;
            quotient      <= {quotient[17:0], quotient_bit};
            remainder     <= remainder_kept << 1;
        end

        if (reset) begin
            divider_lead_step  <= 1'b0;
            divider_align_step <= 1'b0;
            divider_count      <= 5'd0;
        end
    end

    wire [24:0] reciprocal_word = {divider_skip, divider_lead[4:0], quotient};

    // ---------------------------------------------------------------
    // Row reciprocal, row 0 skip and scale factors
    // ---------------------------------------------------------------
    reg  [18:0] row_rcp;
    reg  [4:0]  row_lead;
    reg         row_skip;
    reg         row0_skip;

    always @(posedge clk) begin
        if (rcp_load) begin
            row_rcp  <= gram_rdata[18:0];
            row_lead <= gram_rdata[23:19];
            row_skip <= gram_rdata[24];
        end
        if (rcp_load && rcp_row0) begin
            row0_skip <= gram_rdata[24];
        end
    end

    reg  [16:0] gain1;
    reg  [17:0] gain2;
    reg  [18:0] gain3;
    reg  [20:0] gain5;
    reg  [22:0] gain7;

    // ---------------------------------------------------------------
    // Multiplier operands
    // ---------------------------------------------------------------
    reg  signed [36:0] operand_a_re;
    reg  signed [36:0] operand_a_im;
    reg  signed [19:0] operand_b_re;
    reg  signed [19:0] operand_b_im;

    wire [31:0] ref_sample = ref_rdata[32*ref_lane +: 32];

    reg  [22:0] order_gain;

    always @(*) begin
        case (mult_index[3:2])
            2'd0:    order_gain = {6'd0, gain1};
            2'd1:    order_gain = {4'd0, gain3};
            2'd2:    order_gain = {2'd0, gain5};
            default: order_gain = gain7;
        endcase
    end

    reg  [22:0] gain_a;
    reg  [17:0] gain_b;

    always @(*) begin
        case (mult_index[1:0])
            2'd0: begin
                gain_a = {6'd0, gain1};
                gain_b = {1'b0, gain1};
            end
            2'd1: begin
                gain_a = {5'd0, gain2};
                gain_b = {1'b0, gain1};
            end
            2'd2: begin
                gain_a = {4'd0, gain3};
                gain_b = gain2;
            end
            default: begin
                gain_a = {2'd0, gain5};
                gain_b = gain2;
            end
        endcase
    end

    wire [35:0] solve_re = saturate36(acc0_re);
    wire [35:0] solve_im = saturate36(acc0_im);
    wire [17:0] error_re = saturate18({{13{residual_re[26]}}, residual_re});
    wire [17:0] error_im = saturate18({{13{residual_im[26]}}, residual_im});

    // writeback bypass into output scaling, used for x(15) alone
    wire        bypass_scale;
    wire [3:0]  bypass_index;
    wire [17:0] bypass_re;
    wire [17:0] bypass_im;

    always @(posedge clk) begin
        if (bypass_scale) begin
            operand_a_re <= {14'd0, gain7};
            operand_a_im <= {14'd0, gain7};
            operand_b_re <= {{2{bypass_re[17]}}, bypass_re};
            operand_b_im <= {{2{bypass_im[17]}}, bypass_im};
        end else begin
            case (mult_op)
                OP_SOLVE: begin
                    operand_a_re <= {solve_re[35], solve_re};
                    operand_a_im <= {solve_im[35], solve_im};
                    operand_b_re <= {1'b0, row_rcp};
                    operand_b_im <= {1'b0, row_rcp};
                end
                OP_NORM: begin
                    operand_a_re <= prod_re;
                    operand_a_im <= prod_im;
                    operand_b_re <= {1'b0, quotient};
                    operand_b_im <= {1'b0, quotient};
                end
                OP_SCALE: begin
                    operand_a_re <= {14'd0, order_gain};
                    operand_a_im <= {14'd0, order_gain};
                    operand_b_re <= {{2{operand_re[17]}}, operand_re};
                    operand_b_im <= {{2{operand_im[17]}}, operand_im};
                end
                OP_Z, OP_PEAK: begin
                    operand_a_re <= {{21{ref_sample[15]}}, ref_sample[15:0]};
                    operand_a_im <= {{21{ref_sample[31]}}, ref_sample[31:16]};
                    operand_b_re <= {4'd0, scale};
                    operand_b_im <= {4'd0, scale};
                end
                OP_UPDATE: begin
                    operand_a_re <= {{19{error_re[17]}}, error_re};
                    operand_a_im <= {{19{error_im[17]}}, error_im};
                    operand_b_re <= {4'd0, step};
                    operand_b_im <= {4'd0, step};
                end
                OP_GAIN: begin
                    operand_a_re <= {14'd0, gain_a};
                    operand_a_im <= {14'd0, gain_a};
                    operand_b_re <= {2'd0, gain_b};
                    operand_b_im <= {2'd0, gain_b};
                end
                default: begin
                    operand_a_re <= operand_a_re;
                    operand_a_im <= operand_a_im;
                    operand_b_re <= operand_b_re;
                    operand_b_im <= operand_b_im;
                end
            endcase
        end
    end

    wire signed [56:0] product_re;
    wire signed [56:0] product_im;

    dpd_mult #(
        .WIDTH_A (37),
        .WIDTH_B (20)
    ) u_mult_re (
        .clk     (clk),
        .a       (operand_a_re),
        .b       (operand_b_re),
        .product (product_re)
    );

    dpd_mult #(
        .WIDTH_A (37),
        .WIDTH_B (20)
    ) u_mult_im (
        .clk     (clk),
        .a       (operand_a_im),
        .b       (operand_b_im),
        .product (product_im)
    );

    // ---------------------------------------------------------------
    // Operation pipeline: load, two multiplier stages, shift, round
    // ---------------------------------------------------------------
    reg  [2:0]  stage_op       [1:4];
    reg  [3:0]  stage_index    [1:4];
    reg  [5:0]  stage_shift    [1:3];
    reg         stage_zero     [1:4];
    reg         stage_flag     [1:4];
    reg         stage_after    [1:4];

    reg  [5:0]  load_shift;
    reg         load_zero;
    reg         load_flag;
    reg  [2:0]  load_op;
    reg  [3:0]  load_index;

    always @(*) begin
        load_op    = mult_op;
        load_index = mult_index;
        load_zero  = 1'b0;
        load_flag  = 1'b0;
        case (mult_op)
            OP_SOLVE: begin
                load_shift = {1'b0, row_lead} + 6'd17;
                load_zero  = row_skip;
            end
            OP_NORM: begin
                load_shift = divider_lead + 6'd4;
                load_flag  = 1'b1;
            end
            OP_SCALE: begin
                load_shift = 6'd14;
                load_flag  = 1'b1;
            end
            default: begin
                load_shift = 6'd14;
            end
        endcase
        if (bypass_scale) begin
            load_op    = OP_SCALE;
            load_index = bypass_index;
            load_shift = 6'd14;
            load_flag  = 1'b1;
        end
    end

    integer stage;

    always @(posedge clk) begin
        stage_op[1]    <= load_op;
        stage_index[1] <= load_index;
        stage_shift[1] <= load_shift;
        stage_zero[1]  <= load_zero;
        stage_flag[1]  <= load_flag;
        stage_after[1] <= mult_scale_after & ~bypass_scale;
        for (stage = 2; stage <= 4; stage = stage + 1) begin
            stage_op[stage]    <= stage_op[stage - 1];
            stage_index[stage] <= stage_index[stage - 1];
            stage_zero[stage]  <= stage_zero[stage - 1];
            stage_flag[stage]  <= stage_flag[stage - 1];
            stage_after[stage] <= stage_after[stage - 1];
        end
        stage_shift[2] <= stage_shift[1];
        stage_shift[3] <= stage_shift[2];
        if (reset) begin
            for (stage = 1; stage <= 4; stage = stage + 1) begin
                stage_op[stage]    <= OP_NONE;
                stage_after[stage] <= 1'b0;
            end
        end
    end

    // shift stage
    reg  signed [24:0] shifted_product_re;
    reg  signed [24:0] shifted_product_im;

    always @(posedge clk) begin
        shifted_product_re <= clamp25(product_re >>> stage_shift[3]);
        shifted_product_im <= clamp25(product_im >>> stage_shift[3]);
    end

    // round stage; the scale factors need 23 bits of the real part, every other use 18
    wire [22:0] rounded_re = shifted_product_re[23:1] + {22'd0, shifted_product_re[0]};
    wire [17:0] rounded_im = shifted_product_im[18:1] + {17'd0, shifted_product_im[0]};

    // clamp decided on the unrounded value, beside the rounding carry
    wire high_re = ~shifted_product_re[24] & ((|shifted_product_re[23:18]) | (&shifted_product_re[17:0]));
    wire high_im = ~shifted_product_im[24] & ((|shifted_product_im[23:18]) | (&shifted_product_im[17:0]));
    wire low_re  = shifted_product_re[24] & ~((&shifted_product_re[23:18]) & (|shifted_product_re[17:0]));
    wire low_im  = shifted_product_im[24] & ~((&shifted_product_im[23:18]) & (|shifted_product_im[17:0]));
    wire [17:0] result_re = high_re ? 18'd131071 : low_re ? 18'h20001 : rounded_re[17:0];
    wire [17:0] result_im = high_im ? 18'd131071 : low_im ? 18'h20001 : rounded_im[17:0];
    wire result_clamped = high_re | low_re | high_im | low_im;

    wire coefficient_op = (stage_op[4] == OP_SOLVE) | (stage_op[4] == OP_NORM) | (stage_op[4] == OP_SCALE);

    assign write_enable = coefficient_op;
    assign write_index  = stage_index[4];
    assign write_re     = stage_zero[4] ? 18'd0 : result_re;
    assign write_im     = stage_zero[4] ? 18'd0 : result_im;

    assign bypass_scale = stage_after[4];
    assign bypass_index = stage_index[4];
    assign bypass_re    = write_re;
    assign bypass_im    = write_im;

    always @(posedge clk) begin
        if (stage_op[4] == OP_GAIN) begin
            case (stage_index[4][1:0])
                2'd0:    gain2 <= rounded_re[17:0];
                2'd1:    gain3 <= rounded_re[18:0];
                2'd2:    gain5 <= rounded_re[20:0];
                default: gain7 <= rounded_re[22:0];
            endcase
        end
        if (gain_start) begin
            if (divider_lead[0]) begin
                gain1 <= {1'b0, quotient[18:3]};
            end else begin
                gain1 <= quotient[18:2];
            end
        end
    end

    // ---------------------------------------------------------------
    // Inversion samples: t, r(n+1), z
    // ---------------------------------------------------------------
    reg  [31:0] t_value;
    reg  [31:0] r_next;

    // t + round(mu e, 15): bit 14 of the product is the rounding carry.
    // |mu e| stays below 2^32, so product bits 33 and up are sign copies.
    wire signed [19:0] t_sum_re = {{4{t_value[15]}}, t_value[15:0]} + {product_re[33], product_re[33:15]} +
                                  {19'd0, product_re[14]};
    wire signed [19:0] t_sum_im = {{4{t_value[31]}}, t_value[31:16]} + {product_im[33], product_im[33:15]} +
                                  {19'd0, product_im[14]};
    wire signed [39:0] t_new_re = {{20{t_sum_re[19]}}, t_sum_re};
    wire signed [39:0] t_new_im = {{20{t_sum_im[19]}}, t_sum_im};
    wire [15:0] t_sat_re = saturate16(t_new_re);
    wire [15:0] t_sat_im = saturate16(t_new_im);
    wire t_clamped = (|beyond16(t_new_re)) | (|beyond16(t_new_im));
    wire t_update  = (stage_op[3] == OP_UPDATE);

    reg  [31:0] t_value_next;
    reg  [31:0] basis_input;

    always @(*) begin
        t_value_next = t_value;
        if (t_preload) begin
            t_value_next = ref_rdata[95:64];
        end else if (t_start) begin
            t_value_next = r_next;
        end else if (t_update) begin
            t_value_next = {t_sat_im, t_sat_re};
        end
    end

    // The generator input is selected ahead of its register, so the
    // multipliers start from a flop. The select lags the inversion phase
    // by a cycle, and the generator is unused in those two cycles.
    always @(posedge clk) begin
        t_value     <= t_value_next;
        basis_input <= basis_from_t ? t_value_next : ref_sample;
        if (r_next_load) begin
            r_next <= ref_sample;
        end
        if (stage_op[4] == OP_Z) begin
            target_next <= {rounded_im[15:0], rounded_re[15:0]};
        end
        if (z_swap) begin
            target_now <= target_next;
        end
    end

    // Lane load value, one cycle ahead of its use: the next values of
    // the entry and target registers, selected by load_source_d2.
    // (z << 13) + 4095 starts the negated model sum, so the accumulator
    // ends as z - round(Sy) in its upper bits.
    wire [21:0] load_entry_re_next = entry_wide ? wide_re : load_entry_re;
    wire [21:0] load_entry_im_next = entry_wide ? wide_im : load_entry_im;
    wire [31:0] target_next_next   = (stage_op[4] == OP_Z) ? {rounded_im[15:0], rounded_re[15:0]} : target_next;
    wire [31:0] target_now_next    = z_swap ? target_next : target_now;
    wire [31:0] load_target_next   = (load_source_d2 == 2'd2) ? target_next_next : target_now_next;

    reg  [39:0] select_load_re;
    reg  [39:0] select_load_im;

    always @(posedge clk) begin
        case (load_source_d2)
            2'd0: begin
                select_load_re <= 40'd0;
                select_load_im <= 40'd0;
            end
            2'd1: begin
                select_load_re <= {{5{load_entry_re_next[21]}}, load_entry_re_next, 13'd0};
                select_load_im <= {{5{load_entry_im_next[21]}}, load_entry_im_next, 13'd0};
            end
            default: begin
                select_load_re <= {{11{load_target_next[15]}}, load_target_next[15:0], 13'd4095};
                select_load_im <= {{11{load_target_next[31]}}, load_target_next[31:16], 13'd4095};
            end
        endcase
    end

    assign lane_load_re = select_load_re;
    assign lane_load_im = select_load_im;

    assign sample_t = t_value;
    assign basis_x  = basis_input;

    // ---------------------------------------------------------------
    // Target and model output words
    // ---------------------------------------------------------------
    reg  [31:0] model_sample;
    reg  [31:0] tgt_lane_value [0:2];
    reg  [31:0] mdl_lane_value [0:2];

    // yh = z - residual; a residual beyond sat18 saturates yh in sat16 either way,
    // so the registered e of the step gives the same model output
    wire signed [18:0] model_re = {{3{target_now[15]}}, target_now[15:0]}  - {operand_a_re[17], operand_a_re[17:0]};
    wire signed [18:0] model_im = {{3{target_now[31]}}, target_now[31:16]} - {operand_a_im[17], operand_a_im[17:0]};

    always @(posedge clk) begin
        if (mdl_sample_load) begin
            model_sample <= {saturate16({{21{model_im[18]}}, model_im}), saturate16({{21{model_re[18]}}, model_re})};
        end
    end

    integer word_lane;

    always @(posedge clk) begin
        for (word_lane = 0; word_lane < 3; word_lane = word_lane + 1) begin
            if (tgt_capture && tgt_lane == word_lane[1:0]) begin
                tgt_lane_value[word_lane] <= t_value;
            end
            if (mdl_capture && mdl_lane == word_lane[1:0]) begin
                mdl_lane_value[word_lane] <= model_sample;
            end
        end
    end

    assign tgt_wdata[31:0]  = (tgt_lane == 2'd0) ? t_value : tgt_lane_value[0];
    assign tgt_wdata[63:32] = (tgt_lane == 2'd1) ? t_value : tgt_lane_value[1];
    assign tgt_wdata[95:64] = (tgt_lane == 2'd2) ? t_value : tgt_lane_value[2];
    assign mdl_wdata[31:0]  = (mdl_lane == 2'd0) ? model_sample : mdl_lane_value[0];
    assign mdl_wdata[63:32] = (mdl_lane == 2'd1) ? model_sample : mdl_lane_value[1];
    assign mdl_wdata[95:64] = (mdl_lane == 2'd2) ? model_sample : mdl_lane_value[2];

    assign tgt_wdata[127:96] = t_value;
    assign mdl_wdata[127:96] = model_sample;

    // ---------------------------------------------------------------
    // Residual peak over |z - m|
    // ---------------------------------------------------------------
    reg  signed [15:0] peak_target_re;
    reg  signed [15:0] peak_target_im;
    reg  [31:0]        peak_model;
    reg                peak_compare;
    reg  [15:0]        peak_diff_re;
    reg  [15:0]        peak_diff_im;
    reg                peak_update;
    reg                peak_larger_valid;
    reg  [15:0]        peak_larger;

    wire [1:0]  peak_lane  = stage_index[4][1:0];
    wire [31:0] mdl_sample = mdl_rdata[32*peak_lane +: 32];

    // z and m both lie within +-32767, so |z - m| never needs the 65535 clamp
    wire signed [16:0] difference_re = {peak_target_re[15], peak_target_re} - {peak_model[15], peak_model[15:0]};
    wire signed [16:0] difference_im = {peak_target_im[15], peak_target_im} - {peak_model[31], peak_model[31:16]};
    wire [15:0] magnitude_re = difference_re[16] ? (~difference_re[15:0] + 16'd1) : difference_re[15:0];
    wire [15:0] magnitude_im = difference_im[16] ? (~difference_im[15:0] + 16'd1) : difference_im[15:0];
    wire [15:0] larger_diff  = (peak_diff_re > peak_diff_im) ? peak_diff_re : peak_diff_im;

    always @(posedge clk) begin
        peak_compare <= (stage_op[4] == OP_PEAK);
        if (stage_op[4] == OP_PEAK) begin
            peak_target_re <= rounded_re[15:0];
            peak_target_im <= rounded_im[15:0];
            peak_model     <= mdl_sample;
        end
        peak_update <= peak_compare;
        if (peak_compare) begin
            peak_diff_re <= magnitude_re;
            peak_diff_im <= magnitude_im;
        end
        peak_larger_valid <= peak_update;
        if (peak_update) begin
            peak_larger <= larger_diff;
        end
        if (adapt_start) begin
            residual_peak <= 16'd0;
        end else if (peak_larger_valid && peak_larger > residual_peak) begin
            residual_peak <= peak_larger;
        end
        if (reset) begin
            peak_compare      <= 1'b0;
            peak_update       <= 1'b0;
            peak_larger_valid <= 1'b0;
        end
    end

    // ---------------------------------------------------------------
    // Fit check on a(0) .. a(3)
    // ---------------------------------------------------------------
    reg  [16:0] fit_abs_re [0:3];
    reg  [16:0] fit_abs_im [0:3];
    reg  [17:0] fit_high   [1:3];
    reg  [16:0] fit_low;
    reg  [19:0] fit_sum;

    integer tap;

    always @(posedge clk) begin
        for (tap = 0; tap < 4; tap = tap + 1) begin
            fit_abs_re[tap] <= magnitude17(coef_re[tap]);
            fit_abs_im[tap] <= magnitude17(coef_im[tap]);
        end
        for (tap = 1; tap < 4; tap = tap + 1) begin
            if (fit_abs_re[tap] > fit_abs_im[tap]) begin
                fit_high[tap] <= {1'b0, fit_abs_re[tap]} + {2'd0, fit_abs_im[tap][16:1]};
            end else begin
                fit_high[tap] <= {1'b0, fit_abs_im[tap]} + {2'd0, fit_abs_re[tap][16:1]};
            end
        end
        fit_low <= (fit_abs_re[0] > fit_abs_im[0]) ? fit_abs_re[0] : fit_abs_im[0];
        fit_sum <= {2'd0, fit_high[1]} + {2'd0, fit_high[2]} + {2'd0, fit_high[3]};
    end

    // ---------------------------------------------------------------
    // Gram write word
    // ---------------------------------------------------------------
    wire [39:0] lane_result_re = acc_re[40*gram_write_lane +: 40];
    wire [39:0] lane_result_im = acc_im[40*gram_write_lane +: 40];
    wire [39:0] write_lane_re;
    wire [39:0] write_lane_im;

    // the sixth lane's result is overwritten before its write slot, so it is held
    localparam integer LAST_LANE = LANES - 1;

    generate
        if (LANES > 5) begin : g_hold
            reg  [79:0] held_result;

            always @(posedge clk) begin
                if (gram_hold) begin
                    held_result <= {acc_im[40*(LANES-1) +: 40], acc_re[40*(LANES-1) +: 40]};
                end
            end

            assign write_lane_re = (gram_write_lane == LAST_LANE[2:0]) ? held_result[39:0]  : lane_result_re;
            assign write_lane_im = (gram_write_lane == LAST_LANE[2:0]) ? held_result[79:40] : lane_result_im;
        end else begin : g_direct
            assign write_lane_re = lane_result_re;
            assign write_lane_im = lane_result_im;
        end
    endgenerate

    assign gram_wdata = gram_write_rcp ? {103'd0, reciprocal_word} : {48'd0, write_lane_im, write_lane_re};

    // ---------------------------------------------------------------
    // Flags
    // ---------------------------------------------------------------
    // A rejected fit reports only what the steps before the fit check set.
    // The b(i) products of the normalization run after the check whatever its
    // outcome, so their clamps set saturation only for a fit that passed; the
    // other flag sources run before the check or only after a passing fit.
    always @(posedge clk) begin
        if (adapt_start) begin
            saturation   <= 1'b0;
            fit_rejected <= 1'b0;
            diag_floor   <= 1'b0;
        end else begin
            if (entry_check & entry_clamped) begin
                saturation <= 1'b1;
            end
            if (~fit_rejected & coefficient_op & stage_flag[4] & result_clamped) begin
                saturation <= 1'b1;
            end
            if (t_update & t_clamped) begin
                saturation <= 1'b1;
            end
            if (fit_capture) begin
                fit_rejected <= row0_skip | ({3'd0, fit_low} <= fit_sum);
            end
            if (divider_start && divider_source == SOURCE_DIAGONAL && divider_term_enable && diagonal_low) begin
                diag_floor <= 1'b1;
            end
        end
        if (reset) begin
            saturation   <= 1'b0;
            fit_rejected <= 1'b0;
            diag_floor   <= 1'b0;
        end
    end

endmodule

`default_nettype wire
