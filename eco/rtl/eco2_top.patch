--- a/rtl/pec_top.sv
+++ b/rtl/pec_top.sv
@@ -63,6 +63,8 @@
   logic         core_reset_seen;
   logic [7:0]   passes_next;
   logic [3:0]   done_count_next;
+  logic         saturation_flag;
+  logic [10:0]  saturation_tile;
 
   logic         command_write;
   logic         start_write;
@@ -99,6 +101,8 @@
     .status_core_reset (core_reset_seen),
     .status_passes     (passes_next),
     .status_done_count (done_count_next),
+    .status_saturated  (saturation_flag),
+    .status_tile       (saturation_tile),
     .command_write     (command_write),
     .start_write       (start_write),
     .command           (command),
@@ -133,6 +137,8 @@
   logic [255:0] core_table_word;
   logic [5:0]   core_commit_level;
   logic [3:0]   core_commit_mask;
+  logic         history_saturated;
+  logic [10:0]  history_tile;
 
   pec_top_command u_command (
     .hclk                (hclk),
@@ -172,18 +178,22 @@
   );
 
   pec_top_status u_status (
-    .clk             (clk),
-    .core_reset      (core_reset),
-    .core_reset_late (core_reset_late),
-    .core_busy       (core_busy),
-    .pass_count      (pass_count),
-    .hclk            (hclk),
-    .fabric_reset    (fabric_reset),
-    .pending_next    (pending_next),
-    .start_write     (start_write),
-    .core_reset_seen (core_reset_seen),
-    .busy_next       (busy_next),
-    .passes_next     (passes_next)
+    .clk               (clk),
+    .core_reset        (core_reset),
+    .core_reset_late   (core_reset_late),
+    .core_busy         (core_busy),
+    .pass_count        (pass_count),
+    .history_saturated (history_saturated),
+    .history_tile      (history_tile),
+    .hclk              (hclk),
+    .fabric_reset      (fabric_reset),
+    .pending_next      (pending_next),
+    .start_write       (start_write),
+    .core_reset_seen   (core_reset_seen),
+    .busy_next         (busy_next),
+    .passes_next       (passes_next),
+    .saturation_flag   (saturation_flag),
+    .saturation_tile   (saturation_tile)
   );
 
   // ---------------------------------------------------------------------------
@@ -487,6 +497,8 @@
     .seq_clear        (seq_clear),
     .seq_pass_done    (seq_pass_done),
     .seq_clear_done   (seq_clear_done),
+    .status_saturated (history_saturated),
+    .status_tile      (history_tile),
     .hist_req_valid   (history_req_valid),
     .hist_req_row     (history_req_row),
     .hist_req_group   (history_req_group),
--- a/rtl/pec_top_ahb.sv
+++ b/rtl/pec_top_ahb.sv
@@ -22,6 +22,8 @@
   input  logic         status_core_reset,
   input  logic [7:0]   status_passes,
   input  logic [3:0]   status_done_count,
+  input  logic         status_saturated,
+  input  logic [10:0]  status_tile,
 
   output logic         command_write,
   output logic         start_write,
@@ -39,26 +41,27 @@
   output logic [255:0] table_word
 );
 
-  localparam logic [5:0]  WORD_ID       = 6'h00;
-  localparam logic [5:0]  WORD_STATUS   = 6'h01;
-  localparam logic [5:0]  WORD_START    = 6'h02;
-  localparam logic [5:0]  WORD_CLEAR    = 6'h03;
-  localparam logic [5:0]  WORD_COMMIT   = 6'h04;
-  localparam logic [5:0]  WORD_ROWS     = 6'h08;
-  localparam logic [5:0]  WORD_PASSES   = 6'h09;
-  localparam logic [5:0]  WORD_EDGE     = 6'h0A;
-  localparam logic [5:0]  WORD_SHIFTS   = 6'h0B;
-  localparam logic [5:0]  WORD_DENSITY0 = 6'h0C;
-  localparam logic [5:0]  WORD_WEIGHT0  = 6'h14;
-  localparam logic [5:0]  WORD_TABLE0   = 6'h18;
+  localparam logic [5:0]  WORD_ID         = 6'h00;
+  localparam logic [5:0]  WORD_STATUS     = 6'h01;
+  localparam logic [5:0]  WORD_START      = 6'h02;
+  localparam logic [5:0]  WORD_CLEAR      = 6'h03;
+  localparam logic [5:0]  WORD_COMMIT     = 6'h04;
+  localparam logic [5:0]  WORD_SATURATION = 6'h05;
+  localparam logic [5:0]  WORD_ROWS       = 6'h08;
+  localparam logic [5:0]  WORD_PASSES     = 6'h09;
+  localparam logic [5:0]  WORD_EDGE       = 6'h0A;
+  localparam logic [5:0]  WORD_SHIFTS     = 6'h0B;
+  localparam logic [5:0]  WORD_DENSITY0   = 6'h0C;
+  localparam logic [5:0]  WORD_WEIGHT0    = 6'h14;
+  localparam logic [5:0]  WORD_TABLE0     = 6'h18;
 
