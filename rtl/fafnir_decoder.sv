// ------------------------------------------------------------------
// fafnir_decoder.sv   Decisions and differential Gray decoding
// ------------------------------------------------------------------

module fafnir_decoder
  import fafnir_pkg::*;
(
  input  logic [23:22]         stage_clk,
  input  logic [16*LANES-1:0]  derotated,
  input  logic [1:0]           north_sign,
  output logic [18*LANES-1:0]  sym_out
);

  // ----------------------------------------------------------------
  // Stage 22: north decision received
  // ----------------------------------------------------------------

  logic [16*LANES-1:0] symbols;
  logic [1:0]          previous_sign;

  always_ff @(posedge stage_clk[22]) begin
    symbols       <= derotated;
    previous_sign <= north_sign;
  end

  // ----------------------------------------------------------------
  // Stage 23: decision index, change and output register
  // ----------------------------------------------------------------

  // A sign pair {Q' < 0, I' < 0} maps to the quadrant index
  // {sQ, sI ^ sQ}, which counts the quadrants counterclockwise.
  function automatic logic [1:0] quadrant_index(input logic [1:0] sign);
    return {sign[1], sign[1] ^ sign[0]};
  endfunction

  logic [18*LANES-1:0] decoded;

  always_comb begin
    logic [1:0] previous;
    previous = quadrant_index(previous_sign);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] value_i;
      logic [7:0] value_q;
      logic [1:0] current;
      logic [1:0] change;
      value_i = symbols[16*lane +: 8];
      value_q = symbols[16*lane+8 +: 8];
      current = quadrant_index({value_q[7], value_i[7]});
      change = current - previous;
      decoded[18*lane +: 18] = {change[1], change[1] ^ change[0], value_q, value_i};
      previous = current;
    end
  end

  always_ff @(posedge stage_clk[23]) begin
    sym_out <= decoded;
  end

endmodule
