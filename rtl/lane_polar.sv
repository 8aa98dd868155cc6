// Polar transform over 512 points, run in place on the u register.
module lane_polar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         shift_valid,
  input  logic [15:0]  shift_bits,
  input  logic         start,
  output logic         done,
  output logic [511:0] d
);

  logic [2:0]   step;                      // butterfly levels 0-2, 3-5, 6-8, one-hot
  logic [511:0] levels_low;
  logic [511:0] levels_middle;
  logic [511:0] levels_high;
  logic [511:0] d_next;
  logic         d_en;
  logic         d_clk;

  // Three butterfly levels, so every bit is at most three XORs deep.
  function automatic logic [511:0] butterfly(logic [511:0] x, int first);
    for (int level = first; level < first + 3; level++) begin
      for (int i = 0; i < 512; i++) begin
        if ((i & (1 << level)) == 0) begin
          x[i] = x[i] ^ x[i + (1 << level)];
        end
      end
    end
    return x;
  endfunction

  assign levels_low = butterfly(d, 0);
  assign levels_middle = butterfly(d, 3);
  assign levels_high = butterfly(d, 6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end
    else begin
      step <= {step[1:0], start};
      done <= step[2];
    end
  end

  // U AND D REGISTER
  always_comb begin
    if (shift_valid) begin
      d_next = {shift_bits, d[511:16]};
    end
    else if (step[0]) begin
      d_next = levels_low;
    end
    else if (step[1]) begin
      d_next = levels_middle;
    end
    else begin
      d_next = levels_high;
    end
  end

  assign d_en = shift_valid || (|step);

  clock_gate u_d_gate (
    .clk     (clk),
    .en      (d_en),
    .test_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d <= d_next;
  end

endmodule
