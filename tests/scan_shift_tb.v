// ---------------------------------------------------------------
// scan_shift_tb.v  shift a random pattern through every chain
// ---------------------------------------------------------------
`timescale 1ps/1ps
`default_nettype none

module scan_shift_tb;

  parameter  integer CHAINS     = 20;
  localparam integer HALF       = 5000;
  localparam integer LONGEST    = 500;
  localparam integer SHIFTS     = 1100;

  reg               clk    = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;
  wire              cap_ready;
  wire              cmd_ready;
  wire              coef_valid;
  wire [63:0]       coef_data;

  // Both clocks come from the tester at 100 MHz in shift mode.
  dpd_adapter dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .clk_sample   (clk),
    .rst_sample_n (1'b1),
    .cap_valid    (1'b0),
    .cap_ready    (cap_ready),
    .cap_data     (64'd0),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (32'd0),
    .coef_valid   (coef_valid),
    .coef_ready   (1'b0),
    .coef_data    (coef_data),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #HALF clk = ~clk;

  reg     sent     [0:CHAINS-1][0:SHIFTS+1];
  reg     seen     [0:CHAINS-1][0:SHIFTS];
  integer chain;
  integer shift;
  integer length;
  integer found_length;
  integer found_inversion;
  integer inversion;
  integer matched;
  integer k;
  integer broken;

  // Shift
  // Bit k is applied before rising edge k and, in a chain of L flops,
  // reaches scan_out after rising edge k + L - 1.  The output is read
  // after the next bit is applied, so a chain shorted past its flops
  // matches no length.
  initial begin
    broken = 0;
    for (shift = 1; shift <= SHIFTS + 1; shift = shift + 1)
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        sent[chain][shift] = $random & 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      scan_in[chain] = sent[chain][1];
    for (shift = 1; shift <= SHIFTS; shift = shift + 1) begin
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = sent[chain][shift + 1];
      #10;
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        seen[chain][shift] = scan_out[chain];
    end

    // Chain search
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found_length = 0;
      found_inversion = 0;
      for (length = 1; length <= LONGEST && found_length == 0; length = length + 1) begin
        for (inversion = 0; inversion < 2 && found_length == 0; inversion = inversion + 1) begin
          matched = 1;
          for (k = length; k <= SHIFTS && matched == 1; k = k + 1)
            if (seen[chain][k] !== (sent[chain][k - length + 1] ^ inversion[0]))
              matched = 0;
          if (matched == 1) begin
            found_length = length;
            found_inversion = inversion;
          end
        end
      end
      if (found_length == 0) begin
        broken = broken + 1;
        $display("CHAIN %0d BROKEN", chain);
      end else begin
        $display("CHAIN %0d LENGTH %0d INVERTED %0d", chain, found_length, found_inversion);
      end
    end
    $display("SCAN SHIFT DONE %0d BROKEN", broken);
    $finish;
  end

endmodule

`default_nettype wire
