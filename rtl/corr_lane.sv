// One complex multiply-accumulate lane of the correlator.
// A 16-bit complex bin and an 8-bit complex tap are registered, multiplied as half products
// (the tap split into a signed high nibble and an unsigned low nibble) and summed into 25-bit
// real and imaginary terms. The accumulate is a single-cycle 32-bit add that clears on the first
// tap, and the last tap parks the result for the power unit. Every register bank sits on a gated
// clock, so a freeze (enable low) holds the lane without a hold mux in the accumulate loop.
module corr_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_bin,
  input  logic [15:0] in_tap,
  output logic        park_valid,
  output logic [31:0] out_re,
  output logic [31:0] out_im
);

  // Stage control
  logic        valid_input;
  logic        first_input;
  logic        last_input;
  logic        valid_half;
  logic        first_half;
  logic        last_half;
  logic        valid_sum;
  logic        first_sum;
  logic        last_sum;

  // Gated clocks
  logic        input_clk;
  logic        half_clk;
  logic        sum_clk;
  logic        accumulate_clk;
  logic        park_clk;

  // Input stage
  logic [31:0] bin;
  logic [15:0] tap;
  logic signed [15:0] bin_re;
  logic signed [15:0] bin_im;
  logic signed [4:0]  tap_re_low;
  logic signed [3:0]  tap_re_high;
  logic signed [4:0]  tap_im_low;
  logic signed [3:0]  tap_im_high;

  // Half products (s = bin, t = tap)
  logic signed [20:0] re_re_low;
  logic signed [19:0] re_re_high;
  logic signed [20:0] im_im_low;
  logic signed [19:0] im_im_high;
  logic signed [20:0] re_im_low;
  logic signed [19:0] re_im_high;
  logic signed [20:0] im_re_low;
  logic signed [19:0] im_re_high;

  // Sums and accumulators
  logic signed [24:0] sum_re;
  logic signed [24:0] sum_im;
  logic signed [31:0] acc_re;
  logic signed [31:0] acc_im;
  logic signed [31:0] acc_re_sum;
  logic signed [31:0] acc_im_sum;
  logic signed [31:0] acc_re_next;
  logic signed [31:0] acc_im_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_input <= 1'b0;
      valid_half <= 1'b0;
      valid_sum <= 1'b0;
      park_valid <= 1'b0;
    end else begin
      if (enable) begin
        valid_input <= in_valid;
        valid_half <= valid_input;
        valid_sum <= valid_half;
      end
      park_valid <= enable && valid_sum && last_sum;
    end
  end

  // Input registers
  clock_gate input_gate (
    .clk(clk),
    .enable(enable && in_valid),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    bin <= in_bin;
    tap <= in_tap;
    first_input <= in_first;
    last_input <= in_last;
  end

  // Half products
  assign bin_re = bin[15:0];
  assign bin_im = bin[31:16];
  assign tap_re_low = {1'b0, tap[3:0]};
  assign tap_re_high = tap[7:4];
  assign tap_im_low = {1'b0, tap[11:8]};
  assign tap_im_high = tap[15:12];

  clock_gate half_gate (
    .clk(clk),
    .enable(enable && valid_input),
    .scan_en(scan_en),
    .gated_clk(half_clk)
  );

  always_ff @(posedge half_clk) begin
    re_re_low <= bin_re * tap_re_low;
    re_re_high <= bin_re * tap_re_high;
    im_im_low <= bin_im * tap_im_low;
    im_im_high <= bin_im * tap_im_high;
    re_im_low <= bin_re * tap_im_low;
    re_im_high <= bin_re * tap_im_high;
    im_re_low <= bin_im * tap_re_low;
    im_re_high <= bin_im * tap_re_high;
    first_half <= first_input;
    last_half <= last_input;
  end

  // Real and imaginary terms
  clock_gate sum_gate (
    .clk(clk),
    .enable(enable && valid_half),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= 25'(re_re_low) + 25'(re_re_high <<< 4) - 25'(im_im_low) - 25'(im_im_high <<< 4);
    sum_im <= 25'(re_im_low) + 25'(re_im_high <<< 4) + 25'(im_re_low) + 25'(im_re_high <<< 4);
    first_sum <= first_half;
    last_sum <= last_half;
  end

  // Accumulate with clear on the first tap.
  // The clear selects after the adder, so the wide fan-out of first_sum stays off the carry path.
  assign acc_re_sum = acc_re + 32'(sum_re);
  assign acc_im_sum = acc_im + 32'(sum_im);
  assign acc_re_next = first_sum ? 32'(sum_re) : acc_re_sum;
  assign acc_im_next = first_sum ? 32'(sum_im) : acc_im_sum;

  clock_gate accumulate_gate (
    .clk(clk),
    .enable(enable && valid_sum),
    .scan_en(scan_en),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    acc_re <= acc_re_next;
    acc_im <= acc_im_next;
  end

  // Park on the last tap
  clock_gate park_gate (
    .clk(clk),
    .enable(enable && valid_sum && last_sum),
    .scan_en(scan_en),
    .gated_clk(park_clk)
  );

  always_ff @(posedge park_clk) begin
    out_re <= acc_re_next;
    out_im <= acc_im_next;
  end

endmodule
