// Harmonic adder tree and threshold compare.
// Points are registered, summed over 1, 2, 4 and 8 harmonics, and compared (strictly greater)
// against the four thresholds. A fundamental with any pass gives one candidate record, which
// carries the sum of the highest passing level. Records are dropped while suppress is high.
module harmonic_sum
  import celery_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [19:0] in_f,
  input  logic [15:0] in_points [8],
  input  logic [7:0]  in_tag,
  input  logic [19:0] t1,
  input  logic [19:0] t2,
  input  logic [19:0] t4,
  input  logic [19:0] t8,
  input  logic        suppress,
  output logic        rec_valid,
  output logic [63:0] rec_data
);

  // Input stage
  logic        valid_point;
  logic [19:0] f_point;
  logic [7:0]  tag_point;
  logic [15:0] point [8];

  // Pair stage
  logic        valid_pair;
  logic [19:0] f_pair;
  logic [7:0]  tag_pair;
  logic [16:0] pair_1;
  logic [16:0] pair_2;
  logic [16:0] pair_3;
  logic [16:0] pair_4;
  logic [15:0] point_1;

  // Sum stage
  logic        valid_sum;
  logic [19:0] f_sum;
  logic [7:0]  tag_sum;
  logic [19:0] sum_1;
  logic [19:0] sum_2;
  logic [19:0] sum_4;
  logic [19:0] sum_8;

  // Compare
  logic [3:0]  pass;
  logic [19:0] best;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_point <= 1'b0;
      valid_pair <= 1'b0;
      valid_sum <= 1'b0;
      rec_valid <= 1'b0;
    end else begin
      valid_point <= in_valid;
      valid_pair <= valid_point;
      valid_sum <= valid_pair;
      rec_valid <= valid_sum && pass != 4'd0 && !suppress;
    end
  end

  // Point registers
  always_ff @(posedge clk) begin
    f_point <= in_f;
    tag_point <= in_tag;
    point <= in_points;
  end

  // Adder tree, pairs first
  always_ff @(posedge clk) begin
    f_pair <= f_point;
    tag_pair <= tag_point;
    point_1 <= point[0];
    pair_1 <= 17'(point[0]) + 17'(point[1]);
    pair_2 <= 17'(point[2]) + 17'(point[3]);
    pair_3 <= 17'(point[4]) + 17'(point[5]);
    pair_4 <= 17'(point[6]) + 17'(point[7]);
  end

  always_ff @(posedge clk) begin
    f_sum <= f_pair;
    tag_sum <= tag_pair;
    sum_1 <= 20'(point_1);
    sum_2 <= 20'(pair_1);
    sum_4 <= 20'(pair_1) + 20'(pair_2);
    sum_8 <= 20'(pair_1) + 20'(pair_2) + 20'(pair_3) + 20'(pair_4);
  end

  // Threshold compare
  assign pass[0] = sum_1 > t1;
  assign pass[1] = sum_2 > t2;
  assign pass[2] = sum_4 > t4;
  assign pass[3] = sum_8 > t8;

  always_comb begin
    if (pass[3]) begin
      best = sum_8;
    end else if (pass[2]) begin
      best = sum_4;
    end else if (pass[1]) begin
      best = sum_2;
    end else begin
      best = sum_1;
    end
  end

  // Candidate record
  always_ff @(posedge clk) begin
    rec_data <= {RECORD_CANDIDATE, pass, tag_sum, f_sum, 8'd0, best};
  end

endmodule
