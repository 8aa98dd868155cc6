module fill_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [511:0] info,
  input  logic [163:0] cprime
);

  typedef struct packed {
    logic        out_valid;
    logic [15:0] out_bits;
    logic        done;
  } fill_out_t;

  fill_out_t out_design;
  fill_out_t out_mutant;

  lane_fill u_design (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .info      (info),
    .cprime    (cprime),
    .out_valid (out_design.out_valid),
    .out_bits  (out_design.out_bits),
    .done      (out_design.done)
  );

  lane_fill_mutant u_mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .start     (start),
    .info      (info),
    .cprime    (cprime),
    .out_valid (out_mutant.out_valid),
    .out_bits  (out_mutant.out_bits),
    .done      (out_mutant.done)
  );

  // OUTPUTS
  always_comb begin
    assert (out_design == out_mutant);
  end

`ifndef OUTPUTS_ONLY
  // SHIFT REGISTER DRAINED
  // A group is prepared for each 16 bits still in the shift register, so once the last group is
  // prepared the register holds zeros, and the extra shifts of the two drain cycles move nothing.
  always_comb begin
    assert (u_design.groups_left <= 6'd32);
    for (int group = 0; group < 32; group++) begin
      if (u_design.prepare && u_design.groups_left <= 6'(group)) begin
        assert (u_design.info_shift[16 * group +: 16] == '0);
      end
    end
    if (!u_design.prepare && (u_design.split_valid || u_design.group_valid)) begin
      assert (u_design.info_shift == '0);
    end
  end

  // copies alike, the shift register's next value included
  always_comb begin
    assert (u_design.groups_left == u_mutant.groups_left && u_design.split_valid == u_mutant.split_valid);
    assert (u_design.group_valid == u_mutant.group_valid && u_design.done == u_mutant.done);
    assert (u_design.info_shift == u_mutant.info_shift && u_design.cprime_shift == u_mutant.cprime_shift);
    assert (u_design.info_shift_next == u_mutant.info_shift_next);
    assert (u_design.split_bits == u_mutant.split_bits && u_design.split_rank == u_mutant.split_rank);
    assert (u_design.split_count == u_mutant.split_count);
    assert (u_design.group_bits == u_mutant.group_bits && u_design.group_rank == u_mutant.group_rank);
    assert (u_design.group_count == u_mutant.group_count);
  end
`endif

endmodule
