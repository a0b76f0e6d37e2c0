--- a/tb/pec_tb.sv
+++ b/tb/pec_tb.sv
@@ -13,8 +13,11 @@
   localparam int          TAPS                 = 3;
   localparam int          FLUSH_BEATS          = 67;
   localparam int          CORE_RESET_EDGES     = 4;
+  localparam int          SATURATION_EDGES     = 8;
+  localparam int          POLLED_RESET_CYCLES  = 40;
+  localparam int          POLLED_AFTER_EDGES   = 16;
   localparam int          GROUPS_PER_ROW       = 32;
-  localparam logic [31:0] ID_VALUE             = 32'h5045_4301;
+  localparam logic [31:0] ID_VALUE             = 32'h5045_4302;
 
   // register map
   localparam logic [7:0]  ADDR_ID              = 8'h00;
@@ -22,6 +25,7 @@
   localparam logic [7:0]  ADDR_START           = 8'h08;
   localparam logic [7:0]  ADDR_CLEAR           = 8'h0C;
   localparam logic [7:0]  ADDR_COMMIT          = 8'h10;
+  localparam logic [7:0]  ADDR_SATURATION      = 8'h14;
   localparam logic [7:0]  ADDR_ROWS            = 8'h20;
   localparam logic [7:0]  ADDR_PASSES          = 8'h24;
   localparam logic [7:0]  ADDR_EDGE            = 8'h28;
@@ -72,6 +76,11 @@
   localparam int          COMMAND_CORE_RESET   = 8;
   localparam int          COMMAND_FABRIC_RESET = 9;
   localparam int          COMMAND_END          = 10;
+  localparam int          COMMAND_SATURATION   = 11;
+  localparam int          COMMAND_CORE_READ    = 12;
+  localparam int          COMMAND_FABRIC_READ  = 13;
+  localparam int          COMMAND_CLEAR_POLL   = 14;
+  localparam int          COMMAND_CORE_POLL    = 15;
 
   // ===========================================================================
   // Design under test
