// ------------------------------------------------------------------
// fafnir_cpr.sv   Carrier phase recovery top level
// ------------------------------------------------------------------

module fafnir_cpr
  import fafnir_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          eq_valid,
  input  logic [1023:0] eq_data,
  output logic          fec_valid,
  output logic [1151:0] fec_data,
  input  logic          cfg_clk,
  input  logic          cfg_rst_n,
  input  logic          cfg_req,
  input  logic          cfg_we,
  input  logic [4:0]    cfg_addr,
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_ack,
  output logic [31:0]   cfg_rdata,
  input  logic          scan_en,
  input  logic [5:0]    scan_in,
  output logic [5:0]    scan_out
);

  // ----------------------------------------------------------------
  // Core reset
  // ----------------------------------------------------------------

  logic core_reset_synced_n;
  logic core_reset_n;

  fafnir_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_reset_synced_n)
  );

  // Each tile adds one register of its own after its copy in g_tile, so
  // the top's own logic takes two here to act at the same edge. The first
  // is kept apart from the tile copies, which have the same input.
  logic core_reset_stage_n;

  (* keep *) always_ff @(posedge clk) begin
    core_reset_stage_n <= core_reset_synced_n;
  end

  always_ff @(posedge clk) begin
    core_reset_n <= core_reset_stage_n;
  end

  // ----------------------------------------------------------------
  // Valid pipeline, stages 0 to 23
  // ----------------------------------------------------------------

  logic [23:0] valid;

  (* keep *) always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[22:0], eq_valid};
    end
  end

  assign fec_valid = valid[23];

  // ----------------------------------------------------------------
  // Tile outputs
  // ----------------------------------------------------------------

  logic [15:0][PAIR_BITS-1:0]          north_out_re;
  logic [15:0][IM_PAIR_BITS-1:0]       north_out_im;
  logic [15:0][PAIR_BITS-1:0]          south_out_re;
  logic [15:0][IM_PAIR_BITS-1:0]       south_out_im;
  logic [15:0][7:0]                    south_out_phi;
  logic [15:0][1:0]                    south_out_sign;
  logic [15:0][1:0]                    up_delta;
  logic [15:0]                         up_slip;
  logic [15:0][1:0]                    down_quadrant;

  // ----------------------------------------------------------------
  // Wrap from tile 15 to tile 0
  // ----------------------------------------------------------------

  logic [PAIR_BITS-1:0]    straddle_re;
  logic [IM_PAIR_BITS-1:0] straddle_im;
  logic [7:0]              carried_phi;
  logic [1:0]              last_sign;

  // The straddle terms load every cycle and take no reset. Tile 15 sends
  // zero for an invalid cycle, and a held value would stand in for it.
  always_ff @(posedge clk) begin
    straddle_re <= south_out_re[15];
    straddle_im <= south_out_im[15];
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      carried_phi <= 8'd0;
    end else if (valid[15]) begin
      carried_phi <= south_out_phi[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      last_sign <= 2'd0;
    end else if (valid[21]) begin
      last_sign <= south_out_sign[15];
    end
  end

  // ----------------------------------------------------------------
  // Neighbor wiring
  // ----------------------------------------------------------------

  // Tile 15 takes tile 0's north terms across the column with no register,
  // because they belong to the next cycle and enter its register B.
  logic [15:0][PAIR_BITS-1:0]          north_in_re;
  logic [15:0][IM_PAIR_BITS-1:0]       north_in_im;
  logic [15:0][7:0]                    north_in_phi;
  logic [15:0][1:0]                    north_in_sign;
  logic [15:0][PAIR_BITS-1:0]          south_in_re;
  logic [15:0][IM_PAIR_BITS-1:0]       south_in_im;

  assign north_in_re   = {south_out_re[14:0], straddle_re};
  assign north_in_im   = {south_out_im[14:0], straddle_im};
  assign north_in_phi  = {south_out_phi[14:0], carried_phi};
  assign north_in_sign = {south_out_sign[14:0], last_sign};
  assign south_in_re   = {north_out_re[0], north_out_re[15:1]};
  assign south_in_im   = {north_out_im[0], north_out_im[15:1]};

  // ----------------------------------------------------------------
  // Tiles
  // ----------------------------------------------------------------

  logic [16:0][3:0] scan_chain;

  assign scan_chain[0] = scan_in[3:0];

  genvar k;

  for (k = 0; k < 16; k++) begin : g_tile
    // One reset and one valid register per tile, placed near it, limit
    // the fanout across the column. Keep attributes on the processes stop
    // synthesis from merging these copies with each other and the top's own.
    logic tile_reset_n;
    logic tile_valid;

    (* keep *) always_ff @(posedge clk) begin
      tile_reset_n <= core_reset_synced_n;
    end

    (* keep *) always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        tile_valid <= 1'b0;
      end else begin
        tile_valid <= eq_valid;
      end
    end

    fafnir_tile u_tile (
      .clk            (clk),
      .rst_n          (tile_reset_n),
      .tile_last      (k == 15),
      .valid_in       (tile_valid),
      .sym_in         (eq_data[64*k +: 64]),
      .sym_out        (fec_data[72*k +: 72]),
      .north_in_re    (north_in_re[k]),
      .north_in_im    (north_in_im[k]),
      .north_in_phi   (north_in_phi[k]),
      .north_in_sign  (north_in_sign[k]),
      .north_out_re   (north_out_re[k]),
      .north_out_im   (north_out_im[k]),
      .south_in_re    (south_in_re[k]),
      .south_in_im    (south_in_im[k]),
      .south_out_re   (south_out_re[k]),
      .south_out_im   (south_out_im[k]),
      .south_out_phi  (south_out_phi[k]),
      .south_out_sign (south_out_sign[k]),
      .up_delta       (up_delta[k]),
      .up_slip        (up_slip[k]),
      .down_quadrant  (down_quadrant[k]),
      .scan_en        (scan_en),
      .scan_in        (scan_chain[k]),
      .scan_out       (scan_chain[k+1])
    );
  end

  // The flow stitches the top's own chains 4 and 5 after placement
  assign scan_out = {2'b00, scan_chain[16]};

  // ----------------------------------------------------------------
  // Quadrant track and slip counters, stages 18 and 19
  // ----------------------------------------------------------------

  logic [15:0]                         increment;
  logic              command_request;
  logic              command_snapshot;
  logic              command_clear;
  logic              command_acknowledge;
  logic [15:0][15:0]                   hold_count;

  fafnir_quadrant_track u_quadrant_track (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .valid         (valid[18]),
    .up_delta      (up_delta),
    .up_slip       (up_slip),
    .down_quadrant (down_quadrant),
    .increment     (increment)
  );

  fafnir_slip_counters u_slip_counters (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .increment           (increment),
    .command_request     (command_request),
    .command_snapshot    (command_snapshot),
    .command_clear       (command_clear),
    .command_acknowledge (command_acknowledge),
    .hold_count          (hold_count)
  );

  // ----------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------

  fafnir_control u_control (
    .cfg_clk             (cfg_clk),
    .cfg_rst_n           (cfg_rst_n),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .core_reset_n        (core_reset_n),
    .command_request     (command_request),
    .command_snapshot    (command_snapshot),
    .command_clear       (command_clear),
    .command_acknowledge (command_acknowledge),
    .hold_count          (hold_count)
  );

endmodule
