module dmrs_gen_tb #(
  parameter int LANES = 1
);
  import pdcch_pkg::*;
  import pdcch_model_pkg::*;

  localparam int START_LIMIT = 24;
  localparam int ROUNDS      = 12;
  localparam int REQUESTS    = 400;

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #455 clk = ~clk;
  end

  // DUT
  cfg_set_t [1:0]            active;
  logic [1:0][4:0]           active_slot;
  logic                      dmrs_start;
  logic                      dmrs_buf;
  logic [1:0]                dmrs_ready;
  logic [LANES-1:0]          dreq_valid;
  logic [LANES-1:0]          dreq_buf;
  logic [LANES-1:0][1:0]     dreq_coreset;
  logic [LANES-1:0][1:0]     dreq_symbol;
  logic [LANES-1:0][8:0]     dreq_rb;
  logic [LANES-1:0][5:0]     dmrs_bits;

  dmrs_gen #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .active       (active),
    .active_slot  (active_slot),
    .dmrs_start   (dmrs_start),
    .dmrs_buf     (dmrs_buf),
    .dmrs_ready   (dmrs_ready),
    .dreq_valid   (dreq_valid),
    .dreq_buf     (dreq_buf),
    .dreq_coreset (dreq_coreset),
    .dreq_symbol  (dreq_symbol),
    .dreq_rb      (dreq_rb),
    .dmrs_bits    (dmrs_bits)
  );

  int passed = 0;
  int failed = 0;
  int longest_start = 0;
  int cycle;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // REQUEST LOG
  typedef struct {
    bit          valid;
    int          slot;
    int          symbol;
    int          coreset;
    int          rb;
    cfg_set_t    set;
  } request_t;

  request_t log_ring [LANES][16];
  bit       checking = 1'b0;

  // Requests are driven at the falling edge of cycle t and their bits are
  // read at the falling edge of cycle t + DMRS_LATENCY.
  always @(negedge clk) begin
    if (checking) begin
      for (int n = 0; n < LANES; n++) begin
        request_t old;
        logic [5:0] expected;

        old = log_ring[n][(cycle - DMRS_LATENCY) % 16];
        log_ring[n][(cycle - DMRS_LATENCY) % 16].valid = 1'b0;
        if (old.valid) begin
          expected = model_dmrs(old.slot, old.symbol, old.set, old.coreset, old.rb);
          check(dmrs_bits[n] === expected,
                $sformatf("lane %0d slot %0d symbol %0d coreset %0d rb %0d ref %0d: got %b expected %b",
                          n, old.slot, old.symbol, old.coreset, old.rb,
                          old.set.cs[old.coreset].dmrs_ref, dmrs_bits[n], expected));
        end else begin
          check(dmrs_bits[n] === 6'd0, $sformatf("lane %0d bits %b without a request", n, dmrs_bits[n]));
        end
      end
    end
  end

  // CONFIGURATION
  function automatic cfg_set_t random_set();
    cfg_set_t set;

    set = '0;
    set.carrier_rb = 12'($urandom_range(0, 2199));
    for (int c = 0; c < 3; c++) begin
      set.cs[c].enable   = 1'b1;
      set.cs[c].duration = 2'($urandom_range(1, 3));
      set.cs[c].dmrs_ref = 1'($urandom_range(0, 1));
      set.cs[c].dmrs_id  = 16'($urandom);
      set.cs[c].freq_map = '0;
      set.cs[c].freq_map[$urandom_range(0, 44)] = 1'b1;
      set.cs[c].freq_map[$urandom_range(0, 44)] = 1'b1;
    end
    if ($urandom_range(0, 3) == 0) begin
      set.carrier_rb = ($urandom_range(0, 1) == 1) ? 12'd2199 : 12'd0;
    end
    return model_derive(set);
  endfunction

  // lowest RB for a reference at the CORESET, any RB at or above it
  function automatic int random_rb(cfg_set_t set, int coreset);
    int low;

    low = set.cs[coreset].dmrs_ref ? int'(set.cs[coreset].lowest_rb) : 0;
    case ($urandom_range(0, 5))
      0: return low;
      1: return 272;
      default: return $urandom_range(low, 272);
    endcase
  endfunction

  task automatic start_buffer(int b, cfg_set_t set, int slot);
    @(negedge clk);
    active[b]      = set;
    active_slot[b] = 5'(slot);
    dmrs_start     = 1'b1;
    dmrs_buf       = 1'(b);
    @(negedge clk);
    dmrs_start     = 1'b0;
    check(dmrs_ready[b] == 1'b0, $sformatf("buffer %0d ready still high after its start", b));
  endtask

  task automatic wait_ready(int b, int limit, string what);
    int waited;

    waited = 1;
    while (!dmrs_ready[b] && waited < limit + 10) begin
      @(negedge clk);
      waited++;
    end
    if (waited > longest_start) begin
      longest_start = waited;
    end
    check(dmrs_ready[b] && waited <= limit, $sformatf("%s: buffer %0d ready after %0d cycles, limit %0d", what, b, waited, limit));
  endtask

  // Both lanes request every cycle with a random gap, from ready buffers only.
  task automatic request_burst(int count, bit [1:0] usable);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      for (int n = 0; n < LANES; n++) begin
        request_t entry;
        int       b;

        entry = '{default: 0};
        b = (usable == 2'b11) ? int'($urandom_range(0, 1)) : (usable[1] ? 1 : 0);
        if (usable != 2'b00 && $urandom_range(0, 7) != 0) begin
          entry.valid   = 1'b1;
          entry.coreset = $urandom_range(0, 2);
          entry.symbol  = $urandom_range(0, 2);
          entry.set     = active[b];
          entry.slot    = int'(active_slot[b]);
          entry.rb      = random_rb(entry.set, entry.coreset);
        end
        dreq_valid[n]   = entry.valid;
        dreq_buf[n]     = 1'(b);
        dreq_coreset[n] = 2'(entry.coreset);
        dreq_symbol[n]  = 2'(entry.symbol);
        dreq_rb[n]      = entry.valid ? 9'(entry.rb) : 9'($urandom);
        log_ring[n][cycle % 16] = entry;
      end
    end
    @(negedge clk);
    dreq_valid = '0;
    repeat (DMRS_LATENCY + 2) @(negedge clk);
  endtask

  // Every lane requests each of the nine states of one buffer once, at random RBs.
  task automatic request_states(int b);
    for (int i = 0; i < 9; i++) begin
      @(negedge clk);
      for (int n = 0; n < LANES; n++) begin
        request_t entry;

        entry.valid   = 1'b1;
        entry.coreset = i / 3;
        entry.symbol  = i % 3;
        entry.set     = active[b];
        entry.slot    = int'(active_slot[b]);
        entry.rb      = random_rb(entry.set, entry.coreset);
        dreq_valid[n]   = 1'b1;
        dreq_buf[n]     = 1'(b);
        dreq_coreset[n] = 2'(entry.coreset);
        dreq_symbol[n]  = 2'(entry.symbol);
        dreq_rb[n]      = 9'(entry.rb);
        log_ring[n][cycle % 16] = entry;
      end
    end
    @(negedge clk);
    dreq_valid = '0;
    repeat (DMRS_LATENCY + 2) @(negedge clk);
  endtask

  initial begin
    int slot;

    active       = '0;
    active_slot  = '0;
    dmrs_start   = 1'b0;
    dmrs_buf     = 1'b0;
    dreq_valid   = '0;
    dreq_buf     = '0;
    dreq_coreset = '0;
    dreq_symbol  = '0;
    dreq_rb      = '0;
    for (int n = 0; n < LANES; n++) begin
      for (int i = 0; i < 16; i++) begin
        log_ring[n][i] = '{default: 0};
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(dmrs_ready == 2'b00, "ready after reset");
    checking = 1'b1;

    // slot starts alternating between buffers, requests on both
    slot = $urandom_range(0, 19);
    for (int round = 0; round < ROUNDS; round++) begin
      int b;

      b = slot % 2;
      start_buffer(b, random_set(), slot);
      wait_ready(b, START_LIMIT, "single start");
      request_burst(REQUESTS, dmrs_ready);
      slot = (slot + 1) % 20;
    end

    // carrier at its top with the reference at common RB 0, so m reaches 2471
    begin
      cfg_set_t set;

      set = random_set();
      set.carrier_rb = 12'd2177;
      for (int c = 0; c < 3; c++) begin
        set.cs[c].dmrs_ref = 1'b0;
      end
      start_buffer(0, set, 19);
      wait_ready(0, START_LIMIT, "top carrier");
      request_burst(100, 2'b01);
    end

    // requests to one buffer while the other computes
    begin
      cfg_set_t set;

      set = random_set();
      fork
        start_buffer(1, set, 7);
        request_burst(300, 2'b01);
      join
      wait_ready(1, START_LIMIT, "start beside requests");
      request_burst(200, 2'b11);
    end

    // both buffers started back to back, the second waits for the first
    start_buffer(0, random_set(), 4);
    start_buffer(1, random_set(), 5);
    wait_ready(0, START_LIMIT, "first of two");
    wait_ready(1, START_LIMIT, "second of two");
    request_burst(300, 2'b11);

    // a second start of the same buffer during its run starts it again
    start_buffer(0, random_set(), 12);
    repeat (100) @(negedge clk);
    start_buffer(0, random_set(), 14);
    wait_ready(0, START_LIMIT, "restarted");
    request_burst(300, 2'b11);

    // The states have no reset, and a reset in any cycle of one buffer's run leaves the states of
    // the other buffer as they were.
    for (int b = 0; b < 2; b++) begin
      start_buffer(1 - b, random_set(), 2 + b);
      wait_ready(1 - b, START_LIMIT, "before the reset sweep");
      for (int offset = 0; offset < START_LIMIT; offset++) begin
        start_buffer(b, random_set(), 10 + b);
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        request_states(1 - b);
      end
    end

    // reset clears the ready flags
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(dmrs_ready == 2'b00 && dmrs_bits == '0, "ready and bits low in reset");
    rst_n = 1'b1;

    $display("longest start %0d cycles", longest_start);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
