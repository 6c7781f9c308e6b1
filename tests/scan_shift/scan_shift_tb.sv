// ------------------------------------------------------------------
// scan_shift_tb.sv   Shift test of every scan chain of one level
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP
  localparam int    CHAINS     = 6;
  localparam string LEVEL      = "top";
`else
  localparam int    CHAINS     = 4;
  localparam string LEVEL      = "tile";
`endif
  localparam int    TAIL       = 256;
  localparam int    BURST      = 64;
  localparam int    MAX_CYCLES = 16 * 1024;
  localparam real   PERIOD_NS  = 10.0;

  logic              clk     = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------

`ifdef TOP
  fafnir_cpr dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .eq_valid  (1'b0),
    .eq_data   ('0),
    .fec_valid (),
    .fec_data  (),
    .cfg_clk   (clk),
    .cfg_rst_n (1'b0),
    .cfg_req   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  ('0),
    .cfg_wdata ('0),
    .cfg_ack   (),
    .cfg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  fafnir_tile dut (
    .clk            (clk),
    .rst_n          (1'b0),
    .tile_last      (1'b0),
    .valid_in       (1'b0),
    .sym_in         ('0),
    .sym_out        (),
    .north_in_re    ('0),
    .north_in_im    ('0),
    .north_in_phi   ('0),
    .north_in_sign  ('0),
    .north_out_re   (),
    .north_out_im   (),
    .south_in_re    ('0),
    .south_in_im    ('0),
    .south_out_re   (),
    .south_out_im   (),
    .south_out_phi  (),
    .south_out_sign (),
    .up_delta       (),
    .up_slip        (),
    .down_quadrant  ('0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------

  int   expected [CHAINS];
  logic sent     [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];
  int   cycles;
  int   seed = 1;

  // Bit t is driven before rising edge t and scan_out is read before the
  // same edge, so a chain of n flops returns bit t - n, inverted when n
  // is odd. The zeros after the random burst keep the netlist quiet,
  // because a constant input leaves every flop of an inverting chain
  // unchanged. Random bits in every cycle ran about 30 times slower.
  task automatic shift();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = expected[chain] > longest ? expected[chain] : longest;
    end
    cycles = longest + 2 * TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < BURST ? $random(seed) : 1'b0;
        sent[chain][cycle] = scan_in[chain];
      end
      @(negedge clk);
    end
  endtask

  // Smallest delay at which the whole record matches, or -1. The loop
  // variables are declared at the top, because vvp crashed on a return
  // from a loop body with a variable of its own.
  function automatic int chain_length(int chain);
    int  found;
    int  delay;
    int  cycle;
    logic matched;

    found = -1;
    for (delay = 1; delay <= cycles - TAIL && found < 0; delay++) begin
      matched = 1'b1;
      for (cycle = delay; cycle < cycles && matched; cycle++) begin
        matched = received[chain][cycle] === (sent[chain][cycle - delay] ^ delay[0]);
      end
      if (matched) found = delay;
    end
    return found;
  endfunction

  // ----------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------

  initial begin : run
    string key;
    string lengths;
    int    passed;
    int    measured;
    int    good;
    int    length;

    for (int chain = 0; chain < CHAINS; chain++) begin
      key = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(key, length)) begin
        $display("scan_shift: no +length%0d given", chain);
        $fatal(1);
      end
      expected[chain] = length;
    end

    shift();

    lengths = "";
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = chain_length(chain);
      good = expected[chain] > 0 && measured == expected[chain];
      passed += good;
      lengths = {lengths, $sformatf(" %0d", measured)};
      if (expected[chain] == 0) begin
        $display("chain %0d: %s, shift length %0d, not stitched, FAIL", chain, LEVEL, measured);
      end else if (good) begin
        $display("chain %0d: %s, shift length %0d, stitched %0d, ok", chain, LEVEL, measured, expected[chain]);
      end else begin
        $display("chain %0d: %s, shift length %0d, stitched %0d, FAIL", chain, LEVEL, measured, expected[chain]);
      end
    end

    $display("scan_shift: %s %0d of %0d chains shift at their stitched length, lengths%s, %0d cycles", LEVEL, passed, CHAINS, lengths, cycles);
    if (passed != CHAINS) $fatal(1);
    $finish;
  end

endmodule
