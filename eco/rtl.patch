diff -ru a/rtl/rccb.sv b/rtl/rccb.sv
--- a/rtl/rccb.sv
+++ b/rtl/rccb.sv
@@ -71,6 +71,8 @@
   logic [14:0] reg_ni;
   logic [15:0] reg_ns;
   logic [13:0] reg_knee;
+  logic [5:0]  reg_edge_threshold;
+  logic        reg_edge_enable;
   logic        reg_commit;
   logic        commit_clear;
   logic        st_update;
@@ -89,6 +91,8 @@
   logic [14:0] cfg_ni;
   logic [15:0] cfg_ns;
   logic [13:0] cfg_knee;
+  logic [5:0]  cfg_edge_threshold;
+  logic        cfg_edge_enable;
   logic        cfg_load;
 
   // line timing
@@ -208,6 +212,8 @@
     .reg_ni          (reg_ni),
     .reg_ns          (reg_ns),
     .reg_knee        (reg_knee),
+    .reg_edge_threshold (reg_edge_threshold),
+    .reg_edge_enable (reg_edge_enable),
     .reg_commit      (reg_commit),
     .commit_clear    (commit_clear),
     .st_update       (st_update),
@@ -232,6 +238,8 @@
     .reg_ni          (reg_ni),
     .reg_ns          (reg_ns),
     .reg_knee        (reg_knee),
+    .reg_edge_threshold (reg_edge_threshold),
+    .reg_edge_enable (reg_edge_enable),
     .reg_commit      (reg_commit),
     .commit_clear    (commit_clear),
     .st_update       (st_update),
@@ -252,6 +260,8 @@
     .cfg_ni          (cfg_ni),
     .cfg_ns          (cfg_ns),
     .cfg_knee        (cfg_knee),
+    .cfg_edge_threshold (cfg_edge_threshold),
+    .cfg_edge_enable (cfg_edge_enable),
     .cfg_load        (cfg_load)
   );
 
@@ -323,6 +333,8 @@
     .rst_n         (p_rst_n),
     .test_mode     (test_mode),
     .cfg_ns        (cfg_ns),
+    .cfg_edge_threshold (cfg_edge_threshold),
+    .cfg_edge_enable (cfg_edge_enable),
     .tm_line_start (tm_line_start),
     .tm_cyc        (tm_cyc),
     .tm_line       (tm_line),
diff -ru a/rtl/rccb_regs.sv b/rtl/rccb_regs.sv
--- a/rtl/rccb_regs.sv
+++ b/rtl/rccb_regs.sv
@@ -26,6 +26,8 @@
   output logic [14:0] reg_ni,
   output logic [15:0] reg_ns,
   output logic [13:0] reg_knee,
+  output logic [5:0]  reg_edge_threshold,
+  output logic        reg_edge_enable,
   output logic        reg_commit,
   input  logic        commit_clear,
   input  logic        st_update,
@@ -42,6 +44,7 @@
   localparam int CMATRIX2 = 4;
   localparam int NOISE = 5;
   localparam int KNEE = 6;
+  localparam int EDGE = 7;
   localparam int COMMIT = 8;
 
   // line width in units of four pixels
@@ -111,6 +114,8 @@
   logic [14:0] ni_q;
   logic [15:0] ns_q;
   logic [13:0] knee_q;
+  logic [5:0]  edge_threshold_q;
+  logic        edge_enable_q;
   logic        commit_q;
   logic        marker_error_q;
   logic        sof_in_flush_q;
@@ -128,6 +133,8 @@
       ni_q <= 15'd64;
       ns_q <= 16'd256;
       knee_q <= 14'd12288;
+      edge_threshold_q <= 6'd0;
+      edge_enable_q <= 1'b0;
       commit_q <= 1'b1;
       marker_error_q <= 1'b0;
       sof_in_flush_q <= 1'b0;
@@ -155,6 +162,10 @@
       if (write_sel[KNEE]) begin
         knee_q <= knee_next;
       end
