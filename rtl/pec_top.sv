// -----------------------------------------------------------------------------
// pec_top.sv : Cloquet-PEC dose compensator top level
// -----------------------------------------------------------------------------
module pec_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hrst_n,

  input  logic         pix_in_valid,
  output logic         pix_in_ready,
  input  logic [159:0] pix_in_data,
  output logic         pix_out_valid,
  input  logic         pix_out_ready,
  output logic [159:0] pix_out_data,

  input  logic         ahb_sel,
  input  logic [7:0]   ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_reset;
  logic core_reset_late;
  logic partition_rst_n;
  logic fabric_rst_n_sync;
  logic fabric_reset;

  pec_top_reset u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hrst_n            (hrst_n),
    .test_mode         (test_mode),
    .core_reset        (core_reset),
    .core_reset_late   (core_reset_late),
    .partition_rst_n   (partition_rst_n),
    .fabric_rst_n_sync (fabric_rst_n_sync),
    .fabric_reset      (fabric_reset)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  logic         busy_next;
  logic         pending_next;
  logic         core_reset_seen;
  logic [7:0]   passes_next;
  logic [3:0]   done_count_next;

  logic         command_write;
  logic         start_write;
  logic [1:0]   command;
  logic [5:0]   commit_level;
  logic [3:0]   commit_mask;
  logic [9:0]   rows;
  logic [7:0]   passes;
  logic [6:0]   edge_threshold;
  logic [4:0]   level_shift;
  logic [3:0]   decay_shift;
  logic [69:0]  density;
  logic [71:0]  weights;
  logic [255:0] table_word;

  // The status values are those after the current edge, so a transfer is
  // judged on what the transfer before it left.
  pec_top_ahb u_ahb (
    .hclk              (hclk),
    .fabric_reset      (fabric_reset),
    .fabric_rst_n_sync (fabric_rst_n_sync),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_rdata         (ahb_rdata),
    .status_busy       (busy_next),
    .status_pending    (pending_next),
    .status_core_reset (core_reset_seen),
    .status_passes     (passes_next),
    .status_done_count (done_count_next),
    .command_write     (command_write),
    .start_write       (start_write),
    .command           (command),
    .commit_level      (commit_level),
    .commit_mask       (commit_mask),
    .rows              (rows),
    .passes            (passes),
    .edge_threshold    (edge_threshold),
    .level_shift       (level_shift),
    .decay_shift       (decay_shift),
    .density           (density),
    .weights           (weights),
    .table_word        (table_word)
  );

  // ---------------------------------------------------------------------------
  // Crossings
  // ---------------------------------------------------------------------------
  logic         accept;
  logic         sequencer_idle;
  logic         command_done;
  logic         core_busy;
  logic [7:0]   pass_count;
  logic [1:0]   core_command;
  logic [9:0]   core_rows;
  logic [7:0]   core_passes;
  logic [6:0]   core_edge_threshold;
  logic [4:0]   core_level_shift;
  logic [3:0]   core_decay_shift;
  logic [69:0]  core_density;
  logic [71:0]  core_weights;
  logic [255:0] core_table_word;
  logic [5:0]   core_commit_level;
  logic [3:0]   core_commit_mask;

  pec_top_command u_command (
    .hclk                (hclk),
    .fabric_reset        (fabric_reset),
    .core_reset_seen     (core_reset_seen),
    .command_write       (command_write),
    .pending_next        (pending_next),
    .done_count_next     (done_count_next),
    .command             (command),
    .rows                (rows),
    .passes              (passes),
    .edge_threshold      (edge_threshold),
    .level_shift         (level_shift),
    .decay_shift         (decay_shift),
    .density             (density),
    .weights             (weights),
    .table_word          (table_word),
    .commit_level        (commit_level),
    .commit_mask         (commit_mask),
    .clk                 (clk),
    .core_reset          (core_reset),
    .core_reset_late     (core_reset_late),
    .sequencer_idle      (sequencer_idle),
    .command_done        (command_done),
    .accept              (accept),
    .core_command        (core_command),
    .core_rows           (core_rows),
    .core_passes         (core_passes),
    .core_edge_threshold (core_edge_threshold),
    .core_level_shift    (core_level_shift),
    .core_decay_shift    (core_decay_shift),
    .core_density        (core_density),
    .core_weights        (core_weights),
    .core_table_word     (core_table_word),
    .core_commit_level   (core_commit_level),
    .core_commit_mask    (core_commit_mask)
  );

  pec_top_status u_status (
    .clk             (clk),
    .core_reset      (core_reset),
    .core_reset_late (core_reset_late),
    .core_busy       (core_busy),
    .pass_count      (pass_count),
    .hclk            (hclk),
    .fabric_reset    (fabric_reset),
    .pending_next    (pending_next),
    .start_write     (start_write),
    .core_reset_seen (core_reset_seen),
    .busy_next       (busy_next),
    .passes_next     (passes_next)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic         stream_start;
  logic         stream_done;
  logic [3:0]   lane_cfg_valid;
  logic [39:0]  lane_cfg_addr;
  logic [127:0] lane_cfg_data;
  logic         history_cfg_valid;
  logic [3:0]   history_cfg_addr;
  logic [31:0]  history_cfg_data;
  logic         seq_start;
  logic         seq_clear;
  logic         seq_pass_done;
  logic         seq_clear_done;

  pec_top_sequencer u_sequencer (
    .clk               (clk),
    .core_reset        (core_reset),
    .accept            (accept),
    .command           (core_command),
    .rows              (core_rows),
    .passes            (core_passes),
    .edge_threshold    (core_edge_threshold),
    .level_shift       (core_level_shift),
    .decay_shift       (core_decay_shift),
    .density           (core_density),
    .weights           (core_weights),
    .table_word        (core_table_word),
    .commit_level      (core_commit_level),
    .commit_mask       (core_commit_mask),
    .idle              (sequencer_idle),
    .command_done      (command_done),
    .core_busy         (core_busy),
    .pass_count        (pass_count),
    .stream_start      (stream_start),
    .stream_done       (stream_done),
    .lane_cfg_valid    (lane_cfg_valid),
    .lane_cfg_addr     (lane_cfg_addr),
    .lane_cfg_data     (lane_cfg_data),
    .history_cfg_valid (history_cfg_valid),
    .history_cfg_addr  (history_cfg_addr),
    .history_cfg_data  (history_cfg_data),
    .seq_start         (seq_start),
    .seq_clear         (seq_clear),
    .seq_pass_done     (seq_pass_done),
    .seq_clear_done    (seq_clear_done)
  );

  // ---------------------------------------------------------------------------
  // Streams
  // ---------------------------------------------------------------------------
  logic         write_return;
  logic         pop_return;
  logic [3:0]   lane_in_valid;
  logic [3:0]   lane_in_sop;
  logic [159:0] lane_in_data;
  logic [3:0]   lane_out_valid;
  logic [159:0] lane_out_data;

  pec_top_stream_in u_stream_in (
    .clk          (clk),
    .core_reset   (core_reset),
    .pix_in_valid (pix_in_valid),
    .pix_in_ready (pix_in_ready),
    .pix_in_data  (pix_in_data),
    .rows         (core_rows),
    .passes       (core_passes),
    .stream_start (stream_start),
    .stream_done  (stream_done),
    .write_return (write_return),
    .pop_return   (pop_return),
    .lane_valid   (lane_in_valid),
    .lane_sop     (lane_in_sop),
    .lane_data    (lane_in_data)
  );

  pec_top_stream_out u_stream_out (
    .clk           (clk),
    .core_reset    (core_reset),
    .lane_valid    (lane_out_valid),
    .lane_data     (lane_out_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_ready (pix_out_ready),
    .pix_out_data  (pix_out_data),
    .write_return  (write_return),
    .pop_return    (pop_return)
  );

  // ---------------------------------------------------------------------------
  // History bus
  // ---------------------------------------------------------------------------
  logic [3:0]  lane_req_valid;
  logic [35:0] lane_req_row;
  logic [19:0] lane_req_group;
  logic [3:0]  lane_dose_valid;
  logic [31:0] lane_dose;
  logic [43:0] lane_dose_tile;
  logic [3:0]  lane_dose_end;
  logic [3:0]  lane_level_valid;
  logic [23:0] lane_level;

  logic [3:0]  history_req_valid;
  logic [35:0] history_req_row;
  logic [19:0] history_req_group;
  logic [3:0]  history_dose_valid;
  logic [31:0] history_dose;
  logic [43:0] history_dose_tile;
  logic [3:0]  history_dose_end;
  logic [3:0]  history_level_valid;
  logic [23:0] history_level;

  pec_top_hist_bus u_hist_bus (
    .clk                 (clk),
    .core_reset          (core_reset),
    .lane_req_valid      (lane_req_valid),
    .lane_req_row        (lane_req_row),
    .lane_req_group      (lane_req_group),
    .lane_dose_valid     (lane_dose_valid),
    .lane_dose           (lane_dose),
    .lane_dose_tile      (lane_dose_tile),
    .lane_dose_end       (lane_dose_end),
    .lane_level_valid    (lane_level_valid),
    .lane_level          (lane_level),
    .history_req_valid   (history_req_valid),
    .history_req_row     (history_req_row),
    .history_req_group   (history_req_group),
    .history_dose_valid  (history_dose_valid),
    .history_dose        (history_dose),
    .history_dose_tile   (history_dose_tile),
    .history_dose_end    (history_dose_end),
    .history_level_valid (history_level_valid),
    .history_level       (history_level)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  // Chain i runs from scan_in[i] through lanes 0 to 3 and the history, so
  // every partition's scan input is driven here as in the layout. The
  // top's own flip-flops join each chain between the history and
  // scan_out[i] in the flow. The west halo of lane 0 and the east halo of
  // lane 3 face the field edges and have no receiver.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lane_scan_out;
  logic [7:0]  history_scan_out;
  logic [3:0]  halo_w_valid;
  logic [39:0] halo_w_data;
  logic [3:0]  halo_e_valid;
  logic [39:0] halo_e_data;
  /* verilator lint_on UNUSEDSIGNAL */

  pec_lane u_lane0 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (lane_scan_out[7:0]),
    .cfg_lane         (2'd0),
    .cfg_valid        (lane_cfg_valid[0]),
    .cfg_addr         (lane_cfg_addr[9:0]),
    .cfg_data         (lane_cfg_data[31:0]),
    .pix_in_valid     (lane_in_valid[0]),
    .pix_in_sop       (lane_in_sop[0]),
    .pix_in_data      (lane_in_data[39:0]),
    .pix_out_valid    (lane_out_valid[0]),
    .pix_out_data     (lane_out_data[39:0]),
    .hist_req_valid   (lane_req_valid[0]),
    .hist_req_row     (lane_req_row[8:0]),
    .hist_req_group   (lane_req_group[4:0]),
    .hist_dose_valid  (lane_dose_valid[0]),
    .hist_dose        (lane_dose[7:0]),
    .hist_dose_tile   (lane_dose_tile[10:0]),
    .hist_dose_end    (lane_dose_end[0]),
    .hist_level_valid (lane_level_valid[0]),
    .hist_level       (lane_level[5:0]),
    .halo_w_valid     (halo_w_valid[0]),
    .halo_w_data      (halo_w_data[9:0]),
    .halo_w_in_valid  (1'b0),
    .halo_w_in_data   (10'd0),
    .halo_e_valid     (halo_e_valid[0]),
    .halo_e_data      (halo_e_data[9:0]),
    .halo_e_in_valid  (halo_w_valid[1]),
    .halo_e_in_data   (halo_w_data[19:10])
  );

  pec_lane u_lane1 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_out[7:0]),
    .scan_out         (lane_scan_out[15:8]),
    .cfg_lane         (2'd1),
    .cfg_valid        (lane_cfg_valid[1]),
    .cfg_addr         (lane_cfg_addr[19:10]),
    .cfg_data         (lane_cfg_data[63:32]),
    .pix_in_valid     (lane_in_valid[1]),
    .pix_in_sop       (lane_in_sop[1]),
    .pix_in_data      (lane_in_data[79:40]),
    .pix_out_valid    (lane_out_valid[1]),
    .pix_out_data     (lane_out_data[79:40]),
    .hist_req_valid   (lane_req_valid[1]),
    .hist_req_row     (lane_req_row[17:9]),
    .hist_req_group   (lane_req_group[9:5]),
    .hist_dose_valid  (lane_dose_valid[1]),
    .hist_dose        (lane_dose[15:8]),
    .hist_dose_tile   (lane_dose_tile[21:11]),
    .hist_dose_end    (lane_dose_end[1]),
    .hist_level_valid (lane_level_valid[1]),
    .hist_level       (lane_level[11:6]),
    .halo_w_valid     (halo_w_valid[1]),
    .halo_w_data      (halo_w_data[19:10]),
    .halo_w_in_valid  (halo_e_valid[0]),
    .halo_w_in_data   (halo_e_data[9:0]),
    .halo_e_valid     (halo_e_valid[1]),
    .halo_e_data      (halo_e_data[19:10]),
    .halo_e_in_valid  (halo_w_valid[2]),
    .halo_e_in_data   (halo_w_data[29:20])
  );

  pec_lane u_lane2 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_out[15:8]),
    .scan_out         (lane_scan_out[23:16]),
    .cfg_lane         (2'd2),
    .cfg_valid        (lane_cfg_valid[2]),
    .cfg_addr         (lane_cfg_addr[29:20]),
    .cfg_data         (lane_cfg_data[95:64]),
    .pix_in_valid     (lane_in_valid[2]),
    .pix_in_sop       (lane_in_sop[2]),
    .pix_in_data      (lane_in_data[119:80]),
    .pix_out_valid    (lane_out_valid[2]),
    .pix_out_data     (lane_out_data[119:80]),
    .hist_req_valid   (lane_req_valid[2]),
    .hist_req_row     (lane_req_row[26:18]),
    .hist_req_group   (lane_req_group[14:10]),
    .hist_dose_valid  (lane_dose_valid[2]),
    .hist_dose        (lane_dose[23:16]),
    .hist_dose_tile   (lane_dose_tile[32:22]),
    .hist_dose_end    (lane_dose_end[2]),
    .hist_level_valid (lane_level_valid[2]),
    .hist_level       (lane_level[17:12]),
    .halo_w_valid     (halo_w_valid[2]),
    .halo_w_data      (halo_w_data[29:20]),
    .halo_w_in_valid  (halo_e_valid[1]),
    .halo_w_in_data   (halo_e_data[19:10]),
    .halo_e_valid     (halo_e_valid[2]),
    .halo_e_data      (halo_e_data[29:20]),
    .halo_e_in_valid  (halo_w_valid[3]),
    .halo_e_in_data   (halo_w_data[39:30])
  );

  pec_lane u_lane3 (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_out[23:16]),
    .scan_out         (lane_scan_out[31:24]),
    .cfg_lane         (2'd3),
    .cfg_valid        (lane_cfg_valid[3]),
    .cfg_addr         (lane_cfg_addr[39:30]),
    .cfg_data         (lane_cfg_data[127:96]),
    .pix_in_valid     (lane_in_valid[3]),
    .pix_in_sop       (lane_in_sop[3]),
    .pix_in_data      (lane_in_data[159:120]),
    .pix_out_valid    (lane_out_valid[3]),
    .pix_out_data     (lane_out_data[159:120]),
    .hist_req_valid   (lane_req_valid[3]),
    .hist_req_row     (lane_req_row[35:27]),
    .hist_req_group   (lane_req_group[19:15]),
    .hist_dose_valid  (lane_dose_valid[3]),
    .hist_dose        (lane_dose[31:24]),
    .hist_dose_tile   (lane_dose_tile[43:33]),
    .hist_dose_end    (lane_dose_end[3]),
    .hist_level_valid (lane_level_valid[3]),
    .hist_level       (lane_level[23:18]),
    .halo_w_valid     (halo_w_valid[3]),
    .halo_w_data      (halo_w_data[39:30]),
    .halo_w_in_valid  (halo_e_valid[2]),
    .halo_w_in_data   (halo_e_data[29:20]),
    .halo_e_valid     (halo_e_valid[3]),
    .halo_e_data      (halo_e_data[39:30]),
    .halo_e_in_valid  (1'b0),
    .halo_e_in_data   (10'd0)
  );

  pec_history u_history (
    .clk              (clk),
    .rst_n            (partition_rst_n),
    .scan_en          (scan_en),
    .scan_in          (lane_scan_out[31:24]),
    .scan_out         (history_scan_out),
    .cfg_valid        (history_cfg_valid),
    .cfg_addr         (history_cfg_addr),
    .cfg_data         (history_cfg_data),
    .seq_start        (seq_start),
    .seq_clear        (seq_clear),
    .seq_pass_done    (seq_pass_done),
    .seq_clear_done   (seq_clear_done),
    .hist_req_valid   (history_req_valid),
    .hist_req_row     (history_req_row),
    .hist_req_group   (history_req_group),
    .hist_dose_valid  (history_dose_valid),
    .hist_dose        (history_dose),
    .hist_dose_tile   (history_dose_tile),
    .hist_dose_end    (history_dose_end),
    .hist_level_valid (history_level_valid),
    .hist_level       (history_level)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The two hclk chains hold only the top's own flip-flops, which the flow
  // inserts
  assign scan_out = {2'b00, history_scan_out};

endmodule
