// ---------------------------------------------------------------
// dpd_sram_pair.v  256x128 buffer from two 256x64 macros
// ---------------------------------------------------------------
`default_nettype none

module dpd_sram_pair (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output reg  [127:0] rdata
);

    // ---------------------------------------------------------------
    // input registers
    // ---------------------------------------------------------------
    wire input_clock;

    dpd_clock_gate u_input_gate (
        .clk     (clk),
        .enable  (ce),
        .scan_en (scan_en),
        .gclk    (input_clock)
    );

    reg         ce_q;
    reg         we_q;
    reg [7:0]   addr_q;
    reg [127:0] wdata_q;

    // ce_q runs on the free clock so that it falls after the request
    always @(posedge clk) begin
        ce_q <= ce;
    end

    always @(posedge input_clock) begin
        we_q    <= we;
        addr_q  <= addr;
        wdata_q <= wdata;
    end

    // ---------------------------------------------------------------
    // macros
    // ---------------------------------------------------------------
    wire [63:0] read_low;
    wire [63:0] read_high;

    fakeram_256x64 u_lo (
        .rd_out  (read_low),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wdata_q[63:0]),
        .clk     (clk),
        .ce_in   (ce_q)
    );

    fakeram_256x64 u_hi (
        .rd_out  (read_high),
        .addr_in (addr_q),
        .we_in   (we_q),
        .wd_in   (wdata_q[127:64]),
        .clk     (clk),
        .ce_in   (ce_q)
    );

    // ---------------------------------------------------------------
    // read register
    // ---------------------------------------------------------------
    reg read_pending;

    always @(posedge clk) begin
        read_pending <= ce_q & ~we_q;
    end

    wire read_clock;

    dpd_clock_gate u_read_gate (
        .clk     (clk),
        .enable  (read_pending),
        .scan_en (scan_en),
        .gclk    (read_clock)
    );

    always @(posedge read_clock) begin
        rdata <= {read_high, read_low};
    end

endmodule

`default_nettype wire
