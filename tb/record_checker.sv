`timescale 1ns/1ps

// Compares candidate-stream records with the expected list of a case
module record_checker (
  input  logic        clk,
  input  logic        valid,
  input  logic        ready,
  input  logic [63:0] data
);

  localparam int MAX_REPORTS = 12;

  // bit 64 set marks a record of an aborted job, of which only a prefix must arrive
  logic [64:0] expected [$];
  bit          enabled;
  int          failures;
  int          reports;
  longint      matched;
  longint      ignored;

  initial begin
    enabled = 1'b0;
    failures = 0;
    reports = 0;
    matched = 0;
    ignored = 0;
  end

  function automatic void fail(string check, string detail);
    failures++;
    if (reports < MAX_REPORTS)
      $display("BENCH FAIL %s: %s (t=%0.3f ns)", check, detail, $realtime);
    reports++;
  endfunction

  function automatic void clear();
    expected.delete();
  endfunction

  function automatic void expect_record(bit optional, logic [63:0] record);
    expected.push_back({optional, record});
  endfunction

  function automatic int required_left();
    int count;
    count = 0;
    foreach (expected[index])
      if (!expected[index][64])
        count++;
    return count;
  endfunction

  function automatic void finish(string label);
    if (required_left() > 0) begin
      foreach (expected[index]) begin
        if (!expected[index][64]) begin
          fail("missing record", $sformatf("%s: %0d expected records never came, first %017h",
                                           label, required_left(), expected[index]));
          break;
        end
      end
    end
    expected.delete();
  endfunction

  always @(posedge clk) begin
    if (valid && ready) begin
      if (!enabled) begin
        ignored++;
      end else begin
        // a record outside the current optional run ends that run
        while (expected.size() > 0 && expected[0][64] && expected[0][63:0] != data) begin
          while (expected.size() > 0 && expected[0][64])
            void'(expected.pop_front());
        end
        if (expected.size() == 0) begin
          fail("unexpected record", $sformatf("%016h after the last expected record", data));
        end else if (expected[0][63:0] != data) begin
          fail("record mismatch", $sformatf("expected %016h, seen %016h", expected[0][63:0], data));
          void'(expected.pop_front());
        end else begin
          matched++;
          void'(expected.pop_front());
        end
      end
    end
  end

endmodule
