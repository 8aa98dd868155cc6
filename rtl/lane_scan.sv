// Table scan that picks the information positions from the reliability order.
module lane_scan (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            start,
  input  logic [7:0]      k,
  output logic            busy,
  output logic            done,
  output logic            rd_en,
  output logic [6:0]      rd_addr,
  input  logic [62:0]     word,            // table word, two cycles after rd_en
  output logic [6:0][8:0] entry,
  input  logic [6:0]      usable,
  output logic [511:0]    info
);

  localparam logic [6:0] LAST_WORD = 7'd73;

  logic            fetch_last;
  logic [1:0]      word_valid_pipe;
  logic [1:0]      word_first_pipe;      // word 73, only entry 511 is read
  logic [1:0]      word_last_pipe;
  logic            word_valid;
  logic            word_first;
  logic            word_last;
  logic [6:0]      candidate;
  logic            look_valid;
  logic            look_last;
  logic [6:0]      look_candidate;
  logic [6:0][8:0] look_entry;
  logic [6:0][2:0] rank;                 // candidates ahead in the walk, within the word
  logic [2:0]      candidate_count;
  logic            pick_valid;
  logic            pick_last;
  logic [6:0]      pick_candidate;
  logic [6:0][2:0] pick_rank;
  logic [2:0]      pick_count;
  logic [6:0][8:0] pick_entry;
  logic [7:0]      remaining;
  logic [6:0]      keep;
  logic            mark_valid;
  logic            mark_last;
  logic [6:0][7:0] mark_high;            // one-hot entry bits 8:6, zero when not kept
  logic [6:0][7:0] mark_middle;          // one-hot entry bits 5:3
  logic [6:0][7:0] mark_low;             // one-hot entry bits 2:0
  logic [511:0]    hit;
  logic [511:0]    info_next;
  logic            info_en;
  logic            info_clk;

  // WORD FETCH
  // Words are read from 73 down to 0 so the most reliable entries come first.
  assign fetch_last = rd_en && rd_addr == 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
      rd_addr <= LAST_WORD;
      busy <= 1'b0;
      word_valid_pipe <= '0;
      word_first_pipe <= '0;
      word_last_pipe <= '0;
    end
    else begin
      if (start) begin
        rd_en <= 1'b1;
        rd_addr <= LAST_WORD;
      end
      else if (fetch_last) begin
        rd_en <= 1'b0;
      end
      else if (rd_en) begin
        rd_addr <= rd_addr - 7'd1;
      end

      if (start) begin
        busy <= 1'b1;
      end
      else if (done) begin
        busy <= 1'b0;
      end

      word_valid_pipe <= {word_valid_pipe[0], rd_en};
      word_first_pipe <= {word_first_pipe[0], rd_en && rd_addr == LAST_WORD};
      word_last_pipe <= {word_last_pipe[0], fetch_last};
    end
  end

  assign word_valid = word_valid_pipe[1];
  assign word_first = word_first_pipe[1];
  assign word_last = word_last_pipe[1];

  // CANDIDATES
  for (genvar j = 0; j < 7; j++) begin : g_entry
    assign entry[j] = word[9 * j +: 9];
  end

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      candidate[j] = word_valid && usable[j] && (!word_first || j == 0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      look_last <= 1'b0;
      pick_valid <= 1'b0;
      pick_last <= 1'b0;
    end
    else begin
      look_valid <= word_valid;
      look_last <= word_last;
      pick_valid <= look_valid;
      pick_last <= look_last;
    end
  end

  // The entry registers of the look, pick and mark stages are read only in their stage's
  // valid cycles, so each loads with its stage alone and holds a stale entry otherwise. The
  // candidate and keep flags stay on the free clock, which keeps them zero between scans.
  logic look_entry_en;
  logic look_entry_clk;

  always_ff @(posedge clk) begin
    look_candidate <= candidate;
  end

  assign look_entry_en = word_valid || !rst_n;

  clock_gate u_look_entry_gate (
    .clk     (clk),
    .en      (look_entry_en),
    .test_en (scan_en),
    .gclk    (look_entry_clk)
  );

  always_ff @(posedge look_entry_clk) begin
    look_entry <= entry;
  end

  // RANKS
  // Within a word the walk goes from entry 7w + 6 down to 7w.
  always_comb begin
    logic [2:0] ahead;

    ahead = '0;
    for (int j = 6; j >= 0; j--) begin
      rank[j] = ahead;
      ahead = ahead + 3'(look_candidate[j]);
    end
    candidate_count = ahead;
  end

  logic pick_entry_en;
  logic pick_entry_clk;

  always_ff @(posedge clk) begin
    pick_candidate <= look_candidate;
    pick_rank <= rank;
    pick_count <= candidate_count;
  end

  assign pick_entry_en = look_valid || !rst_n;

  clock_gate u_pick_entry_gate (
    .clk     (clk),
    .en      (pick_entry_en),
    .test_en (scan_en),
    .gclk    (pick_entry_clk)
  );

  always_ff @(posedge pick_entry_clk) begin
    pick_entry <= look_entry;
  end

  // KEEP DECISION
  always_comb begin
    for (int j = 0; j < 7; j++) begin
      keep[j] = pick_candidate[j] && (remaining > 8'(pick_rank[j]));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= k;
    end
    else if (pick_valid) begin
      remaining <= (remaining > 8'(pick_count)) ? remaining - 8'(pick_count) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_valid <= 1'b0;
      mark_last <= 1'b0;
      done <= 1'b0;
    end
    else begin
      mark_valid <= pick_valid;
      mark_last <= pick_last;
      done <= mark_last;
    end
  end

  logic position_en;
  logic position_clk;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 7; j++) begin
      mark_high[j] <= keep[j] ? 8'(1) << pick_entry[j][8:6] : 8'd0;
    end
  end

  assign position_en = pick_valid || !rst_n;

  clock_gate u_position_gate (
    .clk     (clk),
    .en      (position_en),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    for (int j = 0; j < 7; j++) begin
      mark_middle[j] <= 8'(1) << pick_entry[j][5:3];
      mark_low[j] <= 8'(1) << pick_entry[j][2:0];
    end
  end

  // INFO MASK
  always_comb begin
    for (int b = 0; b < 512; b++) begin
      hit[b] = 1'b0;
      for (int j = 0; j < 7; j++) begin
        hit[b] = hit[b] | (mark_high[j][b / 64] & mark_middle[j][(b / 8) % 8] & mark_low[j][b % 8]);
      end
    end
  end

  assign info_next = start ? '0 : info | hit;

  assign info_en = start || mark_valid;

  clock_gate u_info_gate (
    .clk     (clk),
    .en      (info_en),
    .test_en (scan_en),
    .gclk    (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info <= info_next;
  end

endmodule
