// axi_master at commit 94e0b63, before the AR queue's late pop, with the module renamed: the reference of the AR queue equivalence proof
// AXI4 master: read issue and R routing, plane write launch, B count and first-error capture.
// Each read request leaves a tag (tile burst or strip bank) in a FIFO that routes the returning beats
// in order, and rready is a flop decided one beat ahead from the first three tags and a credit per
// destination that counts beats in the capture, transport and staging registers. arready, awready
// and wready drive their channel's pin-register enables in the same cycle.
module axi_master_prior (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // read address pins
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // write address pins
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // write data pins
  output logic [255:0] m_axi_wdata,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // read data pins
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // write response pins
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // read requests
  input  logic         read_valid,
  output logic         read_ready,
  input  logic [39:5]  read_addr,
  input  logic [3:0]   read_len,
  input  logic         read_tile,
  input  logic [2:0]   read_bank,
  input  logic         job_harm,

  // job control
  input  logic         job_clear,
  input  logic         drain,
  input  logic [7:0]   tile_beats,
  output logic         reads_idle,
  output logic         writes_idle,
  output logic         error_valid,
  output logic         error_channel,
  output logic [1:0]   error_resp,

  // tile beats
  output logic         tile_wr_valid,
  output logic         tile_wr_pair,
  output logic [6:0]   tile_wr_beat,
  output logic [255:0] tile_wr_data,
  input  logic         tile_wr_free,
  output logic         tile_loaded,
  output logic         tile_loaded_pair,

  // strip beats
  output logic [7:0]   strip_valid,
  output logic [255:0] strip_data,
  input  logic [7:0]   strip_free,

  // plane writes
  input  logic         aw_valid,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,
  output logic         aw_ready,
  input  logic         w_valid,
  input  logic [255:0] w_data,
  input  logic         w_last,
  output logic         w_ready
);

  localparam int TAG_DEPTH = 128;
  localparam int TILE_DEST = 8;

  // read request queue
  logic [1:0]  request_count_q;
  logic        request_write_q;
  logic        request_read_q;
  logic [39:5] request_addr_q [2];
  logic [3:0]  request_len_q [2];
  logic [7:0]  outstanding_q;
  logic [8:0]  outstanding_after;
  logic        read_push;
  logic        ar_load;
  logic        ar_pop;

  assign outstanding_after = {1'b0, outstanding_q} + {5'd0, read_len} + 9'd1;
  assign read_ready = (request_count_q != 2'd2) && (outstanding_after <= 9'd128);
  assign read_push = read_valid && read_ready;
  assign ar_load = !m_axi_arvalid || m_axi_arready;
  assign ar_pop = ar_load && (request_count_q != 2'd0);

  for (genvar entry = 0; entry < 2; entry++) begin : request
    logic        request_clk;
    logic [39:5] addr_q;
    logic [3:0]  len_q;

    clock_gate request_gate (
      .clk       (clk),
      .enable    (read_push && (request_write_q == entry[0])),
      .scan_en   (scan_en),
      .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
      addr_q <= read_addr;
      len_q <= read_len;
    end

    assign request_addr_q[entry] = addr_q;
    assign request_len_q[entry] = len_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_count_q <= 2'd0;
      request_write_q <= 1'b0;
      request_read_q <= 1'b0;
    end else begin
      request_count_q <= request_count_q + {1'b0, read_push} - {1'b0, ar_pop};
      if (read_push) begin
        request_write_q <= !request_write_q;
      end
      if (ar_pop) begin
        request_read_q <= !request_read_q;
      end
    end
  end

  // read address pin registers
  // The ready pins arrive late in the cycle and a clock gate's enable is due before its own,
  // early, clock edge, so each channel's gate opens on a request alone and the ready pin
  // selects between the new request and the held one.
  logic ar_clk;

  clock_gate ar_gate (
    .clk       (clk),
    .enable    ((request_count_q != 2'd0) || rst),
    .scan_en   (scan_en),
    .gated_clk (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    if (rst) begin
      m_axi_araddr <= 40'd0;
      m_axi_arlen <= 8'd0;
      m_axi_arqos <= 4'd0;
    end else if (ar_load) begin
      m_axi_araddr <= {request_addr_q[request_read_q], 5'd0};
      m_axi_arlen <= {4'd0, request_len_q[request_read_q]};
      m_axi_arqos <= {job_harm, 3'b000};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      m_axi_arvalid <= (request_count_q != 2'd0);
    end
  end

  // R capture at the pins
  logic         r_valid_q;
  logic [1:0]   r_resp_q;
  logic [255:0] r_data_q;
  logic         capture_clk;

  clock_gate capture_gate (
    .clk       (clk),
    .enable    (m_axi_rready),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    r_resp_q <= m_axi_rresp;
    r_data_q <= m_axi_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= m_axi_rvalid && m_axi_rready;
    end
  end

  // tag FIFO storage
  // A tag is {tile, field}: field is the burst length minus one for a tile burst, or the bank
  // index (harmonic minus one) for a single strip beat.
  logic [4:0] tag_memory_q [TAG_DEPTH];
  logic [6:0] tag_write_q;
  logic [6:0] tag_read_q;
  logic [7:0] tag_count_q;
  logic [4:0] tag_new;
  logic       tag_take;

  assign tag_new = read_tile ? {1'b1, read_len} : {2'b00, read_bank};

  always_ff @(posedge clk) begin
    if (read_push) begin
      tag_memory_q[tag_write_q] <= tag_new;
    end
  end

  // tag window
  // The first three tags sit in registers so that the destinations of the beat in capture, the
  // beat possibly at the pins and the next beat are known without a deep read.
  logic [2:0] window_valid_q;
  logic [4:0] window_tag_q [3];
  logic [3:0] head_beat_q;
  logic [3:0] head_remaining;
  logic       head_last;
  logic       head_pop;
  logic [2:0] shifted_valid;
  logic [4:0] shifted_tag [3];
  logic [2:0] fill_slot;

  assign head_remaining = window_tag_q[0][4] ? window_tag_q[0][3:0] - head_beat_q : 4'd0;
  assign head_last = (head_remaining == 4'd0);
  assign head_pop = r_valid_q && head_last;

  assign shifted_valid = head_pop ? {1'b0, window_valid_q[2:1]} : window_valid_q;
  assign shifted_tag[0] = head_pop ? window_tag_q[1] : window_tag_q[0];
  assign shifted_tag[1] = head_pop ? window_tag_q[2] : window_tag_q[1];
  assign shifted_tag[2] = window_tag_q[2];

  assign tag_take = (tag_count_q != 8'd0) && !shifted_valid[2];
  assign fill_slot[0] = tag_take && !shifted_valid[0];
  assign fill_slot[1] = tag_take && shifted_valid[0] && !shifted_valid[1];
  assign fill_slot[2] = tag_take && shifted_valid[1];

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      tag_write_q <= 7'd0;
      tag_read_q <= 7'd0;
      tag_count_q <= 8'd0;
      window_valid_q <= 3'b000;
      head_beat_q <= 4'd0;
    end else begin
      if (read_push) begin
        tag_write_q <= tag_write_q + 7'd1;
      end
      if (tag_take) begin
        tag_read_q <= tag_read_q + 7'd1;
      end
      tag_count_q <= tag_count_q + {7'd0, read_push} - {7'd0, tag_take};
      window_valid_q <= shifted_valid | fill_slot;
      if (head_pop) begin
        head_beat_q <= 4'd0;
      end else if (r_valid_q) begin
        head_beat_q <= head_beat_q + 4'd1;
      end
    end
  end

  for (genvar slot = 0; slot < 3; slot++) begin : window
    always_ff @(posedge clk) begin
      if (fill_slot[slot]) begin
        window_tag_q[slot] <= tag_memory_q[tag_read_q];
      end else begin
        window_tag_q[slot] <= shifted_tag[slot];
      end
    end
  end

  // destinations of the next three beats
  logic [3:0] window_dest [3];
  logic       head_two;
  logic       head_three;
  logic       second_two;
  logic [3:0] dest_at [3];
  logic       exists_at [3];

  for (genvar slot = 0; slot < 3; slot++) begin : decode
    assign window_dest[slot] = window_tag_q[slot][4] ? 4'(TILE_DEST) : {1'b0, window_tag_q[slot][2:0]};
  end

  assign head_two = (head_remaining >= 4'd1);
  assign head_three = (head_remaining >= 4'd2);
  assign second_two = window_tag_q[1][4] && (window_tag_q[1][3:0] != 4'd0);

  assign dest_at[0] = window_dest[0];
  assign exists_at[0] = window_valid_q[0];
  assign dest_at[1] = head_two ? window_dest[0] : window_dest[1];
  assign exists_at[1] = head_two ? window_valid_q[0] : window_valid_q[1];

  always_comb begin
    if (head_three) begin
      dest_at[2] = window_dest[0];
      exists_at[2] = window_valid_q[0];
    end else if (head_two || second_two) begin
      dest_at[2] = window_dest[1];
      exists_at[2] = window_valid_q[1];
    end else begin
      dest_at[2] = window_dest[2];
      exists_at[2] = window_valid_q[2];
    end
  end

  // error capture
  logic       b_valid_q;
  logic [1:0] b_resp_q;
  logic       r_error;
  logic       b_error;
  logic       discard;
  logic       forward;

  assign r_error = r_valid_q && r_resp_q[1];
  assign b_error = b_valid_q && b_resp_q[1];
  assign discard = drain || error_valid || r_resp_q[1];
  assign forward = r_valid_q && !discard;

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      error_valid <= 1'b0;
      error_channel <= 1'b0;
      error_resp <= 2'd0;
    end else if (!error_valid && (r_error || b_error)) begin
      error_valid <= 1'b1;
      error_channel <= !r_error;
      error_resp <= r_error ? r_resp_q : b_resp_q;
    end
  end

  // credits per destination
  // Banks 7 and 8 have two staging registers, every other destination one. A credit is taken when a
  // beat is accepted at the pins and given back when its staging register drains.
  logic [1:0] credit_q [9];
  logic [8:0] credit_free;
  logic [8:0] credit_ok;
  logic [1:0] credit_used [9];
  logic       pending_valid;
  logic [3:0] pending_dest;
  logic [3:0] next_dest;
  logic       next_exists;
  logic       rready_next;

  assign credit_free = {tile_wr_free, strip_free};
  assign pending_valid = m_axi_rready;
  assign pending_dest = r_valid_q ? dest_at[1] : dest_at[0];

  always_comb begin
    if (r_valid_q && m_axi_rready) begin
      next_dest = dest_at[2];
      next_exists = exists_at[2];
    end else if (r_valid_q || m_axi_rready) begin
      next_dest = dest_at[1];
      next_exists = exists_at[1];
    end else begin
      next_dest = dest_at[0];
      next_exists = exists_at[0];
    end
  end

  for (genvar dest = 0; dest < 9; dest++) begin : credit
    localparam logic [1:0] CAPACITY = (dest == 6 || dest == 7) ? 2'd2 : 2'd1;
    logic taken;

    assign taken = forward && (window_dest[0] == 4'(dest));
    assign credit_used[dest] = {1'b0, r_valid_q && (window_dest[0] == 4'(dest))} + {1'b0, pending_valid && (pending_dest == 4'(dest))};
    assign credit_ok[dest] = (credit_q[dest] > credit_used[dest]);

    always_ff @(posedge clk) begin
      if (rst || job_clear) begin
        credit_q[dest] <= CAPACITY;
      end else begin
        credit_q[dest] <= credit_q[dest] - {1'b0, taken} + {1'b0, credit_free[dest]};
      end
    end
  end

  // rready, one beat ahead
  assign rready_next = drain || error_valid || r_error || (next_exists && credit_ok[next_dest]);

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
    end else begin
      m_axi_rready <= rready_next;
    end
  end

  // outstanding beats
  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      outstanding_q <= 8'd0;
    end else begin
      if (read_push) begin
        outstanding_q <= outstanding_after[7:0] - {7'd0, r_valid_q};
      end else begin
        outstanding_q <= outstanding_q - {7'd0, r_valid_q};
      end
    end
  end

  assign reads_idle = (outstanding_q == 8'd0);

  // transport stage
  logic [8:0]   transport_valid_q;
  logic [255:0] transport_data_q;
  logic         transport_clk;

  clock_gate transport_gate (
    .clk       (clk),
    .enable    (forward),
    .scan_en   (scan_en),
    .gated_clk (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_data_q <= r_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      transport_valid_q <= 9'd0;
    end else begin
      for (int dest = 0; dest < 9; dest++) begin
        transport_valid_q[dest] <= forward && (window_dest[0] == 4'(dest));
      end
    end
  end

  assign strip_valid = transport_valid_q[7:0];
  assign strip_data = transport_data_q;
  assign tile_wr_valid = transport_valid_q[TILE_DEST];
  assign tile_wr_data = transport_data_q;

  // tile beat numbering
  logic [6:0] tile_beat_q;
  logic       tile_pair_q;
  logic [6:0] tile_drained_q;
  logic [6:0] tile_last_beat;

  assign tile_last_beat = 7'(tile_beats - 8'd1);
  assign tile_wr_beat = tile_beat_q;
  assign tile_wr_pair = tile_pair_q;

  always_ff @(posedge clk) begin
    if (rst || job_clear) begin
      tile_beat_q <= 7'd0;
      tile_pair_q <= 1'b0;
      tile_drained_q <= 7'd0;
      tile_loaded <= 1'b0;
      tile_loaded_pair <= 1'b1;
    end else begin
      if (tile_wr_valid) begin
        if (tile_beat_q == tile_last_beat) begin
          tile_beat_q <= 7'd0;
          tile_pair_q <= !tile_pair_q;
        end else begin
          tile_beat_q <= tile_beat_q + 7'd1;
        end
      end
      tile_loaded <= 1'b0;
      if (tile_wr_free) begin
        if (tile_drained_q == tile_last_beat) begin
          tile_drained_q <= 7'd0;
          tile_loaded <= 1'b1;
          tile_loaded_pair <= !tile_loaded_pair;
        end else begin
          tile_drained_q <= tile_drained_q + 7'd1;
        end
      end
    end
  end

  // write address pin registers
  logic aw_clk;

  assign aw_ready = !m_axi_awvalid || m_axi_awready;

  clock_gate aw_gate (
    .clk       (clk),
    .enable    (aw_valid || rst),
    .scan_en   (scan_en),
    .gated_clk (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (rst) begin
      m_axi_awaddr <= 40'd0;
      m_axi_awlen <= 8'd0;
    end else if (aw_ready) begin
      m_axi_awaddr <= aw_addr;
      m_axi_awlen <= aw_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
    end else if (aw_ready) begin
      m_axi_awvalid <= aw_valid;
    end
  end

  // write data pin registers
  logic w_clk;

  assign w_ready = !m_axi_wvalid || m_axi_wready;

  clock_gate w_gate (
    .clk       (clk),
    .enable    (w_valid),
    .scan_en   (scan_en),
    .gated_clk (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (w_ready) begin
      m_axi_wdata <= w_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
    end else if (w_ready) begin
      m_axi_wvalid <= w_valid;
      m_axi_wlast <= w_last;
    end
  end

  // B capture and count
  // The count takes each AW load a cycle late, so that awready, which arrives late in its cycle,
  // reaches only the pin registers' load enables and not the 12-bit add.
  logic [11:0] writes_pending_q;
  logic        aw_loaded_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_bready <= 1'b0;
      b_valid_q <= 1'b0;
      b_resp_q <= 2'd0;
      writes_pending_q <= 12'd0;
      aw_loaded_q <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid_q <= m_axi_bvalid && m_axi_bready;
      b_resp_q <= m_axi_bresp;
      aw_loaded_q <= aw_ready && aw_valid;
      writes_pending_q <= writes_pending_q + {11'd0, aw_loaded_q} - {11'd0, b_valid_q};
    end
  end

  assign writes_idle = (writes_pending_q == 12'd0) && !aw_loaded_q && !m_axi_wvalid;

endmodule