-  localparam logic [1:0]  TRANS_NONSEQ  = 2'b10;
-  localparam logic [1:0]  TRANS_SEQ     = 2'b11;
+  localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
+  localparam logic [1:0]  TRANS_SEQ       = 2'b11;
 
-  localparam logic [31:0] ID_VALUE      = 32'h5045_4301;
+  localparam logic [31:0] ID_VALUE        = 32'h5045_4302;
 
   // Taps built in the history partition. Weights of the other taps read as 0.
-  localparam int          TAPS          = 3;
+  localparam int          TAPS            = 3;
 
   // ---------------------------------------------------------------------------
   // Address phase
@@ -230,6 +233,7 @@
   logic        error;
   logic [31:0] read_value;
   logic [31:0] status_value;
+  logic [31:0] saturation_value;
   logic [95:0] weight_words;
 
   assign decide       = sample | waiting;
@@ -241,6 +245,8 @@
   assign status_value = {12'd0, status_done_count, status_passes, 5'd0,
                          status_core_reset, status_pending, status_busy};
 
+  assign saturation_value = {5'd0, status_tile, 15'd0, status_saturated};
+
   assign weight_words = 96'(weight_next);
 
   // map decode and read data
@@ -260,6 +266,10 @@
         read_only  = 1'b1;
         read_value = status_value;
       end
+      WORD_SATURATION: begin
+        read_only  = 1'b1;
+        read_value = saturation_value;
+      end
       WORD_START: begin
         is_command = 1'b1;
         is_start   = 1'b1;
--- a/rtl/pec_top_status.sv
+++ b/rtl/pec_top_status.sv
@@ -2,19 +2,23 @@
 // pec_top_status.sv : status crossings into the fabric domain
 // -----------------------------------------------------------------------------
 module pec_top_status (
-  input  logic       clk,
-  input  logic       core_reset,
-  input  logic       core_reset_late,
-  input  logic       core_busy,
-  input  logic [7:0] pass_count,
-
-  input  logic       hclk,
-  input  logic       fabric_reset,
-  input  logic       pending_next,
-  input  logic       start_write,
-  output logic       core_reset_seen,
-  output logic       busy_next,
-  output logic [7:0] passes_next
+  input  logic        clk,
+  input  logic        core_reset,
+  input  logic        core_reset_late,
+  input  logic        core_busy,
+  input  logic [7:0]  pass_count,
+  input  logic        history_saturated,
+  input  logic [10:0] history_tile,
+
+  input  logic        hclk,
+  input  logic        fabric_reset,
+  input  logic        pending_next,
+  input  logic        start_write,
+  output logic        core_reset_seen,
+  output logic        busy_next,
+  output logic [7:0]  passes_next,
+  output logic        saturation_flag,
+  output logic [10:0] saturation_tile
 );
 
   // ---------------------------------------------------------------------------
@@ -91,4 +95,30 @@
     end
   end
 
+  // ---------------------------------------------------------------------------
+  // Saturation record
+  // ---------------------------------------------------------------------------
+  logic saturated_seen;
+
+  pec_sync u_saturated_sync (
+    .clk (hclk),
+    .d   (history_saturated),
+    .q   (saturated_seen)
+  );
+
+  // The history holds the tile from the cycle in which it sets the flag, so
+  // the tile is stable when the synchronized flag loads it, and it is loaded
+  // only once. The copy has no fabric reset, which keeps a record across it.
+  // It is cleared on core_reset_seen too, so that a read after STATUS showed
+  // core_reset returns 0 without waiting for the history's flag to cross.
+  always_ff @(posedge hclk) begin
+    if (!saturated_seen || core_reset_seen) begin
+      saturation_flag <= 1'b0;
+      saturation_tile <= 11'd0;
+    end else if (!saturation_flag) begin
+      saturation_flag <= 1'b1;
+      saturation_tile <= history_tile;
+    end
+  end
+
 endmodule
