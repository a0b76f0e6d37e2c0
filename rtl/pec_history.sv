// -----------------------------------------------------------------------------
// pec_history.sv : tile heat history partition
// -----------------------------------------------------------------------------
module pec_history #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,
  input  logic        cfg_valid,
  input  logic [3:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  input  logic        seq_start,
  input  logic        seq_clear,
  output logic        seq_pass_done,
  output logic        seq_clear_done,
  input  logic [3:0]  hist_req_valid,
  input  logic [35:0] hist_req_row,
  input  logic [19:0] hist_req_group,
  input  logic [3:0]  hist_dose_valid,
  input  logic [31:0] hist_dose,
  input  logic [43:0] hist_dose_tile,
  input  logic [3:0]  hist_dose_end,
  output logic [3:0]  hist_level_valid,
  output logic [23:0] hist_level
);

  // The tap-word schedule serves 3 to 7 taps (specification, section 3.7);
  // any other count stops elaboration
  if (TAPS < 3 || TAPS > 7) begin : taps_range
    $error("pec_history: TAPS out of range, the tap-word schedule serves 3 to 7");
  end

  // Chains are stitched in the flow.
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------
  logic        reset;
  logic        config_valid;
  logic [3:0]  config_address;
  // the top byte is unused with three taps
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] config_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        start;
  logic        clear;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    if (reset) begin
      config_valid <= 1'b0;
      start        <= 1'b0;
      clear        <= 1'b0;
    end else begin
      config_valid <= cfg_valid;
      start        <= seq_start;
      clear        <= seq_clear;
    end
    config_address <= cfg_addr;
    config_data    <= cfg_data;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  // ROWS is kept as the last row and last tile row. R = 512 does not fit the
  // 9-bit field and reads as 0, which the subtraction turns into 511 and 31.
  logic [8:0]        last_row;
  logic [4:0]        last_tile;
  logic [4:0]        level_shift;
  logic [3:0]        decay_shift;
  logic [8*TAPS-1:0] weight;

  always_ff @(posedge clk) begin
    if (config_valid && config_address == 4'h0) begin
      last_row  <= config_data[8:0] - 9'd1;
      last_tile <= config_data[8:4] - 5'd1;
    end
    if (config_valid && config_address == 4'h1) begin
      level_shift <= config_data[4:0];
      decay_shift <= config_data[11:8];
    end
  end

  for (genvar tap = 0; tap < TAPS; tap++) begin : weights
    always_ff @(posedge clk) begin
      if (config_valid && config_address == 4'(2 + tap / 4)) begin
        weight[8 * tap +: 8] <= config_data[8 * (tap % 4) +: 8];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Clear
  // ---------------------------------------------------------------------------
  logic       clear_active;
  logic [6:0] clear_word;

  pec_history_clear u_clear (
    .clk    (clk),
    .reset  (reset),
    .start  (clear),
    .active (clear_active),
    .word   (clear_word),
    .done   (seq_clear_done)
  );

  // ---------------------------------------------------------------------------
  // Channels
  // ---------------------------------------------------------------------------
  logic [3:0] pass_decayed;

  for (genvar lane = 0; lane < 4; lane++) begin : channel
    pec_history_channel #(
      .LANE (lane),
      .TAPS (TAPS)
    ) u_channel (
      .clk          (clk),
      .reset        (reset),
      .start        (start),
      .last_row     (last_row),
      .last_tile    (last_tile),
      .level_shift  (level_shift),
      .decay_shift  (decay_shift),
      .weight       (weight),
      .clear_active (clear_active),
      .clear_word   (clear_word),
      .req_valid    (hist_req_valid[lane]),
      .req_row      (hist_req_row[9 * lane +: 9]),
      .req_group    (hist_req_group[5 * lane +: 5]),
      .dose_valid   (hist_dose_valid[lane]),
      .dose         (hist_dose[8 * lane +: 8]),
      .dose_tile    (hist_dose_tile[11 * lane +: 11]),
      .dose_end     (hist_dose_end[lane]),
      .level_valid  (hist_level_valid[lane]),
      .level        (hist_level[6 * lane +: 6]),
      .pass_decayed (pass_decayed[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Pass completion
  // ---------------------------------------------------------------------------
  logic [3:0] decayed;
  logic [3:0] decayed_next;

  assign decayed_next = decayed | pass_decayed;

  always_ff @(posedge clk) begin
    if (reset) begin
      decayed       <= 4'd0;
      seq_pass_done <= 1'b0;
    end else begin
      seq_pass_done <= &decayed_next;
      decayed       <= &decayed_next ? 4'd0 : decayed_next;
    end
  end

  // The checks wait for the first reset, because no register holds a
  // defined value before it.
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      checks_on <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (checks_on && !reset) begin
      assert ((decayed & pass_decayed) == 4'd0)
        else $error("a channel finished the decay of a second pass before the others finished the first");
    end
  end

endmodule
