// ---------------------------------------------------------------
// four_state_tb.v  handshake outputs known after reset, netlist
// ---------------------------------------------------------------
`timescale 1ps/1ps
`default_nettype none

module four_state_tb;

  parameter  integer CHAINS      = 20;
  localparam integer CORE_HALF   = 452;
  localparam integer SAMPLE_HALF = 1017;

  reg          clk_core     = 1'b0;
  reg          clk_sample   = 1'b0;
  reg          rst_core_n   = 1'b0;
  reg          rst_sample_n = 1'b0;
  reg          cap_valid    = 1'b0;
  reg  [63:0]  cap_data     = 64'd0;
  reg          cmd_valid    = 1'b0;
  reg  [31:0]  cmd_data     = 32'd0;
  reg          coef_ready   = 1'b1;
  reg          scan_en      = 1'b0;
  reg          scan_mode    = 1'b0;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire         cap_ready;
  wire         cmd_ready;
  wire         coef_valid;
  wire [63:0]  coef_data;
  wire [CHAINS-1:0] scan_out;

  dpd_adapter dut (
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

  always #CORE_HALF   clk_core   = ~clk_core;
  always #SAMPLE_HALF clk_sample = ~clk_sample;

  // X watch
  // The synchronizers need three edges before the port gates close, so
  // the watch starts once both resets have been held for eight cycles.
  reg     watching = 1'b0;
  integer unknowns = 0;
  integer core_checks = 0;
  integer sample_checks = 0;
  integer status_words = 0;

  always @(negedge clk_core) begin
    if (watching) begin
      core_checks = core_checks + 1;
      if (cmd_ready !== 1'b0 && cmd_ready !== 1'b1) begin
        unknowns = unknowns + 1;
        $display("X cmd_ready=%b at %0t ps", cmd_ready, $time);
      end
      if (coef_valid !== 1'b0 && coef_valid !== 1'b1) begin
        unknowns = unknowns + 1;
        $display("X coef_valid=%b at %0t ps", coef_valid, $time);
      end
      if (coef_valid === 1'b1 && coef_ready === 1'b1 && coef_data[59] === 1'b1)
        status_words = status_words + 1;
    end
  end

  always @(negedge clk_sample) begin
    if (watching) begin
      sample_checks = sample_checks + 1;
      if (cap_ready !== 1'b0 && cap_ready !== 1'b1) begin
        unknowns = unknowns + 1;
        $display("X cap_ready=%b at %0t ps", cap_ready, $time);
      end
    end
  end

  // Command offer
  task send_command(input [31:0] word);
    integer wait_cycles;
    begin
      @(posedge clk_core);
      cmd_valid <= 1'b1;
      cmd_data  <= word;
      wait_cycles = 0;
      @(posedge clk_core);
      while (cmd_ready !== 1'b1 && wait_cycles < 200) begin
        wait_cycles = wait_cycles + 1;
        @(posedge clk_core);
      end
      cmd_valid <= 1'b0;
      if (wait_cycles == 200)
        $display("NOTE command %h not accepted in 200 cycles", word);
    end
  endtask

  // Sample stream
  always @(posedge clk_sample) begin
    cap_valid <= rst_sample_n;
    cap_data  <= {$random, $random};
  end

  initial begin
    repeat (8) @(posedge clk_sample);
    watching = 1'b1;

    // power-on reset, both domains
    @(posedge clk_core);
    rst_core_n   <= 1'b1;
    rst_sample_n <= 1'b1;
    repeat (20) @(posedge clk_core);
    send_command(32'h1000_084f);
    send_command(32'h9000_0000);
    repeat (60) @(posedge clk_core);

    // core reset alone, in traffic
    rst_core_n <= 1'b0;
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
    send_command(32'h9000_0000);
    repeat (60) @(posedge clk_core);

    // sample reset alone
    rst_sample_n <= 1'b0;
    repeat (8) @(posedge clk_sample);
    rst_sample_n <= 1'b1;
    repeat (40) @(posedge clk_sample);

    $display("checked %0d core and %0d sample edges, %0d status words seen",
             core_checks, sample_checks, status_words);
    if (unknowns == 0)
      $display("FOUR STATE PASS");
    else
      $display("FOUR STATE FAIL %0d unknown values", unknowns);
    $finish;
  end

  initial begin
    #2000000;
    $display("FOUR STATE FAIL watchdog");
    $finish;
  end

endmodule

`default_nettype wire
