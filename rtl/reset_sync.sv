// Reset synchronizer: asserts at once, releases after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic stable;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      meta <= 1'b1;
      stable <= 1'b1;
    end else begin
      meta <= 1'b0;
      stable <= meta;
    end
  end

  // Scan shift drives the reset straight from the pin
  assign rst = test_mode ? ~rst_n_async : stable;

endmodule
