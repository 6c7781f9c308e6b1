// ------------------------------------------------------------------
// fafnir_unwrap.sv   Quadrant step and slip flag of a block
// ------------------------------------------------------------------

module fafnir_unwrap (
  input  logic [17:16] stage_clk,
  input  logic [7:0]   phi,
  input  logic [7:0]   north_phi,
  output logic [1:0]   delta,
  output logic         slip
);

  // ----------------------------------------------------------------
  // Stage 16: phase pair
  // ----------------------------------------------------------------

  logic [7:0] own_phi;
  logic [7:0] previous_phi;

  always_ff @(posedge stage_clk[16]) begin
    own_phi      <= phi;
    previous_phi <= north_phi;
  end

  // ----------------------------------------------------------------
  // Stage 17: delta and slip
  // ----------------------------------------------------------------

  logic signed [8:0] difference;
  logic signed [7:0] step;
  logic [1:0]        delta_next;
  logic              slip_next;

  assign difference = {1'b0, own_phi} - {1'b0, previous_phi};

  // The step is the difference brought into -128 to 127, which is its
  // low byte read as signed.
  assign step = difference[7:0];

  // Delta is sent mod 4, so -1 is 3
  always_comb begin
    if (difference >= 9'sd128) begin
      delta_next = 2'd3;
    end else if (difference < -9'sd128) begin
      delta_next = 2'd1;
    end else begin
      delta_next = 2'd0;
    end
  end

  assign slip_next = (step >= 8'sd96) || (step <= -8'sd96);

  always_ff @(posedge stage_clk[17]) begin
    delta <= delta_next;
    slip  <= slip_next;
  end

endmodule
