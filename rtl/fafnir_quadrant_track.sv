// ------------------------------------------------------------------
// fafnir_quadrant_track.sv   Carried quadrant and per-block quadrants
// ------------------------------------------------------------------

module fafnir_quadrant_track (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             valid,
  input  logic [15:0][1:0] up_delta,
  input  logic [15:0]      up_slip,
  output logic [15:0][1:0] down_quadrant,
  output logic [15:0]      increment
);

  // ----------------------------------------------------------------
  // Stage 18: receive registers
  // ----------------------------------------------------------------

  logic [15:0][1:0] delta_received;
  logic [15:0]      slip_received;

  always_ff @(posedge clk) begin
    delta_received <= up_delta;
    slip_received  <= up_slip;
  end

  // ----------------------------------------------------------------
  // Stage 19: first block of the track
  // ----------------------------------------------------------------

  // Block 0 of the first valid cycle after a core reset has no previous
  // block, so its delta and slip flag are forced to zero.
  logic             track_started;
  logic [15:0][1:0] delta;
  logic [15:0]      slip;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      track_started <= 1'b0;
    end else if (valid) begin
      track_started <= 1'b1;
    end
  end

  always_comb begin
    delta    = delta_received;
    slip     = slip_received;
    delta[0] = track_started ? delta_received[0] : 2'd0;
    slip[0]  = track_started & slip_received[0];
  end

  assign increment = {16{valid}} & slip;

  // ----------------------------------------------------------------
  // Stage 19: prefix sums mod 4
  // ----------------------------------------------------------------

  // Kogge-Stone over the sixteen deltas keeps the carried quadrant loop at
  // five 2-bit adders deep instead of a ripple through sixteen.
  logic [15:0][1:0] prefix;
  logic [15:0][1:0] shifted;

  always_comb begin
    prefix = delta;
    for (int level = 0; level < 4; level++) begin
      shifted = prefix << (2 << level);
      for (int k = 0; k < 16; k++) begin
        prefix[k] = prefix[k] + shifted[k];
      end
    end
  end

  // ----------------------------------------------------------------
  // Stage 19: carried quadrant and down registers
  // ----------------------------------------------------------------

  logic [1:0] carry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      carry <= 2'd0;
    end else if (valid) begin
      carry <= carry + prefix[15];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      down_quadrant[k] <= carry + prefix[k];
    end
  end

endmodule
