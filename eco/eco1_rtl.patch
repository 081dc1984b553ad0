diff --git a/rtl/wge_axil.sv b/rtl/wge_axil.sv
index fb9ad21..27c3f0b 100644
--- a/rtl/wge_axil.sv
+++ b/rtl/wge_axil.sv
@@ -21,6 +21,7 @@ module wge_axil (
   output logic [1:0]  s_axi_rresp,
 
   // requests to the clk side, answered by response toggles
+  input  logic        rst_n,
   input  logic        core_hold,
   output logic        axi_hold,
   output logic        write_request,
@@ -51,13 +52,15 @@ module wge_axil (
 
   assign axi_hold = reset_seen | reset_seen_late;
 
+  // The core is held from the first clk edge that samples rst_n low. When that edge is also an s_axi_aclk edge,
+  // core_hold is not yet high there, so the port itself closes the ready signals from the next s_axi_aclk edge on.
   logic open;
 
   always_ff @(posedge s_axi_aclk) begin
     if (!s_axi_aresetn) begin
       open <= 1'b0;
     end else begin
-      open <= ~core_hold;
+      open <= ~core_hold & rst_n;
     end
   end
 
diff --git a/rtl/wge_egress.sv b/rtl/wge_egress.sv
index 0a7ea4c..98749eb 100644
--- a/rtl/wge_egress.sv
+++ b/rtl/wge_egress.sv
@@ -14,7 +14,8 @@ module wge_egress (
   output logic         m_res_last,
 
   output logic         advance,
-  output logic         job_done
+  output logic         job_done,
+  output logic         job_nonfinite
 );
 
   // Seven entries and the output register hold 8 sums. A push in cycle Y needs advance from cycle Y - 6, when at
@@ -130,6 +131,16 @@ module wge_egress (
     end
   end
 
+  // non-finite results
+  // A lane holds an infinity or a NaN when its exponent field is all ones.
+  localparam int LANES = 128 / 32;
+
+  logic [LANES-1:0] lane_nonfinite;
+
+  for (genvar j = 0; j < LANES; j++) begin : lane
+    assign lane_nonfinite[j] = &m_res_data[32 * j + 23 +: 8];
+  end
+
   // advance generation
   // sums held after the cycle: with out_take the output register holds a sum if one was stored or arrives, and
   // without it the output register keeps its own
@@ -143,6 +154,7 @@ module wge_egress (
     if (!rst_n) begin
       advance <= 1'b1;
       job_done <= 1'b0;
+      job_nonfinite <= 1'b0;
     end else begin
       if (out_take) begin
         advance <= held_take <= 5'(THRESHOLD);
@@ -150,6 +162,7 @@ module wge_egress (
         advance <= held_hold <= 5'(THRESHOLD);
       end
       job_done <= handshake & m_res_last;
+      job_nonfinite <= handshake & (|lane_nonfinite);
     end
   end
 
diff --git a/rtl/wge_regs.sv b/rtl/wge_regs.sv
index 9d3d4cf..7a295f8 100644
--- a/rtl/wge_regs.sv
+++ b/rtl/wge_regs.sv
@@ -22,12 +22,15 @@ module wge_regs
 
   // job control
   input  logic        job_done,
+  input  logic        job_nonfinite,
   output logic        job_start,
   output logic [15:0] job_blocks
 );
 
   localparam logic [31:0] ID_VALUE = 32'h5747_4531;
-  localparam logic [31:0] CONFIG_VALUE = {19'd0, 5'(TILES), 4'(CHAIN_LATENCY), 4'(COLUMNS)};
+  // revision 0 is release 1.0, revision 1 adds STATUS.NONFINITE
+  localparam int REVISION = 1;
+  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'(REVISION), 3'd0, 5'(TILES), 4'(CHAIN_LATENCY), 4'(COLUMNS)};
 
   // The core counts as held from the first reset rank until three cycles after the last, which covers the
   // tiles' own input rank. The AXI side keeps its ready signals low and answers SLVERR while it sees this.
@@ -66,6 +69,7 @@ module wge_regs
   logic        busy;
   logic [15:0] num_blocks;
   logic        done;
+  logic        nonfinite;
   logic [31:0] cycles;
   logic [1:0]  error;
 
@@ -73,12 +77,14 @@ module wge_regs
   logic        start_request;
   logic        start_ok;
   logic        done_clear;
+  logic        nonfinite_clear;
   logic [1:0]  error_clear;
 
   assign write_mapped = write_address < 10'd7;
   assign start_request = write_go & (write_address == 10'd2) & write_strobe[0] & write_data[0];
   assign start_ok = start_request & ~busy & (num_blocks != 16'd0);
   assign done_clear = write_go & (write_address == 10'd3) & write_strobe[0] & write_data[1];
+  assign nonfinite_clear = write_go & (write_address == 10'd3) & write_strobe[0] & write_data[2];
   assign error_clear = (write_go & (write_address == 10'd6) & write_strobe[0]) ? write_data[1:0] : 2'b00;
 
   always_ff @(posedge clk) begin
@@ -116,6 +122,20 @@ module wge_regs
     end
   end
 
+  // A start clears NONFINITE whatever arrives at the same edge, since a set there belongs to the previous job. A set
+  // wins against a write of 1.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      nonfinite <= 1'b0;
+    end else if (start_ok) begin
+      nonfinite <= 1'b0;
+    end else if (job_nonfinite) begin
+      nonfinite <= 1'b1;
+    end else if (nonfinite_clear) begin
+      nonfinite <= 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cycles <= '0;
@@ -150,7 +170,7 @@ module wge_regs
     case (read_address)
       10'd0: read_value = ID_VALUE;
       10'd1: read_value = CONFIG_VALUE;
-      10'd3: read_value = {30'd0, done, busy};
+      10'd3: read_value = {29'd0, nonfinite, done, busy};
       10'd4: read_value = {16'd0, num_blocks};
       10'd5: read_value = cycles;
       10'd6: read_value = {30'd0, error};
diff --git a/rtl/wge_top.sv b/rtl/wge_top.sv
index 464d8c5..a429c83 100644
--- a/rtl/wge_top.sv
+++ b/rtl/wge_top.sv
@@ -174,6 +174,7 @@ module wge_top
   logic        read_error;
   logic [31:0] read_data;
   logic        job_done;
+  logic        job_nonfinite;
   logic        job_start;
   logic [15:0] job_blocks;
 
@@ -197,6 +198,7 @@ module wge_top
     .s_axi_rready   (s_axi_rready),
     .s_axi_rdata    (s_axi_rdata),
     .s_axi_rresp    (s_axi_rresp),
+    .rst_n          (rst_n),
     .core_hold      (core_hold),
     .axi_hold       (axi_hold),
     .write_request  (write_request),
@@ -230,20 +232,25 @@ module wge_top
     .read_error      (read_error),
     .read_data       (read_data),
     .job_done        (job_done),
+    .job_nonfinite   (job_nonfinite),
     .job_start       (job_start),
     .job_blocks      (job_blocks)
   );
 
   // job to the east end and its end back to the west, one rank per region
+  // The non-finite flag of each accepted beat travels beside the job end, so the last beat's flag arrives with it.
   logic        job_start_rank [REGIONS];
   logic [15:0] job_blocks_rank [REGIONS];
   logic        job_done_rank [REGIONS];
+  logic        job_nonfinite_rank [REGIONS];
   logic        result_done;
+  logic        result_nonfinite;
 
   for (genvar r = 0; r < REGIONS; r++) begin : job_rank
     logic        start_in;
     logic [15:0] blocks_in;
     logic        done_in;
+    logic        nonfinite_in;
 
     if (r == 0) begin : first
       assign start_in = job_start;
@@ -255,8 +262,10 @@ module wge_top
 
     if (r == REGIONS - 1) begin : last
       assign done_in = result_done;
+      assign nonfinite_in = result_nonfinite;
     end else begin : chained_done
       assign done_in = job_done_rank[r + 1];
+      assign nonfinite_in = job_nonfinite_rank[r + 1];
     end
 
     always_ff @(posedge clk) begin
@@ -264,15 +273,18 @@ module wge_top
         job_start_rank[r] <= 1'b0;
         job_blocks_rank[r] <= '0;
         job_done_rank[r] <= 1'b0;
+        job_nonfinite_rank[r] <= 1'b0;
       end else begin
         job_start_rank[r] <= start_in;
         job_blocks_rank[r] <= blocks_in;
         job_done_rank[r] <= done_in;
+        job_nonfinite_rank[r] <= nonfinite_in;
       end
     end
   end
 
   assign job_done = job_done_rank[0];
+  assign job_nonfinite = job_nonfinite_rank[0];
 
   // stream ingress
   logic [15:0]  act_blocks;
@@ -628,7 +640,8 @@ module wge_top
     .m_res_data      (m_res_data),
     .m_res_last      (m_res_last),
     .advance         (advance_root),
-    .job_done        (result_done)
+    .job_done        (result_done),
+    .job_nonfinite   (result_nonfinite)
   );
 
   // Scan chains 0 to 3 run through the tiles. The flow stitches the top's own chains 4 to 8.
