// Bin window for the lanes. Entry l feeds lane l and the window shifts down one bin a cycle,
// taking the next stream bin from a held quad. The shadow collects the next group's first
// LANES bins from up to three quad reads and replaces the whole window at the end of a slot.
module bin_window
  import celery_pkg::LANES;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   advance,
  input  logic                   window_load,
  input  logic                   stream_load,
  input  logic [1:0]             stream_phase,
  input  logic                   shadow_capture,
  input  logic [1:0]             shadow_index,
  input  logic [1:0]             shadow_offset,
  input  logic [127:0]           quad,
  output logic [LANES-1:0][31:0] lane_bin
);

  logic                   stream_clk;
  logic                   window_clk;
  logic [127:0]           stream_word;
  logic [31:0]            stream_bin;
  logic [LANES-1:0][31:0] shadow;
  logic [LANES-1:0][31:0] window;

  // Stream quad
  clock_gate stream_gate (
    .clk(clk),
    .enable(stream_load || rst),
    .scan_en(scan_en),
    .gated_clk(stream_clk)
  );

  always_ff @(posedge stream_clk) begin
    if (rst) begin
      stream_word <= '0;
    end else begin
      stream_word <= quad;
    end
  end

  assign stream_bin = stream_word[32 * stream_phase +: 32];

  // Shadow entries
  for (genvar j = 0; j < LANES; j++) begin : shadow_entry
    logic [3:0]  position;
    logic        capture;
    logic        entry_clk;
    logic [31:0] data;

    assign position = {2'b00, shadow_offset} + 4'(j);
    assign capture = shadow_capture && position[3:2] == shadow_index;

    clock_gate entry_gate (
      .clk(clk),
      .enable(capture || rst),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        data <= 32'd0;
      end else begin
        data <= quad[32 * position[1:0] +: 32];
      end
    end

    assign shadow[j] = data;
  end

  // Window shift and load
  clock_gate window_gate (
    .clk(clk),
    .enable(advance || rst),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  for (genvar l = 0; l < LANES; l++) begin : window_entry
    logic [31:0] shift_in;

    if (l == LANES - 1) begin : top
      assign shift_in = stream_bin;
    end else begin : inner
      assign shift_in = window[l + 1];
    end

    always_ff @(posedge window_clk) begin
      if (rst) begin
        window[l] <= 32'd0;
      end else if (window_load) begin
        window[l] <= shadow[l];
      end else begin
        window[l] <= shift_in;
      end
    end
  end

  assign lane_bin = window;

endmodule
