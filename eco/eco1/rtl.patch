--- a/rtl/axi_master.sv
+++ b/rtl/axi_master.sv
@@ -11,6 +11,7 @@
   // read address pins
   output logic [39:0]  m_axi_araddr,
   output logic [7:0]   m_axi_arlen,
+  output logic [3:0]   m_axi_arqos,
   output logic         m_axi_arvalid,
   input  logic         m_axi_arready,
 
@@ -44,6 +45,7 @@
   input  logic [3:0]   read_len,
   input  logic         read_tile,
   input  logic [2:0]   read_bank,
+  input  logic         job_harm,
 
   // job control
   input  logic         job_clear,
@@ -155,9 +157,11 @@
     if (rst) begin
       m_axi_araddr <= 40'd0;
       m_axi_arlen <= 8'd0;
+      m_axi_arqos <= 4'd0;
     end else if (ar_load) begin
       m_axi_araddr <= {request_addr_q[request_read_q], 5'd0};
       m_axi_arlen <= {4'd0, request_len_q[request_read_q]};
+      m_axi_arqos <= {job_harm, 3'b000};
     end
   end
 
--- a/rtl/celery_hsum.sv
+++ b/rtl/celery_hsum.sv
@@ -83,7 +83,6 @@
   assign m_axi_arlock = 1'b0;
   assign m_axi_arcache = 4'b0011;
   assign m_axi_arprot = 3'b000;
-  assign m_axi_arqos = 4'b0000;
   assign m_axi_awid = 4'd0;
   assign m_axi_awsize = 3'd5;
   assign m_axi_awburst = 2'b01;
@@ -179,6 +178,7 @@
   logic [3:0]   read_len;
   logic         read_tile;
   logic [2:0]   read_bank;
+  logic         job_harm;
   logic         job_clear;
   logic         drain;
   logic [7:0]   tile_beats;
@@ -229,6 +229,7 @@
     .read_len           (read_len),
     .read_tile          (read_tile),
     .read_bank          (read_bank),
+    .job_harm           (job_harm),
     .job_clear          (job_clear),
     .drain              (drain),
     .tile_beats         (tile_beats),
@@ -290,6 +291,7 @@
     .scan_en          (scan_en),
     .m_axi_araddr     (m_axi_araddr),
     .m_axi_arlen      (m_axi_arlen),
+    .m_axi_arqos      (m_axi_arqos),
     .m_axi_arvalid    (m_axi_arvalid),
     .m_axi_arready    (m_axi_arready),
     .m_axi_awaddr     (m_axi_awaddr),
@@ -313,6 +315,7 @@
     .read_len         (read_len),
     .read_tile        (read_tile),
     .read_bank        (read_bank),
+    .job_harm         (job_harm),
     .job_clear        (job_clear),
     .drain            (drain),
     .tile_beats       (tile_beats),
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -26,6 +26,7 @@
   output logic [3:0]   read_len,
   output logic         read_tile,
   output logic [2:0]   read_bank,
+  output logic         job_harm,
   output logic         job_clear,
   output logic         drain,
   output logic [7:0]   tile_beats,
@@ -109,6 +110,7 @@
   assign corr_abort = abort_q && !harm_q;
   assign sum_suppress = abort_q;
   assign seq_idle = (state_q == STATE_IDLE) && writes_idle;
+  assign job_harm = harm_q;
 
   // job fields
   logic [7:0]  tag_q;
