// ------------------------------------------------------------------
// fafnir_cpr_tb.sv   Self-checking testbench of the top level
// ------------------------------------------------------------------

module fafnir_cpr_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ----------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------
  localparam int          LANES            = 64;
  localparam int          BLOCKS           = 16;
  localparam int          LATENCY          = 23;
  localparam int          CORE_RESET_DELAY = 4;
  localparam int          CFG_RESET_DELAY  = 2;
  localparam int          CORE_RESET_MIN   = 16;
  localparam int          CFG_RESET_MIN    = 4;
  localparam real         CFG_PERIOD_NS    = 5.0;

  localparam logic [4:0]  ADDR_ID          = 5'h00;
  localparam logic [4:0]  ADDR_STATUS      = 5'h01;
  localparam logic [4:0]  ADDR_COMMAND     = 5'h02;
  localparam logic [4:0]  ADDR_SNAPSHOT    = 5'h10;
  localparam logic [31:0] ID_VALUE         = 32'h4643_5052;
  localparam logic [31:0] SNAPSHOT         = 32'h1;
  localparam logic [31:0] CLEAR            = 32'h2;
  localparam int          CORE_RESET_BIT   = 0;
  localparam int          BUSY_BIT         = 1;

  localparam int          SLOTS            = 5;
  localparam int          SLOT_LINES       = 8192;
  localparam int          STIM_BITS        = 1028;
  localparam int          EXPECT_BITS      = 1156;
  localparam int          PREAMBLE_LINES   = 20;
  localparam int          SATURATE_REPEAT  = 70000;
  localparam int          REPORT_LIMIT     = 12;
  localparam int          MAX_LATENCY      = 40;

  typedef logic [15:0] counter_set_t [BLOCKS];

  // ----------------------------------------------------------------
  // Design
  // ----------------------------------------------------------------
  logic          clk             = 1'b0;
  logic          rst_n;
  logic          line_rst_n      = 1'b0;
  logic          hold_core_reset = 1'b0;
  logic          eq_valid        = 1'b0;
  logic [1023:0] eq_data         = '0;
  logic          fec_valid;
  logic [1151:0] fec_data;
  logic          cfg_clk         = 1'b0;
  logic          cfg_rst_n       = 1'b0;
  logic          cfg_req         = 1'b0;
  logic          cfg_we          = 1'b0;
  logic [4:0]    cfg_addr        = '0;
  logic [31:0]   cfg_wdata       = '0;
  logic          cfg_ack;
  logic [31:0]   cfg_rdata;
  logic [5:0]    scan_out;

  assign rst_n = line_rst_n && !hold_core_reset;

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
  // Errors and random numbers
  // ----------------------------------------------------------------
  int          errors       = 0;
  int unsigned random_state = 32'h1;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (errors == REPORT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic int unsigned name_hash(string text);
    int unsigned hash = 32'h811C_9DC5;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ 32'(text[i])) * 32'h0100_0193;
    return hash;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // cfg_clk edges fall on odd picoseconds and clk edges on even ones
  // at the signed-off period, so the two never share a time step.
  initial begin
    real period_ns = 0.888;
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns)             clk = 1'b0;
    end
  end

  initial begin
    string       name     = "";
    int unsigned phase_ps;
    void'($value$plusargs("test=%s", name));
    phase_ps = 2 * (name_hash(name) % 2500) + 1;
    #(real'(phase_ps) / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = 1'b0;
      #(CFG_PERIOD_NS / 2.0);
    end
  end

  // ----------------------------------------------------------------
  // Core port monitor
  // ----------------------------------------------------------------
  // The edges in reset and the valid that each edge must show follow
  // from rst_n and eq_valid alone, by the reset and latency rules of
  // the interface datasheet.
  int                          core_edge          = -1;
  logic [CORE_RESET_DELAY-1:0] rst_history        = '0;
  int                          rst_samples        = 0;
  logic                        core_in_reset      = 1'b0;
  logic                        core_armed         = 1'b0;
  logic [LATENCY:0]            valid_model        = '0;
  logic [1151:0]               held_data          = '0;
  logic                        data_known         = 1'b0;
  int                          output_cycles      = 0;
  int                          first_output_edge  = -1;
  int                          last_output_edge   = -1;

  always @(posedge clk) begin
    core_edge++;
    core_in_reset = rst_samples >= CORE_RESET_DELAY && !rst_history[CORE_RESET_DELAY-1];
    if (core_in_reset) begin
      core_armed  = 1'b1;
      valid_model = '0;
    end else
      valid_model = {valid_model[LATENCY-1:0], eq_valid};
    rst_history = {rst_history[CORE_RESET_DELAY-2:0], rst_n};
    rst_samples++;
  end

  always @(negedge clk) begin
    if (core_armed) begin
      if (fec_valid !== valid_model[LATENCY])
        fail($sformatf("edge %0d: fec_valid is %b where the input and reset history give %b",
                       core_edge, fec_valid, valid_model[LATENCY]));
      if (fec_valid !== 1'b1 && data_known && fec_data !== held_data)
        fail($sformatf("edge %0d: fec_data changed while fec_valid was low", core_edge));
      if (fec_valid === 1'b1) begin
        data_known = 1'b1;
        output_cycles++;
        if (first_output_edge < 0)
          first_output_edge = core_edge;
        last_output_edge = core_edge;
      end
      held_data = fec_data;
    end
  end

  // ----------------------------------------------------------------
  // Register port monitor
  // ----------------------------------------------------------------
  // An access is accepted at an edge with cfg_req high, cfg_ack low and
  // the configuration logic out of reset, and only then is cfg_ack high
  // in the next cycle.
  int                         cfg_edge         = -1;
  logic [CFG_RESET_DELAY-1:0] cfg_rst_history  = '0;
  int                         cfg_rst_samples  = 0;
  logic                       cfg_in_reset     = 1'b0;
  logic                       cfg_armed        = 1'b0;
  logic                       ack_expected     = 1'b0;
  logic                       ack_before       = 1'b0;

  always @(posedge cfg_clk) begin
    cfg_edge++;
    cfg_in_reset = cfg_rst_samples >= CFG_RESET_DELAY && !cfg_rst_history[CFG_RESET_DELAY-1];
    if (cfg_in_reset)
      cfg_armed = 1'b1;
    ack_expected    = cfg_req && !ack_before && !cfg_in_reset;
    cfg_rst_history = {cfg_rst_history[CFG_RESET_DELAY-2:0], cfg_rst_n};
    cfg_rst_samples++;
  end

  always @(negedge cfg_clk) begin
    if (cfg_armed) begin
      if (cfg_ack !== ack_expected)
        fail($sformatf("cfg edge %0d: cfg_ack is %b where the request and reset history give %b",
                       cfg_edge, cfg_ack, ack_expected));
      if (cfg_ack !== 1'b1 && cfg_rdata !== 32'h0)
        fail($sformatf("cfg edge %0d: cfg_rdata is %h outside an acknowledge", cfg_edge, cfg_rdata));
    end
    ack_before = cfg_ack;
  end

  // ----------------------------------------------------------------
  // Test cases
  // ----------------------------------------------------------------
  logic [STIM_BITS-1:0]   stim_pool   [SLOTS*SLOT_LINES];
  logic [EXPECT_BITS-1:0] expect_pool [SLOTS*SLOT_LINES];
  logic [15:0]            count_pool  [SLOTS*BLOCKS];
  int                     slot_length [SLOTS];
  string                  slot_name   [SLOTS];
  int                     slots_used = 0;

  // Bit STIM_BITS-1 and EXPECT_BITS-1 are never set by a case file, so
  // they mark the lines past its end.
  function automatic int load_case(string name);
    int slot;
    int base;
    int length;
    for (slot = 0; slot < slots_used; slot++)
      if (slot_name[slot] == name)
        return slot;
    if (slots_used == SLOTS)
      $fatal(1, "BENCH FAIL more than %0d cases in one run", SLOTS);
    slot = slots_used++;
    base = slot * SLOT_LINES;

    for (int line = 0; line < SLOT_LINES; line++) begin
      stim_pool[base + line]   = {1'b1, {(STIM_BITS-1){1'b0}}};
      expect_pool[base + line] = {1'b1, {(EXPECT_BITS-1){1'b0}}};
    end
    for (int block = 0; block < BLOCKS; block++)
      count_pool[slot*BLOCKS + block] = 16'hDEAD;
    $readmemh({"tests/cases/", name, ".stim.hex"},   stim_pool,   base);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_pool, base);
    $readmemh({"tests/cases/", name, ".counts.hex"}, count_pool,  slot*BLOCKS);

    length = 0;
    while (length < SLOT_LINES && !stim_pool[base + length][STIM_BITS-1])
      length++;
    if (length == 0 || length == SLOT_LINES)
      $fatal(1, "BENCH FAIL case %s is missing or longer than %0d lines", name, SLOT_LINES - 1);
    if (expect_pool[base + length - 1][EXPECT_BITS-1] || !expect_pool[base + length][EXPECT_BITS-1])
      $fatal(1, "BENCH FAIL case %s has expect and stimulus files of different lengths", name);
    slot_length[slot] = length;
    slot_name[slot]   = name;
    $display("case %s: %0d lines", name, length);
    return slot;
  endfunction

  // First line whose input is accepted after the last core reset of a case
  function automatic int first_free_line(int slot);
    int line_after = 0;
    for (int line = 0; line < slot_length[slot]; line++)
      if (!stim_pool[slot*SLOT_LINES + line][1025])
        line_after = line + CORE_RESET_DELAY + 1;
    return line_after;
  endfunction

  function automatic logic [15:0] case_count(int slot, int block);
    return count_pool[slot*BLOCKS + block];
  endfunction

  // ----------------------------------------------------------------
  // Data player
  // ----------------------------------------------------------------
  // Line c of a case is driven at the falling edge before rising edge c
  // and its expected outputs are compared at the falling edge after it.
  real           clk_period_ns    = 0.888;
  realtime       status_low_time  = 1.0e9;
  realtime       status_high_time = 1.0e9;
  logic          status_seen      = 1'b0;
  logic          player_done      = 1'b0;
  realtime       player_time      = -1.0;
  int            player_line      = -1;
  int            mismatch_cycles  = 0;
  logic          record_outputs   = 1'b0;
  logic          splice_cfg_reset = 1'b0;
  logic          spliced          = 1'b0;
  logic [1151:0] output_history [SLOT_LINES];

  task automatic drive_line(logic [STIM_BITS-1:0] line);
    line_rst_n = line[1025];
    eq_valid   = line[1024];
    eq_data    = line[1023:0];
  endtask

  task automatic align_player();
    if ($realtime != player_time)
      @(negedge clk);
    player_time = $realtime;
  endtask

  function automatic string lane_text(logic [17:0] lane);
    return $sformatf("I' %0d Q' %0d b1b0 %b", $signed(lane[7:0]), $signed(lane[15:8]), lane[17:16]);
  endfunction

  function automatic void compare_outputs(int slot, int line, string note);
    logic [EXPECT_BITS-1:0] expected = expect_pool[slot*SLOT_LINES + line];
    string                  where;
    int                     shown    = 0;
    if (!expected[EXPECT_BITS-1] && (!expected[1154] || fec_valid === expected[1152])
        && (!expected[1153] || fec_data === expected[1151:0]))
      return;
    where = $sformatf("%s line %0d%s", slot_name[slot], line, note);
    if (expected[EXPECT_BITS-1]) begin
      fail($sformatf("%s: compared past the end of the expect file", where));
      return;
    end
    if (expected[1154] && fec_valid !== expected[1152])
      fail($sformatf("%s: fec_valid is %b, expected %b", where, fec_valid, expected[1152]));
    if (expected[1153] && fec_data !== expected[1151:0]) begin
      mismatch_cycles++;
      errors++;
      if (mismatch_cycles <= 4)
        for (int lane = 0; lane < LANES; lane++)
          if (fec_data[18*lane +: 18] !== expected[18*lane +: 18] && shown < 4) begin
            $display("ERROR %s lane %0d: expected %s, got %s", where, lane,
                     lane_text(expected[18*lane +: 18]), lane_text(fec_data[18*lane +: 18]));
            shown++;
          end
    end
  endfunction

  // Player request: lines first to last - 1 of one case, then its last
  // line repeated, then optionally the splice into a second case.
  logic play_request = 1'b0;
  int   play_slot;
  int   play_first;
  int   play_last;
  int   play_repeat;
  int   play_cut_slot;

  initial begin : player
    int source;
    int offset;
    forever begin
      wait (play_request);
      if ($realtime != player_time)
        @(negedge clk);

      for (int line = play_first; line < play_last + play_repeat; line++) begin
        source      = line < play_last ? line : play_last - 1;
        player_line = line;
        drive_line(stim_pool[play_slot*SLOT_LINES + source]);
        @(negedge clk);
        compare_outputs(play_slot, source, line < play_last ? "" : " repeated");
        if (record_outputs)
          output_history[source] = fec_data;
      end

      // Cut here and go on with the other case from the line that leaves
      // exactly the minimum core reset. The outputs of the first
      // CORE_RESET_DELAY edges still belong to the case that was cut.
      if (play_cut_slot >= 0)
        for (int line = PREAMBLE_LINES - CORE_RESET_MIN; line < slot_length[play_cut_slot]; line++) begin
          offset      = line - (PREAMBLE_LINES - CORE_RESET_MIN);
          player_line = line;
          if (offset == 0) begin
            status_low_time = $realtime + clk_period_ns / 2.0;
            if (splice_cfg_reset) begin
              cfg_rst_n = 1'b0;
              fork
                pulse_cfg_reset(CFG_RESET_MIN);
              join_none
            end
            spliced = 1'b1;
          end
          if (offset == CORE_RESET_MIN)
            status_high_time = $realtime + clk_period_ns / 2.0;
          drive_line(stim_pool[play_cut_slot*SLOT_LINES + line]);
          @(negedge clk);
          if (offset < CORE_RESET_DELAY)
            compare_outputs(play_slot, play_last + offset, " after the cut");
          else
            compare_outputs(play_cut_slot, line, "");
        end

      player_time  = $realtime;
      play_request = 1'b0;
    end
  end

  task automatic play_lines(int slot, int first, int last, int repeats = 0, int cut_slot = -1);
    spliced       = 1'b0;
    play_slot     = slot;
    play_first    = first;
    play_last     = last;
    play_repeat   = repeats;
    play_cut_slot = cut_slot;
    play_request  = 1'b1;
    wait (!play_request);
  endtask

  task automatic play_case(int slot);
    play_lines(slot, 0, slot_length[slot]);
  endtask

  task automatic play_splice(int from_slot, int cut, int to_slot);
    play_lines(from_slot, 0, cut, 0, to_slot);
  endtask

  // ----------------------------------------------------------------
  // Register port host
  // ----------------------------------------------------------------
  logic [31:0]  read_data;
  logic         access_acked;
  int           access_edge;
  counter_set_t snapshot_value;

  logic         host_request = 1'b0;
  logic         host_write;
  logic [4:0]   host_address;
  logic [31:0]  host_data;
  int           host_timeout;

  initial begin : host
    forever begin
      wait (host_request);
      @(negedge cfg_clk);
      cfg_req      = 1'b1;
      cfg_we       = host_write;
      cfg_addr     = host_address;
      cfg_wdata    = host_data;
      access_acked = 1'b0;
      access_edge  = -1;
      read_data    = '0;
      for (int waited = 0; waited < host_timeout && !access_acked; waited++) begin
        @(negedge cfg_clk);
        if (cfg_ack === 1'b1) begin
          access_acked = 1'b1;
          access_edge  = cfg_edge;
          read_data    = cfg_rdata;
        end
      end
      cfg_req      = 1'b0;
      cfg_we       = 1'b0;
      cfg_wdata    = '0;
      host_request = 1'b0;
    end
  end

  task automatic cfg_access(logic write, logic [4:0] address, logic [31:0] data, int timeout = 2);
    host_write   = write;
    host_address = address;
    host_data    = data;
    host_timeout = timeout;
    host_request = 1'b1;
    wait (!host_request);
  endtask

  task automatic cfg_read(logic [4:0] address);
    cfg_access(1'b0, address, '0);
    if (!access_acked)
      fail($sformatf("read of address %h not acknowledged", address));
  endtask

  task automatic cfg_write(logic [4:0] address, logic [31:0] data);
    cfg_access(1'b1, address, data);
    if (!access_acked)
      fail($sformatf("write of address %h not acknowledged", address));
  endtask

  task automatic expect_read(logic [4:0] address, logic [31:0] expected, string what);
    cfg_read(address);
    if (access_acked && read_data !== expected)
      fail($sformatf("%s: address %h reads %h, expected %h", what, address, read_data, expected));
  endtask

  task automatic wait_idle(int max_reads, string what);
    for (int reads = 0; reads < max_reads; reads++) begin
      cfg_read(ADDR_STATUS);
      if (access_acked && !read_data[BUSY_BIT])
        return;
    end
    fail($sformatf("%s: BUSY still high after %0d reads of STATUS", what, max_reads));
  endtask

  task automatic run_command(logic [31:0] bits, string what);
    cfg_write(ADDR_COMMAND, bits);
    wait_idle(40, what);
  endtask

  task automatic read_snapshots();
    for (int block = 0; block < BLOCKS; block++) begin
      cfg_read(ADDR_SNAPSHOT + 5'(block));
      if (read_data[31:16] !== 16'h0)
        fail($sformatf("SNAPSHOT_%0d reads %h, upper bits not zero", block, read_data));
      snapshot_value[block] = read_data[15:0];
    end
  endtask

  function automatic logic snapshots_equal(counter_set_t expected);
    for (int block = 0; block < BLOCKS; block++)
      if (snapshot_value[block] !== expected[block])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string snapshot_text(counter_set_t values);
    string text = "";
    for (int block = 0; block < BLOCKS; block++)
      text = {text, $sformatf(" %0d", values[block])};
    return text;
  endfunction

  function automatic counter_set_t case_counts(int slot);
    counter_set_t values;
    for (int block = 0; block < BLOCKS; block++)
      values[block] = case_count(slot, block);
    return values;
  endfunction

  function automatic counter_set_t zero_counts();
    counter_set_t values;
    for (int block = 0; block < BLOCKS; block++)
      values[block] = '0;
    return values;
  endfunction

  task automatic expect_snapshots(counter_set_t expected, string what);
    read_snapshots();
    if (!snapshots_equal(expected))
      fail($sformatf("%s: SNAPSHOT registers read%s, expected%s", what,
                     snapshot_text(snapshot_value), snapshot_text(expected)));
  endtask

  task automatic check_counters(counter_set_t expected, string what);
    run_command(SNAPSHOT, what);
    expect_snapshots(expected, what);
  endtask

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  int cfg_release_edge = -1;

  // Both drivers hold the reset for exactly the given number of sampling
  // edges. They are started away from the sampling edges of their clock.
  task automatic pulse_core_reset(int cycles);
    hold_core_reset = 1'b1;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    hold_core_reset = 1'b0;
  endtask

  task automatic pulse_cfg_reset(int cycles);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_release_edge = cfg_edge + 1;
    cfg_rst_n        = 1'b1;
  endtask

  task automatic wait_cfg_ready();
    wait (cfg_edge >= cfg_release_edge + CFG_RESET_DELAY - 1);
  endtask

  task automatic start_up();
    line_rst_n = 1'b0;
    eq_valid   = 1'b0;
    cfg_rst_n  = 1'b0;
    repeat (CFG_RESET_MIN + 2) @(negedge cfg_clk);
    cfg_rst_n        = 1'b1;
    cfg_release_edge = cfg_edge + 1;
    wait_cfg_ready();
  endtask

  // ----------------------------------------------------------------
  // Data runs
  // ----------------------------------------------------------------
  task automatic run_data_case(string name);
    int slot = load_case(name);
    start_up();
    play_case(slot);
    check_counters(case_counts(slot), {name, " counters"});
  endtask

  task automatic run_saturate();
    int slot = load_case("saturate");
    start_up();
    play_lines(slot, 0, slot_length[slot], SATURATE_REPEAT);
    check_counters(case_counts(slot), "saturate counters");
  endtask

  // ----------------------------------------------------------------
  // Workload and its figures
  // ----------------------------------------------------------------
  // The k-th input accepted after the case's own reset is paired with
  // the k-th expected output. Each lane's latency is the delay at which
  // its port value equals the expected value for every such input.
  int input_lines [SLOT_LINES];
  int output_lines [SLOT_LINES];

  task automatic run_workload();
    int slot = load_case("workload");
    int base;
    int length;
    int inputs;
    int outputs;
    int first_accepted;
    int latency [LANES];
    int lowest;
    int highest;
    int window;
    real symbols_per_cycle;

    start_up();
    base   = slot * SLOT_LINES;
    length = slot_length[slot];
    record_outputs = 1'b1;
    play_case(slot);
    record_outputs = 1'b0;
    window = last_output_edge - first_output_edge + 1;
    check_counters(case_counts(slot), "workload counters");

    // inputs and outputs
    first_accepted = first_free_line(slot);
    inputs  = 0;
    outputs = 0;
    for (int line = first_accepted; line < length; line++)
      if (stim_pool[base + line][1024])
        input_lines[inputs++] = line;
    for (int line = 0; line < length; line++)
      if (expect_pool[base + line][1153] && expect_pool[base + line][1152])
        output_lines[outputs++] = line;
    if (inputs != outputs || inputs == 0)
      fail($sformatf("workload: %0d accepted inputs but %0d expected outputs", inputs, outputs));

    // lane latency
    for (int lane = 0; lane < LANES; lane++) begin
      latency[lane] = -1;
      for (int delay = 0; delay <= MAX_LATENCY && latency[lane] < 0; delay++) begin
        int matched = 0;
        for (int k = 0; k < inputs && k < outputs; k++) begin
          int line = input_lines[k] + delay;
          if (line < length &&
              output_history[line][18*lane +: 18] === expect_pool[base + output_lines[k]][18*lane +: 18])
            matched++;
        end
        if (matched == inputs && inputs > 0)
          latency[lane] = delay;
      end
      if (latency[lane] != LATENCY)
        fail($sformatf("workload: lane %0d latency %0d, expected %0d", lane, latency[lane], LATENCY));
    end
    lowest  = latency[0];
    highest = latency[0];
    for (int lane = 1; lane < LANES; lane++) begin
      if (latency[lane] < lowest)
        lowest = latency[lane];
      if (latency[lane] > highest)
        highest = latency[lane];
    end

    symbols_per_cycle = window > 0 ? real'(LANES * output_cycles) / real'(window) : 0.0;
    $display("FIGURE symbols_per_cycle %0.2f", symbols_per_cycle);
    $display("FIGURE latency_cycles %0d", highest);
    $display("FIGURE lane_latency_spread %0d", highest - lowest);
    $display("FIGURE cycles %0d", core_edge + 1);
  endtask

  // ----------------------------------------------------------------
  // Control run
  // ----------------------------------------------------------------
  // Observes fec_valid for one input cycle placed a given number of edges
  // after the first edge that samples rst_n high.
  task automatic probe_core_release(int offset, int expected_outputs);
    int outputs_before;
    int input_edge;
    align_player();
    pulse_core_reset(CORE_RESET_MIN);
    repeat (offset) @(negedge clk);
    eq_valid = 1'b1;
    eq_data  = {32{random_next()}};
    input_edge = core_edge + 1;
    @(negedge clk);
    eq_valid       = 1'b0;
    outputs_before = output_cycles;
    repeat (LATENCY + 8) @(negedge clk);
    player_time = $realtime;
    if (output_cycles - outputs_before != expected_outputs)
      fail($sformatf("input at release edge + %0d: %0d outputs, expected %0d",
                     offset, output_cycles - outputs_before, expected_outputs));
    else if (expected_outputs > 0 && last_output_edge != input_edge + LATENCY)
      fail($sformatf("input at release edge + %0d: output at edge %0d, expected %0d",
                     offset, last_output_edge, input_edge + LATENCY));
  endtask

  task automatic run_control();
    int           slot       = load_case("slips");
    int           other_slot = load_case("extremes");
    counter_set_t counts     = case_counts(slot);
    counter_set_t zero       = zero_counts();
    int           acknowledges;
    int           busy_reads;
    logic         core_reset_seen;
    logic         busy_dropped_early;

    start_up();

    // register map with the core in reset
    expect_read(ADDR_ID,      ID_VALUE, "ID");
    expect_read(ADDR_STATUS,  32'h1,    "STATUS with the core in reset");
    expect_read(ADDR_COMMAND, 32'h0,    "COMMAND");
    for (int address = 3; address < ADDR_SNAPSHOT; address++)
      expect_read(5'(address), 32'h0, "unused address");
    expect_snapshots(zero, "SNAPSHOT after the configuration reset");

    // writes that must change nothing
    cfg_write(ADDR_ID,     ~ID_VALUE);
    cfg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int address = 3; address < ADDR_SNAPSHOT; address++)
      cfg_write(5'(address), 32'hFFFF_FFFF);
    for (int block = 0; block < BLOCKS; block++)
      cfg_write(ADDR_SNAPSHOT + 5'(block), 32'hFFFF_FFFF);
    expect_read(ADDR_ID,     ID_VALUE, "ID after a write");
    expect_read(ADDR_STATUS, 32'h1,    "STATUS after writes to read-only registers");
    for (int address = 3; address < ADDR_SNAPSHOT; address++)
      expect_read(5'(address), 32'h0, "unused address after a write");
    expect_snapshots(zero, "SNAPSHOT after writes");

    // request held high: one access every second cycle
    @(negedge cfg_clk);
    cfg_req      = 1'b1;
    cfg_we       = 1'b0;
    cfg_addr     = ADDR_ID;
    acknowledges = 0;
    repeat (12) begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        acknowledges++;
        if (cfg_rdata !== ID_VALUE)
          fail($sformatf("held request: ID reads %h", cfg_rdata));
      end
    end
    cfg_req = 1'b0;
    if (acknowledges != 6)
      fail($sformatf("held request: %0d acknowledges in 12 cycles, expected 6", acknowledges));

    // known counters
    play_case(slot);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after slips");

    // SNAPSHOT alone
    cfg_write(ADDR_COMMAND, SNAPSHOT);
    expect_read(ADDR_STATUS, 32'h2, "STATUS right after a command");
    expect_read(ADDR_COMMAND, 32'h0, "COMMAND while busy");
    busy_reads = 1;
    do begin
      cfg_read(ADDR_STATUS);
      busy_reads++;
    end while (read_data[BUSY_BIT] && busy_reads < 40);
    $display("a command kept BUSY high for %0d STATUS reads", busy_reads - 1);
    expect_snapshots(counts, "SNAPSHOT alone");
    check_counters(counts, "second SNAPSHOT");

    // commands without a command bit
    cfg_write(ADDR_COMMAND, 32'h0);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a COMMAND of zero");
    cfg_write(ADDR_COMMAND, 32'hFFFF_FFFC);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after a COMMAND with unnamed bits only");

    // CLEAR alone
    // The counters are first moved away from the last snapshot, so that a
    // CLEAR that also copied the counters would be seen.
    if (case_counts(other_slot) == counts)
      fail("extremes and slips have the same counts, so CLEAR alone is not checked");
    play_case(other_slot);
    run_command(CLEAR, "CLEAR");
    expect_snapshots(counts, "SNAPSHOT registers after CLEAR alone");
    check_counters(zero, "counters after CLEAR");

    // SNAPSHOT and CLEAR
    play_case(slot);
    run_command(SNAPSHOT | CLEAR, "SNAPSHOT and CLEAR");
    expect_snapshots(counts, "SNAPSHOT and CLEAR");
    check_counters(zero, "counters after SNAPSHOT and CLEAR");

    // COMMAND while busy
    play_case(slot);
    cfg_write(ADDR_COMMAND, SNAPSHOT);
    cfg_write(ADDR_COMMAND, CLEAR);
    wait_idle(40, "SNAPSHOT with a CLEAR while busy");
    expect_snapshots(counts, "SNAPSHOT with a CLEAR while busy");
    check_counters(counts, "counters after a CLEAR while busy");

    // command while the core is in reset
    core_reset_seen    = 1'b0;
    busy_dropped_early = 1'b0;
    align_player();
    hold_core_reset = 1'b1;
    for (int reads = 0; reads < 20 && !core_reset_seen; reads++) begin
      cfg_read(ADDR_STATUS);
      core_reset_seen = read_data[CORE_RESET_BIT];
    end
    if (!core_reset_seen)
      fail("STATUS.CORE_RESET not set while rst_n is held low");
    cfg_write(ADDR_COMMAND, SNAPSHOT);
    cfg_write(ADDR_COMMAND, SNAPSHOT | CLEAR);
    repeat (6) begin
      cfg_read(ADDR_STATUS);
      if (read_data !== 32'h3)
        busy_dropped_early = 1'b1;
    end
    if (busy_dropped_early)
      fail("STATUS not CORE_RESET and BUSY while a command waits for the core");
    @(negedge clk);
    hold_core_reset = 1'b0;
    wait_idle(40, "SNAPSHOT held over a core reset");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after the core reset");
    expect_snapshots(zero, "SNAPSHOT performed after the core reset");

    // first input after a core reset
    probe_core_release(CORE_RESET_DELAY - 1, 0);
    probe_core_release(CORE_RESET_DELAY, 1);

    // configuration reset during a command, first access after it
    play_case(slot);
    check_counters(counts, "counters before the configuration reset");
    cfg_write(ADDR_COMMAND, SNAPSHOT);
    fork
      pulse_cfg_reset(CFG_RESET_MIN);
      begin
        repeat (CFG_RESET_DELAY + 1) @(negedge cfg_clk);
        cfg_access(1'b0, ADDR_STATUS, '0, 12);
      end
    join
    if (!access_acked || access_edge != cfg_release_edge + CFG_RESET_DELAY)
      fail($sformatf("request held over the configuration reset accepted at edge %0d, expected %0d",
                     access_edge, cfg_release_edge + CFG_RESET_DELAY));
    else if (read_data !== 32'h0)
      fail($sformatf("STATUS reads %h in the first access after the configuration reset", read_data));
    expect_snapshots(zero, "SNAPSHOT after the configuration reset");
    check_counters(counts, "counters after the configuration reset");
  endtask

  // ----------------------------------------------------------------
  // Commands in traffic
  // ----------------------------------------------------------------
  // Every SNAPSHOT and CLEAR hands its counts over to the host, so the
  // snapshots and the final counters add up to the case's counts.
  int commands_in_traffic = 0;

  task automatic traffic_with_commands(int slot, int first_line);
    int           total [BLOCKS];
    int           since_clear [BLOCKS];
    int           commands = 0;
    logic [31:0]  bits;
    counter_set_t expected = case_counts(slot);

    for (int block = 0; block < BLOCKS; block++) begin
      total[block]       = 0;
      since_clear[block] = 0;
    end
    player_line = -1;
    player_done = 1'b0;
    fork
      begin
        play_case(slot);
        player_done = 1'b1;
      end
      begin
        wait (player_line >= first_line);
        while (!player_done) begin
          repeat (random_range(0, 11)) @(negedge cfg_clk);
          bits = random_range(0, 3) == 0 ? SNAPSHOT : SNAPSHOT | CLEAR;
          run_command(bits, "command in traffic");
          read_snapshots();
          commands++;
          for (int block = 0; block < BLOCKS; block++) begin
            if (snapshot_value[block] < since_clear[block])
              fail($sformatf("counter %0d went down from %0d to %0d without a CLEAR",
                             block, since_clear[block], snapshot_value[block]));
            since_clear[block] = snapshot_value[block];
            if (bits[1]) begin
              total[block]      += snapshot_value[block];
              since_clear[block] = 0;
            end
          end
        end
      end
    join

    run_command(SNAPSHOT, "final SNAPSHOT");
    read_snapshots();
    for (int block = 0; block < BLOCKS; block++)
      if (total[block] + snapshot_value[block] != expected[block])
        fail($sformatf("%s counter %0d: snapshots add up to %0d and the counter holds %0d, expected %0d in all",
                       slot_name[slot], block, total[block], snapshot_value[block], expected[block]));
    commands_in_traffic += commands;
  endtask

  // slips is short, so it is played several times with the first
  // command at a different line each time.
  task automatic run_control_traffic();
    int slips_slot    = load_case("slips");
    int workload_slot = load_case("workload");
    int first         = first_free_line(slips_slot) + 2;
    start_up();
    for (int play = 0; play < 12; play++)
      traffic_with_commands(slips_slot, first + play * 12 + random_range(0, 11));
    traffic_with_commands(workload_slot, first_free_line(workload_slot) + 2);
    $display("%0d commands in traffic", commands_in_traffic);
  endtask

  // ----------------------------------------------------------------
  // Reset run
  // ----------------------------------------------------------------
  // STATUS.CORE_RESET may be set only from the first edge that samples
  // rst_n low, and must be clear again once the release has passed the
  // core's four registers, both synchronizer stages and the read.

  task automatic check_status_read(string what);
    realtime accept_time = $realtime - CFG_PERIOD_NS / 2.0;
    realtime clear_time  = status_high_time + (CORE_RESET_DELAY + 1) * clk_period_ns
                           + (CFG_RESET_DELAY + 2) * CFG_PERIOD_NS;
    if (!access_acked)
      return;
    if (read_data[31:2] !== '0)
      fail($sformatf("%s: STATUS reads %h", what, read_data));
    if (read_data[CORE_RESET_BIT]) begin
      status_seen = 1'b1;
      if (accept_time < status_low_time || accept_time > clear_time)
        fail($sformatf("%s: STATUS.CORE_RESET set at %0.3f ns, outside %0.3f to %0.3f ns",
                       what, accept_time, status_low_time, clear_time));
    end
  endtask

  // a) core reset alone in traffic, register port answering
  task automatic reset_core_alone(int from_slot, int to_slot);
    int cut = random_range(PREAMBLE_LINES + 60, slot_length[from_slot] - 60);
    status_low_time  = 1.0e9;
    status_high_time = 1.0e9;
    status_seen      = 1'b0;
    player_line      = -1;
    player_done      = 1'b0;
    fork
      begin
        play_splice(from_slot, cut, to_slot);
        player_done = 1'b1;
      end
      begin
        wait (player_line >= cut - 30);
        while (!player_done && $realtime < status_high_time + 80.0) begin
          expect_read(ADDR_ID, ID_VALUE, "ID during a core reset");
          cfg_read(ADDR_STATUS);
          check_status_read("STATUS during a core reset in traffic");
        end
      end
    join
    check_counters(case_counts(to_slot), "counters after a core reset in traffic");

    // back-to-back STATUS reads over an idle minimum reset
    status_seen = 1'b0;
    fork
      begin
        align_player();
        repeat (4) @(negedge clk);
        status_low_time  = $realtime + clk_period_ns / 2.0;
        status_high_time = 1.0e9;
        pulse_core_reset(CORE_RESET_MIN);
        status_high_time = $realtime + clk_period_ns / 2.0;
        repeat (60) @(negedge clk);
        player_time = $realtime;
      end
      begin
        repeat (40) begin
          cfg_read(ADDR_STATUS);
          check_status_read("STATUS over a minimum core reset");
        end
      end
    join
    if (!status_seen)
      fail("STATUS.CORE_RESET never set during a minimum core reset");
  endtask

  // b) configuration reset alone in traffic
  task automatic reset_cfg_alone(int slot);
    counter_set_t zero   = zero_counts();
    logic         nonzero = 1'b0;
    player_line = -1;
    player_done = 1'b0;
    fork
      begin
        play_case(slot);
        player_done = 1'b1;
      end
      begin
        wait (player_line >= slot_length[slot] / 2);
        run_command(SNAPSHOT, "SNAPSHOT before the configuration reset");
        read_snapshots();
        for (int block = 0; block < BLOCKS; block++)
          nonzero |= snapshot_value[block] != 0;
        if (!nonzero)
          $display("note: no counts yet when the configuration reset was tested");
        cfg_write(ADDR_COMMAND, SNAPSHOT);
        repeat (random_range(0, 3)) @(negedge cfg_clk);
        fork
          pulse_cfg_reset(CFG_RESET_MIN);
          begin
            repeat (CFG_RESET_DELAY + 1) @(negedge cfg_clk);
            cfg_access(1'b0, ADDR_STATUS, '0, 12);
          end
        join
        if (!access_acked || access_edge != cfg_release_edge + CFG_RESET_DELAY)
          fail($sformatf("first access after the configuration reset accepted at edge %0d, expected %0d",
                         access_edge, cfg_release_edge + CFG_RESET_DELAY));
        else if (read_data !== 32'h0)
          fail($sformatf("STATUS reads %h after the configuration reset", read_data));
        expect_snapshots(zero, "SNAPSHOT after a configuration reset in traffic");
        run_command(SNAPSHOT, "SNAPSHOT after the configuration reset");
      end
    join
    check_counters(case_counts(slot), "counters after a configuration reset in traffic");
  endtask

  // c) both resets together during a command
  task automatic reset_both(int from_slot, int to_slot);
    int           cut  = random_range(PREAMBLE_LINES + 60, slot_length[from_slot] - 60);
    counter_set_t zero = zero_counts();
    player_line      = -1;
    player_done      = 1'b0;
    splice_cfg_reset = 1'b1;
    fork
      begin
        play_splice(from_slot, cut, to_slot);
        player_done = 1'b1;
      end
      begin
        wait (player_line >= cut - 4);
        cfg_write(ADDR_COMMAND, SNAPSHOT | CLEAR);
        wait (spliced && cfg_rst_n === 1'b1);
        wait_cfg_ready();
        cfg_read(ADDR_STATUS);
        if (read_data[BUSY_BIT] !== 1'b0)
          fail("BUSY set after both resets");
        expect_snapshots(zero, "SNAPSHOT after both resets");
      end
    join
    splice_cfg_reset = 1'b0;
    expect_read(ADDR_STATUS, 32'h0, "STATUS after both resets");
    check_counters(case_counts(to_slot), "counters after both resets");
  endtask

  // d) minimum resets from a random state
  task automatic reset_random(int iteration, int from_slot, int to_slot);
    int           kind = random_range(0, 2);
    int           cut  = random_range(PREAMBLE_LINES + 40, slot_length[from_slot] - 60);
    int           stop = cut - random_range(0, 40);
    counter_set_t zero = zero_counts();
    string        what = $sformatf("random reset %0d", iteration);
    case (kind)
      0:       $display("%s: core reset at %s line %0d, then %s", what, slot_name[from_slot], cut, slot_name[to_slot]);
      1:       $display("%s: configuration reset at %s line %0d", what, slot_name[from_slot], cut);
      default: $display("%s: both resets at %s line %0d, then %s", what, slot_name[from_slot], cut, slot_name[to_slot]);
    endcase
    player_line      = -1;
    player_done      = 1'b0;
    splice_cfg_reset = kind == 2;
    fork
      begin
        if (kind == 1)
          play_case(from_slot);
        else
          play_splice(from_slot, cut, to_slot);
        player_done = 1'b1;
      end
      begin
        wait (player_line >= PREAMBLE_LINES + CORE_RESET_DELAY + 2);
        while (player_line < stop && !spliced && !player_done) begin
          case (random_range(0, 3))
            0: cfg_write(ADDR_COMMAND, 32'(random_range(1, 3)));
            1: expect_read(ADDR_ID, ID_VALUE, what);
            2: cfg_read(ADDR_STATUS);
            default: cfg_read(5'(random_range(0, 31)));
          endcase
          repeat (random_range(0, 3)) @(negedge cfg_clk);
        end
        if (kind == 1) begin
          wait (player_line >= cut);
          pulse_cfg_reset(CFG_RESET_MIN);
        end else if (kind == 2)
          wait (spliced && cfg_rst_n === 1'b1);
        if (kind != 0) begin
          wait_cfg_ready();
          cfg_read(ADDR_STATUS);
          if (read_data[BUSY_BIT] !== 1'b0)
            fail({what, ": BUSY set after the configuration reset"});
          expect_snapshots(zero, {what, ": SNAPSHOT after the configuration reset"});
        end
        wait_idle(80, {what, ": BUSY after the reset"});
        run_command(SNAPSHOT, {what, ": next command"});
      end
    join
    splice_cfg_reset = 1'b0;
    if (kind != 1)
      check_counters(case_counts(to_slot), {what, ": counters"});
  endtask

  // e) resets in each cycle of a command transfer
  // Every trial starts from the counts of a played case and writes
  // SNAPSHOT and CLEAR. After a core reset the snapshot is from before
  // the reset or from after it, and the counters are zero. After a
  // configuration reset the SNAPSHOT registers are zero, and the counters
  // are zero if the write was accepted and unchanged if it was refused.
  task automatic sweep_core_reset(int slot, int first, int last, int step);
    counter_set_t counts = case_counts(slot);
    counter_set_t zero   = zero_counts();
    int           old_values = 0;
    int           new_values = 0;
    for (int offset = first; offset <= last; offset += step) begin
      string what = $sformatf("core reset %0d clk cycles after the command", offset);
      play_case(slot);
      // The write is accepted one and a half cfg_clk periods after this
      // falling edge, and the reset starts offset clk periods from there.
      @(negedge cfg_clk);
      fork
        cfg_write(ADDR_COMMAND, SNAPSHOT | CLEAR);
        begin
          #(1.5 * CFG_PERIOD_NS + offset * clk_period_ns);
          @(negedge clk);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      wait_idle(60, what);
      read_snapshots();
      if (snapshots_equal(counts))
        old_values++;
      else if (snapshots_equal(zero))
        new_values++;
      else
        fail($sformatf("%s: SNAPSHOT registers read%s", what, snapshot_text(snapshot_value)));
      check_counters(zero, {what, ": counters"});
    end
    $display("core reset sweep: %0d snapshots from before the reset, %0d from after it", old_values, new_values);
  endtask

  task automatic sweep_cfg_reset(int slot, int first, int last);
    counter_set_t counts = case_counts(slot);
    counter_set_t zero   = zero_counts();
    for (int offset = first; offset <= last; offset++) begin
      string what  = $sformatf("configuration reset %0d cfg_clk cycles after the command", offset);
      int    delay = offset < 0 ? -offset : 0;
      play_case(slot);
      run_command(SNAPSHOT, what);
      @(negedge cfg_clk);
      fork
        begin
          repeat (delay) @(negedge cfg_clk);
          cfg_access(1'b1, ADDR_COMMAND, SNAPSHOT | CLEAR, 2);
        end
        begin
          repeat (offset + delay + 1) @(negedge cfg_clk);
          pulse_cfg_reset(CFG_RESET_MIN);
        end
      join
      wait_cfg_ready();
      expect_read(ADDR_STATUS, 32'h0, {what, ": STATUS"});
      expect_snapshots(zero, {what, ": SNAPSHOT registers"});
      check_counters(offset + CFG_RESET_DELAY > 0 ? zero : counts, {what, ": counters"});
    end
  endtask

  task automatic run_resets();
    int workload_slot  = load_case("workload");
    int reset_mid_slot = load_case("reset_mid");
    int gaps_slot      = load_case("gaps");
    int slips_slot     = load_case("slips");
    int random_slot    = load_case("random_traffic");
    int cases [5]      = '{workload_slot, reset_mid_slot, gaps_slot, slips_slot, random_slot};

    start_up();
    reset_core_alone(workload_slot, reset_mid_slot);
    reset_cfg_alone(slips_slot);
    reset_both(workload_slot, gaps_slot);
    for (int iteration = 0; iteration < 6; iteration++)
      reset_random(iteration, cases[random_range(0, 4)], cases[random_range(0, 4)]);
    sweep_core_reset(slips_slot, -8, 44, 2);
    sweep_cfg_reset(slips_slot, -2, 10);
  endtask

  // ----------------------------------------------------------------
  // Main
  // ----------------------------------------------------------------
  string test_name = "";
  logic  run_start = 1'b0;
  logic  run_done  = 1'b0;

  // Every run has a process of its own, which keeps each compiled
  // coroutine small enough to build in reasonable time.
  initial begin : data_run
    wait (run_start);
    if (test_name inside {"gaps", "extremes", "phase_ramp", "decision_carry", "reset_mid", "slips",
                          "random_traffic"}) begin
      run_data_case(test_name);
      run_done = 1'b1;
    end
  end

  initial begin : workload_run
    wait (run_start);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin : saturate_run
    wait (run_start);
    if (test_name == "saturate") begin
      run_saturate();
      run_done = 1'b1;
    end
  end

  initial begin : control_run
    wait (run_start);
    if (test_name == "control") begin
      run_control();
      run_done = 1'b1;
    end
  end

  initial begin : control_traffic_run
    wait (run_start);
    if (test_name == "control_traffic") begin
      run_control_traffic();
      run_done = 1'b1;
    end
  end

  initial begin : resets_run
    wait (run_start);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    random_state = name_hash(test_name) | 32'h1;
    case (test_name)
      "saturate":        watchdog_ns = 120_000.0;
      "resets":          watchdog_ns = 100_000.0;
      "control_traffic": watchdog_ns = 30_000.0;
      "control":         watchdog_ns = 20_000.0;
      default:           watchdog_ns = 15_000.0;
    endcase

    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL watchdog: %s still running after %0.0f ns", test_name, watchdog_ns);
        $fatal(1, "watchdog");
      end
    join_none

    if (!(test_name inside {"workload", "gaps", "extremes", "phase_ramp", "decision_carry", "reset_mid",
                             "slips", "random_traffic", "saturate", "control", "control_traffic",
                             "resets"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      run_done = 1'b1;
    end
    run_start = 1'b1;
    wait (run_done);

    repeat (4) @(negedge clk);
    if (mismatch_cycles > 0)
      $display("%0d cycles with fec_data mismatches", mismatch_cycles);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
