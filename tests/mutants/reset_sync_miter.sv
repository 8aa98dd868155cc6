module reset_sync_miter (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode
);

  logic mode;
  logic out_design;
  logic out_mutant;

`ifdef SCAN_FREE
  assign mode = scan_mode;
`else
  assign mode = 1'b0;
`endif

  reset_sync u_design (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (mode),
    .rst_out_n (out_design)
  );

  reset_sync_mutant u_mutant (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (mode),
    .rst_out_n (out_mutant)
  );

  // START STATE
  // The synchronizer flops have no reset, so both copies start from one free state.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (u_design.stage1_n == u_mutant.stage1_n && u_design.stage2_n == u_mutant.stage2_n);
    end
  end

  // OUTPUT
  always_comb begin
    assert (out_design == out_mutant);
  end

endmodule
