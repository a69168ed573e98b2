--- a/tb/axi_memory.sv
+++ b/tb/axi_memory.sv
@@ -59,6 +59,9 @@
   // error sits in the capture register, so at most four ARs follow the error.
   localparam int ARS_AFTER_ERROR = 4;
 
+  localparam int MAX_READ_RANGES = 1024;
+  localparam int MAX_READ_JOBS = 256;
+
   // ready modes: 0 high, 1 random, 2 long stalls, 3 long high stretches then random
   localparam int CHANNEL_AR = 0;
   localparam int CHANNEL_AW = 1;
@@ -105,6 +108,32 @@
   bit     error_seen;
   int     ars_after_error;
 
+  // read ranges of the case's jobs, from reads.hex
+  logic [111:0] read_range [0:MAX_READ_RANGES-1];
+  int           range_count;
+  int           job_count;
+  int           job_first_range [MAX_READ_JOBS];
+  int           job_last_range [MAX_READ_JOBS];
+  logic [3:0]   job_qos [MAX_READ_JOBS];
+  int           job_beats [MAX_READ_JOBS];
+
+  // The job of each AR, followed in stream order
+  int           read_job;
+  int           job_left [MAX_READ_JOBS];
+  bit           job_aborted [MAX_READ_JOBS];
+  logic [3:0]   last_qos;
+  bit           qos_quiet;
+  logic [3:0]   qos_at_reset;
+  bit           first_after_reset;
+
+  // ARQOS counts over the whole run
+  longint qos_checked;
+  longint qos_harmonic;
+  longint qos_kind_changes;
+  longint qos_after_error;
+  longint qos_after_reset;
+  longint qos_reset_from_harmonic;
+
   // read bursts in flight
   logic [39:0] read_address [$];
   int          read_left [$];
@@ -142,7 +171,7 @@
   bit           powered;
   int           reset_edges;
   logic         ar_pending;
-  logic [63:0]  ar_held;
+  logic [68:0]  ar_held;
   logic         aw_pending;
   logic [63:0]  aw_held;
   logic         w_pending;
@@ -181,6 +210,19 @@
     powered = 1'b0;
     reset_edges = 0;
     activity = 0;
+    range_count = 0;
+    job_count = 0;
+    read_job = -1;
+    last_qos = 4'd0;
+    qos_quiet = 1'b0;
+    qos_at_reset = 4'd0;
+    first_after_reset = 1'b0;
+    qos_checked = 0;
+    qos_harmonic = 0;
+    qos_kind_changes = 0;
+    qos_after_error = 0;
+    qos_after_reset = 0;
+    qos_reset_from_harmonic = 0;
     clear_state();
     clear_counters();
   end
@@ -284,6 +326,104 @@
     end
   endtask
 
