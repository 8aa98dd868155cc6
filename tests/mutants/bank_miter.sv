module bank_miter (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [1:0]  whalf,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr
);

  logic [63:0] rdata_design;
  logic [63:0] rdata_mutant;

  grid_bank u_design (
    .scan_en (1'b0),
    .wclk    (wclk),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .whalf   (whalf),
    .rclk    (rclk),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata_design)
  );

  grid_bank_mutant u_mutant (
    .scan_en (1'b0),
    .wclk    (wclk),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .whalf   (whalf),
    .rclk    (rclk),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata_mutant)
  );

  // OUTPUTS
  always_comb begin
    assert (rdata_design == rdata_mutant);
  end

  // MACRO CONTENTS
  // The solver leaves the memories free at the start. They are taken as equal until the first
  // write clock edge, and both write ports then take the same writes, so they stay equal row by row.
  logic written = 1'b0;

  always_ff @(posedge wclk) begin
    written <= 1'b1;
  end

  always_comb begin
    for (int row = 0; row < 128; row++) begin
      if (!written) begin
        assume (u_design.u_macro.mem[row] == u_mutant.u_macro.mem[row]);
      end
`ifndef OUTPUTS_ONLY
      assert (u_design.u_macro.mem[row] == u_mutant.u_macro.mem[row]);
`endif
    end
  end

endmodule
