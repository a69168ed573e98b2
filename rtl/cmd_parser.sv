// Command packet decoder and job queue.
// A header is taken into a register and checked in the next cycle. Jobs (and bad packets, which
// travel as jobs of kind BADPKT) are written straight into a free entry of the two-deep queue,
// payload word by payload word, and the entry becomes visible when the packet is complete.
// Configuration packets wait until the queue is empty and the sequencer is idle, then apply
// their payload as it arrives, so a template or threshold never changes under a running job.
module cmd_parser
  import celery_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Command words
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,

  // Job queue
  output logic         job_valid,
  input  logic         job_ready,
  output job_t         job_desc,
  input  logic         seq_idle,

  // Template writes
  output logic         tmpl_we,
  output logic [7:0]   tmpl_addr,
  output logic [127:0] tmpl_wdata,

  // Configuration registers
  output logic [19:0]  t1,
  output logic [19:0]  t2,
  output logic [19:0]  t4,
  output logic [19:0]  t8,
  output logic [5:0]   scale
);

  localparam int WORDS = 9;

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_CHECK,
    STATE_ROUTE,
    STATE_WAIT_SLOT,
    STATE_PAYLOAD,
    STATE_COMMIT,
    STATE_WAIT_IDLE,
    STATE_CONFIG
  } state_t;

  state_t      state;
  logic [63:0] header;
  logic        header_clk;
  logic        header_bad;
  logic        payload_bad;
  logic [7:0]  word_index;
  logic        word_last;

  // Header fields
  logic [3:0]  opcode;
  logic [7:0]  length;
  logic [6:0]  taps;
  logic [10:0] output_bins;
  logic [15:0] tiles;
  logic [15:0] segments;
  logic        is_template;
  logic        is_thresh;
  logic        is_scale;
  logic        is_corr;
  logic        is_harm;
  logic        is_config;
  logic        taps_ok;
  logic        output_bins_ok;
  logic        corr_ok;
  logic        harm_ok;
  logic        header_ok;

  // Queue
  logic [1:0]  entry_kind [2];
  logic [63:0] entry_header [2];
  logic [39:0] entry_word [2][WORDS];
  logic [1:0]  queue_count;
  logic        write_index;
  logic        read_index;
  logic        push;
  logic        pop;
  logic        job_taken;
  logic        queue_idle;

  // Payload checks
  logic        word_aligned;
  logic        word_misaligned;

  // Configuration
  logic        low_clk;
  logic [63:0] template_low;
  logic [63:0] template_high;
  logic        high_clk;
  logic        thresh_low_clk;
  logic        thresh_high_clk;
  logic        config_take;

  assign word_last = word_index == length - 8'd1;

  // Header register
  clock_gate header_gate (
    .clk(clk),
    .enable(state == STATE_HEADER && in_valid),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= in_data;
  end

  // Range checks
  assign opcode = header[3:0];
  assign length = header[15:8];
  assign taps = header[30:24];
  assign output_bins = header[42:32];
  assign tiles = header[63:48];
  assign segments = header[39:24];

  assign is_template = opcode == OP_TEMPLATE;
  assign is_thresh = opcode == OP_THRESH;
  assign is_scale = opcode == OP_SCALE;
  assign is_corr = opcode == OP_CORR;
  assign is_harm = opcode == OP_HARM;
  assign is_config = is_template || is_thresh || is_scale;

  assign taps_ok = taps >= 7'd8 && taps <= 7'd64 && taps[2:0] == 3'd0 && {25'd0, taps} >= LANES;
  assign output_bins_ok = output_bins != 11'd0 && output_bins[3:0] == 4'd0 && lanes_multiple(output_bins[10:4]) && {1'b0, output_bins} + {5'd0, taps} <= 12'd1024;
  assign corr_ok = length == LENGTH_CORR && taps_ok && output_bins_ok && tiles != 16'd0;
  assign harm_ok = length == LENGTH_HARM && segments != 16'd0;

  always_comb begin
    header_ok = 1'b0;
    case (opcode)
      OP_TEMPLATE: header_ok = length == LENGTH_TEMPLATE;
      OP_THRESH: header_ok = length == LENGTH_THRESH;
      OP_SCALE: header_ok = length == LENGTH_SCALE;
      OP_CORR: header_ok = corr_ok;
      OP_HARM: header_ok = harm_ok;
      default: header_ok = 1'b0;
    endcase
  end

  // True when 16*m is a multiple of LANES
  function automatic logic lanes_multiple(input logic [6:0] m);
    logic [127:0] table_bits;
    for (int i = 0; i < 128; i++) begin
      table_bits[i] = ((16 * i) % LANES) == 0;
    end
    return table_bits[m];
  endfunction

  // Payload alignment: f0 to 16 bins, every address to 32 bytes
  assign word_aligned = (is_harm && word_index == 8'd0) ? in_data[3:0] == 4'd0 : in_data[4:0] == 5'd0;
  assign word_misaligned = !header_bad && !word_aligned;

  // Packet state
  assign queue_idle = queue_count == 2'd0 && seq_idle && !job_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HEADER;
      header_bad <= 1'b0;
      payload_bad <= 1'b0;
      word_index <= 8'd0;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (in_valid) begin
            state <= STATE_CHECK;
          end
        end

        STATE_CHECK: begin
          header_bad <= !header_ok;
          state <= STATE_ROUTE;
        end

        STATE_ROUTE: begin
          word_index <= 8'd0;
          payload_bad <= 1'b0;
          if (is_config && !header_bad) begin
            state <= STATE_WAIT_IDLE;
          end else begin
            state <= STATE_WAIT_SLOT;
          end
        end

        STATE_WAIT_SLOT: begin
          if (queue_count != 2'd2) begin
            if (length == 8'd0) begin
              state <= STATE_COMMIT;
            end else begin
              state <= STATE_PAYLOAD;
            end
          end
        end

        STATE_PAYLOAD: begin
          if (in_valid) begin
            word_index <= word_index + 8'd1;
            payload_bad <= payload_bad || word_misaligned;
            if (word_last) begin
              state <= STATE_COMMIT;
            end
          end
        end

        STATE_COMMIT: begin
          state <= STATE_HEADER;
        end

        STATE_WAIT_IDLE: begin
          if (queue_idle) begin
            if (is_scale) begin
              state <= STATE_HEADER;
            end else begin
              state <= STATE_CONFIG;
            end
          end
        end

        STATE_CONFIG: begin
          if (in_valid) begin
            word_index <= word_index + 8'd1;
            if (word_last) begin
              state <= STATE_HEADER;
            end
          end
        end

        default: begin
          state <= STATE_HEADER;
        end
      endcase
    end
  end

  assign in_ready = state == STATE_HEADER || state == STATE_PAYLOAD || state == STATE_CONFIG;

  // Queue entries
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic        entry_header_clk;
    logic [63:0] header_copy;

    clock_gate entry_header_gate (
      .clk(clk),
      .enable(state == STATE_WAIT_SLOT && queue_count != 2'd2 && write_index == entry),
      .scan_en(scan_en),
      .gated_clk(entry_header_clk)
    );

    always_ff @(posedge entry_header_clk) begin
      header_copy <= header;
    end

    assign entry_header[entry] = header_copy;

    for (genvar word = 0; word < WORDS; word++) begin : gen_word
      logic        word_clk;
      logic [39:0] word_value;

      clock_gate word_gate (
        .clk(clk),
        .enable(state == STATE_PAYLOAD && in_valid && !header_bad && write_index == entry && word_index == word),
        .scan_en(scan_en),
        .gated_clk(word_clk)
      );

      always_ff @(posedge word_clk) begin
        word_value <= in_data[39:0];
      end

      assign entry_word[entry][word] = word_value;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_kind[entry] <= JOB_BADPKT;
      end else if (state == STATE_COMMIT && write_index == entry) begin
        if (header_bad || payload_bad) begin
          entry_kind[entry] <= JOB_BADPKT;
        end else if (is_corr) begin
          entry_kind[entry] <= JOB_CORR;
        end else begin
          entry_kind[entry] <= JOB_HARM;
        end
      end
    end
  end

  // Queue pointers
  assign push = state == STATE_COMMIT;
  assign pop = job_valid && job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
      write_index <= 1'b0;
      read_index <= 1'b0;
      job_taken <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
      if (push) begin
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
      job_taken <= pop;
    end
  end

  // Descriptor at the head of the queue
  assign job_valid = queue_count != 2'd0;

  always_comb begin
    job_desc.kind = entry_kind[read_index];
    job_desc.tag = entry_header[read_index][23:16];
    job_desc.K = entry_header[read_index][30:24];
    job_desc.N = entry_header[read_index][42:32];
    job_desc.Z = {1'b0, entry_header[read_index][47:43]} + 6'd1;
    job_desc.T = entry_header[read_index][63:48];
    job_desc.spec_base = entry_word[read_index][0];
    job_desc.plane_base = entry_word[read_index][1];
    job_desc.row_stride = entry_word[read_index][2];
    job_desc.S = entry_header[read_index][39:24];
    job_desc.f0 = entry_word[read_index][0][19:0];
    for (int h = 1; h <= 8; h++) begin
      job_desc.row_base[h] = entry_word[read_index][h];
    end
    job_desc.badpkt_header = entry_header[read_index][15:0];
  end

  // Template words go out in pairs, low half first
  assign config_take = state == STATE_CONFIG && in_valid;

  clock_gate low_gate (
    .clk(clk),
    .enable(config_take && is_template && !word_index[0]),
    .scan_en(scan_en),
    .gated_clk(low_clk)
  );

  clock_gate high_gate (
    .clk(clk),
    .enable(config_take && is_template && word_index[0]),
    .scan_en(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    template_low <= in_data;
  end

  always_ff @(posedge high_clk) begin
    template_high <= in_data;
  end

  assign tmpl_wdata = {template_high, template_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      tmpl_we <= 1'b0;
      tmpl_addr <= 8'd0;
    end else begin
      tmpl_we <= config_take && is_template && word_index[0];
      if (config_take && is_template && word_index[0]) begin
        tmpl_addr <= {header[20:16], word_index[3:1]};
      end
    end
  end

  // Thresholds
  clock_gate thresh_low_gate (
    .clk(clk),
    .enable((config_take && is_thresh && word_index == 8'd0) || rst),
    .scan_en(scan_en),
    .gated_clk(thresh_low_clk)
  );

  clock_gate thresh_high_gate (
    .clk(clk),
    .enable((config_take && is_thresh && word_index == 8'd1) || rst),
    .scan_en(scan_en),
    .gated_clk(thresh_high_clk)
  );

  always_ff @(posedge thresh_low_clk) begin
    if (rst) begin
      t1 <= 20'hfffff;
      t2 <= 20'hfffff;
    end else begin
      t1 <= in_data[19:0];
      t2 <= in_data[51:32];
    end
  end

  always_ff @(posedge thresh_high_clk) begin
    if (rst) begin
      t4 <= 20'hfffff;
      t8 <= 20'hfffff;
    end else begin
      t4 <= in_data[19:0];
      t8 <= in_data[51:32];
    end
  end

  // Scale
  always_ff @(posedge clk) begin
    if (rst) begin
      scale <= 6'd0;
    end else if (state == STATE_WAIT_IDLE && queue_idle && is_scale) begin
      scale <= header[21:16];
    end
  end

endmodule
