// Builds the u vector, placing c' on the information positions sixteen at a time.
module lane_fill (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [511:0] info,
  input  logic [163:0] cprime,
  output logic         out_valid,
  output logic [15:0]  out_bits,           // u of the next group, lowest position first
  output logic         done
);

  localparam int GROUPS = 32;

  logic [511:0]     info_shift;            // next group at bits 15:0
  logic [163:0]     cprime_shift;          // next unplaced c' bit at bit 0
  logic [5:0]       groups_left;
  logic             prepare;
  logic [15:0][2:0] local_rank;            // information bits below, within the byte
  logic [1:0][3:0]  local_count;
  logic             split_valid;
  logic [15:0]      split_bits;
  logic [15:0][2:0] split_rank;
  logic [1:0][3:0]  split_count;
  logic [15:0][3:0] next_rank;
  logic [4:0]       next_count;
  logic             group_valid;
  logic [15:0]      group_bits;
  logic [15:0][3:0] group_rank;            // information bits below, within the group
  logic [4:0]       group_count;
  logic [163:0]     cprime_shifted;
  logic [15:0]      window;                // the c' bits one group can take
  logic             split_en;
  logic             split_clk;
  logic             group_en;
  logic             group_clk;
  logic [511:0]     info_shift_next;
  logic             info_shift_en;
  logic             info_shift_clk;
  logic [163:0]     cprime_shift_next;
  logic             cprime_shift_en;
  logic             cprime_shift_clk;

  assign prepare = groups_left != 6'd0;

  // GROUP RANKS
  // Ranks are counted per byte in one cycle and offset in the next, because
  // a 16-bit prefix count does not fit in one cycle.
  always_comb begin
    for (int q = 0; q < 2; q++) begin
      logic [3:0] ahead;

      ahead = '0;
      for (int i = 0; i < 8; i++) begin
        local_rank[8 * q + i] = ahead[2:0];
        ahead = ahead + 4'(info_shift[8 * q + i]);
      end
      local_count[q] = ahead;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      next_rank[i] = 4'(split_rank[i]);
      next_rank[8 + i] = split_count[0] + 4'(split_rank[8 + i]);
    end
    next_count = 5'(split_count[0]) + 5'(split_count[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_left <= '0;
      split_valid <= 1'b0;
      group_valid <= 1'b0;
      done <= 1'b0;
    end
    else begin
      if (start) begin
        groups_left <= 6'(GROUPS);
      end
      else if (prepare) begin
        groups_left <= groups_left - 6'd1;
      end
      split_valid <= prepare;
      group_valid <= split_valid;
      done <= group_valid && !split_valid;
    end
  end

  // STAGE REGISTERS
  // The split stage is read only while split_valid is high and the group stage only while
  // group_valid is high, so each loads only in the cycle that fills it.
  assign split_en = prepare || !rst_n;

  clock_gate u_split_gate (
    .clk     (clk),
    .en      (split_en),
    .test_en (scan_en),
    .gclk    (split_clk)
  );

  always_ff @(posedge split_clk) begin
    split_bits <= info_shift[15:0];
    split_rank <= local_rank;
    split_count <= local_count;
  end

  assign group_en = split_valid || !rst_n;

  clock_gate u_group_gate (
    .clk     (clk),
    .en      (group_en),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    group_bits <= split_bits;
    group_rank <= next_rank;
    group_count <= next_count;
  end

  // PLACEMENT
  assign window = cprime_shift[15:0];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      out_bits[i] = group_bits[i] & window[group_rank[i]];
    end
  end

  assign out_valid = group_valid;

  assign cprime_shifted = cprime_shift >> group_count;

  // SHIFT REGISTERS
  assign info_shift_next = start ? info : info_shift >> 16;

  assign info_shift_en = start || prepare || split_valid || group_valid;

  clock_gate u_info_shift_gate (
    .clk     (clk),
    .en      (info_shift_en),
    .test_en (scan_en),
    .gclk    (info_shift_clk)
  );

  always_ff @(posedge info_shift_clk) begin
    info_shift <= info_shift_next;
  end

  assign cprime_shift_next = start ? cprime : cprime_shifted;

  assign cprime_shift_en = start || group_valid;

  clock_gate u_cprime_shift_gate (
    .clk     (clk),
    .en      (cprime_shift_en),
    .test_en (scan_en),
    .gclk    (cprime_shift_clk)
  );

  always_ff @(posedge cprime_shift_clk) begin
    cprime_shift <= cprime_shift_next;
  end

endmodule
