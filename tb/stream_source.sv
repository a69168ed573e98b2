`timescale 1ns/1ps

// Command word source with valid/ready handshake and selectable gaps
module stream_source (
  input  logic        clk,
  output logic        valid,
  input  logic        ready,
  output logic [63:0] data
);

  // gap modes: 0 none, 1 random, 2 long gaps
  int          gap_mode;
  logic [63:0] words [$];
  longint      accepted;
  int          gap_left;
  bit          gap_phase;

  initial begin
    gap_mode = 0;
    accepted = 0;
    gap_left = 0;
    gap_phase = 1'b0;
    valid = 1'b0;
    data = '0;
  end

  function automatic void push(logic [63:0] word);
    words.push_back(word);
  endfunction

  // Called around a reset, so valid drops at once and the queued words are lost.
  function automatic void flush();
    words.delete();
    valid = 1'b0;
    data = '0;
  endfunction

  function automatic bit empty();
    return words.size() == 0 && !valid;
  endfunction

  function automatic bit offer();
    case (gap_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 2) != 0;
      default: begin
        if (gap_left == 0) begin
          gap_phase = !gap_phase;
          gap_left = gap_phase ? $urandom_range(50, 400) : $urandom_range(5, 60);
        end
        gap_left--;
        return !gap_phase;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    logic taken;
    taken = valid && ready;
    if (taken) begin
      accepted++;
      if (words.size() > 0)
        void'(words.pop_front());
    end
    if (!valid || taken) begin
      if (words.size() > 0 && offer()) begin
        valid <= 1'b1;
        data <= words[0];
      end else begin
        valid <= 1'b0;
        data <= '0;
      end
    end
  end

endmodule
