diff -ruN a/rtl/clogher_odm.sv b/rtl/clogher_odm.sv
--- a/rtl/clogher_odm.sv
+++ b/rtl/clogher_odm.sv
@@ -71,6 +71,7 @@
   logic [15:0] reg_value;
   logic        block_done;
   logic        framing_error;
+  logic        guard_event;
   logic        busy;
   logic [1:0]  offset_index;
   logic        offset_valid;
@@ -118,6 +119,7 @@
     .irq_core          (irq_core),
     .block_done_set    (block_done),
     .framing_error_set (framing_error),
+    .guard_event       (guard_event),
     .busy              (busy),
     .offset_index      (offset_index),
     .offset_valid      (offset_valid)
@@ -511,6 +513,7 @@
     .busy        (ldl_busy),
     .nm_free     (ldl_nm_free),
     .reg_value   (reg_value),
+    .guard_event (guard_event),
     .nm0_en      (ldl_nm0_en),
     .nm0_we      (ldl_nm0_we),
     .nm0_addr    (ldl_nm0_addr),
diff -ruN a/rtl/odm_csr.sv b/rtl/odm_csr.sv
--- a/rtl/odm_csr.sv
+++ b/rtl/odm_csr.sv
@@ -23,6 +23,7 @@
 
   input  logic        block_done_set,
   input  logic        framing_error_set,
+  input  logic        guard_event,
   input  logic        busy,
   input  logic [1:0]  offset_index,
   input  logic        offset_valid
@@ -130,6 +131,8 @@
   logic [14:0] regularization;
   logic [1:0]  sticky;
   logic [1:0]  sticky_next;
+  logic        sticky2;
+  logic        sticky2_next;
   logic [1:0]  irq_enable;
   logic [1:0]  irq_enable_next;
   logic [15:0] blocks;
@@ -137,6 +140,7 @@
   // A hardware set in the cycle of a clearing write wins
   assign sticky_next[0] = block_done_set    | (sticky[0] & ~(write_status & req_wdata[0]));
   assign sticky_next[1] = framing_error_set | (sticky[1] & ~(write_status & req_wdata[1]));
+  assign sticky2_next   = guard_event       | (sticky2 & ~(write_status & req_wdata[2]));
 
   assign irq_enable_next = write_irq_en ? req_wdata[1:0] : irq_enable;
 
@@ -145,6 +149,7 @@
       ctrl_enable    <= 1'b0;
       regularization <= REG_RESET;
       sticky         <= 2'b00;
+      sticky2        <= 1'b0;
       irq_enable     <= 2'b00;
       irq_core       <= 1'b0;
       blocks         <= '0;
@@ -156,6 +161,7 @@
         regularization <= req_wdata[14:0];
       end
       sticky     <= sticky_next;
+      sticky2    <= sticky2_next;
       irq_enable <= irq_enable_next;
       irq_core   <= |(sticky_next & irq_enable_next);
       if (block_done_set) begin
@@ -184,6 +190,7 @@
     end
     if (select_status) begin
       read_value[1:0]  = sticky;
+      read_value[2]    = sticky2;
       read_value[8]    = busy;
       read_value[10:9] = offset_index;
       read_value[11]   = offset_valid;
diff -ruN a/rtl/odm_ldl.sv b/rtl/odm_ldl.sv
--- a/rtl/odm_ldl.sv
+++ b/rtl/odm_ldl.sv
@@ -10,6 +10,7 @@
   output logic        busy,
   output logic        nm_free,
   input  logic [15:0] reg_value,
+  output logic        guard_event,
 
   output logic        nm0_en,
   output logic        nm0_we,
@@ -398,6 +399,7 @@
   // The strobe has no load in A0. It is kept because the A1 pivot guard
   // qualifies its flag with it, using spare cells only.
   (* keep *) logic    pivot_valid;
+  logic [15:0]        reg_held;
   logic [15:0]        magnitude;
   logic               negative;
   logic [3:0]         norm_shift;
@@ -493,6 +495,16 @@
     end
   end
 
+  // Pivot guard, cycle 3
+  // A pivot of zero or below is replaced by REG for the reciprocal alone.
+  // The stored pivot and the reliability keep the saturated value.
+  logic               guard_fire;
+  logic signed [15:0] pivot_guarded;
+
+  assign guard_fire    = pivot_valid & (pivot[15] | (pivot == 16'sd0));
+  assign pivot_guarded = guard_fire ? reg_held : pivot;
+  assign guard_event   = guard_fire;
+
   // Normalizer, cycle 3
   // The magnitude is formed by a prefix OR rather than a negation, so the
   // stage after the pivot register keeps the slack reserved for the A1
@@ -502,13 +514,13 @@
   logic [15:0] pivot_magnitude;
   logic [3:0]  leading_zeros;
 
-  assign lower_set[0] = {pivot[14:0], 1'b0};
+  assign lower_set[0] = {pivot_guarded[14:0], 1'b0};
 
   for (genvar level = 0; level < 4; level++) begin : g_lower_set
     assign lower_set[level+1] = lower_set[level] | (lower_set[level] << (1 << level));
   end
 
-  assign pivot_magnitude = pivot ^ ({16{pivot[15]}} & lower_set[4]);
+  assign pivot_magnitude = pivot_guarded ^ ({16{pivot_guarded[15]}} & lower_set[4]);
 
   always_comb begin
     leading_zeros = 4'd15;
@@ -522,7 +534,7 @@
   always_ff @(posedge clk) begin
     if (factor_cycle_3) begin
       magnitude <= pivot_magnitude;
-      negative <= pivot[15];
+      negative <= pivot_guarded[15];
       norm_shift <= leading_zeros;
     end
   end
@@ -884,8 +896,6 @@
   // Diagonal with REG, less |M_(j,j+2)|^2 r_(j+2)
   // REG of this block
   // A write of REG during a factorization takes effect from the next block.
-  logic [15:0] reg_held;
-
   always_ff @(posedge clk) begin
     if (start && state == IDLE) begin
       reg_held <= reg_value;
