// REG walk, DMRS requests and REG output of the lane.
module lane_reg_fmt
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   dmrs_ready,
  input  logic         next_valid,
  output logic         take,
  input  logic         next_buffer,
  input  logic [1:0]   next_coreset,
  input  logic [6:0]   next_power,
  input  logic [1:0]   next_duration,
  input  logic [269:0] next_rb_map,
  input  logic [6:0]   next_reg_count,
  input  logic [5:0]   next_first_rbs,
  input  logic [8:0]   next_first_base,
  input  logic [44:0]  next_later_groups,
  output logic         advance,
  input  logic [17:0]  f_bits,
  output logic         dreq_valid,
  output logic         dreq_buf,
  output logic [1:0]   dreq_coreset,
  output logic [1:0]   dreq_symbol,
  output logic [8:0]   dreq_rb,
  input  logic [5:0]   dmrs_bits,
  output logic         reg_valid,
  output logic         reg_buf,
  output logic [1:0]   reg_symbol,
  output logic [8:0]   reg_rb,
  output logic [31:0]  reg_data,
  output logic         reg_last,
  input  logic         reg_ready
);

  localparam int DEPTH = 16;                   // covers the DMRS round trip at one REG a cycle

  typedef struct packed {
    logic        buffer;
    logic [6:0]  power;
    logic [1:0]  symbol;
    logic [8:0]  rb;
    logic [17:0] bits;
    logic        last;
  } entry_t;

  // DCI IN PROGRESS
  logic         running;
  logic         buffer;
  logic [1:0]   coreset;
  logic [6:0]   power;
  logic [1:0]   duration;
  logic [1:0]   symbol;
  logic [6:0]   reg_count;
  logic [6:0]   count_left;
  logic [269:0] dci_map;

  // RB WALK
  logic [5:0]   rb_left;                       // RBs still to issue in the current group
  logic [8:0]   group_base;                    // grid RB of the current group's first RB
  logic [44:0]  groups_left;                   // later groups of the symbol with RBs
  logic [5:0]   first_rb_left;                 // walk state at the start of each symbol
  logic [8:0]   first_group_base;
  logic [44:0]  first_groups_left;

  // OUTPUT QUEUE
  entry_t            queue [DEPTH];
  logic [5:0]        queue_dmrs [DEPTH];
  logic [4:0]        write_ptr;
  logic [4:0]        dmrs_ptr;
  logic [4:0]        read_ptr;
  logic              queue_full;
  logic [4:0]        queue_used;
  logic [5:0]        held;                     // entries in the queue and the request stage
  logic              stage_last;               // entry waiting beside the DMRS request
  logic [17:0]       stage_bits;
  logic [6:0]        stage_power;
  logic              head_ready;
  logic              out_load;
  logic [DMRS_LATENCY-1:0] in_flight;

  // WALK STEPS
  // The walk holds one 6-RB group at a time, so only the step to the next group searches
  // the 45 group flags. The start of every symbol comes ready from the preparation.
  logic [44:0] left_first;
  logic [5:0]  left_first_rbs;
  logic [8:0]  left_first_base;
  logic [5:0]  rb_pick;
  logic [2:0]  rb_offset;
  logic [8:0]  rb_now;

  always_comb begin
    logic [44:0] any_upto;
    any_upto = groups_left;
    for (int d = 1; d < 45; d = 2 * d) begin
      any_upto = any_upto | (any_upto << d);
    end
    left_first = groups_left & ~(any_upto << 1);
  end

  always_comb begin
    left_first_rbs = '0;
    left_first_base = '0;
    for (int g = 0; g < 45; g++) begin
      left_first_rbs = left_first_rbs | (left_first[g] ? dci_map[6 * g +: 6] : 6'd0);
      left_first_base = left_first_base | (left_first[g] ? 9'(6 * g) : 9'd0);
    end
  end

  always_comb begin
    logic lower;
    lower = 1'b0;
    rb_offset = '0;
    for (int b = 0; b < 6; b++) begin
      rb_pick[b] = rb_left[b] && !lower;
      lower = lower | rb_left[b];
      rb_offset = rb_offset | (rb_pick[b] ? 3'(b) : 3'd0);
    end
  end

  assign rb_now = group_base + 9'(rb_offset);

  // ISSUE
  logic issue;
  logic symbol_end;
  logic dci_end;
  logic group_end;

  assign issue = running && !queue_full && dmrs_ready[buffer];
  assign symbol_end = count_left <= 7'd1;
  assign dci_end = symbol_end && symbol == duration - 2'd1;
  assign group_end = (rb_left & ~rb_pick) == '0;
  assign take = next_valid && (!running || (issue && dci_end));
  assign advance = issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (take) begin
      running <= 1'b1;
    end else if (issue && dci_end) begin
      running <= 1'b0;
    end
  end

  // DCI FIELDS
  logic dci_en;
  logic dci_clk;

  assign dci_en = take;

  clock_gate u_dci_gate (
    .clk     (clk),
    .en      (dci_en),
    .test_en (scan_en),
    .gclk    (dci_clk)
  );

  always_ff @(posedge dci_clk) begin
    buffer <= next_buffer;
    coreset <= next_coreset;
    power <= next_power;
    duration <= next_duration;
    reg_count <= next_reg_count;
    dci_map <= next_rb_map;
    first_rb_left <= next_first_rbs;
    first_group_base <= next_first_base;
    first_groups_left <= next_later_groups;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      symbol <= '0;
      count_left <= next_reg_count;
    end else if (issue && symbol_end) begin
      symbol <= symbol + 2'd1;
      count_left <= reg_count;
    end else if (issue) begin
      count_left <= count_left - 7'd1;
    end
  end

  // WALK REGISTERS
  always_ff @(posedge clk) begin
    if (take) begin
      rb_left <= next_first_rbs;
    end else if (issue && symbol_end) begin
      rb_left <= first_rb_left;
    end else if (issue && group_end) begin
      rb_left <= left_first_rbs;
    end else if (issue) begin
      rb_left <= rb_left & ~rb_pick;
    end
  end

  // The group registers change only at a DCI, symbol or group start.
  logic [8:0]  group_base_next;
  logic [44:0] groups_left_next;
  logic        walk_en;
  logic        walk_clk;

  always_comb begin
    if (take) begin
      group_base_next = next_first_base;
      groups_left_next = next_later_groups;
    end else if (issue && symbol_end) begin
      group_base_next = first_group_base;
      groups_left_next = first_groups_left;
    end else begin
      group_base_next = left_first_base;
      groups_left_next = groups_left & ~left_first;
    end
  end

  assign walk_en = take || (issue && (symbol_end || group_end));

  clock_gate u_walk_gate (
    .clk     (clk),
    .en      (walk_en),
    .test_en (scan_en),
    .gclk    (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    group_base <= group_base_next;
    groups_left <= groups_left_next;
  end

  // DMRS REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dreq_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      dreq_valid <= issue;
      in_flight <= {in_flight[DMRS_LATENCY-2:0], dreq_valid};
    end
  end

  // REQUEST STAGE
  logic request_en;
  logic request_clk;

  assign request_en = issue;

  clock_gate u_request_gate (
    .clk     (clk),
    .en      (request_en),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    dreq_buf <= buffer;
    dreq_coreset <= coreset;
    dreq_symbol <= symbol;
    dreq_rb <= rb_now;
    stage_bits <= f_bits;
    stage_last <= dci_end;
    stage_power <= power;
  end

  // QUEUE
  // An entry is written from the request stage and completed when its DMRS bits return.
  // The credit check counts the request stage too, so it covers every request in flight.
  assign queue_used = write_ptr - read_ptr;
  assign held = 6'(queue_used) + 6'(dreq_valid);
  assign head_ready = dmrs_ptr != read_ptr;
  assign out_load = head_ready && (!reg_valid || reg_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_full <= 1'b0;
    end else begin
      if (issue && !out_load) begin
        queue_full <= held >= 6'(DEPTH - 1);
      end else if (!issue && out_load) begin
        queue_full <= held >= 6'(DEPTH + 1);
      end else begin
        queue_full <= held >= 6'(DEPTH);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      dmrs_ptr <= '0;
      read_ptr <= '0;
    end else begin
      if (dreq_valid) begin
        write_ptr <= write_ptr + 5'd1;
      end
      if (in_flight[DMRS_LATENCY-1]) begin
        dmrs_ptr <= dmrs_ptr + 5'd1;
      end
      if (out_load) begin
        read_ptr <= read_ptr + 5'd1;
      end
    end
  end

  // Each entry sits behind its own gates, which open on its writes only.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    entry_t     entry;
    logic       entry_en;
    logic       entry_clk;
    logic [5:0] entry_dmrs;
    logic       entry_dmrs_en;
    logic       entry_dmrs_clk;

    assign entry_en = dreq_valid && write_ptr[3:0] == 4'(i);

    clock_gate u_entry_gate (
      .clk     (clk),
      .en      (entry_en),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= '{
        buffer: dreq_buf,
        power:  stage_power,
        symbol: dreq_symbol,
        rb:     dreq_rb,
        bits:   stage_bits,
        last:   stage_last
      };
    end

    assign entry_dmrs_en = in_flight[DMRS_LATENCY-1] && dmrs_ptr[3:0] == 4'(i);

    clock_gate u_entry_dmrs_gate (
      .clk     (clk),
      .en      (entry_dmrs_en),
      .test_en (scan_en),
      .gclk    (entry_dmrs_clk)
    );

    always_ff @(posedge entry_dmrs_clk) begin
      entry_dmrs <= dmrs_bits;
    end

    assign queue[i] = entry;
    assign queue_dmrs[i] = entry_dmrs;
  end

  // REG WORD
  entry_t     head;
  logic [5:0] head_dmrs;
  logic [23:0] symbols;

  assign head = queue[read_ptr[3:0]];
  assign head_dmrs = queue_dmrs[read_ptr[3:0]];

  // REs 1, 5 and 9 carry DMRS, the other nine take the data bits in RE order.
  always_comb begin
    int i;
    i = 0;
    for (int k = 0; k < 12; k++) begin
      if (k == 1 || k == 5 || k == 9) begin
        symbols[2 * k +: 2] = head_dmrs[2 * (k / 4) +: 2];
      end else begin
        symbols[2 * k +: 2] = head.bits[2 * i +: 2];
        i = i + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
    end else if (out_load) begin
      reg_valid <= 1'b1;
    end else if (reg_ready) begin
      reg_valid <= 1'b0;
    end
  end

  logic output_en;
  logic output_clk;

  assign output_en = out_load;

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_en),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    reg_buf <= head.buffer;
    reg_symbol <= head.symbol;
    reg_rb <= head.rb;
    reg_data <= {1'b1, head.power, symbols};
    reg_last <= head.last;
  end

endmodule
