// Command stream FIFO from ctl_clk to core_clk
module cmd_fifo (
  input  logic        scan_en,

  // Command port (ctl_clk)
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        port_open,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  // Parser side (core_clk)
  input  logic        core_clk,
  input  logic        core_rst_fifo,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  logic       push;
  logic [3:0] write_free;

  assign push = cmd_valid && cmd_ready;

  async_fifo #(
    .WIDTH(64)
  ) fifo (
    .scan_en(scan_en),
    .write_clk(ctl_clk),
    .write_rst(ctl_rst),
    .write_enable(push),
    .write_data(cmd_data),
    .write_free(write_free),
    .read_clk(core_clk),
    .read_rst(core_rst_fifo),
    .read_enable(out_valid && out_ready),
    .read_valid(out_valid),
    .read_data(out_data)
  );

  // Ready is a flop, so it looks one word ahead at the free count
  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= port_open && write_free > {3'd0, push};
    end
  end

endmodule
