module dmrs_reset_miter
  import pdcch_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  cfg_set_t [1:0]  active,
  input  logic [1:0][4:0] active_slot,
  input  logic            dmrs_start,
  input  logic            dmrs_buf,
  input  logic            dreq_valid,
  input  logic            dreq_buf,
  input  logic [1:0]      dreq_coreset,
  input  logic [1:0]      dreq_symbol,
  input  logic [8:0]      dreq_rb
);

  logic [1:0] ready_design;
  logic [1:0] ready_mutant;
  logic [5:0] bits_design;
  logic [5:0] bits_mutant;

  dmrs_gen #(.LANES(1)) u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .active       (active),
    .active_slot  (active_slot),
    .dmrs_start   (dmrs_start),
    .dmrs_buf     (dmrs_buf),
    .dmrs_ready   (ready_design),
    .dreq_valid   (dreq_valid),
    .dreq_buf     (dreq_buf),
    .dreq_coreset (dreq_coreset),
    .dreq_symbol  (dreq_symbol),
    .dreq_rb      (dreq_rb),
    .dmrs_bits    (bits_design)
  );

  dmrs_gen_mutant #(.LANES(1)) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .active       (active),
    .active_slot  (active_slot),
    .dmrs_start   (dmrs_start),
    .dmrs_buf     (dmrs_buf),
    .dmrs_ready   (ready_mutant),
    .dreq_valid   (dreq_valid),
    .dreq_buf     (dreq_buf),
    .dreq_coreset (dreq_coreset),
    .dreq_symbol  (dreq_symbol),
    .dreq_rb      (dreq_rb),
    .dmrs_bits    (bits_mutant)
  );

  // HISTORY SINCE THE LAST RESET
  // Both copies start from zeros, which counts as a state long after a start of either buffer.
  logic [5:0] quiet = '1;              // cycles since the last start or reset
  logic       started = 1'b1;          // a start since reset
  logic [1:0] seen = 2'b11;            // a start of the buffer since reset
  logic [1:0] loaded = 2'b11;          // a finished run of the buffer since reset
  logic       run_done = 1'b1;         // a finished run since reset
  logic       request_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n || dmrs_start) begin
      quiet <= '0;
    end
    else if (quiet != '1) begin
      quiet <= quiet + 6'd1;
    end

    if (!rst_n) begin
      started <= 1'b0;
      seen <= 2'b00;
      loaded <= 2'b00;
      run_done <= 1'b0;
    end
    else begin
      if (dmrs_start) begin
        started <= 1'b1;
        seen[dmrs_buf] <= 1'b1;
      end
      loaded <= loaded | ready_design;
      if (u_design.load_step[8]) begin
        run_done <= 1'b1;
      end
    end

    // buffer of the lane's request register, which loads behind its gate
    if (dreq_valid || !rst_n) begin
      request_buffer <= dreq_buf;
    end
  end

  logic [1:0] loaded_now;

  assign loaded_now = loaded | ready_design;

  // START SPACING AND LANE REQUESTS
  // Starts come at least 48 cycles after the last start or reset, as the slot start miter proves.
  // A lane reads the ready flag and requests states only of its own DCI's buffer, whose slot has
  // started since reset, and it requests only while that flag is high.
  always_comb begin
    if (dmrs_start) begin
      assume (quiet >= 6'd48);
    end
    if (dreq_valid) begin
      assume (seen[dreq_buf] && ready_design[dreq_buf]);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (bits_design == bits_mutant);
    for (int b = 0; b < 2; b++) begin
      if (seen[b]) begin
        assert (ready_design[b] == ready_mutant[b]);
      end
    end
  end

`ifndef OUTPUTS_ONLY
  // DMRS RUNS AGAINST THE CYCLES SINCE THEIR START
  // After a reset the changed copy runs buffer 1 at once, in the same steps as after a start.
  always_comb begin
    if (u_design.busy) begin
      assert (started && quiet >= 6'd1 && quiet <= 6'd21);
      assert (u_design.count == 4'(quiet - 6'd1));
    end
    if (u_mutant.busy) begin
      assert (quiet >= 6'd1 && quiet <= 6'd21);
      assert (u_mutant.count == 4'(quiet - 6'd1));
    end
    if (u_design.busy || quiet != 6'd0) begin
      assert (u_design.pending == 2'b00);
    end
    if (u_mutant.busy || quiet != 6'd0) begin
      assert (u_mutant.pending == 2'b00);
    end
    assert (u_design.capture == (u_design.busy && quiet == 6'd1));
    assert (u_design.preparing == (u_design.busy && quiet == 6'd2));
    assert (u_design.multiplying == (u_design.busy && quiet >= 6'd3 && quiet <= 6'd11));
    assert (u_design.product_done == (u_design.busy && quiet == 6'd12));
    assert (u_mutant.capture == (u_mutant.busy && quiet == 6'd1));
    assert (u_mutant.preparing == (u_mutant.busy && quiet == 6'd2));
    assert (u_mutant.multiplying == (u_mutant.busy && quiet >= 6'd3 && quiet <= 6'd11));
    assert (u_mutant.product_done == (u_mutant.busy && quiet == 6'd12));
    for (int s = 0; s < 9; s++) begin
      assert (u_design.load_step[s] == (u_design.busy && quiet == 6'(13 + s)));
      assert (u_mutant.load_step[s] == (u_mutant.busy && quiet == 6'(13 + s)));
    end
  end

  // run of the changed copy before the first start
  always_comb begin
    if (!started) begin
      assert (!u_design.busy && ready_design == 2'b00);
      assert (u_mutant.busy == (quiet >= 6'd1 && quiet <= 6'd21));
      assert (ready_mutant == {quiet >= 6'd22, 1'b0});
      assert (u_mutant.pending == (quiet == 6'd0 ? 2'b10 : 2'b00));
      if (u_mutant.busy) begin
        assert (u_mutant.current);
      end
    end
  end

  // both copies alike after the first start
  always_comb begin
    assert (started == (seen != 2'b00));
    if (started && !run_done) begin
      assert (quiet <= 6'd21 && (quiet == 6'd0 || u_design.busy));
    end
    if (started) begin
      assert (u_design.pending == u_mutant.pending && u_design.busy == u_mutant.busy);
      assert (u_design.capture == u_mutant.capture && u_design.preparing == u_mutant.preparing);
      assert (u_design.multiplying == u_mutant.multiplying && u_design.product_done == u_mutant.product_done);
      assert (u_design.load_step == u_mutant.load_step);
    end
    if (started && quiet != 6'd0) begin
      assert (u_design.current == u_mutant.current && u_design.count == u_mutant.count);
    end
    if (started && (run_done || quiet >= 6'd2)) begin
      assert (u_design.slot == u_mutant.slot && u_design.id == u_mutant.id);
    end
    if (started && (run_done || quiet >= 6'd3)) begin
      assert (u_design.symbol_base == u_mutant.symbol_base && u_design.product == u_mutant.product);
    end
    if (started && (run_done || quiet >= 6'd13)) begin
      assert (u_design.symbol_product == u_mutant.symbol_product);
    end
    if (run_done) begin
      assert (started);
    end
    if (u_design.busy) begin
      assert (seen[u_design.current]);
    end
    if (loaded_now[1]) begin
      assert (seen[1]);
    end
  end

  // Gold states
  // Buffer 0 always matches. Buffer 1 matches from its first finished run, or entry by entry during it.
  always_comb begin
    assert (u_design.x2_state[0] == u_mutant.x2_state[0]);
    for (int i = 0; i < 9; i++) begin
      if (loaded_now[1] || (started && u_design.busy && u_design.current && quiet >= 6'(14 + i))) begin
        assert (u_design.x2_state[1][i / 3][i % 3] == u_mutant.x2_state[1][i / 3][i % 3]);
      end
    end
  end

  // jump pipeline
  always_comb begin
    assert (u_design.offset == u_mutant.offset);
    assert (u_design.g_lane[0].req_valid == u_mutant.g_lane[0].req_valid && u_design.g_lane[0].valid == u_mutant.g_lane[0].valid);
    assert (u_design.g_lane[0].pick_state == u_mutant.g_lane[0].pick_state && u_design.g_lane[0].pick_offset == u_mutant.g_lane[0].pick_offset);
    assert (u_design.g_lane[0].req_rb == u_mutant.g_lane[0].req_rb && u_design.g_lane[0].low_pick == u_mutant.g_lane[0].low_pick);
    assert (u_design.g_lane[0].upper == u_mutant.g_lane[0].upper && u_design.g_lane[0].x1 == u_mutant.g_lane[0].x1);
    if (u_design.g_lane[0].req_valid) begin
      assert (loaded_now[request_buffer]);
    end
    assert (u_design.g_lane[0].pick_state[!request_buffer] == '0);
    for (int s = 0; s <= 9; s++) begin
      if (u_design.g_lane[0].valid[s]) begin
        assert (u_design.g_lane[0].x2[s] == u_mutant.g_lane[0].x2[s]);
      end
    end
  end
`endif

endmodule
