// One harmonic strip bank: a 256x64 SRAM split into two halves of 128 words (512 points).
// Segments alternate between the halves. Refill beats wait in staging and are written as four
// 64-bit words in the cycles that no slot read takes, and each slot reads the point HARMONIC*f of
// the current fundamental. ready tells the slot counter that the next point is already written.
module strip_bank #(
  parameter int HARMONIC = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         job_clear,

  // refill beats
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         beat_free,

  // slot reads
  input  logic         slot_issue,
  input  logic         slot_last,
  output logic         ready,
  output logic [15:0]  point
);

  localparam int STAGES = (HARMONIC >= 7) ? 2 : 1;
  localparam logic [4:0] LAST_BEAT = 5'(4 * HARMONIC - 1);
  localparam logic [8:0] STRIDE = 9'(HARMONIC);

  // staging
  logic [255:0] staging_data [STAGES];
  logic [1:0]   staging_count_q;
  logic         staging_write_q;
  logic         staging_read_q;
  logic [255:0] head_data;

  for (genvar stage = 0; stage < STAGES; stage++) begin : staging
    logic         staging_clk;
    logic [255:0] data_q;

    clock_gate staging_gate (
      .clk       (clk),
      .enable    (beat_valid && (staging_write_q == stage[0])),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      data_q <= beat_data;
    end

    assign staging_data[stage] = data_q;
  end

  if (STAGES == 2) begin : two_stages
    assign head_data = staging_read_q ? staging_data[1] : staging_data[0];
  end else begin : one_stage
    assign head_data = staging_data[0];
  end

  // refill writes
  // ahead_q counts segments this bank has written completely but the slots have not finished.
  // At two the next beat belongs to the half still being read, so it waits in staging.
  logic       read_now_q;
  logic [1:0] word_q;
  logic [4:0] write_beat_q;
  logic       write_half_q;
  logic [1:0] ahead_q;
  logic       write_now;
  logic       beat_written;
  logic       segment_written;
  logic       segment_read;

  assign write_now = (staging_count_q != 2'd0) && (ahead_q != 2'd2) && !read_now_q;
  assign beat_written = write_now && (word_q == 2'd3);
  assign segment_written = beat_written && (write_beat_q == LAST_BEAT);
  assign segment_read = slot_issue && slot_last;

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      staging_count_q <= 2'd0;
      staging_write_q <= 1'b0;
      staging_read_q <= 1'b0;
      word_q <= 2'd0;
      write_beat_q <= 5'd0;
      write_half_q <= 1'b0;
      ahead_q <= 2'd0;
      beat_free <= 1'b0;
    end else begin
      staging_count_q <= staging_count_q + {1'b0, beat_valid} - {1'b0, beat_written};
      if (beat_valid && (STAGES == 2)) begin
        staging_write_q <= !staging_write_q;
      end
      if (beat_written && (STAGES == 2)) begin
        staging_read_q <= !staging_read_q;
      end
      if (write_now) begin
        word_q <= word_q + 2'd1;
      end
      if (segment_written) begin
        write_beat_q <= 5'd0;
        write_half_q <= !write_half_q;
      end else if (beat_written) begin
        write_beat_q <= write_beat_q + 5'd1;
      end
      ahead_q <= ahead_q + {1'b0, segment_written} - {1'b0, segment_read};
      beat_free <= beat_written;
    end
  end

  // strided read
  logic [8:0] point_index_q;
  logic       read_half_q;
  logic [7:0] read_address_q;
  logic [1:0] read_select_q;
  logic       read_done_q;

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      point_index_q <= 9'd0;
      read_half_q <= 1'b0;
      read_now_q <= 1'b0;
      read_done_q <= 1'b0;
      read_address_q <= 8'd0;
      read_select_q <= 2'd0;
    end else begin
      read_now_q <= slot_issue;
      read_done_q <= read_now_q;
      if (slot_issue) begin
        read_address_q <= {read_half_q, point_index_q[8:2]};
        read_select_q <= point_index_q[1:0];
        if (slot_last) begin
          point_index_q <= 9'd0;
          read_half_q <= !read_half_q;
        end else begin
          point_index_q <= point_index_q + STRIDE;
        end
      end
    end
  end

  // next point written
  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      ready <= 1'b0;
    end else begin
      ready <= (ahead_q != 2'd0) || (point_index_q[8:4] < write_beat_q);
    end
  end

  // SRAM
  logic        sram_ce;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  assign sram_ce = read_now_q || write_now;
  assign sram_addr = write_now ? {write_half_q, write_beat_q, word_q} : read_address_q;
  assign sram_wdata = head_data[64 * word_q +: 64];

  sram_256x64 memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (sram_ce),
    .we      (write_now),
    .addr    (sram_addr),
    .wdata   (sram_wdata),
    .rdata   (sram_rdata)
  );

  // point register
  logic point_clk;

  clock_gate point_gate (
    .clk       (clk),
    .enable    (read_done_q),
    .scan_en   (scan_en),
    .gated_clk (point_clk)
  );

  always_ff @(posedge point_clk) begin
    point <= sram_rdata[16 * read_select_q +: 16];
  end

endmodule
