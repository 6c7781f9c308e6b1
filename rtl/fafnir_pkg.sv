// ------------------------------------------------------------------
// fafnir_pkg.sv   Widths and constants of the tile and top
// ------------------------------------------------------------------

package fafnir_pkg;

  // ----------------------------------------------------------------
  // Sizing
  // ----------------------------------------------------------------

  localparam int FOURTH_POWER_BITS = 5;

  localparam int LANES      = 4;
  localparam int TERM_BITS  = 4 * FOURTH_POWER_BITS - 1;
  localparam int PAIR_BITS  = 4 * FOURTH_POWER_BITS;
  localparam int BLOCK_BITS = 4 * FOURTH_POWER_BITS + 1;
  localparam int SUM_BITS   = 4 * FOURTH_POWER_BITS + 2;

  // Every imaginary term is a multiple of 24, so the imaginary boundary
  // sums cross the tile edges without their three low bits, which are zero.
  // The model's self-test checks this over every input at each width.
  localparam int IM_ZERO_BITS = 3;
  localparam int IM_PAIR_BITS = PAIR_BITS - IM_ZERO_BITS;

  // ----------------------------------------------------------------
  // Arctangent
  // ----------------------------------------------------------------

  localparam int NORM_BITS    = 12;
  localparam int CORDIC_BITS  = 16;
  localparam int CORDIC_STEPS = 10;

  // atan(2^-n) in sixteenths of a step of the 1,024 circle
  localparam int ATAN_TABLE [CORDIC_STEPS] = '{2048, 1209, 639, 324, 163, 81, 41, 20, 10, 5};

  // ----------------------------------------------------------------
  // Derotation
  // ----------------------------------------------------------------

  localparam int COEFFICIENT_BITS     = 9;
  localparam int COEFFICIENT_LOW_BITS = 5;
  localparam int ROTATED_BITS         = 17;

endpackage
