// Gold sequence scrambler of the lane, 18 bits a cycle.
module lane_scramble (
  input  logic        clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        rst_n,              // the gold registers have no reset value
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic        load,
  input  logic [30:0] load_x2,
  input  logic        advance,
  input  logic [17:0] e_bits,
  output logic [17:0] f_bits
);

  localparam logic [30:0] X1_AT_1600 = 31'h5e485840;   // x1(1600) to x1(1630)

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_step;
  logic [30:0] x2_step;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic        gold_en;
  logic        gold_clk;

  // STEP BOTH REGISTERS BY 18
  always_comb begin
    x1_step[12:0] = x1[30:18];
    x2_step[12:0] = x2[30:18];
    for (int i = 0; i < 18; i++) begin
      x1_step[13 + i] = x1[i + 3] ^ x1[i];
      x2_step[13 + i] = x2[i + 3] ^ x2[i + 2] ^ x2[i + 1] ^ x2[i];
    end
  end

  // Pure data registers, loaded before first use of every DCI.
  always_comb begin
    if (load) begin
      x1_next = X1_AT_1600;
      x2_next = load_x2;
    end else begin
      x1_next = x1_step;
      x2_next = x2_step;
    end
  end

  assign gold_en = load || advance;

  clock_gate u_gold_gate (
    .clk     (clk),
    .en      (gold_en),
    .test_en (scan_en),
    .gclk    (gold_clk)
  );

  always_ff @(posedge gold_clk) begin
    x1 <= x1_next;
    x2 <= x2_next;
  end

  assign f_bits = e_bits ^ x1[17:0] ^ x2[17:0];

endmodule
