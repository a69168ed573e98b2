// Correlator subsystem: tile memories, bin window, template taps, LANES lanes, power unit and
// plane packer under one loop control.
module correlator
  import celery_pkg::LANES;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // Job
  input  logic         job_start,
  input  logic [6:0]   job_k,
  input  logic [10:0]  job_n,
  input  logic [5:0]   job_z,
  input  logic [15:0]  job_t,
  input  logic [39:0]  job_plane_base,
  input  logic [39:0]  job_row_stride,
  input  logic         abort,
  output logic         job_idle,
  output logic [47:0]  beats_written,

  // Tile fill
  input  logic         tile_wr_valid,
  input  logic         tile_wr_pair,
  input  logic [6:0]   tile_wr_beat,
  input  logic [255:0] tile_wr_data,
  output logic         tile_wr_free,
  input  logic         tile_loaded,
  input  logic         tile_loaded_pair,
  output logic         tile_released,
  output logic         tile_released_pair,

  // Configuration
  input  logic         tmpl_we,
  input  logic [7:0]   tmpl_addr,
  input  logic [127:0] tmpl_wdata,
  input  logic [5:0]   scale,

  // Plane writes
  output logic         aw_valid,
  output logic [39:0]  aw_addr,
  output logic [7:0]   aw_len,
  input  logic         aw_ready,
  output logic         w_valid,
  output logic [255:0] w_data,
  output logic         w_last,
  input  logic         w_ready
);

  // Control
  logic                   space_low;
  logic                   writes_done;
  logic                   writes_quiet;
  logic                   spectrum_read;
  logic                   spectrum_pair;
  logic [7:0]             spectrum_addr;
  logic                   advance;
  logic                   window_load;
  logic                   stream_load;
  logic [1:0]             stream_phase;
  logic                   shadow_capture;
  logic [1:0]             shadow_index;
  logic [1:0]             shadow_offset;
  logic                   template_read;
  logic [7:0]             template_addr;
  logic [2:0]             tap_select;

  // Lanes
  logic                   lane_enable;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0]       lane_first;
  logic [LANES-1:0]       lane_last;
  logic [127:0]           quad;
  logic [LANES-1:0][31:0] lane_bin;
  logic [LANES-1:0][15:0] lane_tap;
  // Lanes park together, so only the first lane's pulse is used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       park_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]            lane_re [LANES];
  logic [31:0]            lane_im [LANES];

  // Points
  logic                   pt_valid;
  logic [15:0]            pt_data;

  corr_control control (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_start(job_start),
    .job_k(job_k),
    .job_n(job_n),
    .job_z(job_z),
    .job_t(job_t),
    .abort(abort),
    .job_idle(job_idle),
    .tile_loaded(tile_loaded),
    .tile_loaded_pair(tile_loaded_pair),
    .tile_released(tile_released),
    .tile_released_pair(tile_released_pair),
    .space_low(space_low),
    .writes_done(writes_done),
    .writes_quiet(writes_quiet),
    .spectrum_read(spectrum_read),
    .spectrum_pair(spectrum_pair),
    .spectrum_addr(spectrum_addr),
    .advance(advance),
    .window_load(window_load),
    .stream_load(stream_load),
    .stream_phase(stream_phase),
    .shadow_capture(shadow_capture),
    .shadow_index(shadow_index),
    .shadow_offset(shadow_offset),
    .template_read(template_read),
    .template_addr(template_addr),
    .tap_select(tap_select),
    .lane_enable(lane_enable),
    .lane_valid(lane_valid),
    .lane_first(lane_first),
    .lane_last(lane_last)
  );

  tile_buffer tiles (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tile_wr_valid(tile_wr_valid),
    .tile_wr_pair(tile_wr_pair),
    .tile_wr_beat(tile_wr_beat),
    .tile_wr_data(tile_wr_data),
    .tile_wr_free(tile_wr_free),
    .spectrum_read(spectrum_read),
    .spectrum_pair(spectrum_pair),
    .spectrum_addr(spectrum_addr),
    .quad(quad)
  );

  bin_window lane_window (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .advance(advance),
    .window_load(window_load),
    .stream_load(stream_load),
    .stream_phase(stream_phase),
    .shadow_capture(shadow_capture),
    .shadow_index(shadow_index),
    .shadow_offset(shadow_offset),
    .quad(quad),
    .lane_bin(lane_bin)
  );

  template_taps taps (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .tmpl_we(tmpl_we),
    .tmpl_addr(tmpl_addr),
    .tmpl_wdata(tmpl_wdata),
    .template_read(template_read),
    .template_addr(template_addr),
    .advance(advance),
    .tap_select(tap_select),
    .lane_tap(lane_tap)
  );

  for (genvar l = 0; l < LANES; l++) begin : lane
    corr_lane mac (
      .clk(clk),
      .rst(rst),
      .scan_en(scan_en),
      .enable(lane_enable),
      .in_valid(lane_valid[l]),
      .in_first(lane_first[l]),
      .in_last(lane_last[l]),
      .in_bin(lane_bin[l]),
      .in_tap(lane_tap[l]),
      .park_valid(park_valid[l]),
      .out_re(lane_re[l]),
      .out_im(lane_im[l])
    );
  end

  power_unit squares (
    .clk(clk),
    .rst(rst),
    .park(park_valid[0]),
    .re(lane_re),
    .im(lane_im),
    .scale(scale),
    .pt_valid(pt_valid),
    .pt_data(pt_data)
  );

  plane_packer packer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .job_start(job_start),
    .job_n(job_n),
    .job_z(job_z),
    .job_t(job_t),
    .job_plane_base(job_plane_base),
    .job_row_stride(job_row_stride),
    .abort(abort),
    .park(park_valid[0]),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .aw_valid(aw_valid),
    .aw_addr(aw_addr),
    .aw_len(aw_len),
    .aw_ready(aw_ready),
    .w_valid(w_valid),
    .w_data(w_data),
    .w_last(w_last),
    .w_ready(w_ready),
    .space_low(space_low),
    .writes_done(writes_done),
    .writes_quiet(writes_quiet),
    .beats_written(beats_written)
  );

endmodule
