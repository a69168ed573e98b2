`timescale 1ns/1ps

// Candidate stream sink: drives ready with selectable stalls
module stream_sink (
  input  logic clk,
  input  logic valid,
  output logic ready
);

  // stall modes: 0 none, 1 random, 2 long stalls, 3 held low
  int stall_mode;
  int stall_left;
  bit stall_phase;

  initial begin
    stall_mode = 0;
    stall_left = 0;
    stall_phase = 1'b0;
    ready = 1'b1;
  end

  always @(posedge clk) begin
    case (stall_mode)
      0: ready <= 1'b1;
      1: ready <= $urandom_range(0, 2) != 0;
      3: ready <= 1'b0;
      default: begin
        if (stall_left == 0) begin
          stall_phase = !stall_phase;
          stall_left = stall_phase ? $urandom_range(60, 500) : $urandom_range(10, 120);
        end
        stall_left--;
        ready <= !stall_phase;
      end
    endcase
  end

endmodule
