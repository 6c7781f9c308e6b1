// ------------------------------------------------------------------
// fafnir_fourth_power.sv   Fourth power of one symbol
// ------------------------------------------------------------------

module fafnir_fourth_power
  import fafnir_pkg::*;
(
  input  logic [3:1]                  stage_clk,
  input  logic signed [7:0]           sym_i,
  input  logic signed [7:0]           sym_q,
  output logic signed [TERM_BITS-1:0] term_re,
  output logic signed [TERM_BITS-1:0] term_im
);

  localparam int B = FOURTH_POWER_BITS;

  // ----------------------------------------------------------------
  // Stage 1: truncation and squares
  // ----------------------------------------------------------------

  // The imaginary part of the square is 2iq. Only iq is kept, and the
  // factor returns as a shift in stage 3.
  logic signed [B-1:0]   i_top;
  logic signed [B-1:0]   q_top;
  logic signed [2*B:0]   i_wide;
  logic signed [2*B:0]   q_wide;
  logic signed [2*B:0]   square_diff;
  logic signed [2*B:0]   square_cross;
  logic signed [2*B-1:0] square_re;
  logic signed [2*B-1:0] half_square_im;

  assign i_top  = sym_i[7 -: B];
  assign q_top  = sym_q[7 -: B];
  assign i_wide = (2*B+1)'(i_top);
  assign q_wide = (2*B+1)'(q_top);

  assign square_diff  = i_wide * i_wide - q_wide * q_wide;
  assign square_cross = i_wide * q_wide;

  always_ff @(posedge stage_clk[1]) begin
    square_re      <= square_diff[2*B-1:0];
    half_square_im <= square_cross[2*B-1:0];
  end

  // ----------------------------------------------------------------
  // Stage 2: complex square
  // ----------------------------------------------------------------

  logic signed [4*B-1:0] re_wide;
  logic signed [4*B-1:0] im_wide;
  logic signed [4*B-1:0] re_product;
  logic signed [4*B-1:0] im_product;
  logic signed [4*B-1:0] cross_product;
  logic [4*B-4:0]        re_square;
  logic [4*B-4:0]        im_square;
  logic signed [4*B-4:0] re_im_product;

  assign re_wide = (4*B)'(square_re);
  assign im_wide = (4*B)'(half_square_im);

  assign re_product    = re_wide * re_wide;
  assign im_product    = im_wide * im_wide;
  assign cross_product = re_wide * im_wide;

  always_ff @(posedge stage_clk[2]) begin
    re_square     <= re_product[4*B-4:0];
    im_square     <= im_product[4*B-4:0];
    re_im_product <= cross_product[4*B-4:0];
  end

  // ----------------------------------------------------------------
  // Stage 3: fourth power
  // ----------------------------------------------------------------

  logic [TERM_BITS-1:0] re_extended;
  logic [TERM_BITS-1:0] im_scaled;

  assign re_extended = TERM_BITS'(re_square);
  assign im_scaled   = {im_square, 2'b00};

  always_ff @(posedge stage_clk[3]) begin
    term_re <= re_extended - im_scaled;
    term_im <= {re_im_product, 2'b00};
  end

endmodule
