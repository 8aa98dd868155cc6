// Reliability table of one lane, a single 128x64 SRAM macro.
// The macro clock pulses only in cycles with an access; the gate opens in scan shift.
module table_ram (
  input  logic        scan_en,
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic clk_gated;

  clock_gate u_gate (
    .clk     (clk),
    .en      (ce),
    .test_en (scan_en),
    .gclk    (clk_gated)
  );

  fakeram7_128x64 u_macro (
    .clk     (clk_gated),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
