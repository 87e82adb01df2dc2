// ---------------------------------------------------------------
// dpd_mult.v  two-stage signed multiplier
// ---------------------------------------------------------------
`default_nettype none

module dpd_mult #(
    parameter WIDTH_A = 19,
    parameter WIDTH_B = 19
) (
    input  wire                               clk,
    input  wire signed [WIDTH_A-1:0]          a,
    input  wire signed [WIDTH_B-1:0]          b,
    output reg  signed [WIDTH_A+WIDTH_B-1:0]  product
);

    localparam WIDTH_LOW     = WIDTH_B / 2;
    localparam WIDTH_HIGH    = WIDTH_B - WIDTH_LOW;
    localparam WIDTH_PRODUCT = WIDTH_A + WIDTH_B;

    // stage 1: partial products on the halves of b
    wire signed [WIDTH_LOW:0]    b_low  = {1'b0, b[WIDTH_LOW-1:0]};
    wire signed [WIDTH_HIGH-1:0] b_high = b[WIDTH_B-1:WIDTH_LOW];

    reg signed [WIDTH_A+WIDTH_LOW:0]    partial_low;
    reg signed [WIDTH_A+WIDTH_HIGH-1:0] partial_high;

    always @(posedge clk) begin
        partial_low  <= a * b_low;
        partial_high <= a * b_high;
    end

    // stage 2: sum
    wire signed [WIDTH_PRODUCT-1:0] high_aligned = {partial_high, {WIDTH_LOW{1'b0}}};
    wire signed [WIDTH_PRODUCT-1:0] low_extended = {{(WIDTH_HIGH-1){partial_low[WIDTH_A+WIDTH_LOW]}}, partial_low};

    always @(posedge clk) begin
        product <= high_aligned + low_extended;
    end

endmodule

`default_nettype wire
