module clock_steps (
  input         clk,
  input         rst_n,
  input         start,
  input [7:0]   length,
  input [139:0] payload,
  input [23:0]  parity
);

  reg clk_before;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    assume (clk != clk_before);
  end

  input_il_miter u_miter (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (start),
    .length  (length),
    .payload (payload),
    .parity  (parity)
  );

endmodule
