// Correlator loop control. Work runs in slots of K cycles (8 for the prologue of a job), one
// output group of LANES bins each, ordered tile, drift trial, group. During a slot we compute the
// current group and prepare the next one: its first LANES bins go to the shadow window, and its
// first stream quad and template word are read just before the slot ends, so groups follow each
// other without a bubble. Everything here, and the window, taps and lanes, holds on clock-gate
// enables while the packer is short of space or the next tile is missing.
module corr_control
  import celery_pkg::LANES;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Job
  input  logic             job_start,
  input  logic [6:0]       job_k,
  input  logic [10:0]      job_n,
  input  logic [5:0]       job_z,
  input  logic [15:0]      job_t,
  input  logic             abort,
  output logic             job_idle,

  // Tile ping-pong
  input  logic             tile_loaded,
  input  logic             tile_loaded_pair,
  output logic             tile_released,
  output logic             tile_released_pair,

  // Packer status
  input  logic             space_low,
  input  logic             writes_done,
  input  logic             writes_quiet,

  // Spectrum reads
  output logic             spectrum_read,
  output logic             spectrum_pair,
  output logic [7:0]       spectrum_addr,

  // Window
  output logic             advance,
  output logic             window_load,
  output logic             stream_load,
  output logic [1:0]       stream_phase,
  output logic             shadow_capture,
  output logic [1:0]       shadow_index,
  output logic [1:0]       shadow_offset,

  // Template
  output logic             template_read,
  output logic [7:0]       template_addr,
  output logic [2:0]       tap_select,

  // Lanes
  output logic             lane_enable,
  output logic [LANES-1:0] lane_valid,
  output logic [LANES-1:0] lane_first,
  output logic [LANES-1:0] lane_last
);

  // Lanes need four enabled cycles after the last tap to park, the power unit a few more.
  localparam logic [3:0] FLUSH_CYCLES = 4'd15;

  // Job state
  logic        running;
  logic        stop;
  logic        finish;
  logic [3:0]  flush_count;
  logic        flushing;
  logic [1:0]  loaded;
  logic        wait_tile;
  logic        boundary;
  logic        job_end;

  // Slot step registers
  logic        step_clk;
  logic        prologue;
  logic [5:0]  cycle;
  logic        slot_end;
  logic [1:0]  phase;
  logic [7:0]  stream_quad;
  logic [1:0]  shadow_count;
  logic        shadow_pending;
  logic [1:0]  shadow_pending_index;

  // Slot positions
  logic [5:0]  slot_last;
  logic [6:0]  cycle_plus_two;
  logic [6:0]  cycle_plus_three;
  logic        at_prepare;
  logic        at_template_prepare;
  logic        stream_zone;
  logic        shadow_zone;

  // Next group (prepared during the slot)
  logic        group_clk;
  logic        prep_valid;
  logic [9:0]  prep_base;
  logic [4:0]  prep_trial;
  logic [15:0] prep_tile;
  logic        prep_pair;
  logic [9:0]  prep_stream;
  logic        prep_group_last;
  logic        prep_trial_last;
  logic        prep_tile_last;
  logic [1:0]  shadow_total;

  // Current group
  logic        current_valid;
  logic        current_pair;
  logic [4:0]  current_trial;
  logic        current_tile_end;

  // Read requests
  logic        prepare_first_read;
  logic        prepare_second_read;
  logic        stream_read;
  logic        shadow_read;
  logic [7:0]  shadow_addr;

  // Lane flags
  logic        flag_clk;

  // Hold conditions
  assign wait_tile = prep_valid && !loaded[prep_pair];
  assign advance = running && !space_low && !wait_tile;
  assign boundary = advance && slot_end;
  assign stop = running && abort;
  assign finish = stop || (boundary && !prep_valid);
  assign flushing = flush_count != 4'd0;
  assign lane_enable = advance || flushing;
  assign job_end = !job_idle && !job_start && !running && !flushing && (abort ? writes_quiet : writes_done);

  // Slot positions
  assign slot_last = prologue ? 6'd7 : 6'(job_k - 7'd1);
  assign cycle_plus_two = {1'b0, cycle} + 7'd2;
  assign cycle_plus_three = {1'b0, cycle} + 7'd3;
  assign at_prepare = cycle == slot_last - 6'd1;
  assign at_template_prepare = cycle == slot_last - 6'd2;
  assign stream_zone = cycle_plus_three <= {1'b0, slot_last};
  assign shadow_zone = cycle_plus_two <= {1'b0, slot_last};

  // Next group geometry
  assign prep_stream = prep_base + 10'(LANES);
  assign prep_group_last = {1'b0, prep_stream} == job_n;
  assign prep_trial_last = {1'b0, prep_trial} == job_z - 6'd1;
  assign prep_tile_last = prep_tile == job_t - 16'd1;
  assign shadow_total = 2'(({2'b00, prep_base[1:0]} + 4'(LANES - 1)) >> 2) + 2'd1;
  assign shadow_addr = prep_base[9:2] + {6'd0, shadow_count};

  // Spectrum read schedule
  // The stream quad of the current group is read a cycle before the phase wraps. The shadow
  // reads fill the free cycles up to K-3, and the last two cycles fetch the next group's stream.
  assign prepare_first_read = at_prepare && prep_valid;
  assign prepare_second_read = slot_end && prep_valid && prep_stream[1:0] == 2'd3;
  assign stream_read = current_valid && phase == 2'd2 && stream_zone;
  assign shadow_read = prep_valid && shadow_zone && !stream_read && shadow_count != shadow_total;
  assign spectrum_read = advance && (prepare_first_read || prepare_second_read || stream_read || shadow_read);
  assign spectrum_pair = stream_read ? current_pair : prep_pair;

  always_comb begin
    if (prepare_first_read) begin
      spectrum_addr = prep_stream[9:2];
    end else if (prepare_second_read || stream_read) begin
      spectrum_addr = stream_quad;
    end else begin
      spectrum_addr = shadow_addr;
    end
  end

  // Window controls
  assign window_load = slot_end;
  assign stream_load = advance && (slot_end || (current_valid && phase == 2'd3 && shadow_zone));
  assign stream_phase = phase;
  assign shadow_capture = advance && shadow_pending;
  assign shadow_index = shadow_pending_index;
  assign shadow_offset = prep_base[1:0];

  // Template read schedule
  // Tap k is selected two cycles ahead of its lane cycle, so word j is read at cycle 8j-3
  // and the next group's first word at K-3.
  assign template_read = advance && cycle[2:0] == 3'd5;
  assign template_addr = at_template_prepare ? {prep_trial, 3'd0} : {current_trial, cycle[5:3] + 3'd1};
  assign tap_select = cycle[2:0] + 3'd2;

  // Job state
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      flush_count <= 4'd0;
      job_idle <= 1'b1;
    end else if (job_start) begin
      running <= 1'b1;
      flush_count <= 4'd0;
      job_idle <= 1'b0;
    end else begin
      if (finish) begin
        running <= 1'b0;
      end
      if (finish) begin
        flush_count <= FLUSH_CYCLES;
      end else if (flushing) begin
        flush_count <= flush_count - 4'd1;
      end
      if (job_end) begin
        job_idle <= 1'b1;
      end
    end
  end

  // Tile ping-pong
  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 2'b00;
      tile_released <= 1'b0;
      tile_released_pair <= 1'b0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        if (tile_loaded && tile_loaded_pair == 1'(pair)) begin
          loaded[pair] <= 1'b1;
        end else if (boundary && current_valid && current_tile_end && current_pair == 1'(pair)) begin
          loaded[pair] <= 1'b0;
        end else if (job_end) begin
          loaded[pair] <= 1'b0;
        end
      end
      tile_released <= boundary && current_valid && current_tile_end;
      if (boundary) begin
        tile_released_pair <= current_pair;
      end
    end
  end

  // Slot step
  clock_gate step_gate (
    .clk(clk),
    .enable(advance || job_start || rst),
    .scan_en(scan_en),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (rst || job_start) begin
      prologue <= !rst;
      cycle <= 6'd0;
      slot_end <= 1'b0;
      phase <= 2'd0;
      stream_quad <= 8'd0;
      shadow_count <= 2'd0;
      shadow_pending <= 1'b0;
      shadow_pending_index <= 2'd0;
    end else begin
      prologue <= prologue && !slot_end;
      cycle <= slot_end ? 6'd0 : cycle + 6'd1;
      slot_end <= at_prepare;
      phase <= slot_end ? prep_stream[1:0] : phase + 2'd1;
      if (at_prepare) begin
        stream_quad <= prep_stream[9:2] + 8'd1;
      end else if (prepare_second_read || stream_read) begin
        stream_quad <= stream_quad + 8'd1;
      end
      shadow_count <= slot_end ? 2'd0 : shadow_count + {1'b0, shadow_read};
      shadow_pending <= shadow_read;
      shadow_pending_index <= shadow_count;
    end
  end

  // Group step
  clock_gate group_gate (
    .clk(clk),
    .enable(boundary || job_start || rst),
    .scan_en(scan_en),
    .gated_clk(group_clk)
  );

  always_ff @(posedge group_clk) begin
    if (rst || job_start) begin
      prep_valid <= !rst;
      prep_base <= 10'd0;
      prep_trial <= 5'd0;
      prep_tile <= 16'd0;
      prep_pair <= 1'b0;
      current_valid <= 1'b0;
      current_pair <= 1'b0;
      current_trial <= 5'd0;
      current_tile_end <= 1'b0;
    end else begin
      current_valid <= prep_valid;
      current_pair <= prep_pair;
      current_trial <= prep_trial;
      current_tile_end <= prep_group_last && prep_trial_last;
      if (!prep_group_last) begin
        prep_base <= prep_stream;
      end else begin
        prep_base <= 10'd0;
        if (!prep_trial_last) begin
          prep_trial <= prep_trial + 5'd1;
        end else begin
          prep_trial <= 5'd0;
          prep_tile <= prep_tile + 16'd1;
          prep_pair <= !prep_pair;
          prep_valid <= prep_valid && !prep_tile_last;
        end
      end
    end
  end

  // Lane flags
  clock_gate flag_gate (
    .clk(clk),
    .enable(advance || stop || rst),
    .scan_en(scan_en),
    .gated_clk(flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    if (rst || stop) begin
      lane_valid <= '0;
      lane_first <= '0;
      lane_last <= '0;
    end else begin
      lane_valid <= {LANES{slot_end ? prep_valid : current_valid}};
      lane_first <= {LANES{slot_end && prep_valid}};
      lane_last <= {LANES{at_prepare && current_valid}};
    end
  end

endmodule
