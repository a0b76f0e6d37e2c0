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
@@ -114,7 +116,9 @@
   // ---------------------------------------------------------------------------
   // Channels
   // ---------------------------------------------------------------------------
-  logic [3:0] pass_decayed;
+  logic [3:0]      pass_decayed;
+  logic [3:0][3:0] add_carry;
+  logic [3:0][6:0] last_word;
 
   for (genvar lane = 0; lane < 4; lane++) begin : channel
     pec_history_channel #(
@@ -140,7 +144,9 @@
       .dose_end     (hist_dose_end[lane]),
       .level_valid  (hist_level_valid[lane]),
       .level        (hist_level[6 * lane +: 6]),
-      .pass_decayed (pass_decayed[lane])
+      .pass_decayed (pass_decayed[lane]),
+      .add_carry    (add_carry[lane]),
+      .last_word    (last_word[lane])
     );
   end
 
@@ -162,6 +168,60 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Saturation record
+  // ---------------------------------------------------------------------------
+  // The carries are registered to keep the tap off the accumulate's loop. A
+  // clear also empties this stage, so that it cancels a saturating add of its
+  // own cycle and of the cycle before.
+  logic [3:0][3:0] carry;
+  logic [3:0][1:0] carry_slice;
+  logic            armed;
+  logic [10:0]     first_tile;
+
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      carry <= '0;
+    end else begin
+      carry <= add_carry;
+    end
+  end
+
+  // Only the dose's own slice adds a nonzero value, so at most one carry of
+  // a channel is set. last_word still holds the word of the carried add.
+  for (genvar lane = 0; lane < 4; lane++) begin : slices
+    assign carry_slice[lane] = {carry[lane][3] || carry[lane][2], carry[lane][3] || carry[lane][1]};
+  end
+
+  // lowest lane first
+  always_comb begin
+    first_tile = 11'd0;
+    for (int lane = 3; lane >= 0; lane--) begin
+      if (carry[lane] != 4'd0) begin
+        first_tile = {2'(lane), last_word[lane], carry_slice[lane]};
+      end
+    end
+  end
+
+  // The heat is undefined after a core reset, so the record waits for a clear.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      armed <= 1'b0;
+    end else if (clear) begin
+      armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset || clear) begin
+      status_saturated <= 1'b0;
+      status_tile      <= 11'd0;
+    end else if (armed && !status_saturated && carry != '0) begin
+      status_saturated <= 1'b1;
+      status_tile      <= first_tile;
+    end
+  end
+
   // The checks wait for the first reset, because no register holds a
   // defined value before it.
   bit checks_on = 1'b0;
@@ -179,4 +239,28 @@
     end
   end
 
+  // The flag may rise only for a saturating add taken at least one cycle after
+  // the last clear, and only while armed. The top ports cannot reach a clear
+  // that meets a saturation, so this check stands in for a test.
+  bit saturation_since_clear;
+  bit rise_allowed;
+  bit saturated_last;
+
+  always @(posedge clk) begin
+    if (reset || clear) begin
+      saturation_since_clear <= 1'b0;
+    end else if (add_carry != '0) begin
+      saturation_since_clear <= 1'b1;
+    end
+    rise_allowed   <= armed && saturation_since_clear && !clear && !reset;
+    saturated_last <= status_saturated;
+  end
+
+  always @(posedge clk) begin
+    if (checks_on && status_saturated && !saturated_last) begin
+      assert (rise_allowed)
+        else $error("the saturation flag rose without a saturating add after the last clear while armed");
+    end
+  end
+
 endmodule
--- a/rtl/pec_history_accumulate.sv
+++ b/rtl/pec_history_accumulate.sv
@@ -28,7 +28,10 @@
   output logic [6:0]  last_word,
   output logic [63:0] last_result,
   output logic [63:0] prior_result,
-  output logic        pass_end
+  output logic        pass_end,
+
+  // saturating adds by slice
+  output logic [3:0]  add_carry
 );
 
   // ---------------------------------------------------------------------------
@@ -74,6 +77,7 @@
   logic [3:0][7:0] add_dose;
   logic [63:0]     source;
   logic [63:0]     merged;
+  logic [3:0]      carry;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -103,8 +107,11 @@
 
     assign total = {1'b0, source[16 * slice +: 16]} + {9'd0, add_dose[slice]};
     assign merged[16 * slice +: 16] = total[16] ? 16'hffff : total[15:0];
+    assign carry[slice] = total[16];
   end
 
+  assign add_carry = add_valid ? carry : 4'd0;
+
   // ---------------------------------------------------------------------------
   // Write stage and bypass hold
   // ---------------------------------------------------------------------------
--- a/rtl/pec_history_channel.sv
+++ b/rtl/pec_history_channel.sv
@@ -31,7 +31,11 @@
   output logic              level_valid,
   output logic [5:0]        level,
 
-  output logic              pass_decayed
+  output logic              pass_decayed,
+
+  // saturating adds, and the word of the last add
+  output logic [3:0]        add_carry,
+  output logic [6:0]        last_word
 );
 
   // ---------------------------------------------------------------------------
@@ -47,7 +51,6 @@
   logic        add_valid;
   logic [6:0]  add_word;
   logic        last_valid;
-  logic [6:0]  last_word;
   logic [63:0] last_result;
   logic [63:0] prior_result;
   logic        pass_end;
@@ -74,7 +77,8 @@
     .last_word     (last_word),
     .last_result   (last_result),
     .prior_result  (prior_result),
-    .pass_end      (pass_end)
+    .pass_end      (pass_end),
+    .add_carry     (add_carry)
   );
 
   // ---------------------------------------------------------------------------
