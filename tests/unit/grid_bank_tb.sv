module grid_bank_tb;

  localparam int ACCESSES = 3000;

  logic wclk;
  logic rclk;

  initial begin
    wclk = 1'b0;
    forever #454 wclk = ~wclk;
  end

  initial begin
    rclk = 1'b0;
    #301;
    forever #1016 rclk = ~rclk;
  end

  // DUT
  logic        scan_en;
  logic        wen;
  logic [6:0]  waddr;
  logic [63:0] wdata;
  logic [1:0]  whalf;
  logic        ren;
  logic [6:0]  raddr;
  logic [63:0] rdata;

  grid_bank dut (
    .scan_en (scan_en),
    .wclk    (wclk),
    .wen     (wen),
    .waddr   (waddr),
    .wdata   (wdata),
    .whalf   (whalf),
    .rclk    (rclk),
    .ren     (ren),
    .raddr   (raddr),
    .rdata   (rdata)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // MACRO CLOCK PINS
  // Each pin must pulse in exactly the cycles whose access enable is high, or in every cycle
  // in scan shift. The enables are sampled at the edge of the ungated clock, and the pin's
  // pulse is judged at the next falling edge, where the next cycle's stimulus is driven. The
  // write clock's edges fall on even and the read clock's on odd time steps, so no input
  // changes at an edge of the other clock.
  bit write_pulse = 1'b0;
  bit read_pulse  = 1'b0;
  bit write_expected = 1'b0;
  bit read_expected  = 1'b0;
  int write_pulses = 0;
  int read_pulses = 0;

  always @(posedge wclk) begin
    write_expected = wen || scan_en;
  end

  always @(posedge rclk) begin
    read_expected = ren || scan_en;
  end

  always @(posedge dut.u_macro.wclk) begin
    write_pulse = 1'b1;
    write_pulses++;
  end

  always @(posedge dut.u_macro.rclk) begin
    read_pulse = 1'b1;
    read_pulses++;
  end

  // STIMULUS
  // All rows are written first. Later writes go to the rows whose bit 6 is write_side and reads
  // to the other rows, so no read meets a write to its row.
  logic [63:0] contents [128];
  logic [63:0] expected_rdata;
  int          load_row = 0;
  bit          writing = 1'b0;
  bit          reading = 1'b0;
  bit          write_side = 1'b0;
  int          writes_done = 0;
  int          reads_done = 0;

  always @(negedge wclk) begin
    check(write_pulse == write_expected, $sformatf("write clock pin %s, expected %s",
          write_pulse ? "pulsed" : "idle", write_expected ? "a pulse" : "none"));
    write_pulse = 1'b0;

    wdata = {$urandom, $urandom};
    if (load_row < 128) begin
      wen = 1'b1;
      waddr = 7'(load_row);
      whalf = 2'b11;
      load_row++;
    end else begin
      wen = writing && $urandom_range(0, 2) != 0;
      waddr = {write_side, 6'($urandom)};
      whalf = 2'($urandom_range(1, 3));
    end
    if (wen) begin
      if (whalf[0]) contents[waddr][31:0] = wdata[31:0];
      if (whalf[1]) contents[waddr][63:32] = wdata[63:32];
      writes_done++;
    end
  end

  always @(negedge rclk) begin
    check(read_pulse == read_expected, $sformatf("read clock pin %s, expected %s",
          read_pulse ? "pulsed" : "idle", read_expected ? "a pulse" : "none"));
    read_pulse = 1'b0;

    // rdata holds without a read
    if (ren) begin
      expected_rdata = contents[raddr];
    end
    if (reading) begin
      check(rdata === expected_rdata, $sformatf("rdata %h, expected %h", rdata, expected_rdata));
    end

    ren = reading && $urandom_range(0, 2) == 0;
    raddr = {!write_side, 6'($urandom)};
    if (ren) begin
      reads_done++;
    end
  end

  initial begin
    scan_en = 1'b0;
    wen     = 1'b0;
    waddr   = '0;
    wdata   = '0;
    whalf   = '0;
    ren     = 1'b0;
    raddr   = '0;

    wait (load_row == 128);
    repeat (2) @(negedge rclk);

    // writes to the low rows with random gaps and halves, reads of the high rows
    writing = 1'b1;
    expected_rdata = rdata;
    reading = 1'b1;
    repeat (ACCESSES) @(negedge rclk);

    // the other way round
    writing = 1'b0;
    reading = 1'b0;
    repeat (4) @(negedge rclk);
    write_side = 1'b1;
    writing = 1'b1;
    reading = 1'b1;
    repeat (ACCESSES) @(negedge rclk);

    // scan shift opens both gates, and no access is made
    writing = 1'b0;
    reading = 1'b0;
    repeat (4) @(negedge rclk);
    scan_en = 1'b1;
    repeat (8) @(negedge rclk);
    scan_en = 1'b0;
    repeat (4) @(negedge rclk);

    $display("%0d writes, %0d reads, %0d write and %0d read clock pulses", writes_done, reads_done,
             write_pulses, read_pulses);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
