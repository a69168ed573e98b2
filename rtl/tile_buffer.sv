// Spectrum tile ping-pong memories. Pair 0 is SRAMs 0 and 1, pair 1 is SRAMs 2 and 3, and
// tile word w sits in SRAM w%2 of its pair at address w/2. A beat from the read channel is
// held in a one-beat staging register and written as two words a cycle over two cycles. A
// window read fetches one quad (four consecutive bins) from both SRAMs of a pair.
module tile_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Tile beats
  input  logic         tile_wr_valid,
  input  logic         tile_wr_pair,
  input  logic [6:0]   tile_wr_beat,
  input  logic [255:0] tile_wr_data,
  output logic         tile_wr_free,

  // Window reads
  input  logic         spectrum_read,
  input  logic         spectrum_pair,
  input  logic [7:0]   spectrum_addr,
  output logic [127:0] quad
);

  // Staging
  logic         stage_clk;
  logic [255:0] stage_data;
  logic         stage_pair;
  logic [6:0]   stage_beat;
  logic         write_low;
  logic         write_high;

  // Memories
  logic [3:0]   memory_ce;
  logic [3:0]   memory_we;
  logic [7:0]   memory_addr [4];
  logic [63:0]  memory_wdata [4];
  logic [63:0]  memory_rdata [4];
  logic         read_pair;

  // Staging register
  clock_gate stage_gate (
    .clk(clk),
    .enable(tile_wr_valid || rst),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_data <= '0;
      stage_pair <= 1'b0;
      stage_beat <= 7'd0;
    end else begin
      stage_data <= tile_wr_data;
      stage_pair <= tile_wr_pair;
      stage_beat <= tile_wr_beat;
    end
  end

  // Low words in the first cycle, high words in the second. A new beat may be loaded in the
  // second cycle, which is when the free pulse goes out.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_low <= 1'b0;
      write_high <= 1'b0;
    end else begin
      write_low <= tile_wr_valid;
      write_high <= write_low;
    end
  end

  assign tile_wr_free = write_high;

  // Memory ports
  for (genvar i = 0; i < 4; i++) begin : memory
    logic write;
    logic read;

    assign write = (write_low || write_high) && stage_pair == 1'(i / 2);
    assign read = spectrum_read && spectrum_pair == 1'(i / 2);
    assign memory_ce[i] = write || read;
    assign memory_we[i] = write;
    assign memory_addr[i] = write ? {stage_beat, write_high} : spectrum_addr;
    assign memory_wdata[i] = write_high ? stage_data[128 + 64 * (i % 2) +: 64] : stage_data[64 * (i % 2) +: 64];

    sram_256x64 spectrum_memory (
      .clk(clk),
      .scan_en(scan_en),
      .ce(memory_ce[i]),
      .we(memory_we[i]),
      .addr(memory_addr[i]),
      .wdata(memory_wdata[i]),
      .rdata(memory_rdata[i])
    );
  end

  // Read data of the pair read last
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pair <= 1'b0;
    end else if (spectrum_read) begin
      read_pair <= spectrum_pair;
    end
  end

  assign quad = read_pair ? {memory_rdata[3], memory_rdata[2]} : {memory_rdata[1], memory_rdata[0]};

endmodule
