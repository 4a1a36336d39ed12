diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
index 4749d94..22c7fb6 100644
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -92,7 +92,7 @@ module cfg_regs (
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       enable <= 1'b0;
-      max_iter_m1 <= 4'd7;
+      max_iter_m1 <= 4'd15;
       abort_window <= 4'd2;
       weight <= 2'd1;
       gain <= 8'h10;
diff --git a/rtl/iter_ctrl.sv b/rtl/iter_ctrl.sv
index 61f4931..72f0cb1 100644
--- a/rtl/iter_ctrl.sv
+++ b/rtl/iter_ctrl.sv
@@ -15,6 +15,7 @@ module iter_ctrl #(
   // frames and page reads
   input  logic                            frame_valid,
   input  logic                            frame_error,
+  input  logic                            frame_long,
   input  logic                            frame_page,
   output logic                            frame_release,
   output logic                            dec_rd_en,
@@ -665,7 +666,7 @@ module iter_ctrl #(
     end else if (frame_skip) begin
       rec_outcome    <= OUTCOME_FRAMING;
       rec_iterations <= '0;
-      rec_weight     <= '0;
+      rec_weight     <= {12'd0, frame_long};
       rec_n10        <= '0;
       rec_n01        <= '0;
     end
diff --git a/rtl/ldpc_dec.sv b/rtl/ldpc_dec.sv
index e3e8873..8638b9e 100644
--- a/rtl/ldpc_dec.sv
+++ b/rtl/ldpc_dec.sv
@@ -170,6 +170,7 @@ module ldpc_dec (
 
   logic         frame_valid;
   logic         frame_error;
+  logic         frame_long;
   logic         frame_page;
   logic         frame_release;
   logic         dec_rd_en;
@@ -199,6 +200,7 @@ module ldpc_dec (
     .page1_rdata   (page1_rdata),
     .frame_valid   (frame_valid),
     .frame_error   (frame_error),
+    .frame_long    (frame_long),
     .frame_page    (frame_page),
     .frame_release (frame_release),
     .dec_rd_en     (dec_rd_en),
@@ -378,6 +380,7 @@ module ldpc_dec (
     .thresholds      (thresholds),
     .frame_valid     (frame_valid),
     .frame_error     (frame_error),
+    .frame_long      (frame_long),
     .frame_page      (frame_page),
     .frame_release   (frame_release),
     .dec_rd_en       (dec_rd_en),
diff --git a/rtl/page_loader.sv b/rtl/page_loader.sv
index e785af1..789d779 100644
--- a/rtl/page_loader.sv
+++ b/rtl/page_loader.sv
@@ -19,6 +19,7 @@ module page_loader (
   input  logic [127:0] page1_rdata,
   output logic         frame_valid,
   output logic         frame_error,
+  output logic         frame_long,
   output logic         frame_page,
   input  logic         frame_release,
   input  logic         dec_rd_en,
@@ -35,6 +36,7 @@ module page_loader (
   logic         fill_page;
   logic [1:0]   page_full;
   logic [1:0]   page_error;
+  logic [1:0]   page_long;
   logic         head_page;
 
   // write stage ahead of the page buffers
@@ -155,6 +157,12 @@ module page_loader (
       page_error[write_page] <= close_error;
   end
 
+  // long-frame bits, read only with page_error
+  always_ff @(posedge clk) begin
+    if (close_valid)
+      page_long[write_page] <= dropping;
+  end
+
   // write stage, so the macro pins start from flip-flops
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -188,6 +196,7 @@ module page_loader (
   // oldest closed frame, visible once its last word is written
   assign frame_valid = page_full[head_page];
   assign frame_error = page_error[head_page];
+  assign frame_long = page_long[head_page];
   assign frame_page = head_page;
 
   assign loader_idle = ~in_frame & ~dropping & ~write_valid & ~(|page_full);
