// Builds the RB map of one DCI from its CORESET, first CCE and aggregation level.
module coreset_map
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  coreset_cfg_t cfg,                    // enable, DMRS and lowest_rb fields are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]   first_cce,
  input  logic [2:0]   al_code,
  output logic         done,
  output logic [269:0] rb_map,                 // grid RBs of the DCI in every symbol
  output logic [6:0]   reg_count,              // REGs of the DCI in every symbol
  output logic [5:0]   first_rbs,              // RBs of the lowest group that has any
  output logic [8:0]   first_base,             // grid RB 6 g of that group
  output logic [44:0]  later_groups            // the other groups that have RBs
);

  localparam int PER_CYCLE = 4;                // bundle indices mapped per cycle

  typedef enum logic [2:0] {
    IDLE,
    DERIVE,
    DIVIDE,
    GEN,
    FLUSH,
    WALK,
    DRAIN
  } state_t;

  state_t       state;
  logic [3:0]   step;

  // CAPTURED REQUEST
  logic [1:0]   duration;
  logic         interleaved;
  logic         bundle6;
  logic [1:0]   interleaver;
  logic [8:0]   shift;
  logic [7:0]   n_cce;
  logic [7:0]   cce0;
  logic [2:0]   al;

  // DERIVED SIZES
  logic [3:0]   span;                          // one-hot RBs per bundle and symbol: 1, 2, 3, 6
  logic [2:0]   rows;                          // interleaver R, 1 when not interleaved
  logic [9:0]   bundles_total;                 // N_REG / L
  logic [5:0]   bundles_dci;
  logic [9:0]   x_first;                       // first bundle index, shifted out MSB first
  logic [9:0]   shift_used;                    // shifted out MSB first
  logic [9:0]   total_bits;                    // copy of N_REG / L, shifted out MSB first

  // DIVISION RESULTS
  logic [9:0]   shift_rem;
  logic [9:0]   columns;                       // C = N_REG / (L R)
  logic [3:0]   columns_rem;
  logic [8:0]   c_first;
  logic [3:0]   r_first;

  // BUNDLE INDEX PIPELINE
  logic [9:0]                c_now;
  logic [2:0]                r_now;
  logic [2:0]                c_step;
  logic [5:0]                gen_left;
  logic [PER_CYCLE-1:0]      g0_valid;
  logic [9:0]                g0_c;
  logic [PER_CYCLE-1:0][2:0] g0_q;
  logic [PER_CYCLE-1:0][2:0] g0_r;
  logic [PER_CYCLE-1:0][9:0] g1_m;
  logic [PER_CYCLE-1:0][9:0] g1_cq;
  logic [PER_CYCLE-1:0]      g1_valid;
  logic [PER_CYCLE-1:0]      g2_valid;
  logic [PER_CYCLE-1:0][9:0] g2_rc;
  logic [PER_CYCLE-1:0]      g3_valid;
  logic [PER_CYCLE-1:0][9:0] g3_plain;
  logic [PER_CYCLE-1:0][9:0] g3_wrapped;
  logic [PER_CYCLE-1:0]      g3_wrap;
  logic [PER_CYCLE-1:0]      g4_valid;
  logic [PER_CYCLE-1:0][9:0] g4_f;
  logic [5:0][9:0]           multiple;           // r C for r = 0 to 5
  logic signed [11:0]        shift_minus_total;

  // MAPS
  logic         put_valid;
  logic [44:0]  put_first_group;
  logic [44:0]  put_second_group;
  logic [5:0]   put_first_mask;
  logic [5:0]   put_second_mask;
  logic [269:0] bundle_map;
  logic [44:0]  groups_left;

  // SMALL DIVISION BY R
  // t is r + k with r < R and k at most 4, so each R needs a few compares, not a divider.
  function automatic logic [2:0] small_quotient(input logic [3:0] t, input logic [2:0] r);
    case (r)
      3'd2: return 3'(t >> 1);
      3'd3: return t >= 4'd6 ? 3'd2 : (t >= 4'd3 ? 3'd1 : 3'd0);
      3'd6: return t >= 4'd6 ? 3'd1 : 3'd0;
      default: return 3'(t);
    endcase
  endfunction

  function automatic logic [2:0] small_remainder(input logic [3:0] t, input logic [2:0] r);
    case (r)
      3'd2: return {2'd0, t[0]};
      3'd3: return t >= 4'd6 ? 3'(t - 4'd6) : (t >= 4'd3 ? 3'(t - 4'd3) : 3'(t));
      3'd6: return t >= 4'd6 ? 3'(t - 4'd6) : 3'(t);
      default: return 3'd0;
    endcase
  endfunction

  // BUNDLE BITS TO RB MASK
  // A group holds 6, 3, 2 or 1 bundles for a span of 1, 2, 3 or 6 RBs.
  function automatic logic [5:0] expand(input logic [5:0] bits, input logic [3:0] s);
    logic [5:0] mask;
    for (int b = 0; b < 6; b++) begin
      mask[b] = (s[0] & bits[b]) | (s[1] & bits[b / 2]) | (s[2] & bits[b / 3]) | (s[3] & bits[0]);
    end
    return mask;
  endfunction

  function automatic logic [2:0] count_ones(input logic [5:0] bits);
    logic [2:0] n;
    n = '0;
    for (int b = 0; b < 6; b++) begin
      n = n + 3'(bits[b]);
    end
    return n;
  endfunction

  // CONTROL
  logic gen_last;

  assign gen_last = gen_left <= 6'(PER_CYCLE);

  logic walk_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= '0;
      done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= DERIVE;
            done <= 1'b0;
          end
        end
        DERIVE: begin
          state <= DIVIDE;
          step <= '0;
        end
        DIVIDE: begin
          step <= step + 4'd1;
          if (step == 4'd9) begin
            state <= GEN;
          end
        end
        GEN: begin
          step <= '0;
          if (gen_last) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          step <= step + 4'd1;
          if (step == 4'd4) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (walk_end) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          state <= IDLE;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // CAPTURE
  logic request_en;
  logic request_clk;

  assign request_en = state == IDLE && start;

  clock_gate u_request_gate (
    .clk     (clk),
    .en      (request_en),
    .test_en (scan_en),
    .gclk    (request_clk)
  );

  always_ff @(posedge request_clk) begin
    duration <= cfg.duration;
    interleaved <= cfg.interleaved;
    bundle6 <= cfg.bundle6;
    interleaver <= cfg.interleaver;
    shift <= cfg.shift;
    n_cce <= cfg.n_cce;
    cce0 <= first_cce;
    al <= al_code;
  end

  // SIZES
  // L is 6 when not interleaved or with bundle6, else 2 for one symbol and duration for two or three.
  logic [3:0] span_next;
  logic [2:0] rows_next;
  logic [9:0] shift_used_next;
  logic [9:0] bundles_total_next;
  logic [9:0] total_bits_next;
  logic [5:0] bundles_dci_next;
  logic [9:0] x_first_next;
  logic [9:0] shift_rem_next;
  logic [9:0] columns_next;
  logic [3:0] columns_rem_next;
  logic [8:0] c_first_next;
  logic [3:0] r_first_next;
  logic       divide_en;
  logic       divide_clk;

  always_comb begin
    span_next = span;
    rows_next = rows;
    if (state == DERIVE) begin
      if (!interleaved || bundle6) begin
        span_next = duration == 2'd1 ? 4'b1000 : (duration == 2'd2 ? 4'b0100 : 4'b0010);
      end else if (duration == 2'd1) begin
        span_next = 4'b0010;
      end else begin
        span_next = 4'b0001;
      end
      if (!interleaved) begin
        rows_next = 3'd1;
      end else if (interleaver == 2'd0) begin
        rows_next = 3'd2;
      end else if (interleaver == 2'd1) begin
        rows_next = 3'd3;
      end else begin
        rows_next = 3'd6;
      end
      shift_used_next = interleaved ? 10'(shift) : 10'd0;
    end else begin
      shift_used_next = shift_used << 1;
    end
  end

  logic [1:0] cce_factor;

  assign cce_factor = (!interleaved || bundle6) ? 2'd1 : (duration == 2'd3 ? 2'd2 : 2'd3);

  always_comb begin
    bundles_total_next = bundles_total;
    bundles_dci_next = bundles_dci;
    if (state == DERIVE) begin
      bundles_total_next = 10'(n_cce) * 10'(cce_factor);
      total_bits_next = 10'(n_cce) * 10'(cce_factor);
      bundles_dci_next = 6'(6'd1 << al) * 6'(cce_factor);
      x_first_next = 10'(cce0) * 10'(cce_factor);
    end else begin
      total_bits_next = total_bits << 1;
      x_first_next = x_first << 1;
    end
  end

  // RESTORING DIVISIONS
  // shift mod N_REG/L, N_REG/L over R and the first bundle index over R, one bit a cycle.
  logic [10:0] shift_trial;
  logic [10:0] shift_less;
  logic [4:0]  columns_trial;
  logic [4:0]  x_trial;

  assign shift_trial = {shift_rem, shift_used[9]};
  assign shift_less = shift_trial - {1'b0, bundles_total};
  assign columns_trial = {columns_rem, total_bits[9]};
  assign x_trial = {r_first, x_first[9]};

  always_comb begin
    columns_next = columns;
    c_first_next = c_first;
    if (state == DERIVE) begin
      shift_rem_next = '0;
      columns_rem_next = '0;
      r_first_next = '0;
    end else begin
      if (!shift_less[10]) begin
        shift_rem_next = shift_less[9:0];
      end else begin
        shift_rem_next = shift_trial[9:0];
      end
      if (columns_trial >= 5'(rows)) begin
        columns_rem_next = 4'(columns_trial - 5'(rows));
        columns_next = {columns[8:0], 1'b1};
      end else begin
        columns_rem_next = columns_trial[3:0];
        columns_next = {columns[8:0], 1'b0};
      end
      if (x_trial >= 5'(rows)) begin
        r_first_next = 4'(x_trial - 5'(rows));
        c_first_next = {c_first[7:0], 1'b1};
      end else begin
        r_first_next = x_trial[3:0];
        c_first_next = {c_first[7:0], 1'b0};
      end
    end
  end

  assign divide_en = state == DERIVE || state == DIVIDE;

  clock_gate u_divide_gate (
    .clk     (clk),
    .en      (divide_en),
    .test_en (scan_en),
    .gclk    (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    span <= span_next;
    rows <= rows_next;
    shift_used <= shift_used_next;
    bundles_total <= bundles_total_next;
    total_bits <= total_bits_next;
    bundles_dci <= bundles_dci_next;
    x_first <= x_first_next;
    shift_rem <= shift_rem_next;
    columns <= columns_next;
    columns_rem <= columns_rem_next;
    c_first <= c_first_next;
    r_first <= r_first_next;
  end

  // LOOKUP AND INDEX PIPELINE
  // These registers load on every cycle in which the map works on a DCI. Between DCIs their
  // inputs hold, so they would only load their own values, and they share the bundle map's gate.
  logic [5:0][9:0]    multiple_next;
  logic signed [11:0] shift_minus_total_next;
  logic               busy_en;
  logic               busy_clk;

  assign busy_en = state != IDLE || start || !rst_n;

  clock_gate u_busy_gate (
    .clk     (clk),
    .en      (busy_en),
    .test_en (scan_en),
    .gclk    (busy_clk)
  );

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      multiple_next[r] = 10'(r) * columns;
    end
    shift_minus_total_next = $signed({2'b00, shift_rem}) - $signed({2'b00, bundles_total});
  end

  always_ff @(posedge busy_clk) begin
    multiple <= multiple_next;
    shift_minus_total <= shift_minus_total_next;
  end

  // BUNDLE INDICES
  // x = c R + r runs from the first bundle of the DCI, PER_CYCLE values a cycle. The carry into c
  // for the next step is worked out a cycle ahead, so the c update is a plain add.
  logic [2:0]      r_start;
  logic [5:0][2:0] r_after;                    // r of the next step, by r of this one
  logic [5:0][2:0] q_after;                    // carry into c one step later, by r of this one
  logic [5:0][2:0] r_after_next;
  logic [5:0][2:0] q_after_next;

  assign r_start = x_trial >= 5'(rows) ? 3'(x_trial - 5'(rows)) : 3'(x_trial);

  always_comb begin
    for (int r = 0; r < 6; r++) begin
      r_after_next[r] = small_remainder(4'(r + PER_CYCLE), rows);
      q_after_next[r] = small_quotient(4'(small_remainder(4'(r + PER_CYCLE), rows)) + 4'(PER_CYCLE), rows);
    end
  end

  always_ff @(posedge busy_clk) begin
    r_after <= r_after_next;
    q_after <= q_after_next;
  end

  logic [9:0] c_now_next;
  logic [2:0] r_now_next;
  logic [2:0] c_step_next;
  logic [5:0] gen_left_next;
  logic       index_en;
  logic       index_clk;

  always_comb begin
    if (state == DIVIDE && step == 4'd9) begin
      c_now_next = {c_first, x_trial >= 5'(rows)};
      r_now_next = r_start;
      c_step_next = small_quotient(4'(r_start) + 4'(PER_CYCLE), rows);
      gen_left_next = bundles_dci;
    end else begin
      c_now_next = c_now + 10'(c_step);
      r_now_next = r_after[r_now];
      c_step_next = q_after[r_now];
      gen_left_next = gen_last ? 6'd0 : gen_left - 6'(PER_CYCLE);
    end
  end

  assign index_en = (state == DIVIDE && step == 4'd9) || state == GEN;

  clock_gate u_index_gate (
    .clk     (clk),
    .en      (index_en),
    .test_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    c_now <= c_now_next;
    r_now <= r_now_next;
    c_step <= c_step_next;
    gen_left <= gen_left_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g0_valid <= '0;
      g1_valid <= '0;
      g2_valid <= '0;
      g3_valid <= '0;
      g4_valid <= '0;
    end else begin
      for (int k = 0; k < PER_CYCLE; k++) begin
        g0_valid[k] <= state == GEN && 6'(k) < gen_left;
      end
      g1_valid <= g0_valid;
      g2_valid <= g1_valid;
      g3_valid <= g2_valid;
      g4_valid <= g3_valid;
    end
  end

  // One add per stage: c + q beside the r C lookup, then their sum, then + shift with and without the wrap.
  logic [9:0]                g0_c_next;
  logic [PER_CYCLE-1:0][2:0] g0_q_next;
  logic [PER_CYCLE-1:0][2:0] g0_r_next;
  logic [PER_CYCLE-1:0][9:0] g1_m_next;
  logic [PER_CYCLE-1:0][9:0] g1_cq_next;
  logic [PER_CYCLE-1:0][9:0] g2_rc_next;
  logic [PER_CYCLE-1:0][9:0] g3_plain_next;
  logic [PER_CYCLE-1:0][9:0] g3_wrapped_next;
  logic [PER_CYCLE-1:0]      g3_wrap_next;
  logic [PER_CYCLE-1:0][9:0] g4_f_next;

  always_comb begin
    for (int k = 0; k < PER_CYCLE; k++) begin
      logic signed [12:0] wrapped;
      g0_q_next[k] = small_quotient(4'(r_now) + 4'(k), rows);
      g0_r_next[k] = small_remainder(4'(r_now) + 4'(k), rows);
      g1_m_next[k] = multiple[g0_r[k]];
      g1_cq_next[k] = g0_c + 10'(g0_q[k]);
      g2_rc_next[k] = g1_m[k] + g1_cq[k];
      wrapped = $signed({3'b000, g2_rc[k]}) + 13'(shift_minus_total);
      g3_plain_next[k] = g2_rc[k] + shift_rem;
      g3_wrapped_next[k] = 10'(wrapped);
      g3_wrap_next[k] = wrapped >= 0;
      g4_f_next[k] = g3_wrap[k] ? g3_wrapped[k] : g3_plain[k];
    end
    g0_c_next = c_now;
  end

  always_ff @(posedge busy_clk) begin
    g0_c <= g0_c_next;
    g0_q <= g0_q_next;
    g0_r <= g0_r_next;
    g1_m <= g1_m_next;
    g1_cq <= g1_cq_next;
    g2_rc <= g2_rc_next;
    g3_plain <= g3_plain_next;
    g3_wrapped <= g3_wrapped_next;
    g3_wrap <= g3_wrap_next;
    g4_f <= g4_f_next;
  end

  // GROUP WALK
  // Two set groups of the frequency map are taken a cycle, each with its share of the bundle map.
  logic [44:0]  first_group;
  logic [44:0]  second_group;
  logic [44:0]  groups_rest;
  logic [5:0]   first_mask;
  logic [5:0]   second_mask;
  logic [269:0] bundles_rest;
  logic [269:0] bundle_hits;

  // Prefix flags in six doubling steps, so the second group does not wait for the first.
  logic [44:0] one_below;                      // a set group below g
  logic [44:0] two_below;                      // at least two set groups below g
  logic        second_exists;

  always_comb begin
    logic [44:0] any_upto;
    logic [44:0] two_upto;
    any_upto = groups_left;
    two_upto = '0;
    for (int d = 1; d < 45; d = 2 * d) begin
      two_upto = two_upto | (two_upto << d) | (any_upto & (any_upto << d));
      any_upto = any_upto | (any_upto << d);
    end
    one_below = any_upto << 1;
    two_below = two_upto << 1;
    second_exists = two_upto[44];
  end

  assign first_group = groups_left & ~one_below;
  assign second_group = groups_left & one_below & ~two_below;
  assign groups_rest = groups_left & two_below;

  always_comb begin
    logic [5:0] second_bits;
    second_bits = ({6{span[0]}} & bundle_map[11:6]) | ({6{span[1]}} & 6'(bundle_map[5:3]))
                | ({6{span[2]}} & 6'(bundle_map[3:2])) | ({6{span[3]}} & 6'(bundle_map[1]));
    first_mask = expand(bundle_map[5:0], span);
    second_mask = expand(second_bits, span);
    bundles_rest = ({270{span[0]}} & (bundle_map >> 12)) | ({270{span[1]}} & (bundle_map >> 6))
                 | ({270{span[2]}} & (bundle_map >> 4)) | ({270{span[3]}} & (bundle_map >> 2));
  end

  // The walk stops one step after the last group, which writes nothing, so the test needs no shifter.
  assign walk_end = bundle_map == '0 || groups_left == '0;

  always_comb begin
    bundle_hits = '0;
    for (int k = 0; k < PER_CYCLE; k++) begin
      for (int j = 0; j < 270; j++) begin
        if (g4_valid[k] && g4_f[k] == 10'(j)) begin
          bundle_hits[j] = 1'b1;
        end
      end
    end
  end

  logic [269:0] bundle_map_next;

  always_comb begin
    bundle_map_next = bundle_map;
    if (state == IDLE && start) begin
      bundle_map_next = '0;
    end else if (state == WALK) begin
      bundle_map_next = bundles_rest;
    end else if (state != IDLE) begin
      bundle_map_next = bundle_map | bundle_hits;
    end
  end

  always_ff @(posedge busy_clk) begin
    bundle_map <= bundle_map_next;
  end

  logic [44:0] groups_left_next;
  logic        groups_left_en;
  logic        groups_left_clk;

  always_comb begin
    if (state == IDLE && start) begin
      groups_left_next = cfg.freq_map;
    end else begin
      groups_left_next = groups_rest;
    end
  end

  assign groups_left_en = (state == IDLE && start) || state == WALK;

  clock_gate u_groups_left_gate (
    .clk     (clk),
    .en      (groups_left_en),
    .test_en (scan_en),
    .gclk    (groups_left_clk)
  );

  always_ff @(posedge groups_left_clk) begin
    groups_left <= groups_left_next;
  end

  // MAP WRITE STAGE
  // The two groups of a walk step are written one cycle later, off the walk's own loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_valid <= 1'b0;
    end else begin
      put_valid <= state == WALK;
    end
  end

  logic put_en;
  logic put_clk;

  assign put_en = state == WALK;

  clock_gate u_put_gate (
    .clk     (clk),
    .en      (put_en),
    .test_en (scan_en),
    .gclk    (put_clk)
  );

  always_ff @(posedge put_clk) begin
    put_first_group <= first_group;
    put_second_group <= second_exists ? second_group : '0;
    put_first_mask <= first_mask;
    put_second_mask <= second_exists ? second_mask : '0;
  end

  // RESULT
  // The RB map and the walk start for the back stage, cleared at a new DCI and written by the put stage.
  logic         found;
  logic [44:0]  first_hot;
  logic [269:0] rb_map_next;
  logic         found_next;
  logic [44:0]  later_groups_next;
  logic [6:0]   reg_count_next;
  logic [5:0]   first_rbs_next;
  logic [44:0]  first_hot_next;
  logic         result_en;
  logic         result_clk;

  always_comb begin
    rb_map_next = rb_map;
    if (state == IDLE && start) begin
      rb_map_next = '0;
    end else begin
      for (int g = 0; g < 45; g++) begin
        if (put_first_group[g]) begin
          rb_map_next[6 * g +: 6] = put_first_mask;
        end
        if (put_second_group[g]) begin
          rb_map_next[6 * g +: 6] = put_second_mask;
        end
      end
    end
  end

  always_comb begin
    found_next = found;
    later_groups_next = later_groups;
    first_rbs_next = first_rbs;
    first_hot_next = first_hot;
    if (state == IDLE && start) begin
      found_next = 1'b0;
      later_groups_next = '0;
      reg_count_next = '0;
    end else begin
      reg_count_next = reg_count + 7'(count_ones(put_first_mask)) + 7'(count_ones(put_second_mask));
      if (!found && put_first_mask != '0) begin
        first_rbs_next = put_first_mask;
        first_hot_next = put_first_group;
        later_groups_next = later_groups | (put_second_mask != '0 ? put_second_group : '0);
        found_next = 1'b1;
      end else if (!found && put_second_mask != '0) begin
        first_rbs_next = put_second_mask;
        first_hot_next = put_second_group;
        found_next = 1'b1;
      end else begin
        later_groups_next = later_groups | (put_first_mask != '0 ? put_first_group : '0) | (put_second_mask != '0 ? put_second_group : '0);
      end
    end
  end

  assign result_en = (state == IDLE && start) || put_valid;

  clock_gate u_result_gate (
    .clk     (clk),
    .en      (result_en),
    .test_en (scan_en),
    .gclk    (result_clk)
  );

  always_ff @(posedge result_clk) begin
    rb_map <= rb_map_next;
    found <= found_next;
    later_groups <= later_groups_next;
    reg_count <= reg_count_next;
    first_rbs <= first_rbs_next;
    first_hot <= first_hot_next;
  end

  always_comb begin
    first_base = '0;
    for (int g = 0; g < 45; g++) begin
      first_base = first_base | (first_hot[g] ? 9'(6 * g) : 9'd0);
    end
  end

endmodule
