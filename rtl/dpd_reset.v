// ---------------------------------------------------------------
// dpd_reset.v  reset synchronizers for both clock domains
// ---------------------------------------------------------------
`default_nettype none

module dpd_reset (
    input  wire clk_core,
    input  wire clk_sample,
    input  wire rst_core_n,
    input  wire rst_sample_n,
    input  wire scan_mode,
    output wire port_reset_core,
    output wire logic_reset_core,
    output wire port_reset_sample,
    output wire logic_reset_sample,
    output wire sample_reset_core
);

    // The port reset asserts one cycle before the logic reset and releases
    // with it, so that a reset of one synchronized cycle still closes the
    // ports for as long as the logic is in reset.

    // core domain
    wire core_reset_synced;
    reg  core_reset_stage;
    reg  port_reset_core_q;
    reg  logic_reset_core_q;

    dpd_sync u_sync_core (
        .clk (clk_core),
        .d   (~rst_core_n),
        .q   (core_reset_synced)
    );

    always @(posedge clk_core) begin
        core_reset_stage   <= core_reset_synced;
        port_reset_core_q  <= core_reset_synced | core_reset_stage;
        logic_reset_core_q <= core_reset_stage;
    end

    // sample domain
    wire sample_reset_synced;
    reg  sample_reset_stage;
    reg  port_reset_sample_q;
    reg  logic_reset_sample_q;

    dpd_sync u_sync_sample (
        .clk (clk_sample),
        .d   (~rst_sample_n),
        .q   (sample_reset_synced)
    );

    always @(posedge clk_sample) begin
        sample_reset_stage   <= sample_reset_synced;
        port_reset_sample_q  <= sample_reset_synced | sample_reset_stage;
        logic_reset_sample_q <= sample_reset_stage;
    end

    // sample reset seen in the core domain, for the FIFO flush
    wire sample_reset_core_synced;

    dpd_sync u_sync_sample_core (
        .clk (clk_core),
        .d   (logic_reset_sample_q),
        .q   (sample_reset_core_synced)
    );

    // test mode holds the logic out of reset
    assign port_reset_core    = port_reset_core_q & ~scan_mode;
    assign logic_reset_core   = logic_reset_core_q & ~scan_mode;
    assign port_reset_sample  = port_reset_sample_q & ~scan_mode;
    assign logic_reset_sample = logic_reset_sample_q & ~scan_mode;
    assign sample_reset_core  = sample_reset_core_synced & ~scan_mode;

endmodule

`default_nettype wire
