module dmrs_state_miter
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

`ifdef FIXED_SETS
  // Both active sets and slots are held at zero, so that the search for a difference is short.
  always_comb begin
    assume (active == '0 && active_slot == '0);
  end
`endif

  // OUTPUTS
  always_comb begin
    assert (bits_design == bits_mutant);
    assert (ready_design == ready_mutant);
  end

endmodule
