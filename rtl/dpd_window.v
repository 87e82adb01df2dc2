// ---------------------------------------------------------------
// dpd_window.v  operand window and lane operand selection
// ---------------------------------------------------------------
`default_nettype none

module dpd_window #(
    parameter LANES = 4
) (
    input  wire                    clk,
    input  wire                    scan_en,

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
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire                    select_commit,
    /* verilator lint_on UNUSEDSIGNAL */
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

    // term registers run on their own gated clock, so they need no hold path
    wire term_clock;

    dpd_clock_gate u_gate_terms (
        .clk     (clk),
        .enable  (chain_shift | history_preload),
        .scan_en (scan_en),
        .gclk    (term_clock)
    );

    genvar order;
    generate
        for (order = 0; order < 4; order = order + 1) begin : g_order
            wire [127:0] word        = order_word[order];
            wire [31:0]  lane_sample = word[32*stream_lane +: 32];
            reg  [31:0]  tap0;
            reg  [31:0]  tap1;
            reg  [31:0]  tap2;
            reg  [31:0]  tap3;

            // tap3 takes a stale value at the preload; the inversion reads it
            // only after the first history shift has refilled it
            always @(posedge term_clock) begin
                if (history_preload) begin
                    tap0 <= word[127:96];
                    tap1 <= word[63:32];
                    tap2 <= word[31:0];
                end else begin
                    if (basis_shift) begin
                        tap0 <= order_psi[order];
                    end else begin
                        tap0 <= lane_sample;
                    end
                    if (history_shift) begin
                        tap1 <= order_psi[order];
                    end else begin
                        tap1 <= tap0;
                    end
                    tap2 <= tap1;
                end
                tap3 <= tap2;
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

    // With six lanes the chain cannot be loaded in the gap between two
    // groups, so it is loaded early and copied into the active selects.
    wire [3:0] active_a      [0:LANES-1];
    wire [4:0] active_b      [0:LANES-1];
    wire       active_enable [0:LANES-1];

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_active
            if (LANES > 5) begin : g_staged
                reg [3:0] use_a;
                reg [4:0] use_b;
                reg       use_enable;

                always @(posedge clk) begin
                    if (select_commit) begin
                        use_a      <= chain_a[lane];
                        use_b      <= chain_b[lane];
                        use_enable <= chain_enable[lane];
                    end
                end

                assign active_a[lane]      = use_a;
                assign active_b[lane]      = use_b;
                assign active_enable[lane] = use_enable;
            end else begin : g_direct
                assign active_a[lane]      = chain_a[lane];
                assign active_b[lane]      = chain_b[lane];
                assign active_enable[lane] = chain_enable[lane];
            end
        end
    endgenerate

    // ---------------------------------------------------------------
    // Operand multiplexers
    // ---------------------------------------------------------------
    // Each operand is an AND-OR of one-hot selected terms, which maps to
    // fewer and shallower cells than a binary multiplexer tree.
    wire [511:0] term_bus;

    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : g_term_bus
            assign term_bus[32*lane +: 32] = term[lane];
        end
    endgenerate

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_operand
            wire [16:0] pick_b = 17'd1 << active_b[lane];
            reg  [31:0] value_a;
            reg  [31:0] value_b;
            integer     index_b;

            always @(*) begin
                value_b = {32{pick_b[16]}} & side;
                for (index_b = 0; index_b < 16; index_b = index_b + 1) begin
                    value_b = value_b | ({32{pick_b[index_b]}} & term_bus[32*index_b +: 32]);
                end
            end

            // only lane 0 takes the generator and t, as its a operand, during the inversion
            if (lane == 0) begin : g_inversion
                wire [4:0]  code_a = inversion ? inversion_select : {1'b0, active_a[0]};
                wire [20:0] pick_a = 21'd1 << code_a;
                integer     index_a;

                always @(*) begin
                    value_a = ({32{pick_a[17]}} & sample_t) | ({32{pick_a[18]}} & psi3_early) |
                              ({32{pick_a[19]}} & psi5_early) | ({32{pick_a[20]}} & psi7_aligned);
                    for (index_a = 0; index_a < 16; index_a = index_a + 1) begin
                        value_a = value_a | ({32{pick_a[index_a]}} & term_bus[32*index_a +: 32]);
                    end
                end
            end else begin : g_stream
                wire [15:0] pick_a = 16'd1 << active_a[lane];
                integer     index_a;

                always @(*) begin
                    value_a = 32'd0;
                    for (index_a = 0; index_a < 16; index_a = index_a + 1) begin
                        value_a = value_a | ({32{pick_a[index_a]}} & term_bus[32*index_a +: 32]);
                    end
                end
            end

            assign lane_a_re[18*lane +: 18] = {{2{value_a[15]}}, value_a[15:0]};
            assign lane_a_im[18*lane +: 18] = {{2{value_a[31]}}, value_a[31:16]};
            assign lane_b_re[18*lane +: 18] = {{2{value_b[15]}}, value_b[15:0]};
            assign lane_b_im[18*lane +: 18] = {{2{value_b[31]}}, value_b[31:16]};
            assign lane_add[lane]           = lane_valid & active_enable[lane];
        end
    endgenerate

endmodule

`default_nettype wire
