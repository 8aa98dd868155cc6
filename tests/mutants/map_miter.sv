module map_miter
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  coreset_cfg_t cfg,
  input  logic [7:0]   first_cce,
  input  logic [2:0]   al_code
);

  typedef struct packed {
    logic         done;
    logic [269:0] rb_map;
    logic [6:0]   reg_count;
    logic [5:0]   first_rbs;
    logic [8:0]   first_base;
    logic [44:0]  later_groups;
  } map_out_t;

  map_out_t out_design;
  map_out_t out_mutant;

  coreset_map u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .cfg          (cfg),
    .first_cce    (first_cce),
    .al_code      (al_code),
    .done         (out_design.done),
    .rb_map       (out_design.rb_map),
    .reg_count    (out_design.reg_count),
    .first_rbs    (out_design.first_rbs),
    .first_base   (out_design.first_base),
    .later_groups (out_design.later_groups)
  );

  coreset_map_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .cfg          (cfg),
    .first_cce    (first_cce),
    .al_code      (al_code),
    .done         (out_mutant.done),
    .rb_map       (out_mutant.rb_map),
    .reg_count    (out_mutant.reg_count),
    .first_rbs    (out_mutant.first_rbs),
    .first_base   (out_mutant.first_base),
    .later_groups (out_mutant.later_groups)
  );

  // OUTPUTS
  always_comb begin
    assert (out_design == out_mutant);
  end

