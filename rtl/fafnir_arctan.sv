// ------------------------------------------------------------------
// fafnir_arctan.sv   Octant fold, normalization and CORDIC
// ------------------------------------------------------------------

module fafnir_arctan
  import fafnir_pkg::*;
(
  input  logic [15:8]                stage_clk,
  input  logic signed [SUM_BITS-1:0] sum_re,
  input  logic signed [SUM_BITS-1:0] sum_im,
  output logic [7:0]                 phi
);

  localparam int M = SUM_BITS;
  localparam int W = NORM_BITS;
  localparam int C = CORDIC_BITS;

  // ----------------------------------------------------------------
  // Stage 8: octant fold
  // ----------------------------------------------------------------

  // The angle is taken of (-S_re, -S_im). A negative X is a positive
  // S_re and |X| is |S_re|, so the negation costs no adder here.
  logic         x_negative;
  logic         y_negative;
  logic [M-1:0] re_magnitude;
  logic [M-1:0] im_magnitude;
  logic         swap;

  assign x_negative = !sum_re[M-1] && (sum_re != '0);
  assign y_negative = !sum_im[M-1] && (sum_im != '0);

  assign re_magnitude = sum_re[M-1] ? -sum_re : sum_re;
  assign im_magnitude = sum_im[M-1] ? -sum_im : sum_im;

  // |S_im| > |S_re| is read from the sign of S_re - S_im or S_re + S_im,
  // chosen by the two input signs, so the compare does not wait for
  // the magnitudes.
  logic signed [M:0] difference;
  logic signed [M:0] total;

  assign difference = (M+1)'(sum_re) - (M+1)'(sum_im);
  assign total      = (M+1)'(sum_re) + (M+1)'(sum_im);

  always_comb begin
    case ({sum_re[M-1], sum_im[M-1]})
      2'b00:   swap = difference[M];
      2'b01:   swap = (total < 0);
      2'b10:   swap = (total > 0);
      default: swap = (difference > 0);
    endcase
  end

  logic [M-1:0] major;
  logic [M-1:0] minor;
  logic [2:0]   octant_8;

  always_ff @(posedge stage_clk[8]) begin
    major    <= swap ? im_magnitude : re_magnitude;
    minor    <= swap ? re_magnitude : im_magnitude;
    octant_8 <= {swap, y_negative, x_negative};
  end

  // ----------------------------------------------------------------
  // Stage 9: normalization
  // ----------------------------------------------------------------

  // Leading-zero shift in binary steps of 16, 8, 4, 2 and 1, decided
  // on the major and applied to both.
  logic [M-1:0] major_shift [6];
  logic [M-1:0] minor_shift [6];

  assign major_shift[0] = major;
  assign minor_shift[0] = minor;

  for (genvar level = 0; level < 5; level++) begin : g_normalize
    localparam int SHIFT = 16 >> level;

    logic top_zero;

    assign top_zero = (major_shift[level][M-1 -: SHIFT] == '0);
    assign major_shift[level+1] = top_zero ? major_shift[level] << SHIFT : major_shift[level];
    assign minor_shift[level+1] = top_zero ? minor_shift[level] << SHIFT : minor_shift[level];
  end

  // Flags from here on: {zero, swap, y_negative, x_negative}
  logic [C-1:0] x_start;
  logic [C-1:0] y_start;
  logic [3:0]   flags_9;

  always_ff @(posedge stage_clk[9]) begin
    x_start <= C'(major_shift[5][M-1 -: W]);
    y_start <= C'(minor_shift[5][M-1 -: W]);
    flags_9 <= {major == '0, octant_8};
  end

  // ----------------------------------------------------------------
  // Stages 10 to 14: CORDIC vectoring, two iterations a stage
  // ----------------------------------------------------------------

  wire signed [C-1:0] x_stage [9:13];
  wire signed [C-1:0] y_stage [9:13];
  wire signed [C-1:0] z_stage [9:14];
  wire [3:0]          flags   [9:14];

  assign x_stage[9] = x_start;
  assign y_stage[9] = y_start;
  assign z_stage[9] = '0;
  assign flags[9]   = flags_9;

  for (genvar stage = 10; stage <= 14; stage++) begin : g_stage
    localparam int FIRST = 2 * (stage - 10);

    logic signed [C-1:0] x_in  [FIRST:FIRST+2];
    logic signed [C-1:0] y_in  [FIRST:FIRST+2];
    logic signed [C-1:0] z_in  [FIRST:FIRST+2];

    assign x_in[FIRST] = x_stage[stage-1];
    assign y_in[FIRST] = y_stage[stage-1];
    assign z_in[FIRST] = z_stage[stage-1];

    for (genvar n = FIRST; n < FIRST + 2; n++) begin : g_iteration
      localparam logic signed [C-1:0] ANGLE = C'(ATAN_TABLE[n]);

      logic                negative;
      logic signed [C-1:0] x_scaled;
      logic signed [C-1:0] y_scaled;

      assign negative = y_in[n][C-1];
      assign x_scaled = x_in[n] >>> n;
      assign y_scaled = y_in[n] >>> n;

      // Both directions are formed and the sign of y picks one, so
      // that the sign of the first iteration does not start the
      // adders of the second.
      logic signed [C-1:0] x_up;
      logic signed [C-1:0] x_down;
      logic signed [C-1:0] y_up;
      logic signed [C-1:0] y_down;

      assign x_up   = x_in[n] + y_scaled;
      assign x_down = x_in[n] - y_scaled;
      assign y_up   = y_in[n] + x_scaled;
      assign y_down = y_in[n] - x_scaled;

      assign x_in[n+1] = negative ? x_down : x_up;
      assign y_in[n+1] = negative ? y_up   : y_down;
      assign z_in[n+1] = negative ? z_in[n] - ANGLE : z_in[n] + ANGLE;
    end

    logic signed [C-1:0] z_held;
    logic [3:0]          flags_held;

    always_ff @(posedge stage_clk[stage]) begin
      z_held     <= z_in[FIRST+2];
      flags_held <= flags[stage-1];
    end

    assign z_stage[stage] = z_held;
    assign flags[stage]   = flags_held;

    // Only the angle leaves the last stage
    if (stage < 14) begin : g_vector
      logic signed [C-1:0] x_held;
      logic signed [C-1:0] y_held;

      always_ff @(posedge stage_clk[stage]) begin
        x_held <= x_in[FIRST+2];
        y_held <= y_in[FIRST+2];
      end

      assign x_stage[stage] = x_held;
      assign y_stage[stage] = y_held;
    end
  end

  // ----------------------------------------------------------------
  // Stage 15: unfold and phi
  // ----------------------------------------------------------------

  // Angles from here on are taken mod 1,024.
  logic       zero;
  logic       swapped;
  logic [9:0] alpha;
  logic [9:0] folded;
  logic [9:0] angle;

  assign zero    = flags[14][3];
  assign swapped = flags[14][2];

  assign alpha  = zero ? '0 : z_stage[14][13:4];
  assign folded = swapped ? 10'd256 - alpha : alpha;

  always_comb begin
    case (flags[14][1:0])
      2'b00:   angle = folded;
      2'b01:   angle = 10'd512 - folded;
      2'b11:   angle = 10'd512 + folded;
      default: angle = 10'd0 - folded;
    endcase
  end

  always_ff @(posedge stage_clk[15]) begin
    phi <= angle[9:2];
  end

endmodule
