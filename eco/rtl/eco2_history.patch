--- a/rtl/pec_history.sv
+++ b/rtl/pec_history.sv
@@ -18,6 +18,8 @@
   input  logic        seq_clear,
   output logic        seq_pass_done,
   output logic        seq_clear_done,
+  output logic        status_saturated,
+  output logic [10:0] status_tile,
   input  logic [3:0]  hist_req_valid,
   input  logic [35:0] hist_req_row,
   input  logic [19:0] hist_req_group,
@@ -114,33 +116,37 @@
   // ---------------------------------------------------------------------------
   // Channels
   // ---------------------------------------------------------------------------
-  logic [3:0] pass_decayed;
+  logic [3:0]      pass_decayed;
+  logic [3:0]      saturated;
+  logic [3:0][8:0] saturated_tile;
 
   for (genvar lane = 0; lane < 4; lane++) begin : channel
     pec_history_channel #(
       .LANE (lane),
       .TAPS (TAPS)
     ) u_channel (
-      .clk          (clk),
-      .reset        (reset),
-      .start        (start),
-      .last_row     (last_row),
-      .last_tile    (last_tile),
-      .level_shift  (level_shift),
-      .decay_shift  (decay_shift),
-      .weight       (weight),
-      .clear_active (clear_active),
-      .clear_word   (clear_word),
-      .req_valid    (hist_req_valid[lane]),
-      .req_row      (hist_req_row[9 * lane +: 9]),
-      .req_group    (hist_req_group[5 * lane +: 5]),
-      .dose_valid   (hist_dose_valid[lane]),
-      .dose         (hist_dose[8 * lane +: 8]),
-      .dose_tile    (hist_dose_tile[11 * lane +: 11]),
-      .dose_end     (hist_dose_end[lane]),
-      .level_valid  (hist_level_valid[lane]),
-      .level        (hist_level[6 * lane +: 6]),
-      .pass_decayed (pass_decayed[lane])
+      .clk            (clk),
+      .reset          (reset),
+      .start          (start),
+      .last_row       (last_row),
+      .last_tile      (last_tile),
+      .level_shift    (level_shift),
+      .decay_shift    (decay_shift),
+      .weight         (weight),
+      .clear_active   (clear_active),
+      .clear_word     (clear_word),
+      .req_valid      (hist_req_valid[lane]),
+      .req_row        (hist_req_row[9 * lane +: 9]),
+      .req_group      (hist_req_group[5 * lane +: 5]),
+      .dose_valid     (hist_dose_valid[lane]),
+      .dose           (hist_dose[8 * lane +: 8]),
+      .dose_tile      (hist_dose_tile[11 * lane +: 11]),
+      .dose_end       (hist_dose_end[lane]),
+      .level_valid    (hist_level_valid[lane]),
+      .level          (hist_level[6 * lane +: 6]),
+      .pass_decayed   (pass_decayed[lane]),
+      .saturated      (saturated[lane]),
+      .saturated_tile (saturated_tile[lane])
     );
   end
 
