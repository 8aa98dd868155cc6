// Gated clocks that the enable model of the proofs must refuse.
module gate_enables_bad (
  input  logic       clk,
  input  logic       other_clk,
  input  logic       en,
  input  logic [7:0] data,
  output logic [7:0] q
);

  logic gclk;

  clock_gate u_gate (
    .clk     (clk),
    .en      (en),
    .test_en (1'b0),
    .gclk    (gclk)
  );

`ifdef CHAINED
  logic inner_clk;

  clock_gate u_inner (
    .clk     (gclk),
    .en      (data[0]),
    .test_en (1'b0),
    .gclk    (inner_clk)
  );

  always_ff @(posedge inner_clk) begin
    q <= data;
  end
`elsif LOGIC
  assign q = data & {8{gclk}};
`elsif TWO_CLOCKS
  always_ff @(posedge gclk) begin
    q[3:0] <= data[3:0];
  end

  always_ff @(posedge other_clk) begin
    q[7:4] <= data[7:4];
  end
`endif

endmodule
