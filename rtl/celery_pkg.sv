// Shared sizes, job descriptor and stream codes
package celery_pkg;

  localparam int LANES = 4;

  // Command opcodes
  localparam logic [3:0] OP_TEMPLATE = 4'd1;
  localparam logic [3:0] OP_THRESH = 4'd2;
  localparam logic [3:0] OP_SCALE = 4'd3;
  localparam logic [3:0] OP_CORR = 4'd4;
  localparam logic [3:0] OP_HARM = 4'd5;

  // Payload lengths in words
  localparam logic [7:0] LENGTH_TEMPLATE = 8'd16;
  localparam logic [7:0] LENGTH_THRESH = 8'd2;
  localparam logic [7:0] LENGTH_SCALE = 8'd0;
  localparam logic [7:0] LENGTH_CORR = 8'd3;
  localparam logic [7:0] LENGTH_HARM = 8'd9;

  // Candidate stream record types
  localparam logic [3:0] RECORD_CANDIDATE = 4'd1;
  localparam logic [3:0] RECORD_DONE = 4'd2;
  localparam logic [3:0] RECORD_ERROR = 4'd3;
  localparam logic [3:0] RECORD_BADPKT = 4'd4;

  // Done record job codes
  localparam logic [3:0] DONE_CORR = 4'd4;
  localparam logic [3:0] DONE_HARM = 4'd5;

  // Job kinds
  localparam logic [1:0] JOB_CORR = 2'd0;
  localparam logic [1:0] JOB_HARM = 2'd1;
  localparam logic [1:0] JOB_BADPKT = 2'd2;

  // Fields of one kind are don't-care for the others. Z counts trials (1 to 32).
  typedef struct packed {
    logic [1:0] kind;
    logic [7:0] tag;
    logic [6:0] K;
    logic [10:0] N;
    logic [5:0] Z;
    logic [15:0] T;
    logic [39:0] spec_base;
    logic [39:0] plane_base;
    logic [39:0] row_stride;
    logic [15:0] S;
    logic [19:0] f0;
    logic [1:8][39:0] row_base;
    logic [15:0] badpkt_header;
  } job_t;

endpackage