@@ -162,6 +168,35 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Saturation record
+  // ---------------------------------------------------------------------------
+  logic        clear_late;
+  logic [10:0] first_tile;
+
+  // lowest lane first
+  always_comb begin
+    first_tile = 11'd0;
+    for (int lane = 3; lane >= 0; lane--) begin
+      if (saturated[lane]) begin
+        first_tile = {2'(lane), saturated_tile[lane]};
+      end
+    end
+  end
+
+  // A saturation reaches the record one cycle after its add, so the clear
+  // is held for a second cycle and also drops an add of its own cycle.
+  always_ff @(posedge clk) begin
+    clear_late <= clear;
+    if (reset || clear || clear_late) begin
+      status_saturated <= 1'b0;
+      status_tile      <= 11'd0;
+    end else if (!status_saturated && saturated != 4'd0) begin
+      status_saturated <= 1'b1;
+      status_tile      <= first_tile;
+    end
+  end
+
   // The checks wait for the first reset, because no register holds a
   // defined value before it.
   bit checks_on = 1'b0;
--- a/rtl/pec_history_accumulate.sv
+++ b/rtl/pec_history_accumulate.sv
@@ -28,7 +28,11 @@
   output logic [6:0]  last_word,
   output logic [63:0] last_result,
   output logic [63:0] prior_result,
-  output logic        pass_end
+  output logic        pass_end,
+
+  // saturation of the add one cycle earlier, at last_word
+  output logic        last_saturated,
+  output logic [1:0]  last_slice
 );
 
   // ---------------------------------------------------------------------------
@@ -74,6 +78,7 @@
   logic [3:0][7:0] add_dose;
   logic [63:0]     source;
   logic [63:0]     merged;
+  logic [3:0]      carry;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -103,6 +108,14 @@
 
     assign total = {1'b0, source[16 * slice +: 16]} + {9'd0, add_dose[slice]};
     assign merged[16 * slice +: 16] = total[16] ? 16'hffff : total[15:0];
+    assign carry[slice] = total[16];
+  end
+
+  // Only the dose's own slice adds a nonzero value, so at most one carry is
+  // set and it names the slice.
+  always_ff @(posedge clk) begin
+    last_saturated <= add_valid && carry != 4'd0;
+    last_slice     <= {carry[3] || carry[2], carry[3] || carry[1]};
   end
 
   // ---------------------------------------------------------------------------
--- a/rtl/pec_history_channel.sv
+++ b/rtl/pec_history_channel.sv
@@ -31,7 +31,11 @@
   output logic              level_valid,
   output logic [5:0]        level,
 
-  output logic              pass_decayed
+  output logic              pass_decayed,
+
+  // saturation of an add, one cycle after it
+  output logic              saturated,
+  output logic [8:0]        saturated_tile
 );
 
   // ---------------------------------------------------------------------------
@@ -52,31 +56,36 @@
   logic [63:0] prior_result;
   logic        pass_end;
   logic [63:0] read_data;
+  logic [1:0]  saturated_slice;
 
   pec_history_accumulate u_accumulate (
-    .clk           (clk),
-    .reset         (reset),
-    .dose_valid    (dose_valid),
-    .dose          (dose),
-    .dose_tile     (dose_tile[8:0]),
-    .dose_end      (dose_end),
-    .read_request  (accumulate_read),
-    .read_word     (accumulate_read_word),
-    .read_data     (read_data),
-    .write_request (accumulate_write),
-    .write_word    (accumulate_write_word),
-    .write_data    (accumulate_write_data),
-    .entry_valid   (entry_valid),
-    .entry_word    (entry_word),
-    .add_valid     (add_valid),
-    .add_word      (add_word),
-    .last_valid    (last_valid),
-    .last_word     (last_word),
-    .last_result   (last_result),
-    .prior_result  (prior_result),
-    .pass_end      (pass_end)
+    .clk            (clk),
+    .reset          (reset),
+    .dose_valid     (dose_valid),
+    .dose           (dose),
+    .dose_tile      (dose_tile[8:0]),
+    .dose_end       (dose_end),
+    .read_request   (accumulate_read),
+    .read_word      (accumulate_read_word),
+    .read_data      (read_data),
+    .write_request  (accumulate_write),
+    .write_word     (accumulate_write_word),
+    .write_data     (accumulate_write_data),
+    .entry_valid    (entry_valid),
+    .entry_word     (entry_word),
+    .add_valid      (add_valid),
+    .add_word       (add_word),
+    .last_valid     (last_valid),
+    .last_word      (last_word),
+    .last_result    (last_result),
+    .prior_result   (prior_result),
+    .pass_end       (pass_end),
+    .last_saturated (saturated),
+    .last_slice     (saturated_slice)
   );
 
+  assign saturated_tile = {last_word, saturated_slice};
+
   // ---------------------------------------------------------------------------
   // Requests and tap word reads
   // ---------------------------------------------------------------------------
