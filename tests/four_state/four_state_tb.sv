// ------------------------------------------------------------------
// four_state_tb.sv   Unknown control outputs after power-up reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real         CLK_PERIOD_NS    = 0.888;
  localparam real         CFG_PERIOD_NS    = 5.0;
  localparam real         CFG_START_NS     = 1.317;
  localparam int          CORE_RESET_DELAY = 4;
  localparam int          CFG_RESET_DELAY  = 2;
  localparam int          CORE_RESET_MIN   = 16;
  localparam int          CFG_RESET_MIN    = 4;
  localparam int          CYCLES           = 600;
  localparam int          CORE_RESET_AT    = 400;
  localparam int          CFG_RESET_AT     = 50;

  localparam logic [4:0]  ADDR_ID          = 5'h00;
  localparam logic [4:0]  ADDR_STATUS      = 5'h01;
  localparam logic [4:0]  ADDR_COMMAND     = 5'h02;
  localparam logic [4:0]  ADDR_UNUSED      = 5'h03;
  localparam logic [4:0]  ADDR_SNAPSHOT    = 5'h10;

  logic          clk       = 1'b0;
  logic          cfg_clk   = 1'b0;
  logic          rst_n     = 1'b0;
  logic          cfg_rst_n = 1'b0;
  logic          eq_valid  = 1'b0;
  logic [1023:0] eq_data   = '0;
  logic          cfg_req   = 1'b0;
  logic          cfg_we    = 1'b0;
  logic [4:0]    cfg_addr  = '0;
  logic [31:0]   cfg_wdata = '0;
  wire           fec_valid;
  wire  [1151:0] fec_data;
  wire           cfg_ack;
  wire  [31:0]   cfg_rdata;
  wire  [5:0]    scan_out;

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------

  always #(CLK_PERIOD_NS / 2) clk = ~clk;

  // The odd start keeps every cfg_clk edge apart from the clk edges
  initial begin
    #(CFG_START_NS);
    forever #(CFG_PERIOD_NS / 2) cfg_clk = ~cfg_clk;
  end

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

  fafnir_cpr dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .eq_valid  (eq_valid),
    .eq_data   (eq_data),
    .fec_valid (fec_valid),
    .fec_data  (fec_data),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (1'b0),
    .scan_in   (6'b0),
    .scan_out  (scan_out)
  );

  // ----------------------------------------------------------------
  // Core stimulus and resets
  // ----------------------------------------------------------------

  int core_cycle = 0;
  int data_seed  = 7;

  always @(negedge clk) begin
    core_cycle <= core_cycle + 1;
    eq_valid   <= ($random(data_seed) & 3) != 0;
    for (int word = 0; word < 32; word++) begin
      eq_data[32 * word +: 32] <= $random(data_seed);
    end
    if (core_cycle == CORE_RESET_MIN - 1 || core_cycle == CORE_RESET_AT + CORE_RESET_MIN - 1) begin
      rst_n <= 1'b1;
    end else if (core_cycle == CORE_RESET_AT - 1) begin
      rst_n <= 1'b0;
    end
  end

  int cfg_cycle = 0;

  always @(negedge cfg_clk) begin
    cfg_cycle <= cfg_cycle + 1;
    if (cfg_cycle == CFG_RESET_MIN - 1 || cfg_cycle == CFG_RESET_AT + CFG_RESET_MIN - 1) begin
      cfg_rst_n <= 1'b1;
    end else if (cfg_cycle == CFG_RESET_AT - 1) begin
      cfg_rst_n <= 1'b0;
    end
  end

  // ----------------------------------------------------------------
  // Register host
  // ----------------------------------------------------------------

  int acknowledged = 0;

  // Holds the request from a falling edge until cfg_ack is seen high
  task automatic access(input logic write, input logic [4:0] address, input logic [31:0] data);
    @(negedge cfg_clk);
    cfg_req   = 1'b1;
    cfg_we    = write;
    cfg_addr  = address;
    cfg_wdata = data;
    do @(negedge cfg_clk); while (cfg_ack !== 1'b1);
    cfg_req = 1'b0;
    acknowledged++;
  endtask

  // The first requests fall in the configuration reset and must wait
  initial begin : host
    forever begin
      access(1'b0, ADDR_ID, '0);
      access(1'b0, ADDR_STATUS, '0);
      access(1'b1, ADDR_COMMAND, 32'h3);
      repeat (6) access(1'b0, ADDR_STATUS, '0);
      for (int index = 0; index < 16; index++) begin
        access(1'b0, ADDR_SNAPSHOT + 5'(index), '0);
      end
      access(1'b0, ADDR_UNUSED, '0);
      access(1'b1, ADDR_COMMAND, 32'h1);
    end
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------

  int                          clk_checked   = 0;
  int                          cfg_checked   = 0;
  int                          outputs_valid = 0;
  int                          read_nonzero  = 0;
  int                          unknown_valid = 0;
  int                          unknown_data  = 0;
  int                          unknown_ack   = 0;
  int                          unknown_rdata = 0;
  real                         first_data_ns = -1.0;
  real                         last_data_ns  = -1.0;
  logic [CORE_RESET_DELAY-1:0] core_samples  = '0;
  logic [CFG_RESET_DELAY-1:0]  cfg_samples   = '0;
  logic                        core_acted    = 1'b0;
  logic                        cfg_acted     = 1'b0;
  logic                        data_known    = 1'b0;

  // A reset acts at an edge when it was sampled low that many edges before
  always @(posedge clk) begin
    if (core_samples[CORE_RESET_DELAY-1]) core_acted <= 1'b1;
    core_samples <= {core_samples[CORE_RESET_DELAY-2:0], rst_n !== 1'b1};
  end

  always @(posedge cfg_clk) begin
    if (cfg_samples[CFG_RESET_DELAY-1]) cfg_acted <= 1'b1;
    cfg_samples <= {cfg_samples[CFG_RESET_DELAY-2:0], cfg_rst_n !== 1'b1};
  end

  always @(negedge clk) begin
    if (core_acted) begin
      clk_checked++;
      if (^fec_valid === 1'bx) unknown_valid++;
      if (fec_valid === 1'b1) begin
        data_known = 1'b1;
        outputs_valid++;
      end
      if (data_known && ^fec_data === 1'bx) begin
        unknown_data++;
        if (first_data_ns < 0.0) first_data_ns = $realtime;
        last_data_ns = $realtime;
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_acted) begin
      cfg_checked++;
      if (^cfg_ack === 1'bx) unknown_ack++;
      if (^cfg_rdata === 1'bx) unknown_rdata++;
      if (cfg_ack === 1'b1 && cfg_rdata !== '0) read_nonzero++;
    end
  end

  // ----------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------

  initial begin : result
    int unknown;

    wait (core_cycle == CYCLES);
    unknown = unknown_valid + unknown_data + unknown_ack + unknown_rdata;
    $display("four_state: cycles with an unknown output: fec_valid %0d, fec_data %0d, cfg_ack %0d, cfg_rdata %0d",
             unknown_valid, unknown_data, unknown_ack, unknown_rdata);
    if (unknown_data > 0) begin
      $display("four_state: fec_data unknown from %0.3f ns to %0.3f ns", first_data_ns, last_data_ns);
    end
    $display("four_state: %0d valid outputs, %0d accesses, %0d reads with data", outputs_valid, acknowledged, read_nonzero);
    $display("four_state: %0d unknown control outputs over %0d clk and %0d cfg_clk cycles", unknown, clk_checked, cfg_checked);
    if (unknown != 0) $fatal(1, "four_state: FAIL");
    if (outputs_valid < CYCLES / 2 || acknowledged < 20 || read_nonzero < 2) begin
      $fatal(1, "four_state: FAIL, too little activity to judge");
    end
    $finish;
  end

endmodule
