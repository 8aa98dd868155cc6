module control_tb;
  import pdcch_pkg::*;

  localparam int LANES    = 2;
  localparam int CLK_HALF = 455;
  localparam int TIMEOUT  = 20000;

  localparam int FRAMING  = 0;
  localparam int SLOT     = 1;
  localparam int FIELD    = 2;
  localparam int SIZE     = 3;
  localparam int CORESET  = 4;
  localparam int CCE      = 5;
  localparam int PASS     = 6;
  localparam int NO_DCI   = 7;

  // CLOCK AND RESET

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic core_rst_n;
  int   cycle = 0;

  always #(CLK_HALF) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  reset_sync u_reset (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));

  // DUT

  logic                  dci_valid = 1'b0;
  logic                  dci_last = 1'b0;
  logic [63:0]           dci_data = '0;
  logic                  dci_ready;

  logic                  start_req;
  logic [4:0]            start_slot;
  logic                  start_done;
  logic                  enq;
  logic                  enq_buf;
  logic                  drop;
  logic                  drop_buf;
  logic                  close;
  logic                  close_buf;
  logic                  close_by_last;
  logic [5:0]            drop_pulse;
  logic [LANES-1:0]      load;
  logic [DESC_BITS-1:0]  load_desc;
  logic                  load_buf;
  logic [LANES-1:0]      free;
  logic [4:0]            current_slot;
  logic                  slot_current;
  logic                  slot_closed;

  cfg_set_t              shadow;
  logic                  commit;
  cfg_set_t [1:0]        active;
  logic [1:0][4:0]       active_slot;
  logic [1:0][2:0]       cs_enabled;
  logic [1:0][2:0][7:0]  cs_n_cce;
  logic                  dmrs_start;
  logic                  dmrs_buf;
  logic [LANES-1:0]      done;
  logic [LANES-1:0]      done_buf;
  logic                  clear_req;
  logic                  clear_buf;
  logic                  clear_done;
  logic                  status_req;
  logic                  status_buf;
  logic [31:0]           status_word;
  logic                  status_done;
  logic [1:0]            slot_ready;

  dci_ingress #(.LANES(LANES)) u_ingress (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .dci_valid(dci_valid), .dci_last(dci_last), .dci_data(dci_data), .dci_ready(dci_ready),
    .cs_enabled(cs_enabled), .cs_n_cce(cs_n_cce),
    .start_req(start_req), .start_slot(start_slot), .start_done(start_done),
    .enq(enq), .enq_buf(enq_buf), .drop(drop), .drop_buf(drop_buf),
    .close(close), .close_buf(close_buf), .close_by_last(close_by_last), .drop_pulse(drop_pulse),
    .load(load), .load_desc(load_desc), .load_buf(load_buf), .free(free),
    .current_slot(current_slot), .slot_current(slot_current), .slot_closed(slot_closed)
  );

  slot_ctrl #(.LANES(LANES)) u_slot (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .start_req(start_req), .start_slot(start_slot), .start_done(start_done),
    .enq(enq), .enq_buf(enq_buf), .drop(drop), .drop_buf(drop_buf),
    .close(close), .close_buf(close_buf), .close_by_last(close_by_last),
    .shadow(shadow), .commit(commit), .active(active), .active_slot(active_slot),
    .cs_enabled(cs_enabled), .cs_n_cce(cs_n_cce), .dmrs_start(dmrs_start), .dmrs_buf(dmrs_buf),
    .done(done), .done_buf(done_buf),
    .clear_req(clear_req), .clear_buf(clear_buf), .clear_done(clear_done),
    .status_req(status_req), .status_buf(status_buf), .status_word(status_word), .status_done(status_done),
    .slot_ready(slot_ready)
  );

  // SCOREBOARD

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t cycle %0d: %s", $time, cycle, what);
    end
  endtask

  // LANE AND WRITER STUBS

  typedef struct {
    int   due;
    logic buffer;
  } job_t;

  job_t        lane_jobs [LANES][$];
  int          lane_hold [LANES];
  int          lane_latency = 40;
  int          lane_busy = 8;
  int          clear_cycles = 30;
  int          in_lanes [2] = '{0, 0};
  int          last_done_cycle [2] = '{0, 0};
  logic [255:0] expected_loads [$];
  logic         expected_bufs [$];

  always @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      done[n] <= 1'b0;
      if (!core_rst_n) begin
        free[n] <= 1'b0;
        lane_jobs[n].delete();
        lane_hold[n] = 0;
      end else begin
        if (load[n]) begin
          job_t job;
          check(free[n], $sformatf("load[%0d] while not free", n));
          for (int m = 0; m < n; m++) begin
            check(!free[m], $sformatf("load[%0d] while lane %0d free", n, m));
          end
          if (expected_loads.size() == 0) begin
            check(1'b0, "load with no DCI expected");
          end else begin
            check(load_desc == expected_loads[0] && load_buf == expected_bufs[0],
                  $sformatf("lane %0d loaded slot %0d buffer %0d out of order", n, load_desc[F_SLOT +: 5], load_buf));
            void'(expected_loads.pop_front());
            void'(expected_bufs.pop_front());
          end
          job.due    = cycle + lane_latency;
          job.buffer = load_buf;
          lane_jobs[n].push_back(job);
          in_lanes[load_buf]++;
          lane_hold[n] = lane_busy;
          free[n] <= 1'b0;
        end else if (lane_hold[n] > 0) begin
          lane_hold[n]--;
        end else begin
          free[n] <= 1'b1;
        end
        if (lane_jobs[n].size() > 0 && lane_jobs[n][0].due <= cycle) begin
          done[n]     <= 1'b1;
          done_buf[n] <= lane_jobs[n][0].buffer;
          in_lanes[lane_jobs[n][0].buffer]--;
          last_done_cycle[lane_jobs[n][0].buffer] = cycle;
          void'(lane_jobs[n].pop_front());
        end
      end
    end
  end

  int          clear_count = 0;
  int          clear_cycle [2] = '{0, 0};
  int          status_cycle [2] = '{0, 0};
  int          ready_cycle [2] = '{0, 0};
  logic [31:0] status_seen [int];
  logic [31:0] status_expected [int];

  always @(posedge clk) begin
    clear_done  <= 1'b0;
    status_done <= 1'b0;
    if (clear_req && !clear_done) begin
      clear_count <= clear_count + 1;
      if (clear_count == 0) begin
        check(in_lanes[clear_buf] == 0, $sformatf("clear of buffer %0d with DCIs in the lanes", clear_buf));
        check(!slot_ready[clear_buf], "slot_ready still high at clear");
      end
      if (clear_count == clear_cycles) begin
        clear_done  <= 1'b1;
        clear_count <= 0;
        clear_cycle[clear_buf] = cycle;
      end
    end
    if (status_req && !status_done) begin
      check(in_lanes[status_buf] == 0, $sformatf("status of buffer %0d with DCIs in the lanes", status_buf));
      status_done <= 1'b1;
      status_seen[status_word[4:0]] = status_word;
      status_cycle[status_buf] = cycle;
      if (status_expected.exists(status_word[4:0])) begin
        check(status_word == status_expected[status_word[4:0]],
              $sformatf("slot %0d status 0x%08h expected 0x%08h", status_word[4:0], status_word, status_expected[status_word[4:0]]));
        status_expected.delete(status_word[4:0]);
      end else begin
        check(1'b0, $sformatf("unexpected status 0x%08h", status_word));
      end
    end
  end

  // slot_ready rises only after the slot's last write and its status word
  logic [1:0] ready_last = '0;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (slot_ready[b] && !ready_last[b]) begin
        ready_cycle[b] = cycle;
        check(in_lanes[b] == 0 && status_cycle[b] > last_done_cycle[b] && status_cycle[b] > clear_cycle[b],
              $sformatf("slot_ready[%0d] before the slot was written", b));
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (!slot_ready[b] && ready_last[b] && core_rst_n) begin
        check(cycle - ready_cycle[b] >= 8, $sformatf("slot_ready[%0d] high for only %0d cycles", b, cycle - ready_cycle[b]));
      end
    end
    ready_last <= slot_ready;
  end

  // drop pulses and slot starts
  int drops_seen [6] = '{0, 0, 0, 0, 0, 0};
  int drops_expected [6] = '{0, 0, 0, 0, 0, 0};
  int starts_seen = 0;
  bit start_window = 1'b0;

  always @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (drop_pulse[i]) begin
        drops_seen[i]++;
      end
    end
    if (start_window && dci_valid && dci_ready) begin
      check(1'b0, "beat taken while a slot start is pending");
    end
    if (start_done) begin
      start_window = 1'b0;
      starts_seen++;
    end
    if (dmrs_start) begin
      check(active_slot[dmrs_buf] == start_slot && dmrs_buf == start_slot[0], "dmrs_start with its slot and buffer");
    end
  end

  // DESCRIPTORS

  function automatic logic [255:0] make_dci(int slot, int coreset, int al_code, int first_cce, int length, bit last_of_slot);
    logic [255:0] d;
    d = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    d[63]                = 1'b0;
    d[91:84]             = '0;
    d[F_SLOT +: 5]       = 5'(slot);
    d[F_CORESET +: 2]    = 2'(coreset);
    d[F_AL_CODE +: 3]    = 3'(al_code);
    d[F_FIRST_CCE +: 8]  = 8'(first_cce);
    d[F_LENGTH +: 8]     = 8'(length);
    d[F_MARKER]          = 1'b0;
    d[F_LAST]            = last_of_slot;
    return d;
  endfunction

  function automatic logic [255:0] make_marker(int slot, bit last_of_slot);
    logic [255:0] d;
    d                = '0;
    d[F_SLOT +: 5]   = 5'(slot);
    d[F_MARKER]      = 1'b1;
    d[F_LAST]        = last_of_slot;
    return d;
  endfunction

  // slot tracking as the specification states it
  int model_slot = -1;
  bit model_closed = 1'b0;

  task automatic send_beat(input logic [63:0] data, input bit last);
    int wait_cycles;
    #1;
    dci_valid = 1'b1;
    dci_data  = data;
    dci_last  = last;
    wait_cycles = 0;
    do begin
      @(posedge clk);
      wait_cycles++;
    end while (!dci_ready && wait_cycles < TIMEOUT);
    check(wait_cycles < TIMEOUT, "beat not taken");
    #1;
    dci_valid = 1'b0;
    dci_data  = {$urandom, $urandom};
    dci_last  = $urandom;
  endtask

  // send one framed descriptor and note the outcome that the checks should give
  task automatic send(input logic [255:0] d, input int outcome);
    int  slot;
    bit  slot_ok;
    bit  new_slot;
    slot     = int'(d[F_SLOT +: 5]);
    slot_ok  = slot <= 19 && !(model_slot == slot && model_closed);
    new_slot = slot_ok && model_slot != slot;
    if (outcome == SLOT) begin
      check(!slot_ok, "scenario: slot check outcome");
    end
    if (outcome == PASS) begin
      expected_loads.push_back(d);
      expected_bufs.push_back(d[F_SLOT]);
    end
    if (outcome < PASS) begin
      drops_expected[outcome]++;
    end
    for (int b = 0; b < 3; b++) begin
      send_beat(d[64 * b +: 64], 1'b0);
    end
    send_beat(d[255:192], 1'b1);
    if (new_slot) begin
      start_window = 1'b1;
    end
    if (slot_ok) begin
      model_slot   = slot;
      model_closed = new_slot ? d[F_LAST] : (model_closed | d[F_LAST]);
    end
  endtask

  function automatic logic [31:0] status(int slot, int written, int dropped, bit by_last);
    return {1'b1, 6'd0, by_last, 8'(dropped), 8'(written), 3'd0, 5'(slot)};
  endfunction

  task automatic expect_status(int slot, int written, int dropped, bit by_last);
    status_expected[slot] = status(slot, written, dropped, by_last);
  endtask

  // wait for the slot's status word and then its ready bit
  task automatic wait_slot(int slot);
    int wait_cycles;
    wait_cycles = 0;
    while ((status_expected.exists(slot) || !slot_ready[slot % 2]) && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    check(slot_ready[slot % 2], $sformatf("slot %0d never ready", slot));
    @(posedge clk);
  endtask

  task automatic wait_idle();
    int wait_cycles;
    wait_cycles = 0;
    while ((expected_loads.size() != 0 || in_lanes[0] != 0 || in_lanes[1] != 0) && wait_cycles < TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (20) @(posedge clk);
  endtask

  // CONFIGURATION

  function automatic cfg_set_t make_set(logic [44:0] map0, logic [1:0] duration0, logic [44:0] map1, logic [1:0] duration1);
    cfg_set_t set;
    set = '0;
    set.carrier_rb        = 12'd100;
    set.cs[0].enable      = 1'b1;
    set.cs[0].freq_map    = map0;
    set.cs[0].duration    = duration0;
    set.cs[0].dmrs_id     = 16'h0123;
    set.cs[1].enable      = 1'b1;
    set.cs[1].freq_map    = map1;
    set.cs[1].duration    = duration1;
    set.cs[2].enable      = 1'b1;
    set.cs[2].freq_map    = 45'h1;
    set.cs[2].duration    = 2'd0;
    return set;
  endfunction

  // TESTS

  int   ready_rise;
  logic [255:0] d;

  initial begin
    shadow = make_set(45'hFF, 2'd1, 45'h3C00, 2'd2);
    commit = 1'b0;
    #(40000);
    rst_n = 1'b1;

    // dci_ready rises within 4 cycles of release
    ready_rise = 0;
    while (!dci_ready && ready_rise < 10) begin
      @(posedge clk);
      ready_rise++;
    end
    check(ready_rise <= 4, $sformatf("dci_ready %0d cycles after rst_n", ready_rise));

    // commit 0 after reset: every CORESET disabled
    expect_status(0, 0, 1, 1'b1);
    send(make_dci(0, 0, 0, 0, 40, 1'b1), CORESET);
    wait_slot(0);
    check(active[0] == '0, "active set zero without commit");

    // commit 1: shadow copied and derived
    commit = 1'b1;
    lane_latency = 300;
    expect_status(1, 2, 0, 1'b1);
    send(make_dci(1, 0, 0, 0, 40, 1'b0), PASS);
    send(make_dci(1, 1, 2, 4, 100, 1'b0), PASS);
    send(make_marker(1, 1'b1), NO_DCI);
    repeat (50) @(posedge clk);
    check(!slot_ready[1], "slot_ready[1] low while its DCIs are in the lanes");
    wait_slot(1);
    check(active[1].cs[0].n_cce == 8'd8 && active[1].cs[0].lowest_rb == 9'd0, "CORESET 0 derived fields");
    check(active[1].cs[1].n_cce == 8'd8 && active[1].cs[1].lowest_rb == 9'd60, "CORESET 1 derived fields");
    check(cs_enabled[1] == 3'b011, "CORESET 2 with duration 0 disabled");
    check(active_slot[1] == 5'd1, "active slot of buffer 1");

    // one-DCI slot: ready falls at the start and rises after the DCI is written
    lane_latency = 500;
    expect_status(2, 1, 0, 1'b1);
    check(slot_ready[0], "slot 0 still ready before slot 2");
    send(make_dci(2, 0, 0, 0, 40, 1'b1), PASS);
    repeat (5) @(posedge clk);
    check(!slot_ready[0], "slot_ready[0] falls at slot 2 start");
    repeat (300) @(posedge clk);
    check(!slot_ready[0], "slot_ready[0] low before the one DCI is written");
    wait_slot(2);
    check(ready_cycle[0] > last_done_cycle[0], "one-DCI slot ready after its done");

    // commit 0 keeps the other buffer's set
    lane_latency = 40;
    commit = 1'b0;
    shadow = make_set(45'h3, 2'd1, 45'h3C00, 2'd2);
    expect_status(3, 1, 0, 1'b1);
    send(make_dci(3, 0, 3, 0, 60, 1'b1), PASS);
    wait_slot(3);
    check(active[1].cs[0].n_cce == 8'd8, "commit 0 copies the other buffer's set");

    // commit 1 takes the edited shadow set
    commit = 1'b1;
    expect_status(4, 1, 1, 1'b1);
    send(make_dci(4, 0, 3, 0, 60, 1'b0), CCE);
    send(make_dci(4, 0, 1, 0, 60, 1'b1), PASS);
    wait_slot(4);
    check(active[0].cs[0].n_cce == 8'd2 && active[0].cs[0].lowest_rb == 9'd0, "edited set derived");

    // empty slot by marker
    expect_status(5, 0, 0, 1'b1);
    send(make_marker(5, 1'b1), NO_DCI);
    wait_slot(5);

    // dropped last-of-slot DCI still closes the slot
    shadow = make_set(45'h1F_0000_0000, 2'd3, 45'h3C00, 2'd2);
    expect_status(6, 1, 1, 1'b1);
    send(make_dci(6, 0, 2, 4, 40, 1'b0), PASS);
    send(make_dci(6, 3, 0, 0, 40, 1'b1), FIELD);
    wait_slot(6);
    check(active[0].cs[0].n_cce == 8'd15 && active[0].cs[0].lowest_rb == 9'd192, "high groups derived");

    // framing loss across a slot boundary
    lane_latency = 200;
    expect_status(7, 1, 0, 1'b0);
    expect_status(8, 1, 0, 1'b1);
    send(make_dci(7, 0, 0, 0, 40, 1'b0), PASS);
    d = make_dci(7, 0, 0, 1, 40, 1'b1);
    for (int b = 0; b < 4; b++) begin
      send_beat(d[64 * b +: 64], 1'b0);
    end
    send_beat(64'h0, 1'b0);
    send_beat(64'h0, 1'b1);
    drops_expected[FRAMING]++;
    d = make_dci(8, 0, 0, 0, 40, 1'b0);
    send_beat(d[63:0], 1'b0);
    send_beat(d[127:64], 1'b1);
    drops_expected[FRAMING]++;
    d[F_LAST] = 1'b1;
    send(d, PASS);
    wait_slot(7);
    wait_slot(8);
    check(status_seen.exists(7) && status_seen[7][24] == 1'b0, "slot 7 closed by the later slot");

    // check 1: out of range and already closed
    send(make_dci(20, 0, 0, 0, 40, 1'b0), SLOT);
    send(make_marker(31, 1'b1), SLOT);
    send(make_dci(8, 0, 0, 0, 40, 1'b0), SLOT);

    // checks 2 to 5 in order
    expect_status(9, 2, 7, 1'b1);
    send(make_dci(9, 0, 5, 0, 40, 1'b0), FIELD);
    send(make_dci(9, 0, 0, 0, 11, 1'b0), FIELD);
    send(make_dci(9, 0, 0, 0, 141, 1'b0), FIELD);
    send(make_dci(9, 3, 7, 200, 200, 1'b0), FIELD);
    send(make_dci(9, 0, 0, 0, 85, 1'b0), SIZE);
    send(make_dci(9, 0, 0, 14, 84, 1'b0), PASS);
    send(make_dci(9, 2, 0, 0, 40, 1'b0), CORESET);
    send(make_dci(9, 0, 1, 14, 40, 1'b0), CCE);
    send(make_dci(9, 1, 3, 0, 140, 1'b0), PASS);
    send(make_marker(9, 1'b1), NO_DCI);
    wait_slot(9);

    // slot n + 2 waits for slot n, which a later slot closed
    lane_latency = 800;
    lane_busy = 4;
    expect_status(10, 4, 0, 1'b0);
    expect_status(11, 1, 0, 1'b1);
    expect_status(12, 2, 0, 1'b1);
    for (int i = 0; i < 4; i++) begin
      send(make_dci(10, 1, 0, i, 40, 1'b0), PASS);
    end
    send(make_dci(11, 1, 0, 0, 40, 1'b1), PASS);
    send(make_dci(12, 1, 0, 0, 40, 1'b0), PASS);
    send(make_dci(12, 1, 0, 1, 40, 1'b1), PASS);
    check(clear_cycle[0] > status_cycle[0] && status_cycle[0] >= last_done_cycle[0], "slot 12 cleared after slot 10 status");
    wait_slot(12);
    wait_idle();

    // queue full: lanes slow, descriptors back to back
    lane_latency = 60;
    lane_busy = 150;
    expect_status(13, 10, 0, 1'b1);
    for (int i = 0; i < 9; i++) begin
      send(make_dci(13, 0, 0, i, 40, 1'b0), PASS);
    end
    send(make_dci(13, 0, 0, 9, 40, 1'b1), PASS);
    wait_slot(13);
    wait_idle();
    lane_busy = 8;

    // reset in mid-traffic, then a beat in the first ready cycle
    lane_latency = 100;
    fork
      begin
        send(make_dci(14, 0, 0, 0, 40, 1'b0), PASS);
        send(make_dci(14, 0, 0, 1, 40, 1'b0), PASS);
      end
      begin
        repeat (30) @(posedge clk);
        #1;
        rst_n = 1'b0;
      end
    join_any
    disable fork;
    #1;
    dci_valid = 1'b0;
    @(posedge clk);
    check(!dci_ready, "dci_ready low in reset");
    repeat (2) @(posedge clk);
    check(!dci_ready, "dci_ready low two cycles into reset");
    #(40000);
    expected_loads.delete();
    expected_bufs.delete();
    in_lanes = '{0, 0};
    status_expected.delete();
    model_slot = -1;
    model_closed = 1'b0;
    start_window = 1'b0;
    check(slot_ready == 2'b00 && active[0] == '0 && active[1] == '0, "slot state cleared by reset");
    #1;
    rst_n = 1'b1;
    ready_rise = 0;
    while (!dci_ready && ready_rise < 10) begin
      @(posedge clk);
      ready_rise++;
    end
    check(ready_rise <= 4, $sformatf("dci_ready %0d cycles after the second reset", ready_rise));
    expect_status(15, 1, 0, 1'b1);
    send(make_dci(15, 0, 0, 0, 40, 1'b1), PASS);
    wait_slot(15);
    wait_idle();

    // counters, starts and leftovers
    for (int i = 0; i < 6; i++) begin
      check(drops_seen[i] == drops_expected[i], $sformatf("drop cause %0d seen %0d expected %0d", i, drops_seen[i], drops_expected[i]));
    end
    check(status_expected.size() == 0, $sformatf("%0d status words not written", status_expected.size()));
    check(expected_loads.size() == 0, $sformatf("%0d DCIs never loaded", expected_loads.size()));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
