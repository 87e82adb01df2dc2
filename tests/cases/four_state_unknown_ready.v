// ---------------------------------------------------------------
// four_state_unknown_ready.v  cmd_ready from a flop never reset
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
  input [19:0] scan_in;
  output [19:0] scan_out;
  wire toggle_n;

  DFFHQNx1_ASAP7_75t_L u_toggle (.CLK(clk_core), .D(toggle_n), .QN(toggle_n));
  BUFx2_ASAP7_75t_L u_ready (.A(toggle_n), .Y(cmd_ready));
  TIELOx1_ASAP7_75t_L u_cap_ready (.L(cap_ready));
  TIELOx1_ASAP7_75t_L u_coef_valid (.L(coef_valid));
endmodule
