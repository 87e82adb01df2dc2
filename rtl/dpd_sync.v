// ---------------------------------------------------------------
// dpd_sync.v  two-flop synchronizer
// ---------------------------------------------------------------
`default_nettype none

module dpd_sync #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] d,
    output reg  [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_stage;

    always @(posedge clk) begin
        first_stage <= d;
        q           <= first_stage;
    end

endmodule

`default_nettype wire
