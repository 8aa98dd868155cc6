// One grid bank, a two-clock 128x64 register file with a half-word write mask.
// Each macro clock is gated: the write clock pulses only in cycles with a write,
// the read clock only in cycles with a read (the macro's clock pins draw their
// energy on every edge, accessed or not). The gates open in scan shift.
module grid_bank (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [1:0]  whalf,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  logic [63:0] wmask;
  logic        wclk_gated;
  logic        rclk_gated;

  // The two half enables fan out to the 64 mask pins here, as plain nets: the
  // layout's repair buffers them at the macro, where all 32 loads of a half
  // sit, so only two wires cross the bank rows and no library cell needs a
  // simulation model.
  assign wmask = {{32{whalf[1]}}, {32{whalf[0]}}};

  clock_gate u_wgate (
    .clk     (wclk),
    .en      (wen),
    .test_en (scan_en),
    .gclk    (wclk_gated)
  );

  clock_gate u_rgate (
    .clk     (rclk),
    .en      (ren),
    .test_en (scan_en),
    .gclk    (rclk_gated)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wclk_gated),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (rclk_gated),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
