module rate_match_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   dmrs_ready,
  input  logic         next_valid,
  input  logic         next_buffer,
  input  logic [1:0]   next_coreset,
  input  logic [6:0]   next_power,
  input  logic [1:0]   next_duration,
  input  logic [269:0] next_rb_map,
  input  logic [6:0]   next_reg_count,
  input  logic [5:0]   next_first_rbs,
  input  logic [8:0]   next_first_base,
  input  logic [44:0]  next_later_groups,
  input  logic [17:0]  f_bits,
  input  logic [5:0]   dmrs_bits,
  input  logic         reg_ready,
  input  logic [511:0] load_y,
  input  logic [3:0]   load_mode,
  input  logic [2:0]   load_length
);

  logic        take;
  logic        advance;
  logic [17:0] e_bits_design;
  logic [17:0] e_bits_mutant;

  // REG WALK
  // One walk drives both buffers. Its control reads nothing of them, since e_bits reaches only the
  // scrambler and the data field of the REG queue.
  lane_reg_fmt u_walk (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .dmrs_ready        (dmrs_ready),
    .next_valid        (next_valid),
    .take              (take),
    .next_buffer       (next_buffer),
    .next_coreset      (next_coreset),
    .next_power        (next_power),
    .next_duration     (next_duration),
    .next_rb_map       (next_rb_map),
    .next_reg_count    (next_reg_count),
    .next_first_rbs    (next_first_rbs),
    .next_first_base   (next_first_base),
    .next_later_groups (next_later_groups),
    .advance           (advance),
    .f_bits            (f_bits),
    .dreq_valid        (),
    .dreq_buf          (),
    .dreq_coreset      (),
    .dreq_symbol       (),
    .dreq_rb           (),
    .dmrs_bits         (dmrs_bits),
    .reg_valid         (),
    .reg_buf           (),
    .reg_symbol        (),
    .reg_rb            (),
    .reg_data          (),
    .reg_last          (),
    .reg_ready         (reg_ready)
  );

  // CIRCULAR BUFFERS
  lane_rate_match u_design (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .load        (take),
    .load_y      (load_y),
    .load_mode   (load_mode),
    .load_length (load_length),
    .advance     (advance),
    .e_bits      (e_bits_design)
  );

  lane_rate_match_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .load        (take),
    .load_y      (load_y),
    .load_mode   (load_mode),
    .load_length (load_length),
    .advance     (advance),
    .e_bits      (e_bits_mutant)
  );

  // DCI FROM THE PREPARATION
  // The selects are one-hot. N = 128 comes only with AL 1, whose six REGs are spread over one to
  // three symbols of an enabled CORESET, so the walk advances the buffer six times.
  always_comb begin
    assume ($countones(load_mode) == 1 && $countones(load_length) == 1);
    if (next_valid && load_length[0]) begin
      assume (next_duration != 2'd0 && next_reg_count != 7'd0);
      assume (9'(next_reg_count) * 9'(next_duration) <= 9'd6);
    end
  end

  // SHIFTS SINCE THE LAST LOAD
  logic [2:0] shifts = '0;

  always_ff @(posedge clk) begin
    if (take) begin
      shifts <= '0;
    end
    else if (advance && shifts != 3'd7) begin
      shifts <= shifts + 3'd1;
    end
  end

  // The changed bit enters at position 124 on every shift and moves down 18 places a shift, so after
  // s shifts the copies can differ only at 124, 106, ... , 124 - 18 (s - 1).
  function automatic logic [511:0] changed(logic [2:0] count);
    logic [511:0] mask;

    mask = '0;
    for (int i = 0; i < 6; i++) begin
      if (i < int'(count)) begin
        mask[124 - 18 * i] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [511:0] difference;
  logic [6:0]   issued;

  assign difference = u_design.cb ^ u_mutant.cb;
  assign issued = 7'(u_walk.symbol) * u_walk.reg_count + u_walk.reg_count - u_walk.count_left;

  // OUTPUTS
  always_comb begin
    assert (e_bits_design == e_bits_mutant);
  end

  // INVARIANTS
  // A changed copy that must fail is checked on its outputs alone.
`ifndef OUTPUTS_ONLY
  always_comb begin
    assert (u_design.n128 == u_mutant.n128 && u_design.n256 == u_mutant.n256 && u_design.n512 == u_mutant.n512);
    assert ((difference & ~changed(3'd6)) == '0);
    if (u_design.n128) begin
      assert (shifts <= 3'd6);
      assert ((difference & ~changed(shifts)) == '0);
    end
    if (u_design.n128 && u_walk.running) begin
      assert (u_walk.duration != 2'd0 && u_walk.symbol < u_walk.duration);
      assert (9'(u_walk.reg_count) * 9'(u_walk.duration) <= 9'd6);
      assert (u_walk.count_left != 7'd0 && u_walk.count_left <= u_walk.reg_count);
      assert (7'(shifts) == issued);
    end
    if (!u_design.n128 && u_walk.running) begin
      assert (difference == '0);
    end
  end
`endif

endmodule
