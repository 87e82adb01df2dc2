// ---------------------------------------------------------------
// handoff_top.v  empty top holding the hardened block
// ---------------------------------------------------------------
module handoff_top (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_sample,
    input  wire         rst_sample_n,

    input  wire         cap_valid,
    output wire         cap_ready,
    input  wire [63:0]  cap_data,

    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [31:0]  cmd_data,

    output wire         coef_valid,
    input  wire         coef_ready,
    output wire [63:0]  coef_data,

    input  wire         scan_en,
    input  wire         scan_mode,
    input  wire [31:0]  scan_in,
    output wire [31:0]  scan_out
);

    dpd_adapter u_adapter (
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

endmodule
