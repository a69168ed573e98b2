// 256x128 single-port SRAM wrapper
module sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // The macro draws its clock energy on every edge, whether it is accessed or not, so its clock
  // runs only in cycles with an access. With ce low the macro does nothing on the edge anyway.
  logic macro_clk;

  clock_gate access_gate (
    .clk(clk),
    .enable(ce),
    .scan_en(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 macro (
    .clk(macro_clk),
    .ce_in(ce),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(rdata)
  );

endmodule
