// Celery-HSUM engine top: stream FIFOs, parser, sequencer, AXI master, correlator and harmonic path
module celery_hsum
  import celery_pkg::*;
(
  input  logic         core_clk,
  input  logic         ctl_clk,
  input  logic         core_rst_n,
  input  logic         ctl_rst_n,

  // AXI read address
  output logic [3:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arlock,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic [3:0]   m_axi_arqos,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,

  // AXI write address
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_awlock,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic [3:0]   m_axi_awqos,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,

  // AXI write data
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,

  // AXI read data
  // One ID and in-order returns, so rid, rlast and bid carry nothing the engine needs.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // AXI write response
  input  logic [3:0]   m_axi_bid,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,

  // command stream
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  // candidate stream
  output logic         cand_valid,
  input  logic         cand_ready,
  output logic [63:0]  cand_data,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // fixed AXI attributes
  assign m_axi_arid = 4'd0;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arlock = 1'b0;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;
  assign m_axi_awid = 4'd0;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awlock = 1'b0;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_awqos = 4'b0000;
  assign m_axi_wstrb = '1;

  // Scan chains are stitched by the flow.
  assign scan_out = 16'd0;

  // resets
  logic core_rst;
  logic core_rst_stream;
  logic core_ctl_reset_seen;
  logic ctl_rst;
  logic ctl_port_open;
  logic core_drain_busy;

  reset_ctrl resets (
    .core_clk            (core_clk),
    .ctl_clk             (ctl_clk),
    .core_rst_n          (core_rst_n),
    .ctl_rst_n           (ctl_rst_n),
    .test_mode           (test_mode),
    .core_drain_busy     (core_drain_busy),
    .core_rst            (core_rst),
    .core_rst_stream     (core_rst_stream),
    .core_ctl_reset_seen (core_ctl_reset_seen),
    .ctl_rst             (ctl_rst),
    .ctl_port_open       (ctl_port_open)
  );

  // command path
  logic        command_valid;
  logic        command_ready;
  logic [63:0] command_data;

  cmd_fifo commands (
    .scan_en       (scan_en),
    .ctl_clk       (ctl_clk),
    .ctl_rst       (ctl_rst),
    .port_open     (ctl_port_open),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .core_clk      (core_clk),
    .core_rst_fifo (core_rst_stream),
    .out_valid     (command_valid),
    .out_ready     (command_ready),
    .out_data      (command_data)
  );

  logic         job_valid;
  logic         job_ready;
  job_t         job_desc;
  logic         seq_idle;
  logic         tmpl_we;
  logic [7:0]   tmpl_addr;
  logic [127:0] tmpl_wdata;
  logic [19:0]  t1;
  logic [19:0]  t2;
  logic [19:0]  t4;
  logic [19:0]  t8;
  logic [5:0]   scale;

  cmd_parser parser (
    .clk        (core_clk),
    .rst        (core_rst_stream),
    .scan_en    (scan_en),
    .in_valid   (command_valid),
    .in_ready   (command_ready),
    .in_data    (command_data),
    .job_valid  (job_valid),
    .job_ready  (job_ready),
    .job_desc   (job_desc),
    .seq_idle   (seq_idle),
    .tmpl_we    (tmpl_we),
    .tmpl_addr  (tmpl_addr),
    .tmpl_wdata (tmpl_wdata),
    .t1         (t1),
    .t2         (t2),
    .t4         (t4),
    .t8         (t8),
    .scale      (scale)
  );

  // sequencer
  logic         read_valid;
  logic         read_ready;
  logic [39:5]  read_addr;
  logic [3:0]   read_len;
  logic         read_tile;
  logic [2:0]   read_bank;
  logic         job_harm;
  logic         job_clear;
  logic         drain;
  logic [7:0]   tile_beats;
  logic         reads_idle;
  logic         writes_idle;
  logic         error_valid;
  logic         error_channel;
  logic [1:0]   error_resp;
  logic         corr_start;
  logic [6:0]   corr_k;
  logic [10:0]  corr_n;
  logic [5:0]   corr_z;
  logic [15:0]  corr_t;
  logic [39:0]  corr_plane_base;
  logic [39:0]  corr_row_stride;
  logic         corr_abort;
  logic         tile_released;
  logic         tile_released_pair;
  logic         corr_idle;
  logic [47:0]  corr_beats_written;
  logic         slot_issue;
  logic         slot_last;
  logic [7:0]   bank_ready;
  logic         sum_valid;
  logic [19:0]  sum_f;
  logic [7:0]   sum_tag;
  logic         sum_suppress;
  logic         sum_rec_valid;
  logic [63:0]  sum_rec_data;
  logic [3:0]   cand_free;
  logic         cand_in_ready;
  logic         cand_in_valid;
  logic [63:0]  cand_in_data;

  sequencer jobs (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .ctl_abort          (core_ctl_reset_seen),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_desc           (job_desc),
    .seq_idle           (seq_idle),
    .core_drain_busy    (core_drain_busy),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_addr          (read_addr),
    .read_len           (read_len),
    .read_tile          (read_tile),
    .read_bank          (read_bank),
    .job_harm           (job_harm),
    .job_clear          (job_clear),
    .drain              (drain),
    .tile_beats         (tile_beats),
    .reads_idle         (reads_idle),
    .writes_idle        (writes_idle),
    .error_valid        (error_valid),
    .error_channel      (error_channel),
    .error_resp         (error_resp),
    .corr_start         (corr_start),
    .corr_k             (corr_k),
    .corr_n             (corr_n),
    .corr_z             (corr_z),
    .corr_t             (corr_t),
    .corr_plane_base    (corr_plane_base),
    .corr_row_stride    (corr_row_stride),
    .corr_abort         (corr_abort),
    .tile_released      (tile_released),
    .tile_released_pair (tile_released_pair),
    .corr_idle          (corr_idle),
    .corr_beats_written (corr_beats_written),
    .slot_issue         (slot_issue),
    .slot_last          (slot_last),
    .bank_ready         (bank_ready),
    .sum_valid          (sum_valid),
    .sum_f              (sum_f),
    .sum_tag            (sum_tag),
    .sum_suppress       (sum_suppress),
    .sum_rec_valid      (sum_rec_valid),
    .sum_rec_data       (sum_rec_data),
    .cand_free          (cand_free),
    .cand_ready         (cand_in_ready),
    .cand_valid         (cand_in_valid),
    .cand_data          (cand_in_data)
  );

  // AXI master
  logic         tile_wr_valid;
  logic         tile_wr_pair;
  logic [6:0]   tile_wr_beat;
  logic [255:0] tile_wr_data;
  logic         tile_wr_free;
  logic         tile_loaded;
  logic         tile_loaded_pair;
  logic [7:0]   strip_valid;
  logic [255:0] strip_data;
  logic [7:0]   strip_free;
  logic         aw_valid;
  logic [39:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         aw_ready;
  logic         w_valid;
  logic [255:0] w_data;
  logic         w_last;
  logic         w_ready;

  axi_master axi (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arqos      (m_axi_arqos),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .read_valid       (read_valid),
    .read_ready       (read_ready),
    .read_addr        (read_addr),
    .read_len         (read_len),
    .read_tile        (read_tile),
    .read_bank        (read_bank),
    .job_harm         (job_harm),
    .job_clear        (job_clear),
    .drain            (drain),
    .tile_beats       (tile_beats),
    .reads_idle       (reads_idle),
    .writes_idle      (writes_idle),
    .error_valid      (error_valid),
    .error_channel    (error_channel),
    .error_resp       (error_resp),
    .tile_wr_valid    (tile_wr_valid),
    .tile_wr_pair     (tile_wr_pair),
    .tile_wr_beat     (tile_wr_beat),
    .tile_wr_data     (tile_wr_data),
    .tile_wr_free     (tile_wr_free),
    .tile_loaded      (tile_loaded),
    .tile_loaded_pair (tile_loaded_pair),
    .strip_valid      (strip_valid),
    .strip_data       (strip_data),
    .strip_free       (strip_free),
    .aw_valid         (aw_valid),
    .aw_addr          (aw_addr),
    .aw_len           (aw_len),
    .aw_ready         (aw_ready),
    .w_valid          (w_valid),
    .w_data           (w_data),
    .w_last           (w_last),
    .w_ready          (w_ready)
  );

  // correlator
  correlator correlation (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .job_start          (corr_start),
    .job_k              (corr_k),
    .job_n              (corr_n),
    .job_z              (corr_z),
    .job_t              (corr_t),
    .job_plane_base     (corr_plane_base),
    .job_row_stride     (corr_row_stride),
    .abort              (corr_abort),
    .tile_wr_valid      (tile_wr_valid),
    .tile_wr_pair       (tile_wr_pair),
    .tile_wr_beat       (tile_wr_beat),
    .tile_wr_data       (tile_wr_data),
    .tile_loaded        (tile_loaded),
    .tile_loaded_pair   (tile_loaded_pair),
    .tmpl_we            (tmpl_we),
    .tmpl_addr          (tmpl_addr),
    .tmpl_wdata         (tmpl_wdata),
    .scale              (scale),
    .aw_ready           (aw_ready),
    .w_ready            (w_ready),
    .tile_wr_free       (tile_wr_free),
    .tile_released      (tile_released),
    .tile_released_pair (tile_released_pair),
    .aw_valid           (aw_valid),
    .aw_addr            (aw_addr),
    .aw_len             (aw_len),
    .w_valid            (w_valid),
    .w_data             (w_data),
    .w_last             (w_last),
    .job_idle           (corr_idle),
    .beats_written      (corr_beats_written)
  );

  // strip banks
  logic [15:0] points [8];

  for (genvar bank = 0; bank < 8; bank++) begin : strip
    strip_bank #(
      .HARMONIC (bank + 1)
    ) bank_memory (
      .clk        (core_clk),
      .rst        (core_rst),
      .scan_en    (scan_en),
      .job_clear  (job_clear),
      .beat_valid (strip_valid[bank]),
      .beat_data  (strip_data),
      .beat_free  (strip_free[bank]),
      .slot_issue (slot_issue),
      .slot_last  (slot_last),
      .ready      (bank_ready[bank]),
      .point      (points[bank])
    );
  end

  // harmonic sums
  harmonic_sum sums (
    .clk       (core_clk),
    .rst       (core_rst),
    .in_valid  (sum_valid),
    .in_f      (sum_f),
    .in_points (points),
    .in_tag    (sum_tag),
    .t1        (t1),
    .t2        (t2),
    .t4        (t4),
    .t8        (t8),
    .suppress  (sum_suppress),
    .rec_valid (sum_rec_valid),
    .rec_data  (sum_rec_data)
  );

  // candidate path
  cand_fifo candidates (
    .scan_en       (scan_en),
    .core_clk      (core_clk),
    .core_rst_fifo (core_rst_stream),
    .in_valid      (cand_in_valid),
    .in_data       (cand_in_data),
    .free_count    (cand_free),
    .in_ready      (cand_in_ready),
    .ctl_clk       (ctl_clk),
    .ctl_rst       (ctl_rst),
    .port_open     (ctl_port_open),
    .cand_valid    (cand_valid),
    .cand_ready    (cand_ready),
    .cand_data     (cand_data)
  );

endmodule
