// ------------------------------------------------------------------
// fafnir_reset_sync.sv   Pin reset into a clock domain
// ------------------------------------------------------------------

module fafnir_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_n_out
);

  logic first;
  logic second;

  // Both edges of the pin reset are synchronized, so assertion also waits
  // for the clock. The domain acts on the reset only through this output.
  always_ff @(posedge clk) begin
    first  <= reset_n_in;
    second <= first;
  end

  assign reset_n_out = second;

endmodule
