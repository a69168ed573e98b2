// Behavioural model of the kit's integrated clock gate for formal runs
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // A bitwise AND, so that formalff -declockgate finds the gate
  assign GCLK = CLK & enable_latch;

endmodule
