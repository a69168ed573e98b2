// Miter of axi_master before the late AR pop (prior) against the current RTL
module ar_queue_equiv (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         m_axi_arready,
  input  logic         m_axi_awready,
  input  logic         m_axi_wready,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rvalid,
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  input  logic         read_valid,
  input  logic [39:5]  read_addr,
  input  logic [3:0]   read_len,
  input  logic         read_tile,
  input  logic [2:0]   read_bank,
  input  logic         job_harm,
  input  logic         job_clear,
  input  logic         drain,
  input  logic [7:0]   tile_beats,
  input  logic         tile_wr_free,
  input  logic [7:0]   strip_free,
  input  logic         aw_valid,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,
  input  logic         w_valid,
  input  logic [255:0] w_data,
  input  logic         w_last
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  axi_master_prior prior (
    .*,
    .m_axi_araddr     (),
    .m_axi_arlen      (),
    .m_axi_arqos      (),
    .m_axi_arvalid    (),
    .m_axi_awaddr     (),
    .m_axi_awlen      (),
    .m_axi_awvalid    (),
    .m_axi_wdata      (),
    .m_axi_wlast      (),
    .m_axi_wvalid     (),
    .m_axi_rready     (),
    .m_axi_bready     (),
    .read_ready       (),
    .reads_idle       (),
    .writes_idle      (),
    .error_valid      (),
    .error_channel    (),
    .error_resp       (),
    .tile_wr_valid    (),
    .tile_wr_pair     (),
    .tile_wr_beat     (),
    .tile_wr_data     (),
    .tile_loaded      (),
    .tile_loaded_pair (),
    .strip_valid      (),
    .strip_data       (),
    .aw_ready         (),
    .w_ready          ()
  );

  axi_master current (
    .*,
    .m_axi_araddr     (),
    .m_axi_arlen      (),
    .m_axi_arqos      (),
    .m_axi_arvalid    (),
    .m_axi_awaddr     (),
    .m_axi_awlen      (),
    .m_axi_awvalid    (),
    .m_axi_wdata      (),
    .m_axi_wlast      (),
    .m_axi_wvalid     (),
    .m_axi_rready     (),
    .m_axi_bready     (),
    .read_ready       (),
    .reads_idle       (),
    .writes_idle      (),
    .error_valid      (),
    .error_channel    (),
    .error_resp       (),
    .tile_wr_valid    (),
    .tile_wr_pair     (),
    .tile_wr_beat     (),
    .tile_wr_data     (),
    .tile_loaded      (),
    .tile_loaded_pair (),
    .strip_valid      (),
    .strip_data       (),
    .aw_ready         (),
    .w_ready          ()
  );

  // Functional mode
  // In the RTL scan_en only forces the clock gates open, which would load stale queue entries
  // into the AR registers, so we hold it low.
  always_comb begin
    assume (!scan_en);
  end

  // Power-up state
  // Both copies stand for one chip, so every register that keeps its meaning powers up with one
  // value in both. The queue's count and pointers changed encoding and power up free.
  always_comb begin
    if (first_cycle) begin
      assume (rst);
      assume (prior.request_write_q == current.request_write_q);
      assume (prior.request_addr_q == current.request_addr_q);
      assume (prior.request_len_q == current.request_len_q);
      assume (prior.outstanding_q == current.outstanding_q);
      assume (prior.m_axi_araddr == current.m_axi_araddr);
      assume (prior.m_axi_arlen == current.m_axi_arlen);
      assume (prior.m_axi_arqos == current.m_axi_arqos);
      assume (prior.m_axi_arvalid == current.m_axi_arvalid);
      assume (prior.r_valid_q == current.r_valid_q);
      assume (prior.r_resp_q == current.r_resp_q);
      assume (prior.r_data_q == current.r_data_q);
      assume (prior.tag_memory_q == current.tag_memory_q);
      assume (prior.tag_write_q == current.tag_write_q);
      assume (prior.tag_read_q == current.tag_read_q);
      assume (prior.tag_count_q == current.tag_count_q);
      assume (prior.window_valid_q == current.window_valid_q);
      assume (prior.window_tag_q == current.window_tag_q);
      assume (prior.head_beat_q == current.head_beat_q);
      assume (prior.error_valid == current.error_valid);
      assume (prior.error_channel == current.error_channel);
      assume (prior.error_resp == current.error_resp);
      assume (prior.b_valid_q == current.b_valid_q);
      assume (prior.b_resp_q == current.b_resp_q);
      assume (prior.credit_q == current.credit_q);
      assume (prior.m_axi_rready == current.m_axi_rready);
      assume (prior.transport_valid_q == current.transport_valid_q);
      assume (prior.transport_data_q == current.transport_data_q);
      assume (prior.tile_beat_q == current.tile_beat_q);
      assume (prior.tile_pair_q == current.tile_pair_q);
      assume (prior.tile_drained_q == current.tile_drained_q);
      assume (prior.tile_loaded == current.tile_loaded);
      assume (prior.tile_loaded_pair == current.tile_loaded_pair);
      assume (prior.m_axi_bready == current.m_axi_bready);
    end
  end

  // Outputs outside the AW and W channels
  always_comb begin
    if (!first_cycle) begin
      assert (prior.m_axi_araddr == current.m_axi_araddr);
      assert (prior.m_axi_arlen == current.m_axi_arlen);
      assert (prior.m_axi_arqos == current.m_axi_arqos);
      assert (prior.m_axi_arvalid == current.m_axi_arvalid);
      assert (prior.read_ready == current.read_ready);
      assert (prior.m_axi_rready == current.m_axi_rready);
      assert (prior.m_axi_bready == current.m_axi_bready);
      assert (prior.reads_idle == current.reads_idle);
      assert (prior.error_valid == current.error_valid);
      assert (prior.error_channel == current.error_channel);
      assert (prior.error_resp == current.error_resp);
      assert (prior.tile_wr_valid == current.tile_wr_valid);
      assert (prior.tile_wr_pair == current.tile_wr_pair);
      assert (prior.tile_wr_beat == current.tile_wr_beat);
      assert (prior.tile_wr_data == current.tile_wr_data);
      assert (prior.tile_loaded == current.tile_loaded);
      assert (prior.tile_loaded_pair == current.tile_loaded_pair);
      assert (prior.strip_valid == current.strip_valid);
      assert (prior.strip_data == current.strip_data);
    end
  end

  // Register correspondence for the induction step
  // The current queue holds last cycle's pop in request_popped_q, so its count and read pointer
  // match the prior registers only once that pop is taken out.
  always_comb begin
    if (!first_cycle) begin
      assert (prior.request_count_q == current.request_count);
      assert (prior.request_count_q != 2'd3);
      assert (current.request_count_q != 2'd3);
      assert (prior.request_read_q == current.request_read);
      assert (prior.request_write_q == current.request_write_q);
      assert (prior.request_write_q == (prior.request_read_q ^ prior.request_count_q[0]));
      assert (prior.outstanding_q == current.outstanding_q);
      assert (prior.r_valid_q == current.r_valid_q);
      assert (prior.r_resp_q == current.r_resp_q);
      assert (prior.r_data_q == current.r_data_q);
      assert (prior.tag_write_q == current.tag_write_q);
      assert (prior.tag_read_q == current.tag_read_q);
      assert (prior.tag_count_q == current.tag_count_q);
      assert (prior.tag_write_q == prior.tag_read_q + prior.tag_count_q[6:0]);
      assert (prior.window_valid_q == current.window_valid_q);
      assert (prior.window_tag_q == current.window_tag_q);
      assert (prior.head_beat_q == current.head_beat_q);
      assert (prior.b_valid_q == current.b_valid_q);
      assert (prior.b_resp_q == current.b_resp_q);
      assert (prior.credit_q == current.credit_q);
      assert (prior.transport_valid_q == current.transport_valid_q);
      assert (prior.transport_data_q == current.transport_data_q);
      assert (prior.tile_beat_q == current.tile_beat_q);
      assert (prior.tile_drained_q == current.tile_drained_q);
    end
  end

  // Queued requests
  // A read in the reset cycle can write a request entry or a tag in one copy only, since the
  // queue powers up free. Such an entry is never read, so entries match only while queued.
  for (genvar entry = 0; entry < 2; entry++) begin : request
    logic queued;

    assign queued = (prior.request_count_q == 2'd2)
                    || ((prior.request_count_q == 2'd1) && (prior.request_read_q == entry[0]));

    always_comb begin
      if (!first_cycle && queued) begin
        assert (prior.request_addr_q[entry] == current.request_addr_q[entry]);
        assert (prior.request_len_q[entry] == current.request_len_q[entry]);
      end
    end
  end

  // The tag written in the reset cycle, if any, stays out of the queued tags until overwritten
  logic       stale_tag_valid;
  logic [6:0] stale_tag_entry;
  logic [6:0] stale_tag_place;

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      stale_tag_valid <= 1'b1;
      stale_tag_entry <= prior.tag_write_q;
    end else if (prior.read_push && (prior.tag_write_q == stale_tag_entry)) begin
      stale_tag_valid <= 1'b0;
    end
  end

  assign stale_tag_place = stale_tag_entry - prior.tag_read_q;

  always_comb begin
    if (!first_cycle && stale_tag_valid) begin
      assert ({1'b0, stale_tag_place} >= prior.tag_count_q);
    end
  end

  for (genvar entry = 0; entry < 128; entry++) begin : tag
    always_comb begin
      if (!first_cycle && !(stale_tag_valid && (stale_tag_entry == 7'(entry)))) begin
        assert (prior.tag_memory_q[entry] == current.tag_memory_q[entry]);
      end
    end
  end

  // Queue cases the proof must reach
  always_comb begin
    if (!first_cycle) begin
      cover (current.request_popped_q && current.read_push && (current.request_count == 2'd1));
      cover (current.request_popped_q && current.ar_pop && current.read_push);
      cover ((prior.request_count_q == 2'd2) && prior.m_axi_arvalid && !m_axi_arready && read_valid);
    end
  end

endmodule
