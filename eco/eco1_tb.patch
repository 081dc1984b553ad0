diff --git a/tb/wge_tb.sv b/tb/wge_tb.sv
index 887d3be..cb96166 100644
--- a/tb/wge_tb.sv
+++ b/tb/wge_tb.sv
@@ -9,9 +9,10 @@ module wge_tb;
   localparam logic [11:0] ADDRESS_CYCLES = 12'h014;
   localparam logic [11:0] ADDRESS_ERROR = 12'h018;
   localparam logic [31:0] ID_VALUE = 32'h5747_4531;
-  localparam logic [31:0] CONFIG_VALUE = 32'h0000_1034;
+  localparam logic [31:0] CONFIG_VALUE = 32'h0001_1034;
   localparam logic [31:0] STATUS_BUSY = 32'h1;
   localparam logic [31:0] STATUS_DONE = 32'h2;
+  localparam logic [31:0] STATUS_NONFINITE = 32'h4;
   localparam logic [31:0] ERROR_START_BUSY = 32'h1;
   localparam logic [31:0] ERROR_START_ZERO = 32'h2;
   localparam logic [1:0] OKAY = 2'b00;
@@ -38,15 +39,23 @@ module wge_tb;
   // at that edge. From the next edge on the stream ready signals and m_res_valid must be low.
   localparam int RESET_ENTRY_EDGES = 1;
 
-  // The AXI ready signals are checked low during a core reset only after rst_n has been low for this many clk
-  // edges, which covers the core's reset tree and one s_axi_aclk period for the AXI side to see it.
-  localparam int AXI_CORE_RESET_EDGES = 6;
+  // rst_n reaches the core's registers through two ranks. The AXI ready signals must be low at every s_axi_aclk edge
+  // after the first one that samples rst_n low, through the edge at which the last rank takes rst_n high again. How
+  // long they stay low after that is not checked.
+  localparam int CORE_TREE_EDGES = 2;
 
   localparam int AXI_TIMEOUT = 4000;
-  // STATUS shows the end of a job this many clk edges after the edge that accepts m_res_last
+  // STATUS shows the end of a job, and NONFINITE the set of any beat, this many clk edges after the edge that
+  // accepts the beat
   localparam int JOB_END_EDGES = 5;
   localparam int MAX_ERRORS = 10;
 
+  // result beats from result_stop on are not taken
+  localparam int NO_STOP = 1 << 30;
+
+  // clk cycles from the reference point of a timed write to the falling edge at which it is presented
+  localparam int WRITE_LEAD = 8;
+
   // ports
   logic clk;
   logic rst_n;
@@ -132,6 +141,7 @@ module wge_tb;
   logic [255:0] act_memory [MAX_BLOCKS * ACT_BEATS + 1];
   logic [63:0] grad_memory [MAX_BLOCKS * GRAD_BEATS + 1];
   logic [127:0] result_memory [RESULT_BEATS + 1];
+  logic [7:0] nonfinite_memory [RESULT_BEATS + 1];
   logic [31:0] meta_memory [2];
   int case_blocks;
   string case_name;
@@ -152,6 +162,8 @@ module wge_tb;
   int result_flow;
   int result_ready_percent;
   bit result_hold;
+  int result_stop;
+  int flag_from;
   longint start_cycle;
 
   // stream state, owned by the stream processes
@@ -160,7 +172,9 @@ module wge_tb;
   int result_index;
   longint act_first_cycle;
   longint result_last_cycle;
+  longint result_taken_cycle;
   int rst_low_edges;
+  int rst_high_edges;
 
   // axi state, owned by the axi monitor
   int aw_count;
@@ -170,8 +184,10 @@ module wge_tb;
   int r_count;
   int axi_reset_count;
   int axi_low_edges;
+  int rst_low_axi_edges;
   longint aw_cycle;
   longint w_cycle;
+  longint ar_cycle;
   logic [1:0] b_resp_seen;
   logic [1:0] r_resp_seen;
   logic [31:0] r_data_seen;
@@ -223,6 +239,7 @@ module wge_tb;
   always @(posedge clk) begin
     clk_count <= clk_count + 1;
     rst_low_edges <= rst_n ? 0 : (rst_low_edges < 1000 ? rst_low_edges + 1 : rst_low_edges);
+    rst_high_edges <= !rst_n ? 0 : (rst_high_edges < 1000 ? rst_high_edges + 1 : rst_high_edges);
   end
 
   always @(posedge clk) begin
@@ -380,6 +397,7 @@ module wge_tb;
         if (index == RESULT_BEATS - 1) begin
           result_last_cycle <= clk_count;
         end