@@ -242,7 +251,7 @@
   function automatic bit is_mapped(input logic [7:0] addr);
     if (addr[1:0] != 2'b00)
       return 1'b0;
-    return addr <= ADDR_COMMIT || (addr >= ADDR_ROWS && addr <= 8'h48) ||
+    return addr <= ADDR_SATURATION || (addr >= ADDR_ROWS && addr <= 8'h48) ||
            (addr >= ADDR_WEIGHT0 && addr <= 8'h58) || (addr >= ADDR_TABLE0 && addr <= 8'h7C);
   endfunction
 
@@ -318,6 +327,9 @@
   int           core_reset_at      = -1;
   bit           core_reset_go      = 1'b0;
   bit           core_reset_fell    = 1'b0;
+  int           core_reset_cycles  = 16;
+  int           core_reset_edge    = 0;
+  int           hclk_edges         = 0;
   int           reset_dropped      = 0;
   int           exempt_edges       = CORE_RESET_EDGES;
   longint       clk_count          = 0;
@@ -551,6 +563,7 @@
       #(clk_period_ns * 0.3);
       rst_n           = 1'b0;
       core_reset_fell = 1'b1;
+      core_reset_edge = hclk_edges;
       reset_dropped   = expected_queue.size();
       job_open        = 1'b0;
       input_queue.delete();
@@ -558,7 +571,7 @@
       input_total        = input_accepted;
       exempt_edges    = CORE_RESET_EDGES;
       $display("%0.3f ns: core reset after %0d output beats", $realtime, output_checked);
-      repeat (16) @(posedge clk);
+      repeat (core_reset_cycles) @(posedge clk);
       #(clk_period_ns * 0.3);
       rst_n = 1'b1;
     end
@@ -603,6 +616,20 @@
   int        submitted    = 0;
   int        completed    = 0;
   int        settle_edges = 0;
+  int        data_edge    = 0;
+
+  // saturation record during a run, a polled clear or a polled core reset
+  bit          run_saturation          = 1'b0;
+  logic [31:0] saturation_before       = '0;
+  logic [31:0] saturation_after        = '0;
+  bit          saturation_after_seen   = 1'b0;
+  bit          saturation_idle_seen    = 1'b0;
+  bit          saturation_idle_check   = 1'b1;
+  bit          saturation_core_seen    = 1'b0;
+  bit          poll_saturation         = 1'b0;
+  int          saturation_reads_before = 0;
+  int          saturation_reads_after  = 0;
+  int          saturation_reads_idle   = 0;
 
   // status tracking
   int done_expected = 0;
@@ -693,6 +720,50 @@
       if (transfer.after_drain && !value[0])
         run_idle_seen = 1'b1;
     end
+    if (run_saturation && saturation_idle_check && transfer.poll && !value[0])
+      saturation_idle_seen = 1'b1;
+    if (run_saturation && value[2])
+      saturation_core_seen = 1'b1;
+  endtask
+
+  // Every read returns the record before the job or the clear, or after it,
+  // never the older one again once the newer has been read, and only the
+  // newer once STATUS has read busy 0. Reads that cross a core reset may
+  // also return 0, and must from the eighth hclk edge after rst_n falls and
+  // after STATUS has read core_reset 1.
+  task automatic check_saturation(input logic [31:0] value);
+    string status_seen;
+    status_seen = "";
+    if (saturation_core_seen)
+      status_seen = ", after STATUS read core_reset 1";
+    if (core_reset_fell) begin
+      if (value !== 32'h0 && (saturation_core_seen ||
+                              data_edge >= core_reset_edge + SATURATION_EDGES))
+        fail($sformatf("SATURATION %h at hclk edge %0d after the core reset fell%s, expected 0",
+                       value, data_edge - core_reset_edge, status_seen));
+      else if (value !== 32'h0 && value !== saturation_before && value !== saturation_after)
+        fail($sformatf("SATURATION %h across a core reset, expected 0, %h or %h", value,
+                       saturation_before, saturation_after));
+      if (value === saturation_before)
+        saturation_reads_before++;
+      else
+        saturation_reads_after++;
+    end else if (value === saturation_after) begin
+      saturation_after_seen = 1'b1;
+      saturation_reads_after++;
+      if (saturation_idle_seen)
+        saturation_reads_idle++;
+    end else if (value === saturation_before) begin
+      if (saturation_after_seen)
+        fail($sformatf("SATURATION went back from %h to %h", saturation_after, value));
+      else if (saturation_idle_seen)
+        fail($sformatf("SATURATION %h after STATUS read busy 0, expected %h", value,
+                       saturation_after));
+      saturation_reads_before++;
+    end else begin
+      fail($sformatf("SATURATION %h, expected %h or %h", value, saturation_before,
+                     saturation_after));
+    end
   endtask
 
   task automatic finish_transfer(input logic resp);
@@ -719,6 +790,8 @@
                      data_slot.expect_data, data_slot.mask));
     if (!data_slot.write && data_slot.addr == ADDR_STATUS)
       check_status(data_slot, rdata);
+    if (!data_slot.write && data_slot.addr == ADDR_SATURATION && data_slot.poll)
+      check_saturation(rdata);
     if (data_slot.write && data_slot.sel && data_slot.trans[1]) begin
       case (data_slot.addr)
         ADDR_ROWS:   shadow_rows   = data_slot.wdata[9:0];
@@ -737,6 +810,8 @@
   endtask
 
   always @(posedge hclk) begin
+    hclk_edges++;
+
     // Data phase
     if (data_busy) begin
       data_cycles++;
@@ -774,6 +849,7 @@
     // Address phase
     if (address_busy && ahb_ready === 1'b1) begin
       data_slot    = address_slot;
+      data_edge    = hclk_edges;
       if (settle_edges > 0)
         data_slot.may_wait = 1'b1;
       data_busy    = 1'b1;
@@ -979,6 +1055,8 @@
     end
     write_reg(ADDR_ID, 32'h0, EXPECT_ERROR);
     write_reg(ADDR_STATUS, 32'hFFFF_FFFF, EXPECT_ERROR);
+    write_reg(ADDR_SATURATION, 32'hFFFF_FFFF, EXPECT_ERROR);
+    read_reg(ADDR_SATURATION, 32'h0);
     read_reg(ADDR_ID, ID_VALUE);
 
     // Field widths
@@ -1105,6 +1183,9 @@
     transfer.check_data  = 1'b1;
     transfer.expect_data = ID_VALUE;
     fabric_reset_transfer(transfer, 1'b0, resp, rdata);
+    transfer.addr        = ADDR_SATURATION;
+    transfer.expect_data = 32'h0;
+    fabric_reset_transfer(transfer, 1'b0, resp, rdata);
 
     // Write taken at the second edge behind a default slave
     transfer = make_transfer(1'b1, ADDR_EDGE, 32'h2A, EXPECT_ANY);
@@ -1238,7 +1319,7 @@
     int    count;
     bit    ended;
 
-    path = {"tests/cases/", case_name, ".case"};
+    path = {"tests/cases/eco/", case_name, ".case"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("cannot open %s", path));
@@ -1281,6 +1362,18 @@
         add_command(COMMAND_CORE_RESET, parse_count(tokens[1]), 0, 0, EXPECT_OKAY, line);
       end else if (word == "fabric_reset_after" && tokens.size() == 2) begin
         add_command(COMMAND_FABRIC_RESET, parse_count(tokens[1]), 0, 0, EXPECT_OKAY, line);
+      end else if ((word == "clear_polled" || word == "core_reset_polled") &&
+                   tokens.size() == 2) begin
+        add_command(word == "clear_polled" ? COMMAND_CLEAR_POLL : COMMAND_CORE_POLL, 0,
+                    parse_hex(tokens[1], 8, 0), 0, EXPECT_OKAY, line);
+      end else if (word == "saturation" && tokens.size() == 3) begin
+        add_command(COMMAND_SATURATION, 0, parse_hex(tokens[1], 8, 0), parse_hex(tokens[2], 8, 0),
+                    EXPECT_OKAY, line);
+      end else if ((word == "core_reset_read" || word == "fabric_reset_read") &&
+                   tokens.size() == 5) begin
+        add_command(word == "core_reset_read" ? COMMAND_CORE_READ : COMMAND_FABRIC_READ,
+                    parse_addr(tokens[1]), parse_hex(tokens[2], 8, 0), parse_hex(tokens[3], 8, 0),
+                    parse_resp(tokens[4]), line);
       end else if (word == "end" && tokens.size() == 1) begin
         add_command(COMMAND_END, 0, 0, 0, EXPECT_OKAY, line);
         ended = 1'b1;
@@ -1306,11 +1399,19 @@
   int     runs_done         = 0;
   longint beats_checked     = 0;
 
+  // saturation record expected in the next run
+  bit          saturation_next        = 1'b0;
+  logic [31:0] saturation_next_before = '0;
+  logic [31:0] saturation_next_after  = '0;
+
   task automatic submit_poll();
     transfer_t transfer;
     transfer             = make_transfer(1'b0, ADDR_STATUS, 32'h0, EXPECT_OKAY);
     transfer.b2b         = 1'b1;
     transfer.poll        = 1'b1;
+    if (run_saturation && poll_saturation)
+      transfer.addr = ADDR_SATURATION;
+    poll_saturation = !poll_saturation;
     transfer.after_drain = input_queue.size() == 0 && expected_queue.size() == 0 &&
                            input_accepted == input_total;
     void'(submit(transfer));
@@ -1333,13 +1434,139 @@
     transfer.line = line;
     start_now(transfer, ticket);
     wait_ticket(ticket);
+    read_reg(ADDR_SATURATION, 32'h0);
     wait_status_clear(STATUS_BUSY | STATUS_PENDING | STATUS_CORE, RECOVERY_CYCLES,
                       "core reset recovery");
     read_reg(ADDR_STATUS, 32'h0, 32'h0000_FF00);
+    read_reg(ADDR_SATURATION, 32'h0);
     drain();
     run_polling = 1'b0;
   endtask
 
+  // Resets of the idle block with a read whose address phase is sampled at
+  // the first hclk edge after the reset pin rises.
+  task automatic core_reset_read(input logic [7:0] addr, input logic [31:0] data,
+                                 input logic [31:0] mask, input logic [1:0] resp, input int line);
+    transfer_t transfer;
+    int        ticket;
+
+    drain();
+    @(posedge clk);
+    core_reset_go = 1'b1;
+    wait (rst_n === 1'b0);
+    wait (rst_n === 1'b1);
+    transfer             = make_transfer(1'b0, addr, 32'h0, resp);
+    transfer.check_data  = 1'b1;
+    transfer.expect_data = data;
+    transfer.mask        = mask;
+    transfer.line        = line;
+    start_now(transfer, ticket);
+    wait_ticket(ticket);
+    wait_status_clear(STATUS_BUSY | STATUS_PENDING | STATUS_CORE, RECOVERY_CYCLES,
+                      $sformatf("case line %0d: core reset recovery", line));
+    drain();
+  endtask
+
+  task automatic fabric_reset_read(input logic [7:0] addr, input logic [31:0] data,
+                                   input logic [31:0] mask, input logic [1:0] resp, input int line);
+    transfer_t   transfer;
+    logic        response;
+    logic [31:0] rdata;
+
+    transfer             = make_transfer(1'b0, addr, 32'h0, resp);
+    transfer.check_data  = 1'b1;
+    transfer.expect_data = data;
+    transfer.mask        = mask;
+    transfer.line        = line;
+    fabric_reset_transfer(transfer, 1'b0, response, rdata);
+    wait_status_clear(STATUS_BUSY, RECOVERY_CYCLES,
+                      $sformatf("case line %0d: fabric reset recovery", line));
+    drain();
+  endtask
+
+  // SATURATION polls outside a run
+  task automatic start_saturation_polls(input logic [31:0] old_value,
+                                        input logic [31:0] new_value);
+    run_saturation          = 1'b1;
+    saturation_before       = old_value;
+    saturation_after        = new_value;
+    saturation_after_seen   = 1'b0;
+    saturation_idle_seen    = 1'b0;
+    saturation_idle_check   = 1'b1;
+    saturation_core_seen    = 1'b0;
+    saturation_reads_before = 0;
+    saturation_reads_after  = 0;
+    saturation_reads_idle   = 0;
+    poll_saturation         = 1'b1;
+    core_reset_fell         = 1'b0;
+  endtask
+
+  task automatic stop_saturation_polls(input string what, input int line);
+    drain();
+    $display("case line %0d: SATURATION during the %s: %0d reads of %h, %0d of %h", line, what,
+             saturation_reads_before, saturation_before, saturation_reads_after, saturation_after);
+    run_saturation = 1'b0;
+  endtask
+
+  // CLEAR with SATURATION and STATUS read in turn, back to back, until a
+  // SATURATION read follows the first STATUS read of busy 0.
+  task automatic clear_polled(input logic [31:0] old, input int line);
+    transfer_t transfer;
+    longint    begin_clk;
+
+    drain();
+    start_saturation_polls(old, 32'h0);
+    transfer      = make_transfer(1'b1, ADDR_CLEAR, 32'h0, EXPECT_OKAY);
+    transfer.line = line;
+    void'(submit(transfer));
+    begin_clk = clk_count;
+    while (saturation_reads_idle == 0 && error_count == 0) begin
+      @(posedge hclk);
+      if (request_queue.size() < 2)
+        submit_poll();
+      if (clk_count - begin_clk > RECOVERY_CYCLES) begin
+        fail($sformatf("case line %0d: no SATURATION of 0 after the clear within %0d cycles",
+                       line, RECOVERY_CYCLES));
+        break;
+      end
+    end
+    stop_saturation_polls("clear", line);
+  endtask
+
+  // Idle core reset held long enough to cross the eighth hclk edge, with
+  // SATURATION and STATUS read in turn from before the fall until 16 hclk
+  // edges after the rise.
+  task automatic core_reset_polled(input logic [31:0] old, input int line);
+    int rise_edge;
+
+    drain();
+    start_saturation_polls(old, 32'h0);
+    saturation_idle_check = 1'b0;
+    core_reset_cycles     = POLLED_RESET_CYCLES;
+    rise_edge         = -1;
+    repeat (4) begin
+      @(posedge hclk);
+      if (request_queue.size() < 2)
+        submit_poll();
+    end
+    @(posedge clk);
+    core_reset_go = 1'b1;
+    while (error_count == 0) begin
+      @(posedge hclk);
+      if (core_reset_fell && rst_n === 1'b1 && rise_edge < 0)
+        rise_edge = hclk_edges;
+      if (rise_edge >= 0 && hclk_edges >= rise_edge + POLLED_AFTER_EDGES)
+        break;
+      if (request_queue.size() < 2)
+        submit_poll();
+    end
+    core_reset_cycles = 16;
+    stop_saturation_polls("core reset", line);
+    wait_status_clear(STATUS_BUSY | STATUS_PENDING | STATUS_CORE, RECOVERY_CYCLES,
+                      $sformatf("case line %0d: core reset recovery", line));
+    drain();
+  endtask
+
   // fabric reset in mid-job
   task automatic fabric_reset_sequence(input int line);
     transfer_t   transfer;
@@ -1404,6 +1631,20 @@
     pass_check        = 1'b1;
     reset_done        = 1'b0;
 
+    // Saturation record
+    run_saturation          = saturation_next;
+    saturation_before       = saturation_next_before;
+    saturation_after        = saturation_next_after;
+    saturation_next         = 1'b0;
+    saturation_after_seen   = 1'b0;
+    saturation_idle_seen    = 1'b0;
+    saturation_idle_check   = 1'b1;
+    saturation_core_seen    = 1'b0;
+    saturation_reads_before = 0;
+    saturation_reads_after  = 0;
+    saturation_reads_idle   = 0;
+    poll_saturation         = 1'b0;
+
     // START, then a refused configuration write and a status read
     transfer      = make_transfer(1'b1, ADDR_START, 32'h0, EXPECT_OKAY);
     transfer.line = line;
@@ -1449,8 +1690,14 @@
     // Final status
     if (!core_reset_fell) begin
       read_reg(ADDR_STATUS, {16'h0, job_passes[7:0], 8'h0}, 32'h0000_FF03);
+      if (run_saturation)
+        read_reg(ADDR_SATURATION, saturation_after);
       drain();
     end
+    if (run_saturation)
+      $display("SATURATION during the run: %0d reads of %h, %0d of %h", saturation_reads_before,
+               saturation_before, saturation_reads_after, saturation_after);
+    run_saturation = 1'b0;
     beats_checked += output_checked;
     runs_done++;
     $display("run at case line %0d: %0d beats in, %0d out", line, input_accepted, output_checked);
@@ -1507,6 +1754,21 @@
           core_reset_next = command_value[index];
         COMMAND_FABRIC_RESET:
           fabric_reset_next = command_value[index];
+        COMMAND_SATURATION: begin
+          saturation_next        = 1'b1;
+          saturation_next_before = command_data[index];
+          saturation_next_after  = command_mask[index];
+        end
+        COMMAND_CORE_READ:
+          core_reset_read(command_value[index], command_data[index], command_mask[index],
+                          command_resp[index], line);
+        COMMAND_CLEAR_POLL:
+          clear_polled(command_data[index], line);
+        COMMAND_CORE_POLL:
+          core_reset_polled(command_data[index], line);
+        COMMAND_FABRIC_READ:
+          fabric_reset_read(command_value[index], command_data[index], command_mask[index],
+                            command_resp[index], line);
         COMMAND_END: begin
           drain();
           if (input_queue.size() > 0 || expected_queue.size() > 0)
