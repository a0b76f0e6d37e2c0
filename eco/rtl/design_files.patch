--- a/design.json
+++ b/design.json
@@ -1,41 +1,41 @@
 {
   "top": "pec_top",
   "files": [
-    "rtl/macros/fakeram7_64x256.sv",
-    "rtl/macros/fakeregfile_128x64.sv",
-    "rtl/macros/fakeregfile_32x46.sv",
-    "rtl/pec_clock_gate.sv",
-    "rtl/pec_heat_ram.sv",
-    "rtl/pec_history.sv",
-    "rtl/pec_history_accumulate.sv",
-    "rtl/pec_history_channel.sv",
-    "rtl/pec_history_clear.sv",
-    "rtl/pec_history_decay.sv",
-    "rtl/pec_history_level.sv",
-    "rtl/pec_history_request.sv",
-    "rtl/pec_lane.sv",
-    "rtl/pec_lane_apply.sv",
-    "rtl/pec_lane_config.sv",
-    "rtl/pec_lane_density.sv",
-    "rtl/pec_lane_edge.sv",
-    "rtl/pec_lane_framing.sv",
-    "rtl/pec_lane_input.sv",
-    "rtl/pec_lane_queue.sv",
-    "rtl/pec_lane_select.sv",
-    "rtl/pec_lane_window.sv",
-    "rtl/pec_linebuf_ram.sv",
-    "rtl/pec_reset_sync.sv",
-    "rtl/pec_sync.sv",
-    "rtl/pec_table_ram.sv",
-    "rtl/pec_top.sv",
-    "rtl/pec_top_ahb.sv",
-    "rtl/pec_top_command.sv",
-    "rtl/pec_top_hist_bus.sv",
-    "rtl/pec_top_reset.sv",
-    "rtl/pec_top_sequencer.sv",
-    "rtl/pec_top_status.sv",
-    "rtl/pec_top_stream_in.sv",
-    "rtl/pec_top_stream_out.sv"
+    "build/eco/src/rtl/macros/fakeram7_64x256.sv",
+    "build/eco/src/rtl/macros/fakeregfile_128x64.sv",
+    "build/eco/src/rtl/macros/fakeregfile_32x46.sv",
+    "build/eco/src/rtl/pec_clock_gate.sv",
+    "build/eco/src/rtl/pec_heat_ram.sv",
+    "build/eco/src/rtl/pec_history.sv",
+    "build/eco/src/rtl/pec_history_accumulate.sv",
+    "build/eco/src/rtl/pec_history_channel.sv",
+    "build/eco/src/rtl/pec_history_clear.sv",
+    "build/eco/src/rtl/pec_history_decay.sv",
+    "build/eco/src/rtl/pec_history_level.sv",
+    "build/eco/src/rtl/pec_history_request.sv",
+    "build/eco/src/rtl/pec_lane.sv",
+    "build/eco/src/rtl/pec_lane_apply.sv",
+    "build/eco/src/rtl/pec_lane_config.sv",
+    "build/eco/src/rtl/pec_lane_density.sv",
+    "build/eco/src/rtl/pec_lane_edge.sv",
+    "build/eco/src/rtl/pec_lane_framing.sv",
+    "build/eco/src/rtl/pec_lane_input.sv",
+    "build/eco/src/rtl/pec_lane_queue.sv",
+    "build/eco/src/rtl/pec_lane_select.sv",
+    "build/eco/src/rtl/pec_lane_window.sv",
+    "build/eco/src/rtl/pec_linebuf_ram.sv",
+    "build/eco/src/rtl/pec_reset_sync.sv",
+    "build/eco/src/rtl/pec_sync.sv",
+    "build/eco/src/rtl/pec_table_ram.sv",
+    "build/eco/src/rtl/pec_top.sv",
+    "build/eco/src/rtl/pec_top_ahb.sv",
+    "build/eco/src/rtl/pec_top_command.sv",
+    "build/eco/src/rtl/pec_top_hist_bus.sv",
+    "build/eco/src/rtl/pec_top_reset.sv",
+    "build/eco/src/rtl/pec_top_sequencer.sv",
+    "build/eco/src/rtl/pec_top_status.sv",
+    "build/eco/src/rtl/pec_top_stream_in.sv",
+    "build/eco/src/rtl/pec_top_stream_out.sv"
   ],
   "inc": [],
   "clocks": [
@@ -65,7 +65,7 @@
   "bench": {
     "top": "pec_tb",
     "files": [
-      "tb/pec_tb.sv"
+      "build/eco/src/tb/pec_tb.sv"
     ],
     "inc": [],
     "data": [
--- a/designs/pec_history.json
+++ b/designs/pec_history.json
@@ -1,17 +1,17 @@
 {
   "top": "pec_history",
   "files": [
-    "rtl/macros/fakeregfile_128x64.sv",
-    "rtl/pec_clock_gate.sv",
-    "rtl/pec_heat_ram.sv",
-    "rtl/pec_history.sv",
-    "rtl/pec_history_accumulate.sv",
-    "rtl/pec_history_channel.sv",
-    "rtl/pec_history_clear.sv",
-    "rtl/pec_history_decay.sv",
-    "rtl/pec_history_level.sv",
-    "rtl/pec_history_request.sv",
-    "rtl/pec_sync.sv"
+    "build/eco/src/rtl/macros/fakeregfile_128x64.sv",
+    "build/eco/src/rtl/pec_clock_gate.sv",
+    "build/eco/src/rtl/pec_heat_ram.sv",
+    "build/eco/src/rtl/pec_history.sv",
+    "build/eco/src/rtl/pec_history_accumulate.sv",
+    "build/eco/src/rtl/pec_history_channel.sv",
+    "build/eco/src/rtl/pec_history_clear.sv",
+    "build/eco/src/rtl/pec_history_decay.sv",
+    "build/eco/src/rtl/pec_history_level.sv",
+    "build/eco/src/rtl/pec_history_request.sv",
+    "build/eco/src/rtl/pec_sync.sv"
   ],
   "inc": [],
   "clocks": [
@@ -29,31 +29,31 @@
   "bench": {
     "top": "pec_tb",
     "files": [
-      "rtl/macros/fakeram7_64x256.sv",
-      "rtl/macros/fakeregfile_32x46.sv",
-      "rtl/pec_lane.sv",
-      "rtl/pec_lane_apply.sv",
-      "rtl/pec_lane_config.sv",
-      "rtl/pec_lane_density.sv",
-      "rtl/pec_lane_edge.sv",
-      "rtl/pec_lane_framing.sv",
-      "rtl/pec_lane_input.sv",
-      "rtl/pec_lane_queue.sv",
-      "rtl/pec_lane_select.sv",
-      "rtl/pec_lane_window.sv",
-      "rtl/pec_linebuf_ram.sv",
-      "rtl/pec_reset_sync.sv",
-      "rtl/pec_table_ram.sv",
-      "rtl/pec_top.sv",
-      "rtl/pec_top_ahb.sv",
-      "rtl/pec_top_command.sv",
-      "rtl/pec_top_hist_bus.sv",
-      "rtl/pec_top_reset.sv",
-      "rtl/pec_top_sequencer.sv",
-      "rtl/pec_top_status.sv",
-      "rtl/pec_top_stream_in.sv",
-      "rtl/pec_top_stream_out.sv",
-      "tb/pec_tb.sv"
+      "build/eco/src/rtl/macros/fakeram7_64x256.sv",
+      "build/eco/src/rtl/macros/fakeregfile_32x46.sv",
+      "build/eco/src/rtl/pec_lane.sv",
+      "build/eco/src/rtl/pec_lane_apply.sv",
+      "build/eco/src/rtl/pec_lane_config.sv",
+      "build/eco/src/rtl/pec_lane_density.sv",
+      "build/eco/src/rtl/pec_lane_edge.sv",
+      "build/eco/src/rtl/pec_lane_framing.sv",
+      "build/eco/src/rtl/pec_lane_input.sv",
+      "build/eco/src/rtl/pec_lane_queue.sv",
+      "build/eco/src/rtl/pec_lane_select.sv",
+      "build/eco/src/rtl/pec_lane_window.sv",
+      "build/eco/src/rtl/pec_linebuf_ram.sv",
+      "build/eco/src/rtl/pec_reset_sync.sv",
+      "build/eco/src/rtl/pec_table_ram.sv",
+      "build/eco/src/rtl/pec_top.sv",
+      "build/eco/src/rtl/pec_top_ahb.sv",
+      "build/eco/src/rtl/pec_top_command.sv",
+      "build/eco/src/rtl/pec_top_hist_bus.sv",
+      "build/eco/src/rtl/pec_top_reset.sv",
+      "build/eco/src/rtl/pec_top_sequencer.sv",
+      "build/eco/src/rtl/pec_top_status.sv",
+      "build/eco/src/rtl/pec_top_stream_in.sv",
+      "build/eco/src/rtl/pec_top_stream_out.sv",
+      "build/eco/src/tb/pec_tb.sv"
     ],
     "inc": [],
     "data": [
--- a/designs/pec_lane.json
+++ b/designs/pec_lane.json
@@ -1,22 +1,22 @@
 {
   "top": "pec_lane",
   "files": [
-    "rtl/macros/fakeregfile_32x46.sv",
-    "rtl/macros/fakeram7_64x256.sv",
-    "rtl/pec_clock_gate.sv",
-    "rtl/pec_lane.sv",
-    "rtl/pec_lane_apply.sv",
-    "rtl/pec_lane_config.sv",
-    "rtl/pec_lane_density.sv",
-    "rtl/pec_lane_edge.sv",
-    "rtl/pec_lane_framing.sv",
-    "rtl/pec_lane_input.sv",
-    "rtl/pec_lane_queue.sv",
-    "rtl/pec_lane_select.sv",
-    "rtl/pec_lane_window.sv",
-    "rtl/pec_linebuf_ram.sv",
-    "rtl/pec_sync.sv",
-    "rtl/pec_table_ram.sv"
+    "build/eco/src/rtl/macros/fakeregfile_32x46.sv",
+    "build/eco/src/rtl/macros/fakeram7_64x256.sv",
+    "build/eco/src/rtl/pec_clock_gate.sv",
+    "build/eco/src/rtl/pec_lane.sv",
+    "build/eco/src/rtl/pec_lane_apply.sv",
+    "build/eco/src/rtl/pec_lane_config.sv",
+    "build/eco/src/rtl/pec_lane_density.sv",
+    "build/eco/src/rtl/pec_lane_edge.sv",
+    "build/eco/src/rtl/pec_lane_framing.sv",
+    "build/eco/src/rtl/pec_lane_input.sv",
+    "build/eco/src/rtl/pec_lane_queue.sv",
+    "build/eco/src/rtl/pec_lane_select.sv",
+    "build/eco/src/rtl/pec_lane_window.sv",
+    "build/eco/src/rtl/pec_linebuf_ram.sv",
+    "build/eco/src/rtl/pec_sync.sv",
+    "build/eco/src/rtl/pec_table_ram.sv"
   ],
   "inc": [],
   "clocks": [
@@ -34,26 +34,26 @@
   "bench": {
     "top": "pec_tb",
     "files": [
-      "rtl/macros/fakeregfile_128x64.sv",
-      "rtl/pec_heat_ram.sv",
-      "rtl/pec_history.sv",
-      "rtl/pec_history_accumulate.sv",
-      "rtl/pec_history_channel.sv",
-      "rtl/pec_history_clear.sv",
-      "rtl/pec_history_decay.sv",
-      "rtl/pec_history_level.sv",
-      "rtl/pec_history_request.sv",
-      "rtl/pec_reset_sync.sv",
-      "rtl/pec_top.sv",
-      "rtl/pec_top_ahb.sv",
-      "rtl/pec_top_command.sv",
-      "rtl/pec_top_hist_bus.sv",
-      "rtl/pec_top_reset.sv",
-      "rtl/pec_top_sequencer.sv",
-      "rtl/pec_top_status.sv",
-      "rtl/pec_top_stream_in.sv",
-      "rtl/pec_top_stream_out.sv",
-      "tb/pec_tb.sv"
+      "build/eco/src/rtl/macros/fakeregfile_128x64.sv",
+      "build/eco/src/rtl/pec_heat_ram.sv",
+      "build/eco/src/rtl/pec_history.sv",
+      "build/eco/src/rtl/pec_history_accumulate.sv",
+      "build/eco/src/rtl/pec_history_channel.sv",
+      "build/eco/src/rtl/pec_history_clear.sv",
+      "build/eco/src/rtl/pec_history_decay.sv",
+      "build/eco/src/rtl/pec_history_level.sv",
+      "build/eco/src/rtl/pec_history_request.sv",
+      "build/eco/src/rtl/pec_reset_sync.sv",
+      "build/eco/src/rtl/pec_top.sv",
+      "build/eco/src/rtl/pec_top_ahb.sv",
+      "build/eco/src/rtl/pec_top_command.sv",
+      "build/eco/src/rtl/pec_top_hist_bus.sv",
+      "build/eco/src/rtl/pec_top_reset.sv",
+      "build/eco/src/rtl/pec_top_sequencer.sv",
+      "build/eco/src/rtl/pec_top_status.sv",
+      "build/eco/src/rtl/pec_top_stream_in.sv",
+      "build/eco/src/rtl/pec_top_stream_out.sv",
+      "build/eco/src/tb/pec_tb.sv"
     ],
     "inc": [],
     "data": [
