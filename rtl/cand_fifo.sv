// Candidate stream FIFO from core_clk to ctl_clk, with a ctl_clk output register
module cand_fifo (
  input  logic        scan_en,

  // Record side (core_clk)
  input  logic        core_clk,
  input  logic        core_rst_fifo,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic [3:0]  free_count,
  output logic        in_ready,

  // Candidate port (ctl_clk)
  input  logic        ctl_clk,
  input  logic        ctl_rst,
  input  logic        port_open,
  output logic        cand_valid,
  input  logic        cand_ready,
  output logic [63:0] cand_data
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        load;
  logic        output_clk;

  assign in_ready = free_count != 4'd0;

  async_fifo #(
    .WIDTH(64)
  ) fifo (
    .scan_en(scan_en),
    .write_clk(core_clk),
    .write_rst(core_rst_fifo),
    .write_enable(in_valid && in_ready),
    .write_data(in_data),
    .write_free(free_count),
    .read_clk(ctl_clk),
    .read_rst(ctl_rst),
    .read_enable(load),
    .read_valid(head_valid),
    .read_data(head_data)
  );

  // Output register
  assign load = head_valid && port_open && (!cand_valid || cand_ready);

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      cand_valid <= 1'b0;
    end else if (load) begin
      cand_valid <= 1'b1;
    end else if (cand_ready) begin
      cand_valid <= 1'b0;
    end
  end

  clock_gate output_gate (
    .clk(ctl_clk),
    .enable(load || ctl_rst),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (ctl_rst) begin
      cand_data <= 64'd0;
    end else begin
      cand_data <= head_data;
    end
  end

endmodule
