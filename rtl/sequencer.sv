// Job sequencer: takes jobs from the parser's queue in order and runs one at a time.
// A correlation job streams its tiles into the two spectrum pairs in turn and ends once the
// correlator is idle and every write has its response. A harmonic job issues single-beat strip
// reads in the order the fundamentals need them and starts one fundamental every four cycles
// while the banks hold its points and the candidate FIFO has room for the records in flight.
// Every job ends with a done, error or bad-packet record, written when no candidate record is.
module sequencer
  import celery_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ctl_abort,

  // job queue
  input  logic         job_valid,
  output logic         job_ready,
  input  job_t         job_desc,
  output logic         seq_idle,
  output logic         core_drain_busy,

  // AXI master
  output logic         read_valid,
  input  logic         read_ready,
  output logic [39:5]  read_addr,
  output logic [3:0]   read_len,
  output logic         read_tile,
  output logic [2:0]   read_bank,
  output logic         job_harm,
  output logic         job_clear,
  output logic         drain,
  output logic [7:0]   tile_beats,
  input  logic         reads_idle,
  input  logic         writes_idle,
  input  logic         error_valid,
  input  logic         error_channel,
  input  logic [1:0]   error_resp,

  // correlator
  output logic         corr_start,
  output logic [6:0]   corr_k,
  output logic [10:0]  corr_n,
  output logic [5:0]   corr_z,
  output logic [15:0]  corr_t,
  output logic [39:0]  corr_plane_base,
  output logic [39:0]  corr_row_stride,
  output logic         corr_abort,
  input  logic         tile_released,
  input  logic         tile_released_pair,
  input  logic         corr_idle,
  input  logic [47:0]  corr_beats_written,

  // strip banks
  output logic         slot_issue,
  output logic         slot_last,
  input  logic [7:0]   bank_ready,

  // harmonic sum
  output logic         sum_valid,
  output logic [19:0]  sum_f,
  output logic [7:0]   sum_tag,
  output logic         sum_suppress,
  input  logic         sum_rec_valid,
  input  logic [63:0]  sum_rec_data,

  // candidate FIFO write port
  input  logic [3:0]   cand_free,
  input  logic         cand_ready,
  output logic         cand_valid,
  output logic [63:0]  cand_data
);

  // Slot issue to candidate FIFO write: bank read, point register, then four harmonic_sum stages.
  localparam int RECORD_DELAY = 7;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_OFFSET,
    STATE_BASE,
    STATE_RUN,
    STATE_RECORD
  } state_t;

  state_t state_q;
  logic   harm_q;
  logic   abort_q;
  logic   ctl_abort_q;
  logic   abort_now;
  logic   start_free;
  logic   start_corr;
  logic   start_harm;
  logic   start_badpkt;
  logic   start_any;
  logic   running;
  logic   finish;
  logic   record_load;
  logic   record_written;

  // job start
  assign start_free = (state_q == STATE_IDLE) && job_valid && writes_idle && !ctl_abort;
  assign start_corr = start_free && (job_desc.kind == JOB_CORR);
  assign start_badpkt = start_free && (job_desc.kind != JOB_CORR) && (job_desc.kind != JOB_HARM);
  assign start_harm = (state_q == STATE_BASE) && job_valid && !ctl_abort;
  assign start_any = start_corr || start_harm || start_badpkt;
  assign job_ready = start_any;

  assign running = (state_q == STATE_RUN);
  assign abort_now = abort_q || (error_valid && !job_clear) || ctl_abort;
  assign drain = abort_q;
  assign corr_abort = abort_q && !harm_q;
  assign sum_suppress = abort_q;
  assign seq_idle = (state_q == STATE_IDLE) && writes_idle;
  assign job_harm = harm_q;

  // job fields
  logic [7:0]  tag_q;
  logic [15:0] segments_q;
  logic        job_clk;

  clock_gate job_gate (
    .clk       (clk),
    .enable    (start_any),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  always_ff @(posedge job_clk) begin
    tag_q <= job_desc.tag;
    segments_q <= job_desc.S;
  end

  assign sum_tag = tag_q;

  logic corr_job_clk;

  clock_gate corr_job_gate (
    .clk       (clk),
    .enable    (start_corr),
    .scan_en   (scan_en),
    .gated_clk (corr_job_clk)
  );

  always_ff @(posedge corr_job_clk) begin
    corr_k <= job_desc.K;
    corr_n <= job_desc.N;
    corr_z <= job_desc.Z;
    corr_t <= job_desc.T;
    corr_plane_base <= job_desc.plane_base;
    corr_row_stride <= job_desc.row_stride;
    tile_beats <= 8'(({1'b0, job_desc.N} + {5'd0, job_desc.K} + 12'd6) >> 3);
  end

  // state
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= STATE_IDLE;
      harm_q <= 1'b0;
      abort_q <= 1'b0;
      ctl_abort_q <= 1'b0;
      job_clear <= 1'b0;
      corr_start <= 1'b0;
    end else begin
      job_clear <= start_corr || start_harm;
      corr_start <= start_corr;
      case (state_q)
        STATE_IDLE: begin
          if (start_corr) begin
            state_q <= STATE_RUN;
            harm_q <= 1'b0;
          end else if (start_badpkt) begin
            state_q <= STATE_RECORD;
          end else if (start_free) begin
            state_q <= STATE_OFFSET;
          end
        end
        STATE_OFFSET: begin
          if (ctl_abort || !job_valid) begin
            state_q <= STATE_IDLE;
          end else begin
            state_q <= STATE_BASE;
          end
        end
        STATE_BASE: begin
          if (start_harm) begin
            state_q <= STATE_RUN;
            harm_q <= 1'b1;
          end else begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_RUN: begin
          if (finish) begin
            if (ctl_abort_q || ctl_abort) begin
              state_q <= STATE_IDLE;
            end else begin
              state_q <= STATE_RECORD;
            end
          end
        end
        default: begin
          if (record_written || ctl_abort) begin
            state_q <= STATE_IDLE;
          end
        end
      endcase
      if (start_any) begin
        abort_q <= 1'b0;
        ctl_abort_q <= 1'b0;
      end else if (running) begin
        abort_q <= abort_now;
        ctl_abort_q <= ctl_abort_q || ctl_abort;
      end
    end
  end

  // Drain-busy level for the ctl_clk domain
  // It is registered here because it crosses into a two-flop synchronizer, which must see
  // one flop and never a glitch of the gates in front of it.
  always_ff @(posedge clk) begin
    if (rst) begin
      core_drain_busy <= 1'b0;
    end else begin
      core_drain_busy <= ctl_abort || ((state_q != STATE_IDLE) && ctl_abort_q);
    end
  end

  // read request register
  logic        request_load;
  logic [39:5] request_addr;
  logic [3:0]  request_len;
  logic        request_tile;
  logic [2:0]  request_bank;
  logic        request_clk;

  clock_gate request_gate (
    .clk       (clk),
    .enable    (request_load),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    read_addr <= request_addr;
    read_len <= request_len;
    read_tile <= request_tile;
    read_bank <= request_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (request_load) begin
      read_valid <= 1'b1;
    end else if (read_ready || abort_now) begin
      read_valid <= 1'b0;
    end
  end

  // tile reads
  // Tile t goes to pair t%2 and may start only once the correlator has released that pair. A
  // burst is cut at 16 beats, at the end of the tile and at the next 4 KB boundary.
  logic [15:0] tile_index_q;
  logic [39:5] tile_base_q;
  logic [39:5] tile_addr_q;
  logic [7:0]  tile_left_q;
  logic        tile_active_q;
  logic [1:0]  pair_busy_q;
  logic        tile_start;
  logic        tile_burst;
  logic        tile_accept;
  logic        tiles_done;
  logic [7:0]  tile_to_boundary;
  logic [7:0]  tile_burst_beats;
  logic [7:0]  tile_taken;
  logic        tile_base_clk;
  logic        tile_addr_clk;

  assign tile_start = running && !harm_q && !abort_now && !tile_active_q && (tile_index_q != corr_t) && !pair_busy_q[tile_index_q[0]];
  assign tile_burst = running && !harm_q && !abort_now && tile_active_q && !read_valid;
  assign tile_accept = running && !harm_q && read_valid && read_ready;
  assign tiles_done = (tile_index_q == corr_t) && !tile_active_q && !read_valid;
  assign tile_to_boundary = 8'd128 - {1'b0, tile_addr_q[11:5]};
  assign tile_taken = {4'd0, read_len} + 8'd1;

  always_comb begin
    tile_burst_beats = 8'd16;
    if (tile_left_q < tile_burst_beats) begin
      tile_burst_beats = tile_left_q;
    end
    if (tile_to_boundary < tile_burst_beats) begin
      tile_burst_beats = tile_to_boundary;
    end
  end

  clock_gate tile_base_gate (
    .clk       (clk),
    .enable    (start_corr || tile_start),
    .scan_en   (scan_en),
    .gated_clk (tile_base_clk)
  );

  always_ff @(posedge tile_base_clk) begin
    if (start_corr) begin
      tile_index_q <= 16'd0;
      tile_base_q <= job_desc.spec_base[39:5];
    end else begin
      tile_index_q <= tile_index_q + 16'd1;
      tile_base_q <= tile_base_q + {27'd0, corr_n[10:3]};
    end
  end

  clock_gate tile_addr_gate (
    .clk       (clk),
    .enable    (tile_start || tile_accept),
    .scan_en   (scan_en),
    .gated_clk (tile_addr_clk)
  );

  always_ff @(posedge tile_addr_clk) begin
    if (tile_start) begin
      tile_addr_q <= tile_base_q;
      tile_left_q <= tile_beats;
    end else begin
      tile_addr_q <= tile_addr_q + {27'd0, tile_taken};
      tile_left_q <= tile_left_q - tile_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_corr) begin
      tile_active_q <= 1'b0;
      pair_busy_q <= 2'b00;
    end else begin
      if (tile_start) begin
        tile_active_q <= 1'b1;
      end else if (tile_accept && (tile_left_q == tile_taken)) begin
        tile_active_q <= 1'b0;
      end
      for (int pair = 0; pair < 2; pair++) begin
        if (tile_start && (tile_index_q[0] == pair[0])) begin
          pair_busy_q[pair] <= 1'b1;
        end else if (tile_released && (tile_released_pair == pair[0])) begin
          pair_busy_q[pair] <= 1'b0;
        end
      end
    end
  end

  // strip read order
  // Bank h needs a new beat at fundamental j of a segment exactly when (h*j mod 16) < h, which
  // gives 4h beats a segment, so walking j and taking the marked banks in turn issues every beat
  // in the order the slots use it.
  logic [5:0]  strip_j_q;
  logic [7:0]  strip_issued_q;
  logic [15:0] strip_segment_q;
  logic        strips_done_q;
  logic [7:0]  strip_mask;
  logic [7:0]  strip_pending;
  logic [7:0]  strip_pick;
  logic [2:0]  strip_bank;
  logic        strip_open;
  logic        strip_issue;
  logic        strip_skip;
  logic        strip_step;
  logic [39:5] bank_addr_q [8];
  logic [34:0] bank_addr_pick;

  for (genvar bank = 0; bank < 8; bank++) begin : mask
    localparam logic [3:0] HARMONIC = 4'(bank + 1);
    logic [3:0] phase;

    assign phase = 4'(HARMONIC * strip_j_q[3:0]);
    assign strip_mask[bank] = (phase < HARMONIC);
  end

  assign strip_pending = strip_mask & ~strip_issued_q;
  assign strip_pick = strip_pending & (~strip_pending + 8'd1);
  assign strip_step = ((strip_pending & ~strip_pick) == 8'd0);
  assign strip_open = running && harm_q && !abort_now && !strips_done_q;
  assign strip_issue = strip_open && (strip_pending != 8'd0) && (!read_valid || read_ready);
  assign strip_skip = strip_open && (strip_pending == 8'd0);

  always_comb begin
    strip_bank = 3'd0;
    bank_addr_pick = bank_addr_q[0];
    for (int bank = 7; bank >= 0; bank--) begin
      if (strip_pick[bank]) begin
        strip_bank = 3'(bank);
        bank_addr_pick = bank_addr_q[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_harm) begin
      strip_j_q <= 6'd0;
      strip_issued_q <= 8'd0;
      strips_done_q <= 1'b0;
    end else if (strip_issue || strip_skip) begin
      if (strip_step) begin
        strip_issued_q <= 8'd0;
        strip_j_q <= strip_j_q + 6'd1;
        if ((strip_j_q == 6'd63) && (strip_segment_q == segments_q - 16'd1)) begin
          strips_done_q <= 1'b1;
        end
      end else begin
        strip_issued_q <= strip_issued_q | strip_pick;
      end
    end
  end

  logic strip_segment_clk;

  clock_gate strip_segment_gate (
    .clk       (clk),
    .enable    (start_harm || ((strip_issue || strip_skip) && strip_step && (strip_j_q == 6'd63))),
    .scan_en   (scan_en),
    .gated_clk (strip_segment_clk)
  );

  always_ff @(posedge strip_segment_clk) begin
    if (start_harm) begin
      strip_segment_q <= 16'd0;
    end else begin
      strip_segment_q <= strip_segment_q + 16'd1;
    end
  end

  // strip addresses
  // The first beat of bank h is at B_h + 2*h*f0, built in two cycles before the job leaves the
  // queue: h*f0/16 first, then the row base is added.
  for (genvar bank = 0; bank < 8; bank++) begin : strip_address
    localparam int HARMONIC = bank + 1;
    logic        bank_clk;
    logic [39:5] address_q;

    clock_gate bank_gate (
      .clk       (clk),
      .enable    ((state_q == STATE_OFFSET) || (state_q == STATE_BASE) || (strip_issue && strip_pick[bank])),
      .scan_en   (scan_en),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (state_q == STATE_OFFSET) begin
        address_q <= 35'(HARMONIC * job_desc.f0[19:4]);
      end else if (state_q == STATE_BASE) begin
        address_q <= address_q + job_desc.row_base[HARMONIC][39:5];
      end else begin
        address_q <= address_q + 35'd1;
      end
    end

    assign bank_addr_q[bank] = address_q;
  end

  // request select
  assign request_load = tile_burst || strip_issue;

  always_comb begin
    if (harm_q) begin
      request_addr = bank_addr_pick;
      request_len = 4'd0;
      request_tile = 1'b0;
      request_bank = strip_bank;
    end else begin
      request_addr = tile_addr_q;
      request_len = 4'(tile_burst_beats - 8'd1);
      request_tile = 1'b1;
      request_bank = 3'd0;
    end
  end

  // slot counter
  // A fundamental starts at most every four cycles, when every bank reports its point written and
  // the candidate FIFO can take one more record than the slots still in flight.
  logic [5:0]  slot_j_q;
  logic [15:0] slot_segment_q;
  logic [19:0] slot_f_q;
  logic        slots_done_q;
  logic [1:0]  slot_gap_q;
  logic [3:0]  inflight_q;
  logic [RECORD_DELAY-1:0] slot_delay_q;
  logic        slot_go;
  logic        slot_clk;

  assign slot_go = running && harm_q && !job_clear && !abort_now && !slots_done_q && (&bank_ready) && (slot_gap_q == 2'd3) && !slot_issue && (cand_free > inflight_q);
  assign sum_valid = slot_delay_q[2];

  always_ff @(posedge clk) begin
    if (rst || start_harm) begin
      slot_issue <= 1'b0;
      slot_last <= 1'b0;
      slot_j_q <= 6'd0;
      slots_done_q <= 1'b0;
      slot_gap_q <= 2'd3;
      inflight_q <= 4'd0;
      slot_delay_q <= '0;
    end else begin
      slot_issue <= slot_go;
      slot_delay_q <= {slot_delay_q[RECORD_DELAY-2:0], slot_issue};
      inflight_q <= inflight_q + {3'd0, slot_go} - {3'd0, slot_delay_q[RECORD_DELAY-1]};
      if (slot_issue) begin
        slot_gap_q <= 2'd1;
      end else if (slot_gap_q != 2'd3) begin
        slot_gap_q <= slot_gap_q + 2'd1;
      end
      if (slot_go) begin
        slot_last <= (slot_j_q == 6'd63);
        slot_j_q <= slot_j_q + 6'd1;
        if ((slot_j_q == 6'd63) && (slot_segment_q == segments_q - 16'd1)) begin
          slots_done_q <= 1'b1;
        end
      end
    end
  end

  clock_gate slot_gate (
    .clk       (clk),
    .enable    (start_harm || slot_go),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (start_harm) begin
      slot_f_q <= job_desc.f0;
    end else begin
      slot_f_q <= slot_f_q + 20'd1;
    end
    sum_f <= slot_f_q;
  end

  logic slot_segment_clk;

  clock_gate slot_segment_gate (
    .clk       (clk),
    .enable    (start_harm || (slot_go && (slot_j_q == 6'd63))),
    .scan_en   (scan_en),
    .gated_clk (slot_segment_clk)
  );

  always_ff @(posedge slot_segment_clk) begin
    if (start_harm) begin
      slot_segment_q <= 16'd0;
    end else begin
      slot_segment_q <= slot_segment_q + 16'd1;
    end
  end

  // job end
  logic corr_armed_q;
  logic corr_settle_q;
  logic corr_finished;
  logic harm_finished;
  logic abort_finished;

  always_ff @(posedge clk) begin
    if (rst || start_corr) begin
      corr_settle_q <= 1'b0;
      corr_armed_q <= 1'b0;
    end else begin
      corr_settle_q <= 1'b1;
      corr_armed_q <= corr_settle_q;
    end
  end

  assign corr_finished = !harm_q && tiles_done && corr_armed_q && corr_idle && reads_idle && writes_idle;
  assign harm_finished = harm_q && !job_clear && slots_done_q && (inflight_q == 4'd0) && reads_idle;
  assign abort_finished = abort_now && !read_valid && reads_idle && writes_idle && (inflight_q == 4'd0) && (harm_q || (corr_armed_q && corr_idle));
  assign finish = running && (abort_finished || (!abort_now && (corr_finished || harm_finished)));

  // records
  logic [63:0] record_q;
  logic [63:0] record_next;
  logic [23:0] found_q;
  logic        record_clk;
  logic        found_clk;

  assign record_load = start_badpkt || (finish && !ctl_abort_q && !ctl_abort);

  always_comb begin
    if (start_badpkt) begin
      record_next = {RECORD_BADPKT, 44'd0, job_desc.badpkt_header};
    end else if (abort_now) begin
      record_next = {RECORD_ERROR, 1'b0, error_channel, error_resp, tag_q, 48'd0};
    end else if (harm_q) begin
      record_next = {RECORD_DONE, DONE_HARM, tag_q, 24'd0, found_q};
    end else begin
      record_next = {RECORD_DONE, DONE_CORR, tag_q, corr_beats_written};
    end
  end

  clock_gate record_gate (
    .clk       (clk),
    .enable    (record_load),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= record_next;
  end

  clock_gate found_gate (
    .clk       (clk),
    .enable    (start_harm || sum_rec_valid),
    .scan_en   (scan_en),
    .gated_clk (found_clk)
  );

  always_ff @(posedge found_clk) begin
    if (start_harm) begin
      found_q <= 24'd0;
    end else begin
      found_q <= found_q + 24'd1;
    end
  end

  // candidate FIFO write port
  // Candidate records go straight in, since the slot counter has reserved their entries. Job
  // records take the cycles in between.
  assign record_written = (state_q == STATE_RECORD) && !sum_rec_valid && cand_ready && !ctl_abort;
  assign cand_valid = sum_rec_valid || record_written;
  assign cand_data = sum_rec_valid ? sum_rec_data : record_q;

endmodule
