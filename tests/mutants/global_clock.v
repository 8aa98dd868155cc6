module global_clock;

  reg clk;
  reg clk_before;

  always @($global_clock) begin
    clk_before <= clk;
  end

  always @* begin
    assume (clk != clk_before);
  end

  // Every other input of the miter is left open and becomes free in each step.
  `MITER u_miter (
    .clk (clk)
  );

endmodule
