// ------------------------------------------------------------------
// fafnir_tile.sv   One block of four lanes
// ------------------------------------------------------------------

module fafnir_tile
  import fafnir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      tile_last,
  input  logic                      valid_in,
  input  logic [63:0]               sym_in,
  output logic [71:0]               sym_out,
  input  logic [PAIR_BITS-1:0]      north_in_re,
  input  logic [IM_PAIR_BITS-1:0]   north_in_im,
  input  logic [7:0]                north_in_phi,
  input  logic [1:0]                north_in_sign,
  output logic [PAIR_BITS-1:0]      north_out_re,
  output logic [IM_PAIR_BITS-1:0]   north_out_im,
  input  logic [PAIR_BITS-1:0]      south_in_re,
  input  logic [IM_PAIR_BITS-1:0]   south_in_im,
  output logic [PAIR_BITS-1:0]      south_out_re,
  output logic [IM_PAIR_BITS-1:0]   south_out_im,
  output logic [7:0]                south_out_phi,
  output logic [1:0]                south_out_sign,
  output logic [1:0]                up_delta,
  output logic                      up_slip,
  input  logic [1:0]                down_quadrant,
  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  // ----------------------------------------------------------------
  // Reset and valid pipeline
  // ----------------------------------------------------------------

  // The top registers rst_n once and the tile once more, so that every
  // control register of the column sees the reset at the same edge.
  logic        rst_q;
  logic [22:1] valid;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      valid <= '0;
    end else begin
      valid <= {valid[21:1], valid_in};
    end
  end

  // ----------------------------------------------------------------
  // Clock gates, one per stage
  // ----------------------------------------------------------------

  // The output register also holds through a core reset, because
  // sym_out must keep its value while the output valid is low.
  logic [23:1] stage_enable;
  logic [23:1] stage_clk;

  assign stage_enable = {valid[22] & rst_q, valid[21:1], valid_in};

  for (genvar stage = 1; stage <= 23; stage++) begin : g_gate
    fafnir_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ----------------------------------------------------------------
  // Stages 0 to 16: symbol delay line
  // ----------------------------------------------------------------

  logic [63:0] symbol_0;
  wire  [63:0] symbol [0:16];

  always_ff @(posedge clk) begin
    symbol_0 <= sym_in;
  end

  assign symbol[0] = symbol_0;

  for (genvar stage = 1; stage <= 16; stage++) begin : g_delay
    logic [63:0] held;

    always_ff @(posedge stage_clk[stage]) begin
      held <= symbol[stage-1];
    end

    assign symbol[stage] = held;
  end

  // ----------------------------------------------------------------
  // Stages 1 to 3: fourth power
  // ----------------------------------------------------------------

  logic signed [TERM_BITS-1:0] term_re [LANES];
  logic signed [TERM_BITS-1:0] term_im [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_power
    fafnir_fourth_power u_power (
      .stage_clk (stage_clk[3:1]),
      .sym_i     (symbol[0][16*lane +: 8]),
      .sym_q     (symbol[0][16*lane+8 +: 8]),
      .term_re   (term_re[lane]),
      .term_im   (term_im[lane])
    );
  end

  // ----------------------------------------------------------------
  // Stage 4: boundary sums
  // ----------------------------------------------------------------

  logic signed [PAIR_BITS-1:0] first_re;
  logic signed [PAIR_BITS-1:0] first_im;
  logic signed [PAIR_BITS-1:0] last_re;
  logic signed [PAIR_BITS-1:0] last_im;

  assign first_re = PAIR_BITS'(term_re[0]) + PAIR_BITS'(term_re[1]);
  assign first_im = PAIR_BITS'(term_im[0]) + PAIR_BITS'(term_im[1]);
  assign last_re  = PAIR_BITS'(term_re[2]) + PAIR_BITS'(term_re[3]);
  assign last_im  = PAIR_BITS'(term_im[2]) + PAIR_BITS'(term_im[3]);

  // The boundary registers are not gated and load zero in an invalid
  // cycle. A held value would stand in for the zero terms of that
  // cycle in the neighbor's window.
  always_ff @(posedge clk) begin
    north_out_re <= valid[3] ? first_re : '0;
    north_out_im <= valid[3] ? first_im[PAIR_BITS-1:IM_ZERO_BITS] : '0;
    south_out_re <= valid[3] ? last_re  : '0;
    south_out_im <= valid[3] ? last_im[PAIR_BITS-1:IM_ZERO_BITS]  : '0;
  end

  // ----------------------------------------------------------------
  // Stage 5: register A and own four-term sum
  // ----------------------------------------------------------------

  // The own sum is taken from the boundary registers, so that every
  // stage from 4 to 7 holds a single two-input adder.
  logic signed [PAIR_BITS-1:0]    north_a_re;
  logic signed [IM_PAIR_BITS-1:0] north_a_im;
  logic signed [PAIR_BITS-1:0]    south_a_re;
  logic signed [IM_PAIR_BITS-1:0] south_a_im;
  logic signed [BLOCK_BITS-1:0] own_re;
  logic signed [BLOCK_BITS-1:0] own_im;

  always_ff @(posedge stage_clk[5]) begin
    north_a_re <= north_in_re;
    north_a_im <= north_in_im;
    south_a_re <= south_in_re;
    south_a_im <= south_in_im;
    own_re     <= BLOCK_BITS'(signed'(north_out_re)) + BLOCK_BITS'(signed'(south_out_re));
    own_im     <= BLOCK_BITS'(signed'({north_out_im, IM_ZERO_BITS'(0)})) + BLOCK_BITS'(signed'({south_out_im, IM_ZERO_BITS'(0)}));
  end

  // ----------------------------------------------------------------
  // Stage 6: register B and north partial sum
  // ----------------------------------------------------------------

  logic signed [SUM_BITS-1:0]  partial_re;
  logic signed [SUM_BITS-1:0]  partial_im;
  logic signed [PAIR_BITS-1:0]    south_b_re;
  logic signed [IM_PAIR_BITS-1:0] south_b_im;

  // Tile 15 takes block 0 of the next cycle, which arrives one cycle
  // later than any other neighbor, straight into register B.
  always_ff @(posedge stage_clk[6]) begin
    partial_re <= SUM_BITS'(north_a_re) + SUM_BITS'(own_re);
    partial_im <= SUM_BITS'(signed'({north_a_im, IM_ZERO_BITS'(0)})) + SUM_BITS'(own_im);
    south_b_re <= tile_last ? south_in_re : south_a_re;
    south_b_im <= tile_last ? south_in_im : south_a_im;
  end

  // ----------------------------------------------------------------
  // Stage 7: window sum
  // ----------------------------------------------------------------

  logic signed [SUM_BITS-1:0] window_re;
  logic signed [SUM_BITS-1:0] window_im;

  always_ff @(posedge stage_clk[7]) begin
    window_re <= partial_re + SUM_BITS'(south_b_re);
    window_im <= partial_im + SUM_BITS'(signed'({south_b_im, IM_ZERO_BITS'(0)}));
  end

  // ----------------------------------------------------------------
  // Stages 8 to 15: arctangent
  // ----------------------------------------------------------------

  logic [7:0] phi;

  fafnir_arctan u_arctan (
    .stage_clk (stage_clk[15:8]),
    .sum_re    (window_re),
    .sum_im    (window_im),
    .phi       (phi)
  );

  assign south_out_phi = phi;

  // ----------------------------------------------------------------
  // Stages 16 and 17: unwrap and coefficients
  // ----------------------------------------------------------------

  fafnir_unwrap u_unwrap (
    .stage_clk (stage_clk[17:16]),
    .phi       (phi),
    .north_phi (north_in_phi),
    .delta     (up_delta),
    .slip      (up_slip)
  );

  logic [COEFFICIENT_BITS-1:0] cosine_next;
  logic [COEFFICIENT_BITS-1:0] sine_next;
  logic [COEFFICIENT_BITS-1:0] cosine;
  logic [COEFFICIENT_BITS-1:0] sine;

  fafnir_coefficients u_coefficients (
    .phi    (phi),
    .cosine (cosine_next),
    .sine   (sine_next)
  );

  always_ff @(posedge stage_clk[16]) begin
    cosine <= cosine_next;
    sine   <= sine_next;
  end

  // ----------------------------------------------------------------
  // Stages 17 to 21: derotation
  // ----------------------------------------------------------------

  logic [1:0]          quadrant;
  logic [16*LANES-1:0] derotated;

  always_ff @(posedge stage_clk[20]) begin
    quadrant <= down_quadrant;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_derotate
    fafnir_derotator u_derotator (
      .stage_clk (stage_clk[21:17]),
      .sym_i     (symbol[16][16*lane +: 8]),
      .sym_q     (symbol[16][16*lane+8 +: 8]),
      .cosine    (cosine),
      .sine      (sine),
      .quadrant  (quadrant),
      .out_i     (derotated[16*lane +: 8]),
      .out_q     (derotated[16*lane+8 +: 8])
    );
  end

  // Lane 3's decision signs {Q' < 0, I' < 0} go south
  assign south_out_sign = {derotated[16*LANES-1], derotated[16*LANES-9]};

  // ----------------------------------------------------------------
  // Stages 22 and 23: decoding and output register
  // ----------------------------------------------------------------

  fafnir_decoder u_decoder (
    .stage_clk  (stage_clk[23:22]),
    .derotated  (derotated),
    .north_sign (north_in_sign),
    .sym_out    (sym_out)
  );

  // ----------------------------------------------------------------
  // Scan
  // ----------------------------------------------------------------

  // The flow stitches the chains after placement.
  assign scan_out = '0;

endmodule
