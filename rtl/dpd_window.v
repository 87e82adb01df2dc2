// ---------------------------------------------------------------
// dpd_window.v  operand window and lane operand selection
// ---------------------------------------------------------------
`default_nettype none

module dpd_window #(
    parameter LANES = 4
) (
    input  wire                    clk,

    // basis words and side streams
    input  wire [127:0]            bas1_rdata,
    input  wire [127:0]            bas3_rdata,
    input  wire [127:0]            bas5_rdata,
    input  wire [127:0]            bas7_rdata,
    input  wire [127:0]            fb_rdata,
    input  wire [127:0]            tgt_rdata,

    // basis generator, aligned and staggered outputs
    input  wire [31:0]             psi1_aligned,
    input  wire [31:0]             psi3_aligned,
    input  wire [31:0]             psi5_aligned,
    input  wire [31:0]             psi7_aligned,
    input  wire [31:0]             psi3_early,
    input  wire [31:0]             psi5_early,
    input  wire [31:0]             sample_t,

    // term history control
    input  wire                    stream_shift,
    input  wire                    basis_shift,
    input  wire                    history_shift,
    input  wire                    history_preload,
    input  wire [1:0]              stream_lane,

    // side register control
    input  wire                    side_load,
    input  wire                    side_from_target,
    input  wire [1:0]              side_lane,

    // per-lane entry selection
    input  wire                    select_shift,
    input  wire [3:0]              select_a,
    input  wire [4:0]              select_b,
    input  wire                    select_enable,
    input  wire                    lane_valid,
    input  wire                    inversion,
    input  wire [4:0]              inversion_select,

    // lane operands
    output wire [LANES*18-1:0]     lane_a_re,
    output wire [LANES*18-1:0]     lane_a_im,
    output wire [LANES*18-1:0]     lane_b_re,
    output wire [LANES*18-1:0]     lane_b_im,
    output wire [LANES-1:0]        lane_add,

    // basis pass write words
    output wire [127:0]            bas1_wdata,
    output wire [127:0]            bas3_wdata,
    output wire [127:0]            bas5_wdata,
    output wire [127:0]            bas7_wdata
);

    // ---------------------------------------------------------------
    // Term registers, index 4 * order + tap
    // ---------------------------------------------------------------
    wire [31:0]  term [0:15];
    reg  [31:0]  side;

    wire [127:0] order_word [0:3];
    wire [31:0]  order_psi  [0:3];

    assign order_word[0] = bas1_rdata;
    assign order_word[1] = bas3_rdata;
    assign order_word[2] = bas5_rdata;
    assign order_word[3] = bas7_rdata;

    assign order_psi[0] = psi1_aligned;
    assign order_psi[1] = psi3_aligned;
    assign order_psi[2] = psi5_aligned;
    assign order_psi[3] = psi7_aligned;

    wire chain_shift = stream_shift | basis_shift | history_shift;

    genvar order;
    generate
        for (order = 0; order < 4; order = order + 1) begin : g_order
            wire [127:0] word        = order_word[order];
            wire [31:0]  lane_sample = word[32*stream_lane +: 32];
            reg  [31:0]  tap0;
            reg  [31:0]  tap1;
            reg  [31:0]  tap2;
            reg  [31:0]  tap3;

            always @(posedge clk) begin
                if (history_preload) begin
                    tap0 <= word[127:96];
                    tap1 <= word[63:32];
                    tap2 <= word[31:0];
                end else begin
                    if (basis_shift) begin
                        tap0 <= order_psi[order];
                    end else if (stream_shift | history_shift) begin
                        tap0 <= lane_sample;
                    end
                    if (history_shift) begin
                        tap1 <= order_psi[order];
                    end else if (chain_shift) begin
                        tap1 <= tap0;
                    end
                    if (chain_shift) begin
                        tap2 <= tap1;
                    end
                end
                if (chain_shift) begin
                    tap3 <= tap2;
                end
            end

            assign term[4*order]     = tap0;
            assign term[4*order + 1] = tap1;
            assign term[4*order + 2] = tap2;
            assign term[4*order + 3] = tap3;
        end
    endgenerate

    assign bas1_wdata = {term[0],  term[1],  term[2],  term[3]};
    assign bas3_wdata = {term[4],  term[5],  term[6],  term[7]};
    assign bas5_wdata = {term[8],  term[9],  term[10], term[11]};
    assign bas7_wdata = {term[12], term[13], term[14], term[15]};

    // ---------------------------------------------------------------
    // Side register: y(n) from fb or t(n) from tgt
    // ---------------------------------------------------------------
    wire [127:0] side_word = side_from_target ? tgt_rdata : fb_rdata;

    always @(posedge clk) begin
        if (side_load) begin
            side <= side_word[32*side_lane +: 32];
        end
    end

    // ---------------------------------------------------------------
    // Entry selection chain, lane LANES-1 loaded first
    // ---------------------------------------------------------------
    wire [3:0] chain_a      [0:LANES];
    wire [4:0] chain_b      [0:LANES];
    wire       chain_enable [0:LANES];

    assign chain_a[LANES]      = select_a;
    assign chain_b[LANES]      = select_b;
    assign chain_enable[LANES] = select_enable;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_chain
            reg [3:0] entry_a;
            reg [4:0] entry_b;
            reg       entry_enable;

            always @(posedge clk) begin
                if (select_shift) begin
                    entry_a      <= chain_a[lane + 1];
                    entry_b      <= chain_b[lane + 1];
                    entry_enable <= chain_enable[lane + 1];
                end
            end

            assign chain_a[lane]      = entry_a;
            assign chain_b[lane]      = entry_b;
            assign chain_enable[lane] = entry_enable;
        end
    endgenerate

    // ---------------------------------------------------------------
    // Operand multiplexers
    // ---------------------------------------------------------------
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_operand
            wire [31:0] value_a = term[chain_a[lane]];
            reg  [31:0] value_b;

            // only lane 0 takes the generator and t during the inversion
            if (lane == 0) begin : g_inversion
                wire [4:0] code_b = inversion ? inversion_select : chain_b[0];

                always @(*) begin
                    case (code_b)
                        5'd16:   value_b = side;
                        5'd17:   value_b = sample_t;
                        5'd18:   value_b = psi3_early;
                        5'd19:   value_b = psi5_early;
                        5'd20:   value_b = psi7_aligned;
                        default: value_b = term[code_b[3:0]];
                    endcase
                end
            end else begin : g_stream
                always @(*) begin
                    if (chain_b[lane][4]) begin
                        value_b = side;
                    end else begin
                        value_b = term[chain_b[lane][3:0]];
                    end
                end
            end

            assign lane_a_re[18*lane +: 18] = {{2{value_a[15]}}, value_a[15:0]};
            assign lane_a_im[18*lane +: 18] = {{2{value_a[31]}}, value_a[31:16]};
            assign lane_b_re[18*lane +: 18] = {{2{value_b[15]}}, value_b[15:0]};
            assign lane_b_im[18*lane +: 18] = {{2{value_b[31]}}, value_b[31:16]};
            assign lane_add[lane]           = lane_valid & chain_enable[lane];
        end
    endgenerate

endmodule

`default_nettype wire