`ifndef OUTPUTS_ONLY
  // state codes of the map's sequencer
  localparam logic [2:0] IDLE   = 3'd0;
  localparam logic [2:0] DERIVE = 3'd1;
  localparam logic [2:0] DIVIDE = 3'd2;
  localparam logic [2:0] GEN    = 3'd3;
  localparam logic [2:0] FLUSH  = 3'd4;
  localparam logic [2:0] WALK   = 3'd5;
  localparam logic [2:0] DRAIN  = 3'd6;

  // FIRST DIVISION STEP
  // The first step subtracts N_REG / L from a trial value of zero, because the shift is nine
  // bits wide and the remainder starts at zero, so the old divisor gives the same remainder.
  logic late;

  assign late = (u_design.state == DIVIDE && u_design.step >= 4'd4) || u_design.state == GEN
             || u_design.state == FLUSH || u_design.state == WALK || u_design.state == DRAIN;

  always_comb begin
    assert (u_design.state <= DRAIN);
    if (u_design.state == DIVIDE) begin
      assert (u_design.step <= 4'd9);
    end
    if (u_design.state == DIVIDE && u_design.step == 4'd0) begin
      assert (u_design.shift_rem == '0 && !u_design.shift_used[9]);
    end

    // Reads of the six-entry r C and carry tables stay in range. A read past the end is free in
    // each copy on its own, so induction from an unreachable index would part the copies.
    if (u_design.state != IDLE && u_design.state != DERIVE) begin
      assert (u_design.rows == 3'd1 || u_design.rows == 3'd2 || u_design.rows == 3'd3 || u_design.rows == 3'd6);
    end
    if (u_design.state == DIVIDE) begin
      assert (u_design.r_first < 4'(u_design.rows));
    end
    assert (u_design.r_now <= 3'd5);
    for (int r = 0; r < 6; r++) begin
      assert (u_design.r_after[r] <= 3'd5);
    end
    for (int k = 0; k < 4; k++) begin
      assert (u_design.g0_r[k] <= 3'd5);
    end

    // index pipeline empty outside GEN and the first FLUSH steps
    if (u_design.g0_valid != '0) begin
      assert (u_design.state == GEN || u_design.state == FLUSH && u_design.step == 4'd0);
    end
    if (u_design.g1_valid != '0) begin
      assert (u_design.state == GEN || u_design.state == FLUSH && u_design.step <= 4'd1);
    end
    if (u_design.g2_valid != '0) begin
      assert (u_design.state == GEN || u_design.state == FLUSH && u_design.step <= 4'd2);
    end
    if (u_design.g3_valid != '0) begin
      assert (u_design.state == GEN || u_design.state == FLUSH && u_design.step <= 4'd3);
    end
    if (u_design.g4_valid != '0) begin
      assert (u_design.state == GEN || u_design.state == FLUSH && u_design.step <= 4'd4);
    end
  end

  // copies alike, the divisor and what follows from it once the division has used it
  always_comb begin
    assert (u_design.state == u_mutant.state && u_design.step == u_mutant.step && u_design.done == u_mutant.done);
    assert (u_design.duration == u_mutant.duration && u_design.interleaved == u_mutant.interleaved);
    assert (u_design.bundle6 == u_mutant.bundle6 && u_design.interleaver == u_mutant.interleaver);
    assert (u_design.shift == u_mutant.shift && u_design.n_cce == u_mutant.n_cce);
    assert (u_design.cce0 == u_mutant.cce0 && u_design.al == u_mutant.al);
    assert (u_design.span == u_mutant.span && u_design.rows == u_mutant.rows);
    assert (u_design.shift_used == u_mutant.shift_used && u_design.total_bits == u_mutant.total_bits);
    assert (u_design.bundles_dci == u_mutant.bundles_dci && u_design.x_first == u_mutant.x_first);
    assert (u_design.shift_rem == u_mutant.shift_rem && u_design.columns == u_mutant.columns);
    assert (u_design.columns_rem == u_mutant.columns_rem && u_design.c_first == u_mutant.c_first);
    assert (u_design.r_first == u_mutant.r_first && u_design.multiple == u_mutant.multiple);
    assert (u_design.r_after == u_mutant.r_after && u_design.q_after == u_mutant.q_after);
    assert (u_design.c_now == u_mutant.c_now && u_design.r_now == u_mutant.r_now);
    assert (u_design.c_step == u_mutant.c_step && u_design.gen_left == u_mutant.gen_left);
    assert (u_design.g0_valid == u_mutant.g0_valid && u_design.g1_valid == u_mutant.g1_valid);
    assert (u_design.g2_valid == u_mutant.g2_valid && u_design.g3_valid == u_mutant.g3_valid);
    assert (u_design.g4_valid == u_mutant.g4_valid && u_design.g0_c == u_mutant.g0_c);
    assert (u_design.g0_q == u_mutant.g0_q && u_design.g0_r == u_mutant.g0_r);
    assert (u_design.g1_m == u_mutant.g1_m && u_design.g1_cq == u_mutant.g1_cq);
    assert (u_design.g2_rc == u_mutant.g2_rc && u_design.g3_plain == u_mutant.g3_plain);
    assert (u_design.bundle_map == u_mutant.bundle_map && u_design.groups_left == u_mutant.groups_left);
    assert (u_design.put_valid == u_mutant.put_valid && u_design.put_first_group == u_mutant.put_first_group);
    assert (u_design.put_second_group == u_mutant.put_second_group);
    assert (u_design.put_first_mask == u_mutant.put_first_mask && u_design.put_second_mask == u_mutant.put_second_mask);
    assert (u_design.rb_map == u_mutant.rb_map && u_design.found == u_mutant.found);
    assert (u_design.later_groups == u_mutant.later_groups && u_design.reg_count == u_mutant.reg_count);
    assert (u_design.first_rbs == u_mutant.first_rbs && u_design.first_hot == u_mutant.first_hot);
    if (u_design.state == DIVIDE && u_design.step >= 4'd1 || late) begin
      assert (u_design.bundles_total == u_mutant.bundles_total);
    end
    if (u_design.state == DIVIDE && u_design.step >= 4'd2 || late) begin
      assert (u_design.shift_minus_total == u_mutant.shift_minus_total);
    end
    if (u_design.state == DIVIDE && u_design.step >= 4'd3 || late) begin
      assert (u_design.g3_wrapped == u_mutant.g3_wrapped && u_design.g3_wrap == u_mutant.g3_wrap);
    end
    if (late) begin
      assert (u_design.g4_f == u_mutant.g4_f);
    end
  end
`endif

endmodule
