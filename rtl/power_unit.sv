// Shared power unit for the correlator lanes.
// After each park pulse the parked lane results are taken in lane order, one a cycle. Each
// 32-bit value is split into a signed high half and an unsigned low half, so a square becomes
// three 16x16 products: v*v = hh*2^32 + 2*hl*2^16 + ll. The six products of re and im are
// summed in one carry-save tree, then shifted by the scale and saturated to 16 bits.
module power_unit
  import celery_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        park,
  input  logic [31:0] re [LANES],
  input  logic [31:0] im [LANES],
  input  logic [5:0]  scale,
  output logic        pt_valid,
  output logic [15:0] pt_data
);

  localparam int INDEX_WIDTH = $clog2(LANES);

  // Lane select
  logic [INDEX_WIDTH-1:0] lane_index;
  logic [INDEX_WIDTH-1:0] lane_select;
  logic                   busy;

  // Stage registers
  logic                   valid_value;
  logic                   valid_product;
  logic                   valid_power;
  logic [31:0]            value_re;
  logic [31:0]            value_im;
  logic [31:0]            re_high_high;
  logic signed [32:0]     re_high_low;
  logic [31:0]            re_low_low;
  logic [31:0]            im_high_high;
  logic signed [32:0]     im_high_low;
  logic [31:0]            im_low_low;
  logic [63:0]            power;
  logic [63:0]            shifted;

  assign lane_select = park ? '0 : lane_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_index <= '0;
      busy <= 1'b0;
      valid_value <= 1'b0;
      valid_product <= 1'b0;
      valid_power <= 1'b0;
      pt_valid <= 1'b0;
    end else begin
      if (park) begin
        lane_index <= INDEX_WIDTH'(1);
        busy <= LANES > 1;
      end else if (busy) begin
        lane_index <= lane_index + INDEX_WIDTH'(1);
        busy <= lane_index != INDEX_WIDTH'(LANES - 1);
      end
      valid_value <= park || busy;
      valid_product <= valid_value;
      valid_power <= valid_product;
      pt_valid <= valid_power;
    end
  end

  // Selected lane
  always_ff @(posedge clk) begin
    value_re <= re[lane_select];
    value_im <= im[lane_select];
  end

  // Half products
  always_ff @(posedge clk) begin
    re_high_high <= 32'($signed(value_re[31:16]) * $signed(value_re[31:16]));
    re_high_low <= $signed(value_re[31:16]) * $signed({1'b0, value_re[15:0]});
    re_low_low <= value_re[15:0] * value_re[15:0];
    im_high_high <= 32'($signed(value_im[31:16]) * $signed(value_im[31:16]));
    im_high_low <= $signed(value_im[31:16]) * $signed({1'b0, value_im[15:0]});
    im_low_low <= value_im[15:0] * value_im[15:0];
  end

  // Sum of squares
  always_ff @(posedge clk) begin
    power <= {re_high_high, 32'd0} + {im_high_high, 32'd0} + 64'($signed({re_high_low, 17'd0})) + 64'($signed({im_high_low, 17'd0})) + 64'(re_low_low) + 64'(im_low_low);
  end

  // Scale and saturate
  assign shifted = power >> scale;

  always_ff @(posedge clk) begin
    if (shifted[63:16] != 48'd0) begin
      pt_data <= 16'hffff;
    end else begin
      pt_data <= shifted[15:0];
    end
  end

endmodule
