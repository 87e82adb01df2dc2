// ---------------------------------------------------------------
// dpd_lane.v  complex multiply-accumulate lane
// ---------------------------------------------------------------
`default_nettype none

module dpd_lane (
    input  wire               clk,
    input  wire signed [17:0] a_re,
    input  wire signed [17:0] a_im,
    input  wire signed [17:0] b_re,
    input  wire signed [17:0] b_im,
    input  wire               conj_a,
    input  wire [1:0]         shift,
    input  wire               load,
    input  wire signed [39:0] load_re,
    input  wire signed [39:0] load_im,
    input  wire               add,
    input  wire               sub,
    output reg  signed [36:0] prod_re,
    output reg  signed [36:0] prod_im,
    output reg  signed [39:0] acc_re,
    output reg  signed [39:0] acc_im
);

    // Three-multiply form, with a' = conj_a ? conj(a) : a:
    //   k1 = b_re * (a_re + a'_im)
    //   k2 = a_re * (b_im - b_re)
    //   k3 = -a'_im * (b_re + b_im)
    //   re = k1 + k3, im = k1 + k2
    // Each multiply is split on its plain operand, and the third stage adds
    // the four partial products of each part at once, so the product is
    // registered three cycles after the operands.

    // ---------------------------------------------------------------
    // stage 1: pre-adders
    // ---------------------------------------------------------------
    wire signed [18:0] a_re_wide = {a_re[17], a_re};
    wire signed [18:0] a_im_wide = {a_im[17], a_im};
    wire signed [18:0] b_re_wide = {b_re[17], b_re};
    wire signed [18:0] b_im_wide = {b_im[17], b_im};

    reg signed [18:0] sum_1;
    reg signed [18:0] sum_2;
    reg signed [18:0] sum_3;
    reg signed [18:0] plain_1;
    reg signed [18:0] plain_2;
    reg signed [18:0] plain_3;

    always @(posedge clk) begin
        sum_1   <= conj_a ? a_re_wide - a_im_wide : a_re_wide + a_im_wide;
        sum_2   <= b_im_wide - b_re_wide;
        sum_3   <= b_re_wide + b_im_wide;
        plain_1 <= b_re_wide;
        plain_2 <= a_re_wide;
        plain_3 <= conj_a ? a_im_wide : -a_im_wide;
    end

    // ---------------------------------------------------------------
    // stage 2: partial products
    // ---------------------------------------------------------------
    wire signed [9:0] low_1  = {1'b0, plain_1[8:0]};
    wire signed [9:0] low_2  = {1'b0, plain_2[8:0]};
    wire signed [9:0] low_3  = {1'b0, plain_3[8:0]};
    wire signed [9:0] high_1 = plain_1[18:9];
    wire signed [9:0] high_2 = plain_2[18:9];
    wire signed [9:0] high_3 = plain_3[18:9];

    reg signed [27:0] partial_low_1;
    reg signed [27:0] partial_low_2;
    reg signed [27:0] partial_low_3;
    reg signed [27:0] partial_high_1;
    reg signed [27:0] partial_high_2;
    reg signed [27:0] partial_high_3;

    always @(posedge clk) begin
        partial_low_1  <= sum_1 * low_1;
        partial_low_2  <= sum_2 * low_2;
        partial_low_3  <= sum_3 * low_3;
        partial_high_1 <= sum_1 * high_1;
        partial_high_2 <= sum_2 * high_2;
        partial_high_3 <= sum_3 * high_3;
    end

    // ---------------------------------------------------------------
    // stage 3: partial product sums
    // ---------------------------------------------------------------
    wire signed [36:0] high_1_aligned = {partial_high_1, 9'd0};
    wire signed [36:0] high_2_aligned = {partial_high_2, 9'd0};
    wire signed [36:0] high_3_aligned = {partial_high_3, 9'd0};
    wire signed [36:0] low_1_extended = {{9{partial_low_1[27]}}, partial_low_1};
    wire signed [36:0] low_2_extended = {{9{partial_low_2[27]}}, partial_low_2};
    wire signed [36:0] low_3_extended = {{9{partial_low_3[27]}}, partial_low_3};

    // Two carry-save levels reduce each part to two addends, so a single
    // carry chain closes the stage.
    function [73:0] carry_save;
        input [36:0] first;
        input [36:0] second;
        input [36:0] third;
        reg   [35:0] majority;
        begin
            majority   = (first[35:0] & second[35:0]) | (first[35:0] & third[35:0]) | (second[35:0] & third[35:0]);
            carry_save = {majority, 1'b0, first ^ second ^ third};
        end
    endfunction

    wire [73:0] real_level_1      = carry_save(high_1_aligned, low_1_extended, high_3_aligned);
    wire [73:0] real_level_2      = carry_save(real_level_1[36:0], real_level_1[73:37], low_3_extended);
    wire [73:0] imaginary_level_1 = carry_save(high_1_aligned, low_1_extended, high_2_aligned);
    wire [73:0] imaginary_level_2 = carry_save(imaginary_level_1[36:0], imaginary_level_1[73:37], low_2_extended);

    wire signed [36:0] real_sum      = real_level_2[36:0] + real_level_2[73:37];
    wire signed [36:0] imaginary_sum = imaginary_level_2[36:0] + imaginary_level_2[73:37];

    always @(posedge clk) begin
        prod_re <= real_sum;
        prod_im <= imaginary_sum;
    end

    // ---------------------------------------------------------------
    // control delay to the product
    // ---------------------------------------------------------------
    reg [1:0]         shift_d1;
    reg [1:0]         shift_d2;
    reg [1:0]         shift_d3;
    reg               load_d1;
    reg               load_d2;
    reg               load_d3;
    reg               add_d1;
    reg               add_d2;
    reg               add_d3;
    reg               sub_d1;
    reg               sub_d2;
    reg               sub_d3;

    always @(posedge clk) begin
        shift_d1   <= shift;
        shift_d2   <= shift_d1;
        shift_d3   <= shift_d2;
        load_d1    <= load;
        load_d2    <= load_d1;
        load_d3    <= load_d2;
        add_d1     <= add;
        add_d2     <= add_d1;
        add_d3     <= add_d2;
        sub_d1     <= sub;
        sub_d2     <= sub_d1;
        sub_d3     <= sub_d2;
    end

    // ---------------------------------------------------------------
    // stage 4: accumulate
    // ---------------------------------------------------------------
    wire signed [39:0] prod_re_wide = {{3{prod_re[36]}}, prod_re};
    wire signed [39:0] prod_im_wide = {{3{prod_im[36]}}, prod_im};
    wire signed [39:0] shifted_re   = prod_re_wide >>> shift_d3;
    wire signed [39:0] shifted_im   = prod_im_wide >>> shift_d3;

    // subtraction as the complement plus a carry into bit 0
    wire               negate      = sub_d3 & ~add_d3;
    wire               use_product = add_d3 | sub_d3;
    wire signed [39:0] addend_re   = use_product ? (negate ? ~shifted_re : shifted_re) : 40'sd0;
    wire signed [39:0] addend_im   = use_product ? (negate ? ~shifted_im : shifted_im) : 40'sd0;
    // load values arrive with the product, three cycles after load
    wire signed [39:0] base_re     = load_d3 ? load_re : acc_re;
    wire signed [39:0] base_im     = load_d3 ? load_im : acc_im;
    wire signed [39:0] carry       = {39'd0, negate};

    always @(posedge clk) begin
        acc_re <= base_re + addend_re + carry;
        acc_im <= base_im + addend_im + carry;
    end

endmodule

`default_nettype wire
