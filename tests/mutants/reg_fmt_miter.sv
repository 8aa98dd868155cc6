module reg_fmt_miter (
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
  input  logic         reg_ready
);

  typedef struct packed {
    logic        take;
    logic        advance;
    logic        dreq_valid;
    logic        dreq_buf;
    logic [1:0]  dreq_coreset;
    logic [1:0]  dreq_symbol;
    logic [8:0]  dreq_rb;
    logic        reg_valid;
    logic        reg_buf;
    logic [1:0]  reg_symbol;
    logic [8:0]  reg_rb;
    logic [31:0] reg_data;
    logic        reg_last;
  } walk_out_t;

  walk_out_t out_design;
  walk_out_t out_mutant;

  lane_reg_fmt u_design (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .dmrs_ready        (dmrs_ready),
    .next_valid        (next_valid),
    .take              (out_design.take),
    .next_buffer       (next_buffer),
    .next_coreset      (next_coreset),
    .next_power        (next_power),
    .next_duration     (next_duration),
    .next_rb_map       (next_rb_map),
    .next_reg_count    (next_reg_count),
    .next_first_rbs    (next_first_rbs),
    .next_first_base   (next_first_base),
    .next_later_groups (next_later_groups),
    .advance           (out_design.advance),
    .f_bits            (f_bits),
    .dreq_valid        (out_design.dreq_valid),
    .dreq_buf          (out_design.dreq_buf),
    .dreq_coreset      (out_design.dreq_coreset),
    .dreq_symbol       (out_design.dreq_symbol),
    .dreq_rb           (out_design.dreq_rb),
    .dmrs_bits         (dmrs_bits),
    .reg_valid         (out_design.reg_valid),
    .reg_buf           (out_design.reg_buf),
    .reg_symbol        (out_design.reg_symbol),
    .reg_rb            (out_design.reg_rb),
    .reg_data          (out_design.reg_data),
    .reg_last          (out_design.reg_last),
    .reg_ready         (reg_ready)
  );

  lane_reg_fmt_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .dmrs_ready        (dmrs_ready),
    .next_valid        (next_valid),
    .take              (out_mutant.take),
    .next_buffer       (next_buffer),
    .next_coreset      (next_coreset),
    .next_power        (next_power),
    .next_duration     (next_duration),
    .next_rb_map       (next_rb_map),
    .next_reg_count    (next_reg_count),
    .next_first_rbs    (next_first_rbs),
    .next_first_base   (next_first_base),
    .next_later_groups (next_later_groups),
    .advance           (out_mutant.advance),
    .f_bits            (f_bits),
    .dreq_valid        (out_mutant.dreq_valid),
    .dreq_buf          (out_mutant.dreq_buf),
    .dreq_coreset      (out_mutant.dreq_coreset),
    .dreq_symbol       (out_mutant.dreq_symbol),
    .dreq_rb           (out_mutant.dreq_rb),
    .dmrs_bits         (dmrs_bits),
    .reg_valid         (out_mutant.reg_valid),
    .reg_buf           (out_mutant.reg_buf),
    .reg_symbol        (out_mutant.reg_symbol),
    .reg_rb            (out_mutant.reg_rb),
    .reg_data          (out_mutant.reg_data),
    .reg_last          (out_mutant.reg_last),
    .reg_ready         (reg_ready)
  );

  // GRID WRITER READY
  // With one lane the writer's ready is a flop that reset clears and that is high in every other cycle.
  logic out_of_reset = 1'b0;

  always_ff @(posedge clk) begin
    out_of_reset <= rst_n;
  end

  // DMRS STATES OF THE DCI
  // A DCI reaches the walk long after its slot's DMRS run has ended, and the flag of its buffer falls
  // only when the next slot of that buffer starts, after every DCI of this one has been written.
  always_comb begin
    assume (reg_ready == out_of_reset);
    if (u_design.running) begin
      assume (dmrs_ready[u_design.buffer]);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (out_design == out_mutant);
  end

`ifndef OUTPUTS_ONLY
  // REG QUEUE BOUND
  // With one lane an entry leaves one cycle after its DMRS bits return, so the queue never fills.
  always_comb begin
    assert (u_design.write_ptr - u_design.dmrs_ptr == 5'($countones(u_design.in_flight)));
    assert (5'(u_design.dmrs_ptr - u_design.read_ptr) <= 5'd1);
    assert (!u_design.queue_full);
    assert (!u_design.reg_valid || out_of_reset);
  end

  // copies alike, the count while a DCI runs
  always_comb begin
    assert (u_design.running == u_mutant.running && u_design.buffer == u_mutant.buffer);
    assert (u_design.coreset == u_mutant.coreset && u_design.power == u_mutant.power);
    assert (u_design.duration == u_mutant.duration && u_design.reg_count == u_mutant.reg_count);
    assert (u_design.symbol == u_mutant.symbol && u_design.dci_map == u_mutant.dci_map);
    if (u_design.running) begin
      assert (u_design.count_left == u_mutant.count_left);
    end
    assert (u_design.rb_left == u_mutant.rb_left && u_design.group_base == u_mutant.group_base);
    assert (u_design.groups_left == u_mutant.groups_left && u_design.first_rb_left == u_mutant.first_rb_left);
    assert (u_design.first_group_base == u_mutant.first_group_base && u_design.first_groups_left == u_mutant.first_groups_left);
    assert (u_design.in_flight == u_mutant.in_flight && u_design.queue_full == u_mutant.queue_full);
    assert (u_design.write_ptr == u_mutant.write_ptr && u_design.dmrs_ptr == u_mutant.dmrs_ptr);
    assert (u_design.read_ptr == u_mutant.read_ptr);
    assert (u_design.stage_bits == u_mutant.stage_bits && u_design.stage_last == u_mutant.stage_last);
    assert (u_design.stage_power == u_mutant.stage_power);
  end

  // Only live queue entries are compared, because the memories start unknown.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (5'(4'(4'(i) - u_design.read_ptr[3:0])) < 5'(u_design.write_ptr - u_design.read_ptr)) begin
        assert (u_design.queue[i] == u_mutant.queue[i]);
      end
      if (5'(4'(4'(i) - u_design.read_ptr[3:0])) < 5'(u_design.dmrs_ptr - u_design.read_ptr)) begin
        assert (u_design.queue_dmrs[i] == u_mutant.queue_dmrs[i]);
      end
    end
  end
`endif

endmodule
