module grid_writer_tb #(
  parameter int LANES = 1
);
  import pdcch_pkg::*;

  localparam int WORDS      = 512;
  localparam int ROUNDS     = 8;
  localparam int DEPTH      = (LANES == 1) ? 1 : 5;

  logic clk;
  logic rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #455 clk = ~clk;
  end

  // DUT AND BANKS
  logic [LANES-1:0]       reg_valid;
  logic [LANES-1:0]       reg_buf;
  logic [LANES-1:0][1:0]  reg_symbol;
  logic [LANES-1:0][8:0]  reg_rb;
  logic [LANES-1:0][31:0] reg_data;
  logic [LANES-1:0]       reg_last;
  logic [LANES-1:0]       reg_ready;
  logic [LANES-1:0]       done;
  logic [LANES-1:0]       done_buf;
  logic                   clear_req;
  logic                   clear_buf;
  logic                   clear_done;
  logic                   status_req;
  logic                   status_buf;
  logic [31:0]            status_word;
  logic                   status_done;
  logic [7:0]             bank_wen;
  logic [7:0][6:0]        bank_waddr;
  logic [7:0][63:0]       bank_wdata;
  logic [7:0][1:0]        bank_whalf;
  logic [7:0]             bank_ren;
  logic [7:0][6:0]        bank_raddr;
  logic [7:0][63:0]       bank_rdata;

  grid_writer #(.LANES(LANES)) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .reg_valid   (reg_valid),
    .reg_buf     (reg_buf),
    .reg_symbol  (reg_symbol),
    .reg_rb      (reg_rb),
    .reg_data    (reg_data),
    .reg_last    (reg_last),
    .reg_ready   (reg_ready),
    .done        (done),
    .done_buf    (done_buf),
    .clear_req   (clear_req),
    .clear_buf   (clear_buf),
    .clear_done  (clear_done),
    .status_req  (status_req),
    .status_buf  (status_buf),
    .status_word (status_word),
    .status_done (status_done),
    .bank_wen    (bank_wen),
    .bank_waddr  (bank_waddr),
    .bank_wdata  (bank_wdata),
    .bank_whalf  (bank_whalf)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    grid_bank u_bank (
      .scan_en (1'b0),
      .wclk  (clk),
      .wen   (bank_wen[k]),
      .waddr (bank_waddr[k]),
      .wdata (bank_wdata[k]),
      .whalf (bank_whalf[k]),
      .rclk  (clk),
      .ren   (bank_ren[k]),
      .raddr (bank_raddr[k]),
      .rdata (bank_rdata[k])
    );
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int cycle;

  initial cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // REG STREAMS
  typedef struct {
    bit          buffer;
    int          symbol;
    int          rb;
    logic [31:0] data;
    bit          last;
    int          order;
  } grid_reg_t;

  typedef grid_reg_t dci_t [$];

  // The queue arrays get at least two rows, because Verilator 5.046 drops
  // earlier pushes into a queue of an array with a single row.
  localparam int QUEUE_ROWS = (LANES > 1) ? LANES : 2;

  grid_reg_t lane_stream [QUEUE_ROWS][$];  // REGs still to offer
  grid_reg_t lane_taken  [QUEUE_ROWS][$];  // taken, DCI not yet done
  int        lane_dcis   [LANES];        // DCIs taken, done not yet seen
  int        lane_gap    [LANES];        // percent of cycles without an offer
  int        stall_cycles [LANES];
  int        regs_taken;
  int        clears;
  int        statuses;
  int        pairs_taken;
  grid_reg_t previous    [LANES];
  bit        previous_valid [LANES];

  // expected words; a REG slot written by both lanes may hold either value
  logic [63:0] expected [2][WORDS];
  bit          contested [2][WORDS][2];
  logic [31:0] last_by_lane [LANES][2][WORDS][2];
  bit          written_by_lane [LANES][2][WORDS][2];
  int          latest [2][WORDS][2];     // order number of the newest REG taken

  function automatic int word_of(int symbol, int rb);
    return 137 * symbol + rb / 2;
  endfunction

  // write stream into a shadow of the banks, one edge after the port values
  logic [63:0] shadow [8][128];

  always @(negedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (done[n]) begin
        int count;

        count = 0;
        check(lane_dcis[n] > 0, $sformatf("lane %0d done without a DCI", n));
        while (lane_taken[n].size() > 0 && count == 0) begin
          grid_reg_t r;
          int        w;
          logic [31:0] got;

          r = lane_taken[n].pop_front();
          w = word_of(r.symbol, r.rb);
          got = shadow[w % 8][{r.buffer, 6'(w / 8)}][32 * (r.rb % 2) +: 32];
          if (!contested[r.buffer][w][r.rb % 2] && latest[r.buffer][w][r.rb % 2] == r.order) begin
            check(got === r.data, $sformatf("lane %0d done before buffer %0d symbol %0d rb %0d was written: %h, expected %h",
                                            n, r.buffer, r.symbol, r.rb, got, r.data));
          end
          check(!r.last || done_buf[n] == r.buffer, $sformatf("lane %0d done_buf %0d", n, done_buf[n]));
          if (r.last) begin
            count = 1;
          end
        end
        lane_dcis[n]--;
      end
    end

    for (int k = 0; k < 8; k++) begin
      if (bank_wen[k]) begin
        for (int h = 0; h < 2; h++) begin
          if (bank_whalf[k][h]) begin
            shadow[k][bank_waddr[k]][32 * h +: 32] = bank_wdata[k][32 * h +: 32];
          end
        end
      end
    end
  end

  // every bank write counted, to see the merges
  int bank_writes;

  always @(negedge clk) begin
    bank_writes += $countones(bank_wen);
  end

  // queue occupancy never passes its depth; one lane has a single register
  int deepest;

  if (LANES == 1) begin : g_depth_single
    always @(negedge clk) begin
      if (dut.g_single.stage_valid && deepest == 0) begin
        deepest = 1;
      end
    end
  end else begin : g_depth
    for (genvar k = 0; k < 8; k++) begin : g_bank
      always @(negedge clk) begin
        if (int'(dut.g_queues.g_bank[k].count) > deepest) begin
          deepest = int'(dut.g_queues.g_bank[k].count);
        end
      end
    end
  end

  // LANE DRIVERS
  // A REG is offered at the falling edge and taken at the next rising edge
  // when reg_ready, which only changes at rising edges, is high.
  bit [LANES-1:0] offer_waiting;

  initial offer_waiting = '0;

  always @(negedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      if (lane_stream[n].size() > 0 && (offer_waiting[n] || $urandom_range(0, 99) >= lane_gap[n])) begin
        grid_reg_t r;

        r = lane_stream[n][0];
        reg_valid[n]  = 1'b1;
        reg_buf[n]    = r.buffer;
        reg_symbol[n] = 2'(r.symbol);
        reg_rb[n]     = 9'(r.rb);
        reg_data[n]   = r.data;
        reg_last[n]   = r.last;
        offer_waiting[n] = !reg_ready[n];
        if (reg_ready[n]) begin
          take(n);
        end else begin
          stall_cycles[n]++;
        end
      end else begin
        reg_valid[n]  = 1'b0;
        reg_buf[n]    = 1'($urandom);
        reg_symbol[n] = 2'($urandom);
        reg_rb[n]     = 9'($urandom);
        reg_data[n]   = $urandom;
        reg_last[n]   = 1'($urandom);
      end
    end
  end

  task automatic take(int n);
    grid_reg_t r;
    int        w;
    int        h;

    r = lane_stream[n].pop_front();
    w = word_of(r.symbol, r.rb);
    h = r.rb % 2;
    expected[r.buffer][w][32 * h +: 32] = r.data;
    for (int other = 0; other < LANES; other++) begin
      if (other != n && written_by_lane[other][r.buffer][w][h]) begin
        contested[r.buffer][w][h] = 1'b1;
      end
    end
    last_by_lane[n][r.buffer][w][h] = r.data;
    written_by_lane[n][r.buffer][w][h] = 1'b1;
    regs_taken++;
    r.order = regs_taken;
    latest[r.buffer][w][h] = regs_taken;
    lane_taken[n].push_back(r);
    if (previous_valid[n] && !previous[n].last && previous[n].rb % 2 == 0 && r.rb == previous[n].rb + 1
        && r.symbol == previous[n].symbol && r.buffer == previous[n].buffer) begin
      pairs_taken++;
      previous_valid[n] = 1'b0;
    end else begin
      previous[n] = r;
      previous_valid[n] = 1'b1;
    end
    if (r.last) begin
      lane_dcis[n]++;
    end
  endtask

  // DCI SHAPES
  // RBs of each bundle in one symbol, sorted; every bundle spans the
  // symbols 0 to duration - 1, as a CORESET with all 45 groups set.
  bit used [2][3][273];

  function automatic bit make_dci(bit buffer, int al, int shape, bit avoid, output dci_t regs);
    int duration;
    int per_bundle;
    int bundles;
    bit rbs [273];
    int count;

    regs = {};
    duration = $urandom_range(1, 3);
    case (shape)
      0: begin
        per_bundle = 6 * al / duration;
        bundles = 1;
      end
      1: begin
        per_bundle = 6 / duration;
        bundles = al;
      end
      default: begin
        per_bundle = (duration == 1) ? 2 : 1;
        bundles = 6 * al / (per_bundle * duration);
      end
    endcase

    for (int rb = 0; rb < 273; rb++) begin
      rbs[rb] = 1'b0;
    end
    count = 0;
    for (int tries = 0; tries < 400 && count < bundles; tries++) begin
      int start;
      bit free;

      start = per_bundle * $urandom_range(0, 270 / per_bundle - 1);
      if (shape == 0) begin
        start = 6 * $urandom_range(0, (273 - per_bundle) / 6);
      end
      free = 1'b1;
      for (int i = 0; i < per_bundle; i++) begin
        if (start + i > 272 || rbs[start + i]) begin
          free = 1'b0;
        end
        for (int l = 0; l < duration; l++) begin
          if (avoid && start + i <= 272 && used[buffer][l][start + i]) begin
            free = 1'b0;
          end
        end
      end
      if (free) begin
        for (int i = 0; i < per_bundle; i++) begin
          rbs[start + i] = 1'b1;
        end
        count++;
      end
    end
    if (count < bundles) begin
      return 1'b0;
    end

    for (int l = 0; l < duration; l++) begin
      for (int rb = 0; rb < 273; rb++) begin
        if (rbs[rb]) begin
          grid_reg_t r;

          r.buffer = buffer;
          r.symbol = l;
          r.rb     = rb;
          r.data   = $urandom;
          r.last   = 1'b0;
          r.order = 0;
          regs.push_back(r);
          if (avoid) begin
            used[buffer][l][rb] = 1'b1;
          end
        end
      end
    end
    regs[regs.size() - 1].last = 1'b1;
    return 1'b1;
  endfunction

  function automatic int random_al();
    return 1 << $urandom_range(0, 4);
  endfunction

  task automatic queue_dci(int n, dci_t regs);
    foreach (regs[i]) begin
      lane_stream[n].push_back(regs[i]);
    end
  endtask

  function automatic bit lanes_busy();
    for (int n = 0; n < LANES; n++) begin
      if (lane_stream[n].size() > 0 || lane_dcis[n] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int total_stalls();
    int stalls;

    stalls = 0;
    for (int n = 0; n < LANES; n++) begin
      stalls += stall_cycles[n];
    end
    return stalls;
  endfunction

  task automatic clear_stalls();
    for (int n = 0; n < LANES; n++) begin
      stall_cycles[n] = 0;
    end
  endtask

  task automatic wait_lanes_done();
    int waited;

    waited = 0;
    while (lanes_busy() && waited < 100000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 100000, "lanes finished");
  endtask

  // CLEAR AND STATUS
  task automatic clear_buffer(bit b);
    int waited;

    @(negedge clk);
    clear_req = 1'b1;
    clear_buf = b;
    waited = 0;
    while (!clear_done && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    check(clear_done, $sformatf("clear of buffer %0d done", b));
    for (int k = 0; k < 8; k++) begin
      for (int row = 0; row < GRID_ROWS; row++) begin
        check(shadow[k][{b, 6'(row)}] === 64'd0, $sformatf("buffer %0d bank %0d row %0d cleared", b, k, row));
      end
    end
    for (int w = 0; w < 416; w++) begin
      expected[b][w] = '0;
      for (int h = 0; h < 2; h++) begin
        contested[b][w][h] = 1'b0;
        for (int n = 0; n < LANES; n++) begin
          written_by_lane[n][b][w][h] = 1'b0;
        end
      end
    end
    for (int l = 0; l < 3; l++) begin
      for (int rb = 0; rb < 273; rb++) begin
        used[b][l][rb] = 1'b0;
      end
    end
    clears++;
    clear_req = 1'b0;
    @(negedge clk);
    check(!clear_done, "single clear_done pulse");
  endtask

  task automatic write_status(bit b);
    int waited;

    @(negedge clk);
    status_req  = 1'b1;
    status_buf  = b;
    status_word = {1'b1, 7'd0, $urandom_range(0, 255) > 128, 23'($urandom)};
    waited = 0;
    while (!status_done && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    check(status_done, $sformatf("status of buffer %0d done", b));
    check(shadow[7][{b, 6'd63}] === {32'd0, status_word}, $sformatf("status word of buffer %0d in bank 7 row 63", b));
    expected[b][STATUS_WORD] = {32'd0, status_word};
    statuses++;
    status_req = 1'b0;
    @(negedge clk);
    check(!status_done, "single status_done pulse");
  endtask

  // READ-BACK THROUGH THE BANK READ PORTS
  task automatic check_buffer(bit b, string what);
    int mismatches;

    mismatches = 0;
    for (int row = 0; row < 64; row++) begin
      @(negedge clk);
      bank_ren = 8'hff;
      for (int k = 0; k < 8; k++) begin
        bank_raddr[k] = {b, 6'(row)};
      end
      @(negedge clk);
      bank_ren = 8'h00;
      for (int k = 0; k < 8; k++) begin
        int w;

        w = 8 * row + k;
        if (w <= 410 || w == STATUS_WORD) begin
          for (int h = 0; h < 2; h++) begin
            logic [31:0] got;

            got = bank_rdata[k][32 * h +: 32];
            if (contested[b][w][h]) begin
              bit found;

              found = 1'b0;
              for (int n = 0; n < LANES; n++) begin
                found = found || got === last_by_lane[n][b][w][h];
              end
              if (!found) begin
                mismatches++;
                $display("  word %0d half %0d holds %h, no lane's value", w, h, got);
              end
            end else if (got !== expected[b][w][32 * h +: 32]) begin
              mismatches++;
              if (mismatches < 5) begin
                $display("  word %0d half %0d holds %h, expected %h", w, h, got, expected[b][w][32 * h +: 32]);
              end
            end
          end
        end
      end
    end
    check(mismatches == 0, $sformatf("%s: buffer %0d read back, %0d mismatches", what, b, mismatches));
  endtask

  // TRAFFIC
  task automatic fill_round(bit b, int gap, bit avoid, int dcis);
    for (int n = 0; n < LANES; n++) begin
      lane_gap[n] = gap;
    end
    for (int i = 0; i < dcis; i++) begin
      for (int n = 0; n < LANES; n++) begin
        dci_t regs;

        if (make_dci(b, random_al(), $urandom_range(0, 2), avoid, regs)) begin
          queue_dci(n, regs);
        end
      end
    end
  endtask

  initial begin
    reg_valid   = '0;
    reg_buf     = '0;
    reg_symbol  = '0;
    reg_rb      = '0;
    reg_data    = '0;
    reg_last    = '0;
    clear_req   = 1'b0;
    clear_buf   = 1'b0;
    status_req  = 1'b0;
    status_buf  = 1'b0;
    status_word = '0;
    bank_ren    = '0;
    bank_raddr  = '0;
    regs_taken  = 0;
    clears      = 0;
    statuses    = 0;
    pairs_taken = 0;
    bank_writes = 0;
    deepest     = 0;
    for (int n = 0; n < LANES; n++) begin
      lane_dcis[n]      = 0;
      lane_gap[n]       = 0;
      stall_cycles[n]   = 0;
      previous_valid[n] = 1'b0;
    end
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < WORDS; w++) begin
        expected[b][w] = 'x;
        for (int h = 0; h < 2; h++) begin
          contested[b][w][h] = 1'b0;
          for (int n = 0; n < LANES; n++) begin
            written_by_lane[n][b][w][h] = 1'b0;
            last_by_lane[n][b][w][h] = 'x;
          end
        end
      end
      for (int l = 0; l < 3; l++) begin
        for (int rb = 0; rb < 273; rb++) begin
          used[b][l][rb] = 1'b0;
        end
      end
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(reg_ready == '1 && bank_wen == '0 && done == '0, "idle after reset");

    clear_buffer(1'b0);
    clear_buffer(1'b1);
    write_status(1'b0);
    write_status(1'b1);

    // rounds on one buffer while the other one is cleared, REG slots distinct
    for (int round = 0; round < ROUNDS; round++) begin
      bit b;

      b = 1'(round % 2);
      fill_round(b, (round < 4) ? 30 : 0, 1'b1, 8);
      repeat ($urandom_range(5, 60)) @(negedge clk);
      clear_buffer(!b);
      wait_lanes_done();
      write_status(b);
      check_buffer(b, $sformatf("round %0d", round));
      check_buffer(!b, $sformatf("round %0d cleared", round));
    end
    $display("merged pairs %0d of %0d REGs, deepest queue %0d", pairs_taken, regs_taken, deepest);

    // both lanes on the same REGs, or one lane twice
    for (int round = 0; round < 4; round++) begin
      bit b;

      b = 1'(round % 2);
      clear_buffer(b);
      for (int i = 0; i < 6; i++) begin
        dci_t regs;
        dci_t other;

        void'(make_dci(b, random_al(), $urandom_range(0, 2), 1'b0, regs));
        other = regs;
        foreach (other[j]) begin
          other[j].data = $urandom;
        end
        queue_dci(0, regs);
        queue_dci(LANES - 1, other);
      end
      wait_lanes_done();
      check_buffer(b, $sformatf("collision round %0d", round));
    end

    // AL16 back to back on every lane, every shape
    for (int shape = 0; shape < 3; shape++) begin
      int stalls;

      clear_buffer(1'b0);
      clear_stalls();
      for (int i = 0; i < 24; i++) begin
        for (int n = 0; n < LANES; n++) begin
          dci_t regs;

          void'(make_dci(1'b0, 16, shape, 1'b0, regs));
          queue_dci(n, regs);
        end
      end
      for (int n = 0; n < LANES; n++) begin
        lane_gap[n] = 0;
      end
      wait_lanes_done();
      stalls = total_stalls();
      $display("AL16 shape %0d: %0d stall cycles over %0d DCIs", shape, stalls, 24 * LANES);
      if (shape < 2 || LANES == 1) begin
        check(stalls == 0, $sformatf("AL16 shape %0d without stalls", shape));
      end
    end

    // Every lane on one bank every cycle, even and odd RBs in turn and never
    // a pair, so every REG waits in the hold register. Two lanes overrun the
    // bank and reg_ready must hold them back; one lane never stalls. Short
    // DCIs put last REGs deep in the queue.
    begin
      int stalls;

      clear_buffer(1'b1);
      clear_stalls();
      for (int i = 0; i < 6; i++) begin
        for (int n = 0; n < LANES; n++) begin
          dci_t regs;
          int   length;

          regs = {};
          length = $urandom_range(1, 4);
          for (int j = 0; j < 17; j++) begin
            grid_reg_t r;

            r.buffer = 1'b1;
            r.symbol = n;
            r.rb     = 16 * j + ((n == 0) ? 0 : 14) + j % 2;
            r.data   = $urandom;
            r.last   = j == 16 || regs.size() + 1 == length;
            r.order  = 0;
            regs.push_back(r);
            if (r.last) begin
              queue_dci(n, regs);
              regs = {};
              length = $urandom_range(1, 4);
            end
          end
        end
      end
      wait_lanes_done();
      stalls = total_stalls();
      $display("one bank from every lane: %0d stall cycles, deepest queue %0d", stalls, deepest);
      if (LANES > 1) begin
        check(stalls > 0, "reg_ready falls when both lanes fill one bank");
      end else begin
        check(stalls == 0, "one lane fills one bank without stalls");
      end
      check_buffer(1'b1, "one bank from every lane");
    end

    // writes counted at the banks against REGs minus merges, clears and status
    check(deepest <= DEPTH, $sformatf("deepest queue %0d", deepest));
    repeat (4) @(negedge clk);
    check(bank_writes == regs_taken - pairs_taken + 8 * GRID_ROWS * clears + statuses,
          $sformatf("bank writes %0d for %0d REGs, %0d pairs, %0d clears, %0d status words",
                    bank_writes, regs_taken, pairs_taken, clears, statuses));

    // reset in mid-traffic leaves the ports idle
    fill_round(1'b1, 0, 1'b0, 4);
    repeat (30) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    @(negedge clk);
    check(reg_ready == '0 && bank_wen == '0 && done == '0 && !clear_done && !status_done, "ports idle in reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
