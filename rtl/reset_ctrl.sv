// Reset sequencing for the two clock domains.
// Each reset is synchronized into its own domain (asserted at once) and, through two flops on
// assertion and release, into the other one. The stream ports close at the first ctl_clk edge
// that sees either reset. A core reset resets the stream logic only once the closed ports are
// seen, while a ctl reset resets it at once because the ctl halves of both FIFOs are then in
// reset too. The ports reopen when the stream logic runs and the sequencer has finished draining
// an aborted job.
module reset_ctrl (
  input  logic core_clk,
  input  logic ctl_clk,
  input  logic core_rst_n,
  input  logic ctl_rst_n,
  input  logic test_mode,
  input  logic core_drain_busy,
  output logic core_rst,
  output logic core_rst_stream,
  output logic core_ctl_reset_seen,
  output logic ctl_rst,
  output logic ctl_port_open
);

  logic ctl_own_reset;
  logic ctl_core_reset_seen;
  logic ctl_core_reset_synced;
  logic core_ctl_reset_synced;
  logic ports_open_seen;
  logic stream_hold;
  logic stream_running;
  logic stream_running_seen;
  logic drain_busy_seen;

  // Synchronizers
  reset_sync core_own_sync (
    .clk(core_clk),
    .rst_n_async(core_rst_n),
    .test_mode(test_mode),
    .rst(core_rst)
  );

  // The other domain's reset is synchronized on assertion too, so that no flop that the
  // running domain shows at its ports (AXI, cmd_ready, cand_valid) changes between its own edges.
  sync_2ff core_ctl_sync (
    .clk(core_clk),
    .d(~ctl_rst_n),
    .q(core_ctl_reset_synced)
  );

  assign core_ctl_reset_seen = test_mode ? ~ctl_rst_n : core_ctl_reset_synced;

  reset_sync ctl_own_sync (
    .clk(ctl_clk),
    .rst_n_async(ctl_rst_n),
    .test_mode(test_mode),
    .rst(ctl_own_reset)
  );

  sync_2ff ctl_core_sync (
    .clk(ctl_clk),
    .d(~core_rst_n),
    .q(ctl_core_reset_synced)
  );

  assign ctl_core_reset_seen = test_mode ? ~core_rst_n : ctl_core_reset_synced;

  assign ctl_rst = ctl_own_reset | ctl_core_reset_seen;

  // Port state (ctl_clk)
  sync_2ff stream_running_sync (
    .clk(ctl_clk),
    .d(stream_running),
    .q(stream_running_seen)
  );

  sync_2ff drain_busy_sync (
    .clk(ctl_clk),
    .d(core_drain_busy),
    .q(drain_busy_seen)
  );

  always_ff @(posedge ctl_clk) begin
    if (ctl_rst) begin
      ctl_port_open <= 1'b0;
    end else begin
      ctl_port_open <= stream_running_seen && !drain_busy_seen;
    end
  end

  // Stream reset (core_clk)
  sync_2ff ports_open_sync (
    .clk(core_clk),
    .d(ctl_port_open),
    .q(ports_open_seen)
  );

  // Hold is set once a core reset finds the ports closed and clears with the core reset
  always_ff @(posedge core_clk) begin
    stream_hold <= core_rst && (stream_hold || !ports_open_seen);
  end

  assign core_rst_stream = core_ctl_reset_seen | stream_hold;

  always_ff @(posedge core_clk) begin
    if (core_rst_stream) begin
      stream_running <= 1'b0;
    end else begin
      stream_running <= 1'b1;
    end
  end

endmodule
