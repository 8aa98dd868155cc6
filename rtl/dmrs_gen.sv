// PDCCH DMRS Gold states per buffer, with one jump pipeline per lane.
module dmrs_gen #(
  parameter int LANES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  pdcch_pkg::cfg_set_t [1:0]  active,
  input  logic [1:0][4:0]            active_slot,
  input  logic                       dmrs_start,
  input  logic                       dmrs_buf,
  output logic [1:0]                 dmrs_ready,
  input  logic [LANES-1:0]           dreq_valid,
  input  logic [LANES-1:0]           dreq_buf,
  input  logic [LANES-1:0][1:0]      dreq_coreset,
  input  logic [LANES-1:0][1:0]      dreq_symbol,
  input  logic [LANES-1:0][8:0]      dreq_rb,
  output logic [LANES-1:0][5:0]      dmrs_bits
);

  import pdcch_pkg::*;

  // A state is the window x(n) .. x(n + 30), x(n) at bit 0. Row r of a
  // jump matrix over k steps gives x(n + k + r) in terms of that window.
  typedef logic [30:0]       row_t;
  typedef logic [30:0][30:0] matrix_t;

  localparam row_t X1_TAPS = 31'h0000_0009;  // x1(n + 31) = x1(n + 3) + x1(n)
  localparam row_t X2_TAPS = 31'h0000_000f;  // x2(n + 31) = x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n)

  localparam int STAGES = 9;                 // jump stages between selection and output
  localparam int M_BITS = 12;                // m up to 272 + 2199

  // MATRIX FUNCTIONS
  function automatic matrix_t advance(row_t taps, int steps);
    matrix_t window;
    row_t    next;

    for (int i = 0; i < 31; i++) begin
      window[i] = row_t'(1) << i;
    end
    for (int t = 0; t < steps; t++) begin
      next = '0;
      for (int j = 0; j < 31; j++) begin
        if (taps[j]) begin
          next = next ^ window[j];
        end
      end
      window = {next, window[30:1]};
    end
    return window;
  endfunction

  function automatic matrix_t compose(matrix_t first, matrix_t second);
    matrix_t result;

    for (int r = 0; r < 31; r++) begin
      result[r] = '0;
      for (int j = 0; j < 31; j++) begin
        if (first[r][j]) begin
          result[r] = result[r] ^ second[j];
        end
      end
    end
    return result;
  endfunction

  // any step count below 2^16, by squaring
  function automatic matrix_t jump(row_t taps, int steps);
    matrix_t result;
    matrix_t power;

    result = advance(taps, 0);
    power  = advance(taps, 1);
    for (int b = 0; b < 16; b++) begin
      if (steps[b]) begin
        result = compose(result, power);
      end
      power = compose(power, power);
    end
    return result;
  endfunction

  function automatic row_t apply(matrix_t m, row_t x);
    row_t y;

    for (int r = 0; r < 31; r++) begin
      y[r] = ^(m[r] & x);
    end
    return y;
  endfunction

  // x1 at 1600 + 6k for k = 0 to 7
  function automatic row_t [7:0] x1_low_states();
    row_t [7:0] states;

    for (int k = 0; k < 8; k++) begin
      states[k] = apply(jump(X1_TAPS, 1600 + 6 * k), 31'd1);
    end
    return states;
  endfunction

  // x2 jumps of 6k steps for k = 0 to 7
  function automatic matrix_t [7:0] x2_low_jumps();
    matrix_t [7:0] jumps;

    for (int k = 0; k < 8; k++) begin
      jumps[k] = jump(X2_TAPS, 6 * k);
    end
    return jumps;
  endfunction

  localparam matrix_t       X2_START = jump(X2_TAPS, 1600);
  localparam row_t [7:0]    X1_LOW   = x1_low_states();
  localparam matrix_t [7:0] X2_LOW   = x2_low_jumps();

  // STATE STORE
  // Every x2 state sits at position 1600 and the request adds the whole
  // offset m, so no start depends on carrier_rb or lowest_rb. x1 starts
  // from a constant and needs no store at all.
  row_t [1:0][2:0][2:0] x2_state;

  // START SEQUENCE
  logic [1:0]        pending;
  logic              busy;
  logic              current;
  logic              capture;          // first cycle of a run
  logic              preparing;
  logic              multiplying;
  logic              product_done;
  logic [3:0]        count;
  logic [8:0]        load_step;        // one-hot 3 c + l, state being loaded
  logic [2:0]        load_coreset;
  logic [4:0]        slot;
  logic [8:0]        symbol_base;      // 14 s + 1, shifted out MSB first
  logic [2:0][13:0]  product;          // (14 s + 1)(2 N + 1) mod 2^14
  logic [13:0]       symbol_product;   // (14 s + l + 1)(2 N + 1) of the state being loaded
  logic [2:0][15:0]  id;
  logic              start_now;
  logic              abort;

  assign start_now = !busy && pending != 2'b00;
  assign abort     = dmrs_start && busy && current == dmrs_buf;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      load_coreset[c] = |load_step[3*c +: 3];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending      <= 2'b00;
      busy         <= 1'b0;
      current      <= 1'b0;
      capture      <= 1'b0;
      preparing    <= 1'b0;
      multiplying  <= 1'b0;
      product_done <= 1'b0;
      count        <= '0;
      load_step    <= '0;
      dmrs_ready   <= 2'b00;
    end else begin
      capture      <= 1'b0;
      preparing    <= capture;
      product_done <= 1'b0;
      count        <= count + 4'd1;
      load_step    <= {load_step[7:0], 1'b0};

      if (start_now) begin
        busy        <= 1'b1;
        current     <= !pending[0];
        capture     <= 1'b1;
        count       <= '0;
        pending[!pending[0]] <= 1'b0;
      end

      if (preparing) begin
        multiplying <= 1'b1;
      end

      if (multiplying && count == 4'd10) begin
        multiplying  <= 1'b0;
        product_done <= 1'b1;
      end

      if (product_done) begin
        load_step <= 9'd1;
      end

      if (load_step[8]) begin
        busy <= 1'b0;
        dmrs_ready[current] <= !pending[current];
      end

      // a new start for the buffer being computed begins it again
      if (dmrs_start) begin
        pending[dmrs_buf]    <= 1'b1;
        dmrs_ready[dmrs_buf] <= 1'b0;
      end
      if (abort) begin
        busy         <= 1'b0;
        capture      <= 1'b0;
        preparing    <= 1'b0;
        multiplying  <= 1'b0;
        product_done <= 1'b0;
        load_step    <= '0;
      end
    end
  end

  // c_init = 2^17 (14 s + l + 1)(2 N + 1) + 2 N, only 14 product bits survive
  always_ff @(posedge clk) begin
    if (capture) begin
      slot <= active_slot[current];
    end
  end

  // identities of the run
  logic [2:0][15:0] id_next;
  logic             id_en;
  logic             id_clk;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      id_next[c] = active[current].cs[c].dmrs_id;
    end
  end

  assign id_en = capture;

  clock_gate u_id_gate (
    .clk     (clk),
    .en      (id_en),
    .test_en (scan_en),
    .gclk    (id_clk)
  );

  always_ff @(posedge id_clk) begin
    id <= id_next;
  end

  // shift and add
  logic [8:0]       symbol_base_next;
  logic             symbol_base_en;
  logic             symbol_base_clk;
  logic [2:0][13:0] product_next;
  logic             product_en;
  logic             product_clk;

  always_comb begin
    if (preparing) begin
      symbol_base_next = {slot, 4'd0} - {3'd0, slot, 1'd0} + 9'd1;
    end else begin
      symbol_base_next = {symbol_base[7:0], 1'b0};
    end
  end

  assign symbol_base_en = preparing || multiplying;

  clock_gate u_symbol_base_gate (
    .clk     (clk),
    .en      (symbol_base_en),
    .test_en (scan_en),
    .gclk    (symbol_base_clk)
  );

  always_ff @(posedge symbol_base_clk) begin
    symbol_base <= symbol_base_next;
  end

  always_comb begin
    if (preparing) begin
      product_next = '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        product_next[c] = {product[c][12:0], 1'b0} + (symbol_base[8] ? {id[c][12:0], 1'b1} : 14'd0);
      end
    end
  end

  assign product_en = preparing || multiplying;

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (product_en),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= product_next;
  end

  // The next symbol adds 2 N + 1 in a register of its own, so no adder
  // waits on a select from the sequence flops.
  logic [15:0] load_id;

  always_comb begin
    load_id = '0;
    for (int c = 0; c < 3; c++) begin
      load_id = load_id | (load_coreset[c] ? id[c] : '0);
    end
  end

  logic [13:0] symbol_product_next;
  logic        symbol_product_en;
  logic        symbol_product_clk;

  always_comb begin
    if (product_done) begin
      symbol_product_next = product[0];
    end else if (load_step[2]) begin
      symbol_product_next = product[1];
    end else if (load_step[5]) begin
      symbol_product_next = product[2];
    end else begin
      symbol_product_next = symbol_product + {load_id[12:0], 1'b1};
    end
  end

  assign symbol_product_en = product_done || load_step != '0;

  clock_gate u_symbol_product_gate (
    .clk     (clk),
    .en      (symbol_product_en),
    .test_en (scan_en),
    .gclk    (symbol_product_clk)
  );

  always_ff @(posedge symbol_product_clk) begin
    symbol_product <= symbol_product_next;
  end

  // One 1600-step matrix serves the nine states in turn.
  row_t load_state;

  assign load_state = apply(X2_START, {symbol_product, load_id, 1'b0});

  // one gate per state, entry 9 b + 3 c + l
  for (genvar e = 0; e < 18; e++) begin : g_state
    localparam int B = e / 9;
    localparam int C = (e / 3) % 3;
    localparam int L = e % 3;

    logic x2_state_en;
    logic x2_state_clk;

    assign x2_state_en = load_step[3*C + L] && current == 1'(B);

    clock_gate u_x2_state_gate (
      .clk     (clk),
      .en      (x2_state_en),
      .test_en (scan_en),
      .gclk    (x2_state_clk)
    );

    always_ff @(posedge x2_state_clk) begin
      x2_state[B][C][L] <= load_state;
    end
  end

  // REQUEST OFFSETS
  // m = rb + carrier_rb for a reference at common RB 0, rb - lowest_rb for a
  // reference at the CORESET. The active sets hold still through a slot.
  logic [1:0][2:0][M_BITS-1:0] offset;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 3; c++) begin
        if (active[b].cs[c].dmrs_ref) begin
          offset[b][c] <= M_BITS'(0) - M_BITS'(active[b].cs[c].lowest_rb);
        end else begin
          offset[b][c] <= active[b].carrier_rb;
        end
      end
    end
  end

  // JUMP PIPELINES
  // The request register, the selection, nine stages and the output flop
  // make up exactly DMRS_LATENCY cycles. The first stage takes the three low
  // bits of m at once, and the output flop takes the top bit on its six rows.
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    logic                     req_valid;
    logic [1:0][2:0][2:0]     pick_state;   // one-hot buffer, CORESET and symbol
    logic [1:0][2:0]          pick_offset;  // one-hot buffer and CORESET
    logic [8:0]               req_rb;
    logic [STAGES:0]          valid;
    logic [7:0]               low_pick;     // one-hot m[2:0]
    logic [STAGES:0][M_BITS-1:3] upper;     // m[11:3]
    row_t [STAGES:1]          x1;
    row_t [STAGES:0]          x2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_valid <= 1'b0;
        valid     <= '0;
      end else begin
        req_valid <= dreq_valid[n];
        valid     <= {valid[STAGES-1:0], req_valid};
      end
    end

    // The request register and each stage load only when a valid request
    // enters them. They have no hold value, because dmrs_bits is zero without
    // valid and nothing else reads them.

    // request, decoded so that the selections are one AND-OR level
    logic [8:0]           req_rb_next;
    logic [1:0][2:0]      pick_offset_next;
    logic [1:0][2:0][2:0] pick_state_next;
    logic                 request_en;
    logic                 request_clk;

    always_comb begin
      req_rb_next = dreq_rb[n];
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 3; c++) begin
          pick_offset_next[b][c] = dreq_buf[n] == 1'(b) && dreq_coreset[n] == 2'(c);
          for (int l = 0; l < 3; l++) begin
            pick_state_next[b][c][l] = dreq_buf[n] == 1'(b) && dreq_coreset[n] == 2'(c) && dreq_symbol[n] == 2'(l);
          end
        end
      end
    end

    assign request_en = dreq_valid[n] || !rst_n;

    clock_gate u_request_gate (
      .clk     (clk),
      .en      (request_en),
      .test_en (scan_en),
      .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
      req_rb      <= req_rb_next;
      pick_offset <= pick_offset_next;
      pick_state  <= pick_state_next;
    end

    // state selection and m
    row_t                 x2_select_next;
    logic [M_BITS-1:3]    upper_select_next;
    logic [7:0]           low_pick_next;
    logic                 select_en;
    logic                 select_clk;

    always_comb begin
      row_t              state_pick;
      logic [M_BITS-1:0] offset_pick;
      logic [M_BITS-1:0] m;

      state_pick  = '0;
      offset_pick = '0;
      for (int b = 0; b < 2; b++) begin
        for (int c = 0; c < 3; c++) begin
          offset_pick = offset_pick | (pick_offset[b][c] ? offset[b][c] : '0);
          for (int l = 0; l < 3; l++) begin
            state_pick = state_pick | (pick_state[b][c][l] ? x2_state[b][c][l] : '0);
          end
        end
      end
      m = M_BITS'(req_rb) + offset_pick;

      x2_select_next    = state_pick;
      upper_select_next = m[M_BITS-1:3];
      for (int k = 0; k < 8; k++) begin
        low_pick_next[k] = m[2:0] == 3'(k);
      end
    end

    assign select_en = req_valid || !rst_n;

    clock_gate u_select_gate (
      .clk     (clk),
      .en      (select_en),
      .test_en (scan_en),
      .gclk    (select_clk)
    );

    always_ff @(posedge select_clk) begin
      x2[0]    <= x2_select_next;
      upper[0] <= upper_select_next;
      low_pick <= low_pick_next;
    end

    // first stage, 6 m[2:0] steps, up to 42
    row_t              x1_first_next;
    row_t              x2_first_next;
    logic              first_en;
    logic              first_clk;

    always_comb begin
      x1_first_next = '0;
      x2_first_next = '0;
      for (int k = 0; k < 8; k++) begin
        x1_first_next = x1_first_next | (low_pick[k] ? X1_LOW[k] : '0);
        x2_first_next = x2_first_next | (low_pick[k] ? apply(X2_LOW[k], x2[0]) : '0);
      end
    end

    assign first_en = valid[0] || !rst_n;

    clock_gate u_first_gate (
      .clk     (clk),
      .en      (first_en),
      .test_en (scan_en),
      .gclk    (first_clk)
    );

    always_ff @(posedge first_clk) begin
      x1[1]    <= x1_first_next;
      x2[1]    <= x2_first_next;
      upper[1] <= upper[0];
    end

    // stage s jumps 6 x 2^(s + 1) steps when bit s + 1 of m is set
    for (genvar s = 2; s <= STAGES; s++) begin : g_stage
      localparam matrix_t X1_JUMP = jump(X1_TAPS, 6 << (s + 1));
      localparam matrix_t X2_JUMP = jump(X2_TAPS, 6 << (s + 1));

      row_t x1_next;
      row_t x2_next;
      logic stage_en;
      logic stage_clk;

      always_comb begin
        if (upper[s-1][s+1]) begin
          x1_next = apply(X1_JUMP, x1[s-1]);
          x2_next = apply(X2_JUMP, x2[s-1]);
        end else begin
          x1_next = x1[s-1];
          x2_next = x2[s-1];
        end
      end

      assign stage_en = valid[s-1] || !rst_n;

      clock_gate u_stage_gate (
        .clk     (clk),
        .en      (stage_en),
        .test_en (scan_en),
        .gclk    (stage_clk)
      );

      always_ff @(posedge stage_clk) begin
        upper[s] <= upper[s-1];
        x1[s]    <= x1_next;
        x2[s]    <= x2_next;
      end
    end

    // output, with the jump of bit 11 on the six rows it needs
    localparam matrix_t X1_TOP = jump(X1_TAPS, 6 << (M_BITS - 1));
    localparam matrix_t X2_TOP = jump(X2_TAPS, 6 << (M_BITS - 1));

    logic [5:0] x1_top;
    logic [5:0] x2_top;

    assign x1_top = 6'(apply(X1_TOP, x1[STAGES]));
    assign x2_top = 6'(apply(X2_TOP, x2[STAGES]));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dmrs_bits[n] <= '0;
      end else if (!valid[STAGES]) begin
        dmrs_bits[n] <= '0;
      end else if (upper[STAGES][M_BITS-1]) begin
        dmrs_bits[n] <= x1_top ^ x2_top;
      end else begin
        dmrs_bits[n] <= x1[STAGES][5:0] ^ x2[STAGES][5:0];
      end
    end
  end

endmodule