+  // Ranges come in job order. Every range line of a job repeats its ARQOS and the beats it reads.
+  task automatic load_reads(string path);
+    range_count = 0;
+    job_count = 0;
+    read_job = -1;
+    if (!file_exists(path)) begin
+      fail("case files", {"missing ", path});
+      return;
+    end
+    for (int index = 0; index < MAX_READ_RANGES; index++)
+      read_range[index] = '1;
+    $readmemh(path, read_range);
+    while (range_count < MAX_READ_RANGES && read_range[range_count] != '1) begin
+      int job;
+      job = int'(read_range[range_count][107:96]);
+      if (job == job_count && job < MAX_READ_JOBS) begin
+        job_first_range[job] = range_count;
+        job_qos[job] = read_range[range_count][111:108];
+        job_beats[job] = int'(read_range[range_count][95:80]);
+        job_count++;
+      end else if (job != job_count - 1) begin
+        fail("case files", $sformatf("%s line %0d is out of job order", path, range_count + 1));
+        return;
+      end
+      job_last_range[job] = range_count;
+      range_count++;
+    end
+    if (range_count == MAX_READ_RANGES)
+      fail("case files", $sformatf("%s has no end line within %0d ranges", path, MAX_READ_RANGES));
+    restart_reads();
+  endtask
+
+  // A new command stream starts its jobs from the case's first job.
+  function automatic void restart_reads();
+    read_job = -1;
+    for (int job = 0; job < job_count; job++) begin
+      job_left[job] = job_beats[job];
+      job_aborted[job] = 1'b0;
+    end
+  endfunction
+
+  function automatic bit job_reads(int job, logic [39:0] address, logic [7:0] length);
+    if (job < 0 || job >= job_count)
+      return 1'b0;
+    for (int beat = 0; beat <= int'(length); beat++) begin
+      logic [39:0] beat_address;
+      bit          found;
+      beat_address = address + 40'(32 * beat);
+      found = 1'b0;
+      for (int index = job_first_range[job]; index <= job_last_range[job]; index++)
+        if (beat_address >= read_range[index][79:40] && beat_address <= read_range[index][39:0])
+          found = 1'b1;
+      if (!found)
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  // A job reads until its last beat is requested or an error response aborts it, and the next job
+  // starts only once no read is outstanding. Reads queued before the abort may still follow the
+  // error, so after it an AR that the next job does not read belongs to the aborted one.
+  function automatic void check_read_job(logic [39:0] address, logic [7:0] length, logic [3:0] qos);
+    int job;
+    if (read_job >= 0 && job_left[read_job] > 0 && !job_aborted[read_job])
+      job = read_job;
+    else if (read_job >= 0 && job_aborted[read_job] && (outstanding > 0 || !job_reads(read_job + 1, address, length)))
+      job = read_job;
+    else
+      job = read_job + 1;
+
+    if (job >= job_count) begin
+      fail("AR job", $sformatf("%0d beats at 0x%0h after the last job's reads", length + 1, address));
+      return;
+    end
+    if (job != read_job && outstanding > 0)
+      fail("AR job", $sformatf("job %0d starts at 0x%0h with %0d beats of job %0d outstanding", job, address, outstanding, read_job));
+    if (!job_reads(job, address, length)) begin
+      fail("AR job", $sformatf("%0d beats at 0x%0h are not all reads of job %0d", length + 1, address, job));
+      return;
+    end
+
+    if (qos != job_qos[job])
+      fail("AXI AR qos", $sformatf("qos %0d at 0x%0h, job %0d expects %0d", qos, address, job, job_qos[job]));
+    qos_checked++;
+    if (job_qos[job] != 4'd0)
+      qos_harmonic++;
+    if (job != read_job && job_qos[job] != last_qos)
+      qos_kind_changes++;
+    if (job == read_job && job_aborted[job])
+      qos_after_error++;
+    if (first_after_reset)
+      qos_after_reset++;
+    first_after_reset = 1'b0;
+    last_qos = job_qos[job];
+    read_job = job;
+    job_left[job] -= int'(length) + 1;
+  endfunction
+
   function automatic int compare();
     int mismatches;
     mismatches = 0;
@@ -358,7 +498,7 @@
       fail({"AXI ", channel, " size"}, $sformatf("size %0d, expected 5 (32 bytes)", size));
     if (burst != 2'b01)
       fail({"AXI ", channel, " burst type"}, $sformatf("burst %0d, expected INCR", burst));
-    if (lock != 1'b0 || cache != 4'b0011 || prot != 3'b000 || qos != 4'b0000)
+    if (lock != 1'b0 || cache != 4'b0011 || prot != 3'b000 || (channel == "AW" && qos != 4'b0000))
       fail({"AXI ", channel, " attributes"}, $sformatf("lock %0d cache %0h prot %0h qos %0h", lock, cache, prot, qos));
     if (address[4:0] != 5'd0)
       fail({"AXI ", channel, " alignment"}, $sformatf("address 0x%0h is not a multiple of 32", address));
@@ -379,8 +519,23 @@
     if (powered && reset_edges >= 2 && (arvalid || awvalid || wvalid))
       fail("AXI valid in reset", $sformatf("arvalid %0b awvalid %0b wvalid %0b with core_rst_n low", arvalid, awvalid, wvalid));
 
+    // ARQOS is 0 from the second edge of a reset until the first AR after it
+    if (reset_edges == 1)
+      qos_at_reset = arqos;
+    if (reset_edges == 2 && qos_at_reset != 4'd0)
+      qos_reset_from_harmonic++;
+    if (reset_edges >= 2) begin
+      qos_quiet = 1'b1;
+      first_after_reset = 1'b1;
+    end
+    if (rst_n && arvalid)
+      qos_quiet = 1'b0;
+    if (((powered && reset_edges >= 2) || (rst_n && qos_quiet)) && arqos != 4'd0)
+      fail("AXI AR qos in reset", $sformatf("arqos %0d with no AR since core_rst_n fell", arqos));
+
     if (!rst_n) begin
       clear_state();
+      read_job = -1;
       arready_q <= 1'b0;
       awready_q <= 1'b0;
       wready_q <= 1'b0;
@@ -402,14 +557,14 @@
         activity++;
 
       // a stalled request must hold
-      if (ar_pending && (!arvalid || {arid, araddr, arlen} != ar_held[51:0]))
+      if (ar_pending && (!arvalid || {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos} != ar_held))
         fail("AXI AR stability", "arvalid dropped or AR payload changed before arready");
       if (aw_pending && (!awvalid || {awid, awaddr, awlen} != aw_held[51:0]))
         fail("AXI AW stability", "awvalid dropped or AW payload changed before awready");
       if (w_pending && (!wvalid || {wlast, wstrb, wdata} != w_held))
         fail("AXI W stability", "wvalid dropped or W payload changed before wready");
       ar_pending = arvalid && !arready_q;
-      ar_held = {12'd0, arid, araddr, arlen};
+      ar_held = {arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos};
       aw_pending = awvalid && !awready_q;
       aw_held = {12'd0, awid, awaddr, awlen};
       w_pending = wvalid && !wready_q;
@@ -418,6 +573,7 @@
       // read requests
       if (ar_take) begin
         check_request("AR", arid, araddr, arlen, arsize, arburst, arlock, arcache, arprot, arqos, 16);
+        check_read_job(araddr, arlen, arqos);
         read_address.push_back(araddr);
         read_left.push_back(int'(arlen) + 1);
         read_due.push_back(cycle + longint'(read_latency));
@@ -540,6 +696,8 @@
           fail("AR after error", $sformatf("AR %0d after the error response, at 0x%0h: at most %0d may follow it",
                                            ars_after_error, araddr, ARS_AFTER_ERROR));
       end
+      if (read_job >= 0 && ((r_take && rresp[1]) || (b_take && bresp[1])))
+        job_aborted[read_job] = 1'b1;
       if (!error_seen && ((r_take && rresp[1]) || (b_take && bresp[1]))) begin
         error_seen = 1'b1;
         ars_after_error = 0;
--- a/tb/celery_hsum_tb.sv
+++ b/tb/celery_hsum_tb.sv
@@ -297,6 +297,8 @@
     last_ctl_edge = $realtime;
 
     if (cmd_valid && cmd_ready) begin
+      if (words_accepted == 0)
+        memory.restart_reads();
       if (clear_counters_on_accept) begin
         if (!memory.idle() || memory.outstanding != 0)
           fail("drain before reopening", $sformatf("first command word after a reset accepted with %0d reads outstanding or writes pending",
@@ -480,6 +482,7 @@
       fail("case LANES", $sformatf("%s was generated for LANES %0d, the design has %0d", folder, meta[9], LANES));
 
     memory.load(folder);
+    memory.load_reads({case_root, "/eco1/", name, "/reads.hex"});
     memory.read_latency = int'(meta[8]);
     memory.window_base = meta[13][39:0];
     memory.r_error_first = meta[2][39:0];
@@ -952,6 +955,9 @@
                memory.max_ars_after_error);
     end
 
+    $display("ARQOS checked on %0d AR handshakes: %0d of harmonic jobs, %0d first of a job after the other kind, %0d after an error, %0d first after a core reset; %0d core resets taken at ARQOS 8",
+             memory.qos_checked, memory.qos_harmonic, memory.qos_kind_changes, memory.qos_after_error,
+             memory.qos_after_reset, memory.qos_reset_from_harmonic);
     if (total_failures() == 0) begin
       $display("BENCH PASS");
     end else begin
