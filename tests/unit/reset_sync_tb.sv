module reset_sync_tb;

  logic clk;
  logic rst_in_n;
  logic scan_mode;
  logic rst_out_n;

  initial begin
    clk = 1'b0;
    forever #455 clk = ~clk;
  end

  reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_out_n)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // raw reset at the last two rising edges, newest first
  logic [1:0] sampled;

  always @(posedge clk) begin
    sampled <= {sampled[0], rst_in_n};
  end

  // FUNCTIONAL MODE
  // The raw reset changes between edges, and the output must hold until the second edge.
  task automatic functional_cycle(logic level);
    @(negedge clk);
    rst_in_n = level;
    #1;
    check(rst_out_n === sampled[1],
          $sformatf("functional mode: output %b moved with the raw reset %b", rst_out_n, level));
    @(posedge clk);
    #50;
    check(rst_out_n === sampled[1],
          $sformatf("functional mode: output %b, raw reset two edges before %b", rst_out_n, sampled[1]));
  endtask

  task automatic functional_change(logic level, string what);
    logic held;

    held = rst_out_n;
    @(negedge clk);
    rst_in_n = level;
    #1;
    check(rst_out_n === held, $sformatf("functional mode, %s: output %b at once", what, rst_out_n));
    @(posedge clk);
    #50;
    check(rst_out_n === held, $sformatf("functional mode, %s: output %b one clock later", what, rst_out_n));
    @(posedge clk);
    #50;
    check(rst_out_n === level, $sformatf("functional mode, %s: output %b two clocks later", what, rst_out_n));
  endtask

  // SCAN MODE
  // The raw reset changes at any point of the cycle and must reach the output at once.
  task automatic scan_change(logic level, int delay, string what);
    @(posedge clk);
    #(delay);
    rst_in_n = level;
    #1;
    check(rst_out_n === level, $sformatf("scan mode, %s: output %b, raw reset %b", what, rst_out_n, level));
    @(posedge clk);
    #50;
    check(rst_out_n === level, $sformatf("scan mode, %s: output %b after the edge", what, rst_out_n));
  endtask

  initial begin
    logic level;

    scan_mode = 1'b0;
    rst_in_n  = 1'b0;
    repeat (3) @(posedge clk);

    functional_change(1'b1, "raw reset released");
    repeat (3) functional_cycle(1'b1);
    functional_change(1'b0, "raw reset asserted");
    repeat (3) functional_cycle(1'b0);
    functional_change(1'b1, "raw reset released again");

    // single-cycle pulses and random levels
    functional_cycle(1'b0);
    functional_cycle(1'b1);
    functional_cycle(1'b1);
    functional_cycle(1'b0);
    functional_cycle(1'b1);
    repeat (200) functional_cycle(1'($urandom_range(0, 1)));

    scan_mode = 1'b1;
    scan_change(1'b1, 100, "raw reset high");
    scan_change(1'b0, 100, "raw reset asserted while the clock is high");
    scan_change(1'b1, 100, "raw reset released while the clock is high");
    scan_change(1'b0, 600, "raw reset asserted while the clock is low");
    scan_change(1'b1, 600, "raw reset released while the clock is low");
    repeat (200) begin
      level = 1'($urandom_range(0, 1));
      scan_change(level, $urandom_range(10, 890), level ? "random raw reset released" : "random raw reset asserted");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
