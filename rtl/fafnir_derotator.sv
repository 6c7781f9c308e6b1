// ------------------------------------------------------------------
// fafnir_derotator.sv   Derotation, rounding and saturation of one symbol
// ------------------------------------------------------------------

module fafnir_derotator
  import fafnir_pkg::*;
(
  input  logic [21:17]                stage_clk,
  input  logic signed [7:0]           sym_i,
  input  logic signed [7:0]           sym_q,
  input  logic [COEFFICIENT_BITS-1:0] cosine,
  input  logic [COEFFICIENT_BITS-1:0] sine,
  input  logic [1:0]                  quadrant,
  output logic signed [7:0]           out_i,
  output logic signed [7:0]           out_q
);

  localparam int R = ROTATED_BITS;
  localparam int L = COEFFICIENT_LOW_BITS;
  localparam int H = COEFFICIENT_BITS - COEFFICIENT_LOW_BITS;

  // ----------------------------------------------------------------
  // Stage 17: partial products
  // ----------------------------------------------------------------

  // Each product is formed in two halves of the coefficient, which
  // keeps the multipliers of this stage at 8 by 5 bits and 8 by 4 bits.
  // Stage 18 adds the halves together with the two products of a sum.
  logic signed [8+L-1:0] i_wide;
  logic signed [8+L-1:0] q_wide;
  logic signed [8+L-1:0] cosine_low;
  logic signed [8+L-1:0] cosine_high;
  logic signed [8+L-1:0] sine_low;
  logic signed [8+L-1:0] sine_high;

  assign i_wide      = (8+L)'(sym_i);
  assign q_wide      = (8+L)'(sym_q);
  assign cosine_low  = (8+L)'(cosine[L-1:0]);
  assign cosine_high = (8+L)'(cosine[L +: H]);
  assign sine_low    = (8+L)'(sine[L-1:0]);
  assign sine_high   = (8+L)'(sine[L +: H]);

  logic signed [8+L-1:0] i_cosine_low;
  logic signed [8+H-1:0] i_cosine_high;
  logic signed [8+L-1:0] q_sine_low;
  logic signed [8+H-1:0] q_sine_high;
  logic signed [8+L-1:0] q_cosine_low;
  logic signed [8+H-1:0] q_cosine_high;
  logic signed [8+L-1:0] i_sine_low;
  logic signed [8+H-1:0] i_sine_high;

  always_ff @(posedge stage_clk[17]) begin
    i_cosine_low  <= i_wide * cosine_low;
    i_cosine_high <= (8+H)'(i_wide * cosine_high);
    q_sine_low    <= q_wide * sine_low;
    q_sine_high   <= (8+H)'(q_wide * sine_high);
    q_cosine_low  <= q_wide * cosine_low;
    q_cosine_high <= (8+H)'(q_wide * cosine_high);
    i_sine_low    <= i_wide * sine_low;
    i_sine_high   <= (8+H)'(i_wide * sine_high);
  end

  // ----------------------------------------------------------------
  // Stage 18: sums
  // ----------------------------------------------------------------

  logic signed [R-1:0] high_re;
  logic signed [R-1:0] high_im;
  logic signed [R-1:0] product_re;
  logic signed [R-1:0] product_im;

  assign high_re = R'(i_cosine_high) + R'(q_sine_high);
  assign high_im = R'(q_cosine_high) - R'(i_sine_high);

  always_ff @(posedge stage_clk[18]) begin
    product_re <= (high_re <<< L) + R'(i_cosine_low) + R'(q_sine_low);
    product_im <= (high_im <<< L) + R'(q_cosine_low) - R'(i_sine_low);
  end

  // ----------------------------------------------------------------
  // Stage 19: rounding
  // ----------------------------------------------------------------

  // Rounding half away from zero is odd, round(-P) = -round(P), so the
  // full products are rounded here, before the quadrant is known, and
  // stage 21 swaps and negates the rounded values with the same
  // result. A negative value takes a bias of 127, so that the floor of
  // the shift rounds its halves down.
  function automatic logic signed [R-9:0] round_half_away(input logic signed [R-1:0] value);
    logic signed [R-1:0] biased;
    biased = value + (value[R-1] ? R'(127) : R'(128));
    return biased[R-1:8];
  endfunction

  logic signed [R-9:0] rounded_re_19;
  logic signed [R-9:0] rounded_im_19;
  logic signed [R-9:0] rounded_re_20;
  logic signed [R-9:0] rounded_im_20;

  always_ff @(posedge stage_clk[19]) begin
    rounded_re_19 <= round_half_away(product_re);
    rounded_im_19 <= round_half_away(product_im);
  end

  // ----------------------------------------------------------------
  // Stage 20: wait for the quadrant
  // ----------------------------------------------------------------

  always_ff @(posedge stage_clk[20]) begin
    rounded_re_20 <= rounded_re_19;
    rounded_im_20 <= rounded_im_19;
  end

  // ----------------------------------------------------------------
  // Stage 21: quadrant rotation and saturation
  // ----------------------------------------------------------------

  logic signed [R-9:0] rotated_re;
  logic signed [R-9:0] rotated_im;

  always_comb begin
    case (quadrant)
      2'd0:    {rotated_re, rotated_im} = {rounded_re_20, rounded_im_20};
      2'd1:    {rotated_re, rotated_im} = {rounded_im_20, -rounded_re_20};
      2'd2:    {rotated_re, rotated_im} = {-rounded_re_20, -rounded_im_20};
      default: {rotated_re, rotated_im} = {-rounded_im_20, rounded_re_20};
    endcase
  end

  function automatic logic signed [7:0] saturate(input logic signed [R-9:0] value);
    if (value > (R-8)'(127)) begin
      return 8'sd127;
    end else if (value < -(R-8)'(128)) begin
      return -8'sd128;
    end else begin
      return value[7:0];
    end
  endfunction

  always_ff @(posedge stage_clk[21]) begin
    out_i <= saturate(rotated_re);
    out_q <= saturate(rotated_im);
  end

endmodule
