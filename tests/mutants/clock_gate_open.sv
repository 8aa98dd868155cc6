// Clock gate of the proofs, open on every edge.
// The solver takes no derived clock without clk2fflogic. A gated group loads its own
// value when its enable is low, so only the exempt groups see a difference: they load
// on every edge, as they did before they were gated.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
