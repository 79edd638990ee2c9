--- a/rtl/adapt_engine.sv
+++ b/rtl/adapt_engine.sv
@@ -24,6 +24,7 @@
 
   // Register file
   input  logic [3:0]  step,
+  input  logic [4:0]  clip_guard,
   output logic        capturing,
   output logic        adapting,
   output logic        block_done_event,
@@ -147,13 +148,17 @@
   // Block state
   // ----------------------------------------------------------------------------
 
+  // Every pair steps the counts, whether the clip guard let its table
+  // write through or not.
+  logic pair_write;
+
   logic block_complete;
   logic block_end;
 
   // A block whose samples have all arrived is adapted even if the converter
   // side resets while the last words are still being written.
   assign block_complete = ref_full && fb_full;
-  assign block_end      = loop_write && write_count == 10'd1023;
+  assign block_end      = pair_write && write_count == 10'd1023;
 
   // The event comes with the last write, so that the block count, the over-range
   // count, the tables and the status bit all change at the same edge.
@@ -325,7 +330,9 @@
     .loop_index1           (loop_index1),
     .loop_entry0           (loop_entry0),
     .loop_entry1           (loop_entry1),
-    .loop_write            (loop_write),
+    .clip_guard            (clip_guard),
+    .loop_write            (pair_write),
+    .table_write           (loop_write),
     .loop_wdata0           (loop_wdata0),
     .loop_wdata1           (loop_wdata1),
     .write_ovr             (write_ovr)
@@ -342,7 +349,7 @@
     end else if (block_start) begin
       write_count <= '0;
       ovr_running <= '0;
-    end else if (loop_write) begin
+    end else if (pair_write) begin
       write_count <= write_count + 10'd1;
       ovr_running <= ovr_running + {10'd0, write_ovr};
     end
--- a/rtl/adapt_loop.sv
+++ b/rtl/adapt_loop.sv
@@ -17,6 +17,7 @@
   input  logic        prep_sum_exact,
   input  logic [13:0] prep_step_difference,
   input  logic        prep_difference_exact,
+  input  logic [4:0]  clip_guard,
 
   // Gain tables
   output logic        loop_read,
@@ -25,11 +26,19 @@
   input  logic [23:0] loop_entry0,
   input  logic [23:0] loop_entry1,
   output logic        loop_write,
+  output logic        table_write,
   output logic [23:0] loop_wdata0,
   output logic [23:0] loop_wdata1,
   output logic        write_ovr
 );
 
+  // Magnitude divided by 128, 0 to 16
+  function automatic logic [4:0] magnitude_step(input logic signed [11:0] sample);
+    logic [12:0] magnitude;
+    magnitude = sample[11] ? 13'(-13'(sample)) : 13'(sample);
+    return magnitude[11:7];
+  endfunction
+
   function automatic logic [11:0] update(input logic signed [11:0] gain,
                                          input logic signed [13:0] term,
                                          input logic               carry);
@@ -282,4 +291,15 @@
   assign loop_write = phase_b;
   assign write_ovr  = pair_ovr;
 
+  // ----------------------------------------------------------------------------
+  // Clip guard
+  // ----------------------------------------------------------------------------
+
+  logic clipped;
+
+  assign clipped     = pair_ovr
+                     | (magnitude_step(y0_re) > {1'b0, clip_guard[3:0]})
+                     | (magnitude_step(y0_im) > {1'b0, clip_guard[3:0]});
+  assign table_write = phase_b & ~(clip_guard[4] & clipped);
+
 endmodule
--- a/rtl/control.sv
+++ b/rtl/control.sv
@@ -40,6 +40,7 @@
   input  logic        block_done_event,
   input  logic [10:0] ovr_count,
   output logic [3:0]  step,
+  output logic [4:0]  clip_guard,
 
   // Gain table access
   output logic [5:0]  tbl_addr,
@@ -62,6 +63,7 @@
   localparam logic [4:0] ADDR_TBL_ADDR      = 5'h05;
   localparam logic [4:0] ADDR_TBL_I         = 5'h06;
   localparam logic [4:0] ADDR_TBL_Q         = 5'h07;
+  localparam logic [4:0] ADDR_CLIP_GUARD    = 5'h08;
   localparam logic [4:0] ADDR_OVR_COUNT     = 5'h18;
 
   localparam logic [13:0] BOOST_RESET       = 14'd1152;
@@ -87,6 +89,7 @@
   logic [2:0]  capture_status;
   logic        capture_write;
   logic        table_commit;
+  logic        guard_write;
 
   logic [15:0] event_count [8];
   logic [7:0]  count_event;
@@ -147,6 +150,22 @@
   end
 
   // ----------------------------------------------------------------------------
+  // Clip guard
+  // ----------------------------------------------------------------------------
+
+  // Refused while a block adapts, so that every pair of a block is judged
+  // with one setting.
+  assign guard_write = write_strobe & (packet_addr == ADDR_CLIP_GUARD);
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clip_guard <= 5'd0;
+    end else if (guard_write & ~adapting) begin
+      clip_guard <= packet_value[4:0];
+    end
+  end
+
+  // ----------------------------------------------------------------------------
   // Capture trigger
   // ----------------------------------------------------------------------------
 
@@ -211,7 +230,7 @@
   // Index k counts at address 0x10 + k
   assign count_event = {
     block_done_event,
-    tbl_write & adapting,
+    (tbl_write | guard_write) & adapting,
     capture_write & (capture_status != 3'd0),
     underrun_event,
     orphan_symbol_event,
@@ -249,6 +268,7 @@
       ADDR_TBL_ADDR:  read_value = {10'd0, tbl_addr};
       ADDR_TBL_I:     read_value = {{4{tbl_rdata_i[11]}}, tbl_rdata_i};
       ADDR_TBL_Q:     read_value = {{4{tbl_rdata_q[11]}}, tbl_rdata_q};
+      ADDR_CLIP_GUARD: read_value = {11'd0, clip_guard};
       5'h10, 5'h11, 5'h12, 5'h13,
       5'h14, 5'h15, 5'h16, 5'h17:
                       read_value = event_count[packet_addr[2:0]];
--- a/rtl/turtledove_exc.sv
+++ b/rtl/turtledove_exc.sv
@@ -138,6 +138,7 @@
   logic        underrun_event;
   logic [9:0]  fb_delay;
   logic [3:0]  step;
+  logic [4:0]  clip_guard;
   logic        capturing;
   logic        adapting;
   logic        block_done_event;
@@ -204,6 +205,7 @@
     .block_done_event    (block_done_event),
     .ovr_count           (ovr_count),
     .step                (step),
+    .clip_guard          (clip_guard),
     .tbl_addr            (tbl_addr),
     .tbl_wdata_i         (tbl_wdata_i),
     .tbl_wdata_q         (tbl_wdata_q),
@@ -362,6 +364,7 @@
     .fbk_first        (fbk_first),
     .capture_abort    (capture_abort),
     .step             (step),
+    .clip_guard       (clip_guard),
     .capturing        (capturing),
     .adapting         (adapting),
     .block_done_event (block_done_event),
