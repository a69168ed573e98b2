// Template memory and tap broadcast. Trial z tap k is held in word 8z + k/8, eight taps a
// word. One tap a cycle is selected from the word last read into a tap register, then copied
// into a register per lane to keep the broadcast off the lane input paths.
module template_taps
  import celery_pkg::LANES;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Writes between jobs
  input  logic                   tmpl_we,
  input  logic [7:0]             tmpl_addr,
  input  logic [127:0]           tmpl_wdata,

  // Reads during a job
  input  logic                   template_read,
  input  logic [7:0]             template_addr,
  input  logic                   advance,
  input  logic [2:0]             tap_select,
  output logic [LANES-1:0][15:0] lane_tap
);

  logic         tap_clk;
  logic [127:0] template_word;
  logic [15:0]  tap;

  sram_256x128 template_memory (
    .clk(clk),
    .scan_en(scan_en),
    .ce(tmpl_we || template_read),
    .we(tmpl_we),
    .addr(tmpl_we ? tmpl_addr : template_addr),
    .wdata(tmpl_wdata),
    .rdata(template_word)
  );

  // Tap register and lane copies
  clock_gate tap_gate (
    .clk(clk),
    .enable(advance || rst),
    .scan_en(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (rst) begin
      tap <= 16'd0;
      lane_tap <= '0;
    end else begin
      tap <= template_word[16 * tap_select +: 16];
      lane_tap <= {LANES{tap}};
    end
  end

endmodule
