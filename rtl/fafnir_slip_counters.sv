// ------------------------------------------------------------------
// fafnir_slip_counters.sv   Slip counters and core command side
// ------------------------------------------------------------------

module fafnir_slip_counters (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [15:0]       increment,
  input  logic              command_request,
  input  logic              command_snapshot,
  input  logic              command_clear,
  output logic              command_acknowledge,
  output logic [15:0][15:0] hold_count
);

  // ----------------------------------------------------------------
  // Command handshake
  // ----------------------------------------------------------------

  logic request;
  logic perform;

  fafnir_sync u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .data_in  (command_request),
    .data_out (request)
  );

  assign perform = request & ~command_acknowledge;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_acknowledge <= 1'b0;
    end else if (perform) begin
      command_acknowledge <= 1'b1;
    end else if (!request) begin
      command_acknowledge <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------

  logic [15:0][15:0] count;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 16; k++) begin
      if (!reset_n) begin
        count[k] <= 16'd0;
      end else if (perform && command_clear) begin
        count[k] <= {15'd0, increment[k]};
      end else if (increment[k] && count[k] != 16'hffff) begin
        count[k] <= count[k] + 16'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // Holding registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (perform && command_snapshot) begin
      hold_count <= count;
    end
  end

endmodule