+      if (write_sel[EDGE]) begin
+        edge_threshold_q <= ahb_hwdata[5:0];
+        edge_enable_q <= ahb_hwdata[8];
+      end
 
       // a set in the cycle of the copy keeps the flag for the next frame
       commit_q <= (commit_q & ~commit_clear) | (write_sel[COMMIT] & ahb_hwdata[0]);
@@ -179,6 +190,7 @@
       6'(CMATRIX2): ahb_hrdata = {4'd0, m_b1_q, 4'd0, m_b0_q};
       6'(NOISE): ahb_hrdata = {ns_q, 1'b0, ni_q};
       6'(KNEE): ahb_hrdata[13:0] = knee_q;
+      6'(EDGE): ahb_hrdata[8:0] = {edge_enable_q, 2'b00, edge_threshold_q};
       6'(COMMIT): ahb_hrdata[0] = commit_q;
       default: ahb_hrdata = '0;
     endcase
@@ -194,6 +206,8 @@
   assign reg_ni = ni_q;
   assign reg_ns = ns_q;
   assign reg_knee = knee_q;
+  assign reg_edge_threshold = edge_threshold_q;
+  assign reg_edge_enable = edge_enable_q;
   assign reg_commit = commit_q;
 
 endmodule
diff -ru a/rtl/rccb_settings_xfer.sv b/rtl/rccb_settings_xfer.sv
--- a/rtl/rccb_settings_xfer.sv
+++ b/rtl/rccb_settings_xfer.sv
@@ -19,6 +19,8 @@
   input  logic [14:0] reg_ni,
   input  logic [15:0] reg_ns,
   input  logic [13:0] reg_knee,
+  input  logic [5:0]  reg_edge_threshold,
+  input  logic        reg_edge_enable,
   input  logic        reg_commit,
   output logic        commit_clear,
   output logic        st_update,
@@ -39,6 +41,8 @@
   output logic [14:0] cfg_ni,
   output logic [15:0] cfg_ns,
   output logic [13:0] cfg_knee,
+  output logic [5:0]  cfg_edge_threshold,
+  output logic        cfg_edge_enable,
   output logic        cfg_load
 );
 
@@ -111,6 +115,8 @@
   logic [14:0] xfer_ni_q;
   logic [15:0] xfer_ns_q;
   logic [13:0] xfer_knee_q;
+  logic [5:0]  xfer_edge_threshold_q;
+  logic        xfer_edge_enable_q;
 
   always_ff @(posedge hclk) begin
     if (commit_clear) begin
@@ -124,6 +130,8 @@
       xfer_ni_q <= reg_ni;
       xfer_ns_q <= reg_ns;
       xfer_knee_q <= reg_knee;
+      xfer_edge_threshold_q <= reg_edge_threshold;
+      xfer_edge_enable_q <= reg_edge_enable;
     end
   end
 
@@ -173,6 +181,8 @@
   logic [14:0] ni_q;
   logic [15:0] ns_q;
   logic [13:0] knee_q;
+  logic [5:0]  edge_threshold_q;
+  logic        edge_enable_q;
 
   always_ff @(posedge pix_clk or negedge p_rst_n) begin
     if (!p_rst_n) begin
@@ -186,6 +196,8 @@
       ni_q <= 15'd64;
       ns_q <= 16'd256;
       knee_q <= 14'd12288;
+      edge_threshold_q <= 6'd0;
+      edge_enable_q <= 1'b0;
     end else if (load_q) begin
       width_q <= xfer_width_q;
       m_r0_q <= xfer_m_r0_q;
@@ -197,6 +209,8 @@
       ni_q <= xfer_ni_q;
       ns_q <= xfer_ns_q;
       knee_q <= xfer_knee_q;
+      edge_threshold_q <= xfer_edge_threshold_q;
+      edge_enable_q <= xfer_edge_enable_q;
     end
   end
 
@@ -210,6 +224,8 @@
   assign cfg_ni = ni_q;
   assign cfg_ns = ns_q;
   assign cfg_knee = knee_q;
