// ---------------------------------------------------------------
// dpd_basis.v  memory polynomial basis generator
// ---------------------------------------------------------------
`default_nettype none

module dpd_basis (
    input  wire               clk,
    input  wire signed [15:0] x_re,
    input  wire signed [15:0] x_im,
    output reg         [16:0] m2,
    output wire signed [15:0] psi3_re,
    output wire signed [15:0] psi3_im,
    output wire signed [15:0] psi5_re,
    output wire signed [15:0] psi5_im,
    output wire signed [15:0] psi7_re,
    output wire signed [15:0] psi7_im,
    output wire signed [15:0] psi1_d_re,
    output wire signed [15:0] psi1_d_im,
    output wire signed [15:0] psi3_d_re,
    output wire signed [15:0] psi3_d_im,
    output wire signed [15:0] psi5_d_re,
    output wire signed [15:0] psi5_d_im
);

    // ---------------------------------------------------------------
    // squared magnitude
    // ---------------------------------------------------------------
    wire signed [31:0] square_re;
    wire signed [31:0] square_im;

    dpd_mult #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_square_re (
        .clk     (clk),
        .a       (x_re),
        .b       (x_re),
        .product (square_re)
    );

    dpd_mult #(
        .WIDTH_A (16),
        .WIDTH_B (16)
    ) u_square_im (
        .clk     (clk),
        .a       (x_im),
        .b       (x_im),
        .product (square_im)
    );

    // each square is at most 2^30, so the sum fits 32 bits unsigned
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] magnitude_sum = square_re + square_im;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        m2 <= magnitude_sum[31:15];
    end

    // ---------------------------------------------------------------
    // sample delay line
    // ---------------------------------------------------------------
    reg signed [15:0] x_re_delay [1:9];
    reg signed [15:0] x_im_delay [1:9];

    integer stage;

    always @(posedge clk) begin
        x_re_delay[1] <= x_re;
        x_im_delay[1] <= x_im;
        for (stage = 2; stage <= 9; stage = stage + 1) begin
            x_re_delay[stage] <= x_re_delay[stage-1];
            x_im_delay[stage] <= x_im_delay[stage-1];
        end
    end

    // ---------------------------------------------------------------
    // m2 delay line, two cycles an order
    // ---------------------------------------------------------------
    reg [16:0] m2_delay [1:4];

    always @(posedge clk) begin
        m2_delay[1] <= m2;
        m2_delay[2] <= m2_delay[1];
        m2_delay[3] <= m2_delay[2];
        m2_delay[4] <= m2_delay[3];
    end

    // ---------------------------------------------------------------
    // power chain: psi(p+2) = sat16((psi(p) * m2) >>> 15)
    // ---------------------------------------------------------------
    // Each product is split on m2 into two partial products in the
    // first cycle. The second cycle adds them, shifts and saturates,
    // so the next order can start from a register.
    wire signed [15:0] chain_in  [0:5];
    wire        [16:0] chain_m2  [0:5];
    reg  signed [15:0] chain_out [0:5];

    assign chain_in[0] = x_re_delay[3];
    assign chain_in[1] = x_im_delay[3];
    assign chain_in[2] = chain_out[0];
    assign chain_in[3] = chain_out[1];
    assign chain_in[4] = chain_out[2];
    assign chain_in[5] = chain_out[3];

    assign chain_m2[0] = m2;
    assign chain_m2[1] = m2;
    assign chain_m2[2] = m2_delay[2];
    assign chain_m2[3] = m2_delay[2];
    assign chain_m2[4] = m2_delay[4];
    assign chain_m2[5] = m2_delay[4];

    genvar k;

    generate
        for (k = 0; k < 6; k = k + 1) begin : g_power
            wire signed [9:0]  m2_low  = {1'b0, chain_m2[k][8:0]};
            wire signed [8:0]  m2_high = {1'b0, chain_m2[k][16:9]};
            reg  signed [25:0] partial_low;
            reg  signed [24:0] partial_high;

            always @(posedge clk) begin
                partial_low  <= chain_in[k] * m2_low;
                partial_high <= chain_in[k] * m2_high;
            end

            wire signed [33:0] high_aligned = {partial_high, 9'd0};
            wire signed [33:0] low_extended = {{8{partial_low[25]}}, partial_low};
            /* verilator lint_off UNUSEDSIGNAL */
            wire signed [33:0] full_product = high_aligned + low_extended;
            /* verilator lint_on UNUSEDSIGNAL */
            wire signed [18:0] scaled       = full_product[33:15];
            wire               over         = ~scaled[18] & (scaled[17:15] != 3'b000);
            wire               under        = scaled[18] & ((scaled[17:15] != 3'b111) | (scaled[14:0] == 15'd0));

            always @(posedge clk) begin
                if (over) begin
                    chain_out[k] <= 16'sd32767;
                end else if (under) begin
                    chain_out[k] <= -16'sd32767;
                end else begin
                    chain_out[k] <= scaled[15:0];
                end
            end
        end
    endgenerate

    assign psi3_re = chain_out[0];
    assign psi3_im = chain_out[1];
    assign psi5_re = chain_out[2];
    assign psi5_im = chain_out[3];
    assign psi7_re = chain_out[4];
    assign psi7_im = chain_out[5];

    // ---------------------------------------------------------------
    // copies aligned with psi7
    // ---------------------------------------------------------------
    reg signed [15:0] psi3_re_delay [1:4];
    reg signed [15:0] psi3_im_delay [1:4];
    reg signed [15:0] psi5_re_delay [1:2];
    reg signed [15:0] psi5_im_delay [1:2];

    always @(posedge clk) begin
        psi3_re_delay[1] <= psi3_re;
        psi3_im_delay[1] <= psi3_im;
        psi3_re_delay[2] <= psi3_re_delay[1];
        psi3_im_delay[2] <= psi3_im_delay[1];
        psi3_re_delay[3] <= psi3_re_delay[2];
        psi3_im_delay[3] <= psi3_im_delay[2];
        psi3_re_delay[4] <= psi3_re_delay[3];
        psi3_im_delay[4] <= psi3_im_delay[3];
        psi5_re_delay[1] <= psi5_re;
        psi5_im_delay[1] <= psi5_im;
        psi5_re_delay[2] <= psi5_re_delay[1];
        psi5_im_delay[2] <= psi5_im_delay[1];
    end

    assign psi1_d_re = x_re_delay[9];
    assign psi1_d_im = x_im_delay[9];
    assign psi3_d_re = psi3_re_delay[4];
    assign psi3_d_im = psi3_im_delay[4];
    assign psi5_d_re = psi5_re_delay[2];
    assign psi5_d_im = psi5_im_delay[2];

endmodule

`default_nettype wire
