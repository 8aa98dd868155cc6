// Reset synchronizer, two flops on both edges, raw reset in scan mode.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  // The raw reset is gated by scan_mode on a net of its own, which synthesis keeps. A mux
  // mapped with its consensus term otherwise carries the raw reset past the select, and the
  // crossing check then finds it reaching the domain's flops in functional mode.
  (* keep *) logic scan_reset_n;

  assign scan_reset_n = rst_in_n | !scan_mode;
  assign rst_out_n = scan_mode ? scan_reset_n : stage2_n;

endmodule
