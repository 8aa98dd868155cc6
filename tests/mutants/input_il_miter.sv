module input_il_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [7:0]   length,
  input  logic [139:0] payload,
  input  logic [23:0]  parity
);

  logic         done_design;
  logic         done_mutant;
  logic [163:0] cprime_design;
  logic [163:0] cprime_mutant;

  lane_input_il u_design (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (start),
    .length  (length),
    .payload (payload),
    .parity  (parity),
    .done    (done_design),
    .cprime  (cprime_design)
  );

  lane_input_il_mutant u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (1'b0),
    .start   (start),
    .length  (length),
    .payload (payload),
    .parity  (parity),
    .done    (done_mutant),
    .cprime  (cprime_mutant)
  );

  // RESET, THEN COMPARE
  // The core reset reaches the lane through its synchronizer and lasts at least 44 cycles, so pulses
  // shorter than four cycles are ruled out. Four cycles flush the pipeline stages that have no reset.
  logic [2:0] cycles = '0;
  logic [2:0] low_cycles = '0;

  always_ff @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
    if (rst_n) begin
      low_cycles <= '0;
    end
    else if (low_cycles != 3'd7) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  always_comb begin
    if (cycles < 3'd4) begin
      assume (!rst_n);
    end
    if (low_cycles != 3'd0 && low_cycles < 3'd4) begin
      assume (!rst_n);
    end
  end

  // Outputs, and the data registers that the valid flags do not reset, match in both copies. Both
  // start from zeros, so the registers without reset start alike.
  always_comb begin
    assert (done_design == done_mutant && cprime_design == cprime_mutant);
    assert (u_design.pointer == u_mutant.pointer && u_design.step == u_mutant.step);
    assert (u_design.pick_mask == u_mutant.pick_mask && u_design.rank_mask == u_mutant.rank_mask);
    assert (u_design.pick_data == u_mutant.pick_data && u_design.rank_data == u_mutant.rank_data);
    assert (u_design.rank == u_mutant.rank && u_design.place_data == u_mutant.place_data);
    assert (u_design.rank_count == u_mutant.rank_count && u_design.place_count == u_mutant.place_count);
  end

endmodule
