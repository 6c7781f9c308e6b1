// ------------------------------------------------------------------
// fafnir_control.sv   Register port on the configuration clock
// ------------------------------------------------------------------

module fafnir_control (
  input  logic              cfg_clk,
  input  logic              cfg_rst_n,
  input  logic              cfg_req,
  input  logic              cfg_we,
  input  logic [4:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,
  input  logic              core_reset_n,
  output logic              command_request,
  output logic              command_snapshot,
  output logic              command_clear,
  input  logic              command_acknowledge,
  input  logic [15:0][15:0] hold_count
);

  localparam logic [31:0] ID_VALUE = 32'h4643_5052;

  localparam logic [4:0] ADDR_ID      = 5'h00;
  localparam logic [4:0] ADDR_STATUS  = 5'h01;
  localparam logic [4:0] ADDR_COMMAND = 5'h02;

  // ----------------------------------------------------------------
  // Reset and synchronizers
  // ----------------------------------------------------------------

  logic reset_n;
  logic core_reset_n_synced;
  logic acknowledge;

  fafnir_reset_sync u_reset_sync (
    .clk         (cfg_clk),
    .reset_n_in  (cfg_rst_n),
    .reset_n_out (reset_n)
  );

  // Status only, so the control reset need not clear it
  fafnir_sync u_core_reset_sync (
    .clk      (cfg_clk),
    .reset_n  (1'b1),
    .data_in  (core_reset_n),
    .data_out (core_reset_n_synced)
  );

  fafnir_sync u_acknowledge_sync (
    .clk      (cfg_clk),
    .reset_n  (reset_n),
    .data_in  (command_acknowledge),
    .data_out (acknowledge)
  );

  // ----------------------------------------------------------------
  // Transfers
  // ----------------------------------------------------------------

  logic accept;
  logic command_write;

  assign accept        = reset_n & cfg_req & ~cfg_ack;
  assign command_write = accept & cfg_we & (cfg_addr == ADDR_COMMAND);

  // ----------------------------------------------------------------
  // Command handshake
  // ----------------------------------------------------------------

  logic busy;
  logic start;
  logic finish;

  assign busy   = command_request | acknowledge;
  assign start  = command_write & ~busy & (cfg_wdata[1:0] != 2'b00);
  assign finish = command_request & acknowledge;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      command_request <= 1'b0;
    end else if (start) begin
      command_request <= 1'b1;
    end else if (finish) begin
      command_request <= 1'b0;
    end
  end

  // The command bits take no reset. A request raised before a control
  // reset still completes in the core, which reads these bits until its
  // synchronized copy of the request falls.
  always_ff @(posedge cfg_clk) begin
    if (start) begin
      command_snapshot <= cfg_wdata[0];
      command_clear    <= cfg_wdata[1];
    end
  end

  // ----------------------------------------------------------------
  // Snapshot registers
  // ----------------------------------------------------------------

  logic [15:0][15:0] snapshot;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      snapshot <= '0;
    end else if (finish && command_snapshot) begin
      snapshot <= hold_count;
    end
  end

  // ----------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    if (cfg_addr[4]) begin
      read_value = {16'd0, snapshot[cfg_addr[3:0]]};
    end else if (cfg_addr == ADDR_ID) begin
      read_value = ID_VALUE;
    end else if (cfg_addr == ADDR_STATUS) begin
      read_value = {30'd0, busy, ~core_reset_n_synced};
    end else begin
      read_value = 32'd0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= accept;
      cfg_rdata <= (accept && !cfg_we) ? read_value : 32'd0;
    end
  end

endmodule
