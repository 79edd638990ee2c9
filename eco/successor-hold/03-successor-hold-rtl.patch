--- a/rtl/adapt_engine.sv
+++ b/rtl/adapt_engine.sv
@@ -24,7 +24,7 @@
 
   // Register file
   input  logic [3:0]  step,
-  input  logic [4:0]  clip_guard,
+  input  logic [5:0]  clip_guard,
   output logic        capturing,
   output logic        adapting,
   output logic        block_done_event,
@@ -361,6 +361,7 @@
 
   adapt_loop u_loop (
     .clk                   (loop_clk),
+    .free_clk              (core_clk),
     .pair_clk              (pair_clk),
     .current_clk           (current_clk),
     .rst_n                 (core_rst_n),
--- a/rtl/adapt_loop.sv
+++ b/rtl/adapt_loop.sv
@@ -4,6 +4,7 @@
 
 module adapt_loop (
   input  logic        clk,
+  input  logic        free_clk,
   input  logic        pair_clk,
   input  logic        current_clk,
   input  logic        rst_n,
@@ -19,7 +20,7 @@
   input  logic        prep_sum_exact,
   input  logic [13:0] prep_step_difference,
   input  logic        prep_difference_exact,
-  input  logic [4:0]  clip_guard,
+  input  logic [5:0]  clip_guard,
 
   // Gain tables
   output logic        loop_read,
@@ -310,6 +311,25 @@
   assign clipped     = pair_ovr
                      | (magnitude_step(y0_re) > {1'b0, clip_guard[3:0]})
                      | (magnitude_step(y0_im) > {1'b0, clip_guard[3:0]});
-  assign table_write = phase_b & ~(clip_guard[4] & clipped);
+
+  // The previous pair's own skip runs on the free clock, because it sits on
+  // a spare register of the base. CLIP_GUARD is constant within a block, so
+  // the own skip of pair n-1 is y(n-1)'s judgement whenever the guard is on.
+  logic own_skip;
+  logic previous_skip;
+
+  assign own_skip = clip_guard[4] & clipped;
+
+  always_ff @(posedge free_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      previous_skip <= 1'b0;
+    end else if (block_start) begin
+      previous_skip <= 1'b0;
+    end else if (phase_b) begin
+      previous_skip <= own_skip;
+    end
+  end
+
+  assign table_write = phase_b & ~own_skip & ~(clip_guard[5] & previous_skip);
 
 endmodule
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -41,7 +41,7 @@
   input  logic        block_done_event,
   input  logic [10:0] ovr_count,
   output logic [3:0]  step,
-  output logic [4:0]  clip_guard,
+  output logic [5:0]  clip_guard,
 
   // Gain table access
   output logic [5:0]  tbl_addr,
@@ -244,9 +244,9 @@
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      clip_guard <= 5'd0;
+      clip_guard <= 6'd0;
     end else if (guard_write & ~adapting) begin
-      clip_guard <= packet_value[4:0];
+      clip_guard <= packet_value[5:0];
     end
   end
 
@@ -386,7 +386,7 @@
       ADDR_TBL_ADDR:  read_value = {10'd0, tbl_addr};
       ADDR_TBL_I:     read_value = {{4{tbl_rdata_i[11]}}, tbl_rdata_i};
       ADDR_TBL_Q:     read_value = {{4{tbl_rdata_q[11]}}, tbl_rdata_q};
-      ADDR_CLIP_GUARD: read_value = {11'd0, clip_guard};
+      ADDR_CLIP_GUARD: read_value = {10'd0, clip_guard};
       5'h10, 5'h11, 5'h12, 5'h13,
       5'h14, 5'h15, 5'h16, 5'h17:
                       read_value = event_count[packet_addr[2:0]];
--- a/rtl/frame_buffer.sv
+++ b/rtl/frame_buffer.sv
@@ -386,7 +386,10 @@
 
   assign frame_ready   = (state[drain_index] == READY);
   assign frame_mode    = stored_mode[drain_index];
-  assign frame_boost   = stored_boost[drain_index];
+  // The drain index never reaches 3. The routed layout of the ECO revision
+  // reads buffer 1 there, and this revision's metal-only change keeps that
+  // logic, so the RTL names the same buffer for its resynthesis to compare.
+  assign frame_boost   = stored_boost[(drain_index == 2'd3) ? 2'd1 : drain_index];
   assign frame_capture = stored_capture[drain_index];
 
   always_comb begin
--- a/rtl/turtledove_exc.sv
+++ b/rtl/turtledove_exc.sv
@@ -138,7 +138,7 @@
   logic        underrun_event;
   logic [9:0]  fb_delay;
   logic [3:0]  step;
-  logic [4:0]  clip_guard;
+  logic [5:0]  clip_guard;
   logic        capturing;
   logic        adapting;
   logic        block_done_event;
