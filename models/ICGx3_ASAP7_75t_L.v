// Behavioural model of the LVT integrated clock gate cell of drive 3, the same function as drive 1.
module ICGx3_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
