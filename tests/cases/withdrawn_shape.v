// ---------------------------------------------------------------
// withdrawn_shape.v  netlist holding the withdrawn 256x128 SRAM
// ---------------------------------------------------------------
module withdrawn_shape (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [127:0] wdata;
  output [127:0] rdata;

  fakeram_256x128 u_mem (.clk(clk), .ce_in(ce), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata));
endmodule
