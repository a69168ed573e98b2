// Eight-entry asynchronous FIFO core with Gray pointers.
// The writer must never write when write_free is zero. read_data shows the head entry whenever
// read_valid is high, and the word is qualified by the synchronized write pointer.
module async_fifo #(
  parameter int WIDTH = 64
) (
  input  logic             scan_en,

  // Write side
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_free,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 8;

  logic [3:0] write_pointer;
  logic [3:0] write_gray;
  logic [3:0] read_pointer;
  logic [3:0] read_gray;
  logic [3:0] read_gray_seen;
  logic [3:0] write_gray_seen;
  logic [3:0] read_pointer_seen;
  logic [3:0] write_pointer_next;
  logic [3:0] read_pointer_next;
  logic [WIDTH-1:0] entry_data [DEPTH];

  // Write pointer
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Storage, one clock gate per entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate entry_gate (
      .clk(write_clk),
      .enable(write_enable && write_pointer[2:0] == entry),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry_data[entry] = word;
  end

  // Read pointer into the write domain
  sync_2ff #(
    .WIDTH(4)
  ) read_gray_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_gray_seen)
  );

  assign read_pointer_seen[3] = read_gray_seen[3];
  assign read_pointer_seen[2] = read_pointer_seen[3] ^ read_gray_seen[2];
  assign read_pointer_seen[1] = read_pointer_seen[2] ^ read_gray_seen[1];
  assign read_pointer_seen[0] = read_pointer_seen[1] ^ read_gray_seen[0];

  assign write_free = 4'd8 - (write_pointer - read_pointer_seen);

  // Read pointer
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Write pointer into the read domain
  sync_2ff #(
    .WIDTH(4)
  ) write_gray_sync (
    .clk(read_clk),
    .d(write_gray),
    .q(write_gray_seen)
  );

  assign read_valid = read_gray != write_gray_seen;
  assign read_data = entry_data[read_pointer[2:0]];

endmodule
