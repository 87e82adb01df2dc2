// ---------------------------------------------------------------
// ICGx1_ASAP7_75t_R.v  clock gate cell, simulation model
// ---------------------------------------------------------------
`default_nettype none

module ICGx1_ASAP7_75t_R (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latched;

    // latch transparent while CLK is low
    /* verilator lint_off LATCH */
    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end
    /* verilator lint_on LATCH */

    assign GCLK = CLK & enable_latched;

endmodule

`default_nettype wire
