diff -ruN a/tb/odm_tb.sv b/tb/odm_tb.sv
--- a/tb/odm_tb.sv
+++ b/tb/odm_tb.sv
@@ -248,6 +248,9 @@
   logic [31:0] offsets_mem [MAX_BLOCKS];
   logic [31:0] reg_mem     [MAX_BLOCKS];
   bit          reg_listed;
+  logic [31:0] guard_mem   [MAX_BLOCKS + 1];
+  bit          guard_listed;
+  bit          case_guarded;
 
   int  beats_total;
   int  beats_used;
@@ -379,6 +382,7 @@
     int    offsets_in_file;
     int    reg_in_file;
     int    reg_file;
+    int    guard_file;
     logic [31:0] sticky;
 
     case_name = name;
@@ -411,6 +415,17 @@
       $readmemh({folder, "reg.mem"}, reg_mem);
     end
 
+    // REG and guarded carriers by block, only in cases of revision A1
+    for (int i = 0; i <= MAX_BLOCKS; i++) begin
+      guard_mem[i] = 32'hFFFF_FFFF;
+    end
+    guard_file = $fopen({folder, "guard.mem"}, "r");
+    guard_listed = guard_file != 0;
+    if (guard_listed) begin
+      $fclose(guard_file);
+      $readmemh({folder, "guard.mem"}, guard_mem);
+    end
+
     beats_total = hex_lines_beats();
     symbols_in_file = 0;
     while (symbols_in_file < MAX_SYMBOLS && symbol_mem[symbols_in_file] !== 56'hFF_FFFF_FFFF_FFFF) begin
@@ -485,6 +500,20 @@
     blocks_expected = segment_rank[segment_count - 1] + (segment_handed[segment_count - 1] ? 1 : 0);
     symbols_expected = blocks_expected * BLOCK_SYMBOLS;
 
+    // GUARD is expected after a block with a guarded carrier. The vectors
+    // hold only for the REG value that this testbench writes.
+    case_guarded = 0;
+    if (guard_listed) begin
+      expect_true(guard_mem[0] == (reg_listed ? reg_mem[0] : REG_RESET),
+                  $sformatf("case %s: guard.mem gives REG %0h, the run uses %0h", name, guard_mem[0],
+                            reg_listed ? reg_mem[0] : REG_RESET));
+      for (int b = 0; b < blocks_expected; b++) begin
+        expect_true(guard_mem[b + 1] !== 32'hFFFF_FFFF,
+                    $sformatf("case %s: guard.mem has no line for block %0d", name, b));
+        case_guarded |= guard_mem[b + 1] != 0;
+      end
+    end
+
     case_whole = 0;
     if (beats_total > FRAME_BEATS) begin
       case_whole = stream_mem[1][33:32] == stream_mem[0][33:32];
@@ -1231,6 +1260,7 @@
   logic [15:0] model_reg;
   logic [1:0]  model_sticky;
   bit          model_sticky_known;
+  bit          model_guard;
   int          model_blocks;
   bit          model_offset_known;
   bit          model_offset_valid;
@@ -1242,6 +1272,7 @@
     model_reg = REG_RESET;
     model_sticky = 2'b00;
     model_sticky_known = 1;
+    model_guard = 0;
     model_blocks = 0;
     model_offset_known = 1;
     model_offset_valid = 0;
@@ -1249,7 +1280,7 @@
   endtask
 
   function automatic logic [31:0] model_status();
-    return {20'b0, model_offset_valid, model_offset, 1'b0, 6'b0, model_sticky};
+    return {20'b0, model_offset_valid, model_offset, 1'b0, 5'b0, model_guard, model_sticky};
   endfunction
 
   function automatic logic [31:0] model_status_mask();
@@ -1594,6 +1625,7 @@
     model_blocks = blocks_expected;
     model_sticky = {any_framing_error && !cleared_framing, blocks_expected > 0};
     model_sticky_known = 1;
+    model_guard |= case_guarded;
     model_offset_known = 1;
     model_offset_valid = blocks_expected > 0;
     model_offset = blocks_expected > 0 ? offsets_mem[blocks_expected - 1][1:0] : 2'd0;
@@ -1939,6 +1971,7 @@
     expect_write(ADDR_ID, 32'hFFFF_FFFF, "ID write");
     expect_write(ADDR_BLOCKS, 32'hFFFF_FFFF, "BLOCKS write");
     expect_write(ADDR_STATUS, 32'hFFFF_FFFC, "STATUS live bits write");
+    model_guard = 0;
     check_registers("after read-only writes");
 
     // ERROR responses
