// ------------------------------------------------------------------
// fafnir_sync.sv   Two-flop synchronizer for one bit
// ------------------------------------------------------------------

module fafnir_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic data_in,
  output logic data_out
);

  logic first;
  logic second;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= data_in;
      second <= first;
    end
  end

  assign data_out = second;

endmodule