+        result_taken_cycle <= clk_count;
         index++;
       end
     end
@@ -391,7 +409,7 @@ module wge_tb;
       FLOW_RANDOM: ready = (result_random % 100) < result_ready_percent;
       default: ready = 1'b1;
     endcase
-    m_res_ready <= ready && !result_hold;
+    m_res_ready <= ready && !result_hold && index < result_stop;
     result_index <= index;
   end
 
@@ -406,13 +424,22 @@ module wge_tb;
     int writes_open;
     bit axi_in_reset;
     bit core_in_reset;
+    string stage;
     axi_in_reset = !s_axi_aresetn && axi_low_edges >= 1;
-    core_in_reset = !rst_n && rst_low_edges + 1 >= AXI_CORE_RESET_EDGES;
+    core_in_reset = rst_low_axi_edges >= 1 && (!rst_n || rst_high_edges < CORE_TREE_EDGES);
     axi_low_edges <= s_axi_aresetn ? 0 : axi_low_edges + 1;
+    rst_low_axi_edges <= !rst_n ? rst_low_axi_edges + 1 : (core_in_reset ? rst_low_axi_edges : 0);
     if (checks_on) begin
       if ((axi_in_reset || core_in_reset) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
-        fail($sformatf("AXI ready high during %0s reset: awready %0b wready %0b arready %0b",
-                       axi_in_reset ? "AXI" : "core", s_axi_awready, s_axi_wready, s_axi_arready));
+        if (axi_in_reset) begin
+          stage = "AXI reset";
+        end else if (!rst_n) begin
+          stage = $sformatf("core reset, s_axi_aclk edge %0d with rst_n low", rst_low_axi_edges + 1);
+        end else begin
+          stage = $sformatf("core reset, clk edge %0d with rst_n high again", rst_high_edges + 1);
+        end
+        fail($sformatf("AXI ready high during %0s: awready %0b wready %0b arready %0b", stage, s_axi_awready,
+                       s_axi_wready, s_axi_arready));
       end
       if (axi_in_reset && (s_axi_bvalid || s_axi_rvalid)) begin
         fail($sformatf("AXI response during AXI reset: bvalid %0b rvalid %0b", s_axi_bvalid, s_axi_rvalid));
@@ -458,6 +485,7 @@ module wge_tb;
       end
       if (s_axi_arvalid && s_axi_arready) begin
         ar_count <= ar_count + 1;
+        ar_cycle <= clk_count;
       end
       if (s_axi_rvalid && s_axi_rready && ar_count > r_count) begin
         r_count <= r_count + 1;
@@ -651,6 +679,7 @@ module wge_tb;
     act_mark = {8{32'hA5C3_5A3C}};
     grad_mark = {2{32'hA5C3_5A3C}};
     result_mark = {4{32'h7FBA_DBAD}};
+    for (int index = 0; index <= RESULT_BEATS; index++) nonfinite_memory[index] = 8'hFF;
     meta_memory[0] = 32'h0;
     meta_memory[1] = 32'h0;
     for (int index = 0; index <= MAX_BLOCKS * ACT_BEATS; index++) act_memory[index] = act_mark;
@@ -667,8 +696,9 @@ module wge_tb;
     $readmemh({"tests/cases/", name, ".act.hex"}, act_memory, 0, case_blocks * ACT_BEATS - 1);
     $readmemh({"tests/cases/", name, ".grad.hex"}, grad_memory, 0, case_blocks * GRAD_BEATS - 1);
     $readmemh({"tests/cases/", name, ".res.hex"}, result_memory, 0, RESULT_BEATS - 1);
+    $readmemh({"tests/cases/", name, ".nonfinite.hex"}, nonfinite_memory, 0, RESULT_BEATS - 1);
     if (act_memory[case_blocks * ACT_BEATS - 1] === act_mark || grad_memory[case_blocks * GRAD_BEATS - 1] === grad_mark
-        || result_memory[RESULT_BEATS - 1] === result_mark) begin
+        || result_memory[RESULT_BEATS - 1] === result_mark || nonfinite_memory[RESULT_BEATS - 1] === 8'hFF) begin
       fail($sformatf("case %0s: a hex file is short", name));
     end
   endtask
@@ -680,6 +710,8 @@ module wge_tb;
     grad_total = case_blocks * GRAD_BEATS;
     act_on = 1'b1;
     grad_on = 1'b1;
+    result_stop = NO_STOP;
+    flag_from = 0;
     stream_epoch++;
     clocks(2);
   endtask
@@ -688,9 +720,20 @@ module wge_tb;
     job_open = 1'b0;
     act_on = 1'b0;
     grad_on = 1'b0;
+    result_stop = NO_STOP;
     stream_epoch++;
   endtask
 
+  // NONFINITE as the beats taken since it was last cleared leave it
+  function automatic bit nonfinite_due();
+    for (int index = flag_from; index < result_index && index < RESULT_BEATS; index++) begin
+      if (nonfinite_memory[index] != 8'h0) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   task automatic start_job(input string name, input bit write_blocks = 1'b1);
     logic [1:0] response;
     bit completed;
@@ -722,12 +765,14 @@ module wge_tb;
   task automatic finish_job(input int limit);
     logic [31:0] cycles;
     logic [31:0] status;
+    logic [31:0] expected;
     longint issued;
     longint lower;
     longint upper;
     wait_job(limit);
     clocks(JOB_END_EDGES);
     job_open = 1'b0;
+    expected = nonfinite_due() ? STATUS_DONE | STATUS_NONFINITE : STATUS_DONE;
     if (act_index != act_total || grad_index != grad_total) begin
       fail($sformatf("job %0s ended with %0d activation and %0d gradient beats taken", case_name, act_index,
                      grad_index));
@@ -735,10 +780,10 @@ module wge_tb;
     note($sformatf("job %0s done, %0d cycles from the first activation beat to m_res_last", case_name,
                    result_last_cycle - act_first_cycle));
     read_register(ADDRESS_STATUS, status);
-    if (status !== STATUS_DONE) begin
+    if (status !== expected) begin
       fail($sformatf("STATUS reads %08h after m_res_last of job %0s was accepted at cycle %0d, expected %08h",
-                     status, case_name, result_last_cycle, STATUS_DONE));
-      for (int attempt = 0; attempt < 20 && status !== STATUS_DONE; attempt++) begin
+                     status, case_name, result_last_cycle, expected));
+      for (int attempt = 0; attempt < 20 && status !== expected; attempt++) begin
         issued = clk_count;
         read_register(ADDRESS_STATUS, status);
       end
@@ -1012,6 +1057,111 @@ module wge_tb;
     check_register(ADDRESS_STATUS, 32'h0, "core reset right after a START");
     check_idle(100, "core reset right after a START");
     run_job("one_block", 4000);
+
+    // core reset against the phase of s_axi_aclk, with requests at its first s_axi_aclk edge and after it
+    core_reset_phases();
+  endtask
+
+  // The first low edge of the 4-cycle core reset is a rising s_axi_aclk edge in phase 0 and the clk edge after one
+  // in phase 1. A write of 0x100 to NUM_BLOCKS and a read of it are presented together just before the first
+  // s_axi_aclk edge of the reset when early is set, and just after it otherwise.
+  task automatic reset_phase_case(input int phase, input bit early);
+    logic [31:0] data;
+    logic [31:0] blocks;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    logic [1:0] write_expected;
+    logic [1:0] read_expected;
+    bit write_completed;
+    bit read_completed;
+    longint low_edge;
+    longint axi_edge;
+    longint high_edge;
+    longint release_edge;
+    longint write_edge;
+    string what;
+    what = $sformatf("core reset at phase %0d, requests %0s its first s_axi_aclk edge", phase,
+                     early ? "before" : "after");
+    write_register(ADDRESS_NUM_BLOCKS, 32'h0F0F);
+    check_register(ADDRESS_NUM_BLOCKS, 32'h0F0F, $sformatf("%0s, before the reset", what));
+
+    // rst_n falls
+    if (phase == 0) begin
+      axi_before_edge();
+    end else begin
+      axi_point();
+    end
+    rst_n = 1'b0;
+    low_edge = clk_count;
+    axi_edge = low_edge + phase;
+    high_edge = low_edge + 4;
+    release_edge = high_edge + CORE_TREE_EDGES;
+
+    // requests and ready
+    if (early) begin
+      clocks(phase);
+    end else begin
+      axi_point();
+    end
+    fork
+      axi_write(ADDRESS_NUM_BLOCKS, 32'h100, 4'hF, ORDER_TOGETHER, 1'b0, write_response, write_completed);
+      axi_read(ADDRESS_NUM_BLOCKS, data, read_response, read_completed);
+      while (clk_count < release_edge) begin
+        if (clk_count == high_edge) begin
+          rst_n = 1'b1;
+        end
+        if (!s_axi_aclk && clk_count > axi_edge && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
+          fail($sformatf("%0s: AXI ready high at s_axi_aclk edge %0d: awready %0b wready %0b arready %0b", what,
+                         clk_count, s_axi_awready, s_axi_wready, s_axi_arready));
+        end
+        clocks(1);
+      end
+    join
+    if (!write_completed || !read_completed) begin
+      return;
+    end
+
+    // A request taken at the first s_axi_aclk edge of the reset is refused and not performed. A later one must wait
+    // until the core has left reset, and is then performed.
+    write_edge = aw_cycle > w_cycle ? aw_cycle : w_cycle;
+    note($sformatf("%0s: rst_n low from edge %0d to %0d, write taken at edge %0d (%02b), read at edge %0d (%02b)",
+                   what, low_edge, high_edge - 1, write_edge, write_response, ar_cycle, read_response));
+    if (write_edge > axi_edge && write_edge < release_edge) begin
+      fail($sformatf("%0s: write taken at edge %0d, before the core left reset at edge %0d", what, write_edge,
+                     release_edge));
+    end
+    if (ar_cycle > axi_edge && ar_cycle < release_edge) begin
+      fail($sformatf("%0s: read taken at edge %0d, before the core left reset at edge %0d", what, ar_cycle,
+                     release_edge));
+    end
+    write_expected = write_edge <= axi_edge ? SLVERR : OKAY;
+    read_expected = ar_cycle <= axi_edge ? SLVERR : OKAY;
+    blocks = write_expected == OKAY ? 32'h100 : 32'h0;
+    if (write_response !== write_expected) begin
+      fail($sformatf("%0s: write taken at edge %0d answered %02b, expected %02b", what, write_edge, write_response,
+                     write_expected));
+    end
+    if (read_response !== read_expected) begin
+      fail($sformatf("%0s: read taken at edge %0d answered %02b, expected %02b", what, ar_cycle, read_response,
+                     read_expected));
+    end else if (read_expected == OKAY && data !== (ar_cycle >= write_edge ? blocks : 32'h0)) begin
+      fail($sformatf("%0s: read taken at edge %0d returned %08h, expected %08h", what, ar_cycle, data,
+                     ar_cycle >= write_edge ? blocks : 32'h0));
+    end
+
+    // registers after the reset
+    check_register(ADDRESS_NUM_BLOCKS, blocks, what);
+    check_register(ADDRESS_STATUS, 32'h0, what);
+    check_register(ADDRESS_ERROR, 32'h0, what);
+  endtask
+
+  task automatic core_reset_phases();
+    for (int early = 0; early < 2; early++) begin
+      for (int phase = 0; phase < 2; phase++) begin
+        reset_phase_case(phase, early);
+      end
+    end
+    check_idle(100, "after the core resets");
   endtask
 
   task automatic test_reset_stall();
@@ -1286,6 +1436,8 @@ module wge_tb;
     write_register(ADDRESS_STATUS, 32'h0);
     write_register(ADDRESS_STATUS, STATUS_DONE, 4'b1110);
     check_register(ADDRESS_STATUS, STATUS_DONE, "DONE after writes of 0");
+    write_register(ADDRESS_STATUS, STATUS_NONFINITE);
+    check_register(ADDRESS_STATUS, STATUS_DONE, "DONE after a write of 1 to NONFINITE");
     write_register(ADDRESS_NUM_BLOCKS, 32'h0);
     write_register(ADDRESS_CTRL, 32'h1);
     check_register(ADDRESS_STATUS, STATUS_DONE, "DONE after a refused START");
@@ -1303,6 +1455,390 @@ module wge_tb;
     check_register(ADDRESS_ERROR, 32'h0, "ERROR after the second job");
   endtask
 
+  // non-finite results
+  task automatic wait_presented(input int limit);
+    int waited;
+    waited = 0;
+    while (!m_res_valid && waited < limit) begin
+      clocks(1);
+      waited++;
+    end
+    if (!m_res_valid) begin
+      fail($sformatf("job %0s: result beat %0d not presented after %0d cycles", case_name, result_index, limit));
+    end
+  endtask
+
+  // the beats before the given one are taken and their sets have reached STATUS
+  task automatic hold_before(input int beat, input int limit);
+    result_stop = beat;
+    wait_result_beats(beat, limit);
+    wait_presented(limit);
+    clocks(JOB_END_EDGES);
+  endtask
+
+  task automatic clear_nonfinite(input logic [31:0] expected, input string what);
+    write_register(ADDRESS_STATUS, STATUS_NONFINITE);
+    flag_from = result_index;
+    check_register(ADDRESS_STATUS, expected, what);
+  endtask
+
+  task automatic close_job();
+    clocks(JOB_END_EDGES);
+    job_open = 1'b0;
+    if (act_index != act_total || grad_index != grad_total || result_index != RESULT_BEATS) begin
+      fail($sformatf("job %0s ended with %0d activation, %0d gradient and %0d result beats taken", case_name,
+                     act_index, grad_index, result_index));
+    end
+  endtask
+
+  // The held result beat is taken offset clk edges after the edge that takes a write (before it when offset is
+  // negative), and the offset seen at the ports is returned. With next_job set the beat must be the last of its
+  // job, and the streams are armed for a new job as soon as it is taken, so that a START in the write can open it.
+  task automatic release_with_write(input int offset, input logic [11:0] address, input logic [31:0] data,
+                                    input bit next_job, output int measured);
+    logic [1:0] response;
+    bit completed;
+    bit taken;
+    int beat;
+    int waited;
+    beat = result_index;
+    taken = 1'b0;
+    measured = -100;
+    if (offset < 1 - WRITE_LEAD || (next_job && offset > -1)) begin
+      fail($sformatf("timed write: offset %0d out of range", offset));
+      return;
+    end
+    axi_before_edge();
+    fork
+      begin
+        clocks(WRITE_LEAD);
+        axi_write(address, data, 4'hF, ORDER_TOGETHER, next_job, response, completed);
+        if (!completed || response !== OKAY) begin
+          fail($sformatf("timed write of %08h to %03h answered %02b", data, address, response));
+        end
+      end
+      begin
+        clocks(WRITE_LEAD + offset - 1);
+        result_stop = beat + 1;
+        waited = 0;
+        while (result_index == beat && waited < 100) begin
+          clocks(1);
+          waited++;
+        end
+        taken = result_index != beat;
+        if (!taken) begin
+          fail($sformatf("job %0s: released result beat %0d not taken", case_name, beat));
+        end else if (next_job) begin
+          if (act_index != act_total || grad_index != grad_total) begin
+            fail($sformatf("job %0s ended with %0d activation and %0d gradient beats taken", case_name, act_index,
+                           grad_index));
+          end
+          arm_streams();
+        end
+      end
+    join
+    if (!taken) begin
+      return;
+    end
+    measured = int'(result_taken_cycle - aw_cycle);
+    if (measured != offset || aw_cycle != w_cycle) begin
+      fail($sformatf("timed write taken at cycles %0d and %0d, result beat %0d at %0d, offset %0d expected", aw_cycle,
+                     w_cycle, beat, result_taken_cycle, offset));
+    end
+  endtask
+
+  // The last beat of every job in this sweep is NaN. A START is accepted only at an edge after the one at which
+  // BUSY falls, so a START that is accepted beside one that is refused when the beat is taken one edge later
+  // reached the registers at the first edge with BUSY low. The edges from taking a write to performing it are
+  // returned.
+  task automatic start_sweep(output int write_edges);
+    logic [31:0] error;
+    int offset;
+    int measured;
+    int accepted;
+    int refused;
+    bit running;
+    accepted = -100;
+    refused = 100;
+    offset = -2;
+    write_edges = -1;
+    start_job("nan_last");
+    running = 1'b1;
+    for (int trial = 0; trial < 6 && refused != accepted + 1; trial++) begin
+      if (offset > -1 || offset < 1 - WRITE_LEAD) begin
+        fail($sformatf("START sweep left its range at offset %0d", offset));
+        break;
+      end
+      if (!running) begin
+        start_job("nan_last");
+        running = 1'b1;
+      end
+      hold_before(RESULT_BEATS - 1, 4000);
+      clear_nonfinite(STATUS_BUSY, "NONFINITE cleared before the last beat");
+      release_with_write(offset, ADDRESS_CTRL, 32'h1, 1'b1, measured);
+      clocks(4);
+      read_register(ADDRESS_ERROR, error);
+      if (error === 32'h0) begin
+        note($sformatf("START accepted, last beat taken %0d edges after the START write", measured));
+        check_register(ADDRESS_STATUS, STATUS_BUSY, $sformatf("START after a NaN last beat taken %0d edges after it",
+                                                              measured));
+        accepted = measured > accepted ? measured : accepted;
+        offset = measured + 1;
+      end else begin
+        note($sformatf("START refused, last beat taken %0d edges after the START write", measured));
+        if (error !== ERROR_START_BUSY) begin
+          fail($sformatf("ERROR reads %08h after a START at the end of a job", error));
+        end
+        check_register(ADDRESS_STATUS, STATUS_DONE | STATUS_NONFINITE, "refused START after a NaN last beat");
+        write_register(ADDRESS_ERROR, ERROR_START_BUSY);
+        job_open = 1'b0;
+        running = 1'b0;
+        refused = measured < refused ? measured : refused;
+        offset = measured - 1;
+      end
+    end
+    if (refused != accepted + 1) begin
+      fail($sformatf("START sweep: highest offset accepted %0d, lowest refused %0d", accepted, refused));
+    end else begin
+      write_edges = accepted + JOB_END_EDGES + 1;
+      note($sformatf("START sweep: a START performed %0d edges after its write was taken met the first edge with %0s",
+                     write_edges, "BUSY low"));
+    end
+    if (running) begin
+      finish_job(4000);
+    end
+  endtask
+
+  task automatic test_nonfinite_last();
+    string names [2] = '{"inf_last", "nan_last"};
+    logic [31:0] status;
+    int reads;
+    check_register(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG");
+    foreach (names[which]) begin
+      start_job(names[which]);
+      hold_before(RESULT_BEATS - 1, 4000);
+      check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "before the last beat");
+
+      // W1C per bit and per strobe
+      write_register(ADDRESS_STATUS, STATUS_NONFINITE, 4'b1110);
+      check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "after a write with strobe 1110");
+      write_register(ADDRESS_STATUS, STATUS_DONE);
+      check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "after a write of 1 to DONE");
+      clear_nonfinite(STATUS_BUSY, "after a write of 1 to NONFINITE");
+
+      // the last beat is non-finite and sets nothing while it is held
+      for (int round = 0; round < 4; round++) begin
+        clocks(40);
+        if (!m_res_valid || result_index != RESULT_BEATS - 1) begin
+          fail($sformatf("last beat not held: m_res_valid %0b, %0d beats taken", m_res_valid, result_index));
+        end
+        check_register(ADDRESS_STATUS, STATUS_BUSY, "while the last beat is held");
+      end
+
+      // DONE and NONFINITE are set at one edge, so no read may show one without the other. The second job is
+      // released one cycle later against s_axi_aclk than the first.
+      axi_before_edge();
+      clocks(which);
+      result_stop = NO_STOP;
+      reads = 0;
+      do begin
+        read_register(ADDRESS_STATUS, status);
+        reads++;
+        if (status[2:1] == 2'b01 || status[2:1] == 2'b10) begin
+          fail($sformatf("%0s: STATUS reads %08h after the last beat was released", case_name, status));
+        end
+      end while (status[1] !== 1'b1 && reads < 20);
+      note($sformatf("%0s: STATUS %08h in read %0d after the last beat was released", case_name, status, reads));
+      close_job();
+      check_register(ADDRESS_STATUS, STATUS_DONE | STATUS_NONFINITE, "after a non-finite last beat alone");
+    end
+    run_job("finite", 4000);
+  endtask
+
+  task automatic test_nonfinite_first();
+    start_job("nan_first");
+    result_stop = 0;
+    wait_presented(4000);
+    for (int round = 0; round < 3; round++) begin
+      clocks(40);
+      if (!m_res_valid || result_index != 0) begin
+        fail($sformatf("first beat not held: m_res_valid %0b, %0d beats taken", m_res_valid, result_index));
+      end
+      check_register(ADDRESS_STATUS, STATUS_BUSY, "while the first beat is held");
+    end
+    hold_before(1, 100);
+    check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "after the first beat alone");
+    clear_nonfinite(STATUS_BUSY, "after a write of 1 to NONFINITE");
+    hold_before(128, 1000);
+    check_register(ADDRESS_STATUS, STATUS_BUSY, "after beats 1 to 127");
+    result_stop = NO_STOP;
+    finish_job(4000);
+  endtask
+
+  task automatic test_nonfinite_lanes();
+    int beat;
+    start_job("inf_lanes");
+    for (int lane = 0; lane < 4; lane++) begin
+      beat = 128 * lane + 100;
+      hold_before(beat, 4000);
+      clear_nonfinite(STATUS_BUSY, $sformatf("before beat %0d", beat));
+      hold_before(beat + 1, 100);
+      check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE,
+                     $sformatf("after beat %0d alone, infinite in lane %0d", beat, lane));
+    end
+    result_stop = NO_STOP;
+    finish_job(4000);
+  endtask
+
+  task automatic test_nonfinite_jobs();
+    string names [5] = '{"nan_last", "finite", "inf_last", "finite", "nan_first"};
+    check_register(ADDRESS_CONFIG, CONFIG_VALUE, "CONFIG");
+    foreach (names[index]) begin
+      start_job(names[index]);
+      check_register(ADDRESS_STATUS, STATUS_BUSY, "STATUS right after START");
+      finish_job(5000);
+    end
+  endtask
+
+  task automatic test_nonfinite_start();
+    int write_edges;
+    start_sweep(write_edges);
+  endtask
+
+  task automatic test_nonfinite_clear();
+    int write_edges;
+    int exact;
+    int measured;
+    int beat;
+    start_sweep(write_edges);
+    if (write_edges < 0) begin
+      return;
+    end
+
+    // a beat taken offset edges after the write sets NONFINITE at the write's own edge when offset + 5 equals
+    // write_edges
+    exact = write_edges - JOB_END_EDGES;
+    start_job("inf_last");
+    hold_before(384, 4000);
+    clear_nonfinite(STATUS_BUSY, "before beat 384");
+    for (int offset = exact - 2; offset <= exact + 2; offset++) begin
+      beat = result_index;
+      release_with_write(offset, ADDRESS_STATUS, STATUS_NONFINITE, 1'b0, measured);
+      clocks(JOB_END_EDGES + 2);
+      note($sformatf("W1C performed %0d edges after the set of beat %0d", write_edges - offset - JOB_END_EDGES,
+                     beat));
+      if (offset >= exact) begin
+        check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE,
+                       $sformatf("W1C %0d edges after the set of beat %0d", write_edges - offset - JOB_END_EDGES,
+                                 beat));
+        clear_nonfinite(STATUS_BUSY, "after a W1C sweep step");
+      end else begin
+        check_register(ADDRESS_STATUS, STATUS_BUSY,
+                       $sformatf("W1C %0d edges after the set of beat %0d", write_edges - offset - JOB_END_EDGES,
+                                 beat));
+        flag_from = result_index;
+      end
+    end
+
+    // W1C of DONE and NONFINITE at the edge that sets both, and one edge after it
+    for (int late = 0; late < 2; late++) begin
+      if (late) begin
+        start_job("inf_last");
+      end
+      hold_before(RESULT_BEATS - 1, 4000);
+      clear_nonfinite(STATUS_BUSY, "before the last beat");
+      release_with_write(exact - late, ADDRESS_STATUS, STATUS_DONE | STATUS_NONFINITE, 1'b0, measured);
+      close_job();
+      check_register(ADDRESS_STATUS, late ? 32'h0 : STATUS_DONE | STATUS_NONFINITE,
+                     $sformatf("W1C of DONE and NONFINITE %0d edges after both are set", late));
+    end
+  endtask
+
+  task automatic test_nonfinite_core_reset();
+    // a set flag, then rst_n alone
+    start_job("nan_first");
+    hold_before(1, 4000);
+    check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "before a core reset");
+    note("core reset of 4 cycles with NONFINITE set");
+    core_reset_pulse(4);
+    check_register(ADDRESS_STATUS, 32'h0, "after a core reset with NONFINITE set");
+    check_idle(100, "after a core reset with NONFINITE set");
+
+    // rst_n alone with the set of NaN beat 0 on its way
+    // The beat is taken at the second rising edge after its release, and the ranks reset from the third rising edge
+    // after rst_n falls, so a fall offset cycles after the release finds the set in rank 3 to rank 0 at offsets 1 to
+    // 4 and in STATUS from 5 on. Offset 0 is the egress register's turn, but the beat is not taken there, because
+    // m_res_valid is gated one edge before the egress enters reset.
+    for (int offset = 0; offset <= 6; offset++) begin
+      bit taken;
+      start_job("nan_first");
+      hold_before(0, 4000);
+      result_stop = 1;
+      taken = 1'b0;
+      repeat (offset) begin
+        clocks(1);
+        taken |= m_res_valid && m_res_ready;
+      end
+      note($sformatf("core reset of 4 cycles at offset %0d from the release of NaN beat 0", offset));
+      core_reset_pulse(4);
+      if (offset > 0 && !taken) begin
+        fail($sformatf("NaN beat 0 not taken before a core reset at offset %0d", offset));
+      end
+      check_register(ADDRESS_STATUS, 32'h0, $sformatf("after a core reset at offset %0d from a NaN beat", offset));
+      clocks(100);
+      check_register(ADDRESS_STATUS, 32'h0, $sformatf("100 cycles after a core reset at offset %0d from a NaN beat",
+                                                      offset));
+    end
+
+    // rst_n alone one cycle after a NaN last beat, with DONE and the set on their way
+    start_job("nan_last");
+    wait_job(4000);
+    note("core reset of 4 cycles one cycle after a NaN m_res_last");
+    core_reset_pulse(4);
+    check_register(ADDRESS_STATUS, 32'h0, "after a core reset with DONE and NONFINITE on their way");
+    check_idle(100, "after a core reset with DONE and NONFINITE on their way");
+    run_job("finite", 4000);
+  endtask
+
+  task automatic test_nonfinite_axi_reset();
+    start_job("nan_first");
+    hold_before(1, 4000);
+    check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "before an AXI reset");
+    note("AXI reset with NONFINITE set");
+    axi_reset_pulse(3);
+    check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "after an AXI reset with NONFINITE set");
+    clear_nonfinite(STATUS_BUSY, "after a write of 1 to NONFINITE");
+    note("AXI reset with NONFINITE clear");
+    axi_reset_pulse(3);
+    check_register(ADDRESS_STATUS, STATUS_BUSY, "after an AXI reset with NONFINITE clear");
+
+    // s_axi_aresetn alone right after the NaN beat 128, with its set on its way
+    hold_before(128, 1000);
+    result_stop = 129;
+    wait_result_beats(129, 100);
+    note("AXI reset with a set on its way");
+    axi_reset_pulse(3);
+    check_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NONFINITE, "after an AXI reset with a set on its way");
+    check_register(ADDRESS_ERROR, 32'h0, "after the AXI resets");
+    result_stop = NO_STOP;
+    finish_job(4000);
+  endtask
+
+  // The sign-off runs at most 12 benches, so the non-finite sequences run as two: each sequence ends with its last
+  // job closed, and the next one starts from there.
+  task automatic test_nonfinite();
+    test_nonfinite_last();
+    test_nonfinite_first();
+    test_nonfinite_lanes();
+    test_nonfinite_jobs();
+    test_nonfinite_clear();
+  endtask
+
+  task automatic test_nonfinite_resets();
+    test_nonfinite_core_reset();
+    test_nonfinite_axi_reset();
+  endtask
+
   initial begin
     // The design's assertions are held off until the first reset has defined its state, because a gate-level
     // run starts every register at random.
@@ -1325,13 +1861,17 @@ module wge_tb;
     result_flow = FLOW_ALWAYS;
     result_ready_percent = 100;
     result_hold = 1'b0;
+    result_stop = NO_STOP;
+    flag_from = 0;
     start_cycle = 0;
     act_index = 0;
     grad_index = 0;
     result_index = 0;
     act_first_cycle = 0;
     result_last_cycle = 0;
+    result_taken_cycle = 0;
     rst_low_edges = 0;
+    rst_high_edges = 0;
     act_epoch_seen = 0;
     grad_epoch_seen = 0;
     result_epoch_seen = 0;
@@ -1347,8 +1887,10 @@ module wge_tb;
     r_count = 0;
     axi_reset_count = 0;
     axi_low_edges = 0;
+    rst_low_axi_edges = 0;
     aw_cycle = 0;
     w_cycle = 0;
+    ar_cycle = 0;
     b_resp_seen = 2'b00;
     r_resp_seen = 2'b00;
     r_data_seen = 32'h0;
@@ -1401,7 +1943,9 @@ module wge_tb;
 
     case (test_name)
       "workload", "core_reset", "axi_reset", "registers": watchdog_cycles = 9000;
-      "one_block", "specials": watchdog_cycles = 4000;
+      "nonfinite_core_reset", "nonfinite_resets": watchdog_cycles = 12000;
+      "nonfinite": watchdog_cycles = 30000;
+      "one_block", "specials", "nonfinite_first", "nonfinite_lanes", "nonfinite_axi_reset": watchdog_cycles = 4000;
       default: watchdog_cycles = 8000;
     endcase
 
@@ -1416,6 +1960,16 @@ module wge_tb;
       "reset_stall": test_reset_stall();
       "axi_reset": test_axi_reset();
       "registers": test_registers();
+      "nonfinite_last": test_nonfinite_last();
+      "nonfinite_first": test_nonfinite_first();
+      "nonfinite_lanes": test_nonfinite_lanes();
+      "nonfinite_jobs": test_nonfinite_jobs();
+      "nonfinite_start": test_nonfinite_start();
+      "nonfinite_clear": test_nonfinite_clear();
+      "nonfinite_core_reset": test_nonfinite_core_reset();
+      "nonfinite_axi_reset": test_nonfinite_axi_reset();
+      "nonfinite": test_nonfinite();
+      "nonfinite_resets": test_nonfinite_resets();
       default: fail($sformatf("unknown test %0s", test_name));
     endcase
 
