// ---------------------------------------------------------------
// scan_broken_chain.v  two chains, the second cut after one flop
// ---------------------------------------------------------------
module dpd_adapter (clk_core, rst_core_n, clk_sample, rst_sample_n, cap_valid, cap_ready,
    cap_data, cmd_valid, cmd_ready, cmd_data, coef_valid, coef_ready, coef_data, scan_en,
    scan_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_sample;
  input rst_sample_n;
  input cap_valid;
  output cap_ready;
  input [63:0] cap_data;
  input cmd_valid;
  output cmd_ready;
  input [31:0] cmd_data;
  output coef_valid;
  input coef_ready;
  output [63:0] coef_data;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0;
  wire a1;
  wire a2;
  wire b0;
  wire b1;
  wire b2;
  wire cut;

  SDFHx1_ASAP7_75t_L u_a0 (.CLK(clk_sample), .D(cap_valid), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L u_a1 (.CLK(clk_sample), .D(cap_valid), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_L u_a2 (.CLK(clk_sample), .D(cap_valid), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_L u_a_out (.A(a2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L u_b0 (.CLK(clk_core), .D(cmd_valid), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  TIELOx1_ASAP7_75t_L u_cut (.L(cut));
  SDFHx1_ASAP7_75t_L u_b1 (.CLK(clk_core), .D(cmd_valid), .SE(scan_en), .SI(cut), .QN(b1));
  SDFHx1_ASAP7_75t_L u_b2 (.CLK(clk_core), .D(cmd_valid), .SE(scan_en), .SI(b1), .QN(b2));
  INVx1_ASAP7_75t_L u_b_out (.A(b2), .Y(scan_out[1]));
endmodule