+  assign cfg_edge_threshold = edge_threshold_q;
+  assign cfg_edge_enable = edge_enable_q;
   assign cfg_load = loaded_q;
 
   // status collection, pixel side
diff -ru a/rtl/rccb_smoother.sv b/rtl/rccb_smoother.sv
--- a/rtl/rccb_smoother.sv
+++ b/rtl/rccb_smoother.sv
@@ -5,6 +5,8 @@
   input  logic                  rst_n,
   input  logic                  test_mode,
   input  logic [15:0]           cfg_ns,
+  input  logic [5:0]            cfg_edge_threshold,
+  input  logic                  cfg_edge_enable,
   input  logic                  tm_line_start,
   input  logic [10:0]           tm_cyc,
   input  logic [11:0]           tm_line,
@@ -42,6 +44,8 @@
   localparam int X_DELAY = STAGE_WEIGHT - STAGE_LOWRES;
   localparam int COLUMN_W = LINE_W - 1;
   localparam int FULL_WEIGHT = 1 << WEIGHT_F;
+  localparam int STAGE_EDGE = STAGE_WINDOW + 1;
+  localparam int EDGE_SHIFT = GUIDE_W - 6;
 
   logic gclk;
   logic line_run;
@@ -179,11 +183,30 @@
     .weight   (weight_divided)
   );
 
-  // weight delay, with 2^F forced at column 0
+  // edge stop: a guide step from the left neighbour above the threshold,
+  // counted in units of 2^EDGE_SHIFT, restarts the recursion at this column.
+  // The step is registered in the first stage of the flag delay and its
+  // magnitude compared in the second, so that the subtract and the compare
+  // each have a cycle of their own; the flag keeps its latency.
+  logic [GUIDE_W:0]                    guide_step;
+  logic [GUIDE_W:0]                    step_q;
+  logic [GUIDE_W-1:0]                  step_magnitude;
+  logic [STAGE_WEIGHT-1:STAGE_EDGE+1]  edge_q;
+
+  assign guide_step = {1'b0, row_center} - {1'b0, row_left};
+  assign step_magnitude = step_q[GUIDE_W] ? GUIDE_W'(-step_q) : step_q[GUIDE_W-1:0];
+
+  always_ff @(posedge gclk) begin
+    step_q <= guide_step;
+    edge_q <= {edge_q[STAGE_WEIGHT-2:STAGE_EDGE+1],
+               cfg_edge_enable & (step_magnitude > {cfg_edge_threshold, EDGE_SHIFT'(0)})};
+  end
+
+  // weight delay, with 2^F forced at column 0 and at an edge stop
   logic [WEIGHT_PAD-1:0][WEIGHT_F:0] weight_q;
-  logic                              row_start;
+  logic                              restart;
 
-  assign row_start = valid_q[STAGE_WEIGHT-1] & ~valid_q[STAGE_WEIGHT];
+  assign restart = (valid_q[STAGE_WEIGHT-1] & ~valid_q[STAGE_WEIGHT]) | edge_q[STAGE_WEIGHT-1];
 
   for (genvar index = 0; index < WEIGHT_PAD - 1; index++) begin : g_weight_pad
     if (index == 0) begin : g_from_divider
@@ -199,11 +222,11 @@
 
   if (WEIGHT_PAD == 1) begin : g_weight_from_divider
     always_ff @(posedge gclk) begin
-      weight_q[0] <= row_start ? (WEIGHT_F + 1)'(FULL_WEIGHT) : weight_divided;
+      weight_q[0] <= restart ? (WEIGHT_F + 1)'(FULL_WEIGHT) : weight_divided;
     end
   end else begin : g_weight_from_pad
     always_ff @(posedge gclk) begin
-      weight_q[WEIGHT_PAD-1] <= row_start ? (WEIGHT_F + 1)'(FULL_WEIGHT) : weight_q[WEIGHT_PAD-2];
+      weight_q[WEIGHT_PAD-1] <= restart ? (WEIGHT_F + 1)'(FULL_WEIGHT) : weight_q[WEIGHT_PAD-2];
     end
   end
 
