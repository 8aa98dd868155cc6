module apb_tb;
  import pdcch_pkg::*;

  localparam int LANES      = 2;
  localparam int CLK_HALF   = 455;
  localparam int PCLK_HALF  = 5000;
  localparam int RESET_LOW  = 40000;
  localparam int TIMEOUT    = 200;

  // CLOCKS AND RESETS

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  always #(CLK_HALF) clk = ~clk;

  always #(PCLK_HALF) pclk = ~pclk;

  logic core_rst_n;
  logic apb_rst_n;

  reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .scan_mode(1'b0), .rst_out_n(core_rst_n));
  reset_sync u_apb_reset (.clk(pclk), .rst_in_n(presetn), .scan_mode(1'b0), .rst_out_n(apb_rst_n));

  // DUT

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        creq;
  logic        cwrite;
  logic [11:0] caddr;
  logic [31:0] cwdata;
  logic        cack;
  logic [31:0] crdata;
  logic        cerr;

  cfg_set_t    shadow;
  logic        commit;
  logic [5:0]  drop_pulse = '0;
  logic [31:0] status_in = 32'h0003_0215;

  logic [LANES-1:0]        tbl_req;
  logic [LANES-1:0]        tbl_we;
  logic [LANES-1:0][6:0]   tbl_addr;
  logic [LANES-1:0][63:0]  tbl_wdata;
  logic [LANES-1:0]        tbl_ack;
  logic [LANES-1:0][63:0]  tbl_rdata;

  apb_if u_apb (
    .pclk(pclk), .prst_n(apb_rst_n),
    .apb_psel(psel), .apb_penable(penable), .apb_pwrite(pwrite), .apb_paddr(paddr), .apb_pwdata(pwdata),
    .apb_prdata(prdata), .apb_pready(pready), .apb_pslverr(pslverr),
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .creq(creq), .cwrite(cwrite), .caddr(caddr), .cwdata(cwdata), .cack(cack), .crdata(crdata), .cerr(cerr)
  );

  cfg_regs #(.LANES(LANES)) u_cfg (
    .clk(clk), .rst_n(core_rst_n), .scan_en(1'b0),
    .creq(creq), .cwrite(cwrite), .caddr(caddr), .cwdata(cwdata), .cack(cack), .crdata(crdata), .cerr(cerr),
    .shadow(shadow), .commit(commit), .drop_pulse(drop_pulse), .status_in(status_in),
    .tbl_req(tbl_req), .tbl_we(tbl_we), .tbl_addr(tbl_addr), .tbl_wdata(tbl_wdata), .tbl_ack(tbl_ack), .tbl_rdata(tbl_rdata)
  );

  // TABLE STUB

  // Each lane answers after a programmable wait, as a lane does behind a scan.
  logic [63:0] table_mem [LANES][128];
  int          table_wait = 3;

  for (genvar n = 0; n < LANES; n++) begin : g_table
    int count;
    always @(posedge clk) begin
      tbl_ack[n] <= 1'b0;
      if (!tbl_req[n] || tbl_ack[n]) begin
        count <= 0;
      end else if (count < table_wait) begin
        count <= count + 1;
      end else begin
        tbl_ack[n] <= 1'b1;
        count      <= 0;
        if (tbl_we[n]) begin
          table_mem[n][tbl_addr[n]] <= tbl_wdata[n];
        end
        tbl_rdata[n] <= table_mem[n][tbl_addr[n]];
      end
    end
  end

  // SCOREBOARD

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // pready is one cycle long and only inside an access phase
  logic pready_last = 1'b0;
  int   protocol_errors = 0;

  always @(posedge pclk) begin
    if (pready && (!psel || !penable)) begin
      protocol_errors++;
      $display("FAIL %0t pready outside an access phase", $time);
    end
    if (pready && pready_last) begin
      protocol_errors++;
      $display("FAIL %0t pready high for two cycles", $time);
    end
    pready_last <= pready;
  end

  // DROP COUNTER CLOCKS
  // Each counter's gated clock must pulse in exactly the cycles with a count, a clear or reset. The
  // loads are sampled at the rising edge of clk and the pulses counted up to the next falling edge.
  localparam int CLOCK_REPORTS = 5;

  bit drop_clocks_watched = 1'b0;
  int drop_clock_errors = 0;

  for (genvar i = 0; i < 6; i++) begin : g_drop_clock
    int pulses = 0;
    bit load = 1'b0;

    always @(posedge u_cfg.g_drop[i].drop_count_clk) begin
      pulses++;
    end

    always @(posedge clk) begin
      load = !core_rst_n || (drop_pulse[i] && u_cfg.drop_count[i] != 16'hFFFF)
             || (creq && cwrite && caddr[11:2] == 10'h010 + 10'(i));
    end

    always @(negedge clk) begin
      if (drop_clocks_watched && pulses != int'(load)) begin
        drop_clock_errors++;
        if (drop_clock_errors <= CLOCK_REPORTS) begin
          $display("drop counter %0d at %0t: %0d clock pulses, load %0d", i, $time, pulses, load);
        end
      end
      pulses = 0;
    end
  end

  // APB MASTER

  bit abandon = 1'b0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit ended);
    int wait_cycles;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    wait_cycles = 0;
    ended = 1'b0;
    rdata = '0;
    error = 1'b0;
    while (!ended && !abandon && wait_cycles < TIMEOUT) begin
      @(posedge pclk);
      if (pready) begin
        ended = 1'b1;
        rdata = prdata;
        error = pslverr;
      end
      wait_cycles++;
    end
    if (ended) begin
      check(wait_cycles >= 2, $sformatf("transfer to 0x%03h took %0d pclk cycles", address, wait_cycles + 1));
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit ended;
    apb_access(1'b1, address, data, rdata, error, ended);
    check(ended && error == expect_error, $sformatf("write 0x%03h ended %0d error %0d", address, ended, error));
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    bit ended;
    apb_access(1'b0, address, '0, rdata, error, ended);
    check(ended && error == expect_error && rdata == expected,
          $sformatf("read 0x%03h ended %0d error %0d data 0x%08h expected 0x%08h", address, ended, error, rdata, expected));
  endtask

  task automatic release_resets();
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_LOW);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (6) @(posedge pclk);
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(RESET_LOW);
    rst_n = 1'b1;
  endtask

  // TESTS

  logic [31:0] value;
  logic [31:0] rdata;
  bit          error;
  bit          ended;
  logic [31:0] counts [6];

  initial begin
    for (int n = 0; n < LANES; n++) begin
      for (int w = 0; w < 128; w++) begin
        table_mem[n][w] = {n[3:0], w[27:0], 32'hA5A5_0000 + 32'(w)};
      end
    end

    release_resets();
    drop_clocks_watched = 1'b1;

    // register map
    for (int c = 0; c < 3; c++) begin
      apb_write(12'(16 * c + 0), 32'hDEAD_0000 + 32'(c));
      apb_write(12'(16 * c + 4), 32'hFFFF_FFFF);
      apb_write(12'(16 * c + 8), 32'hFFFF_FFFF);
      apb_write(12'(16 * c + 12), 32'h1234_5678 + 32'(c));
    end
    apb_write(12'h030, 32'hFFFF_F123);
    apb_write(12'h034, 32'h0000_0003);
    for (int c = 0; c < 3; c++) begin
      apb_read(12'(16 * c + 0), 32'hDEAD_0000 + 32'(c));
      apb_read(12'(16 * c + 4), 32'h0000_1FFF);
      apb_read(12'(16 * c + 8), 32'h91FF_0333);
      apb_read(12'(16 * c + 12), 32'h0000_5678 + 32'(c));
    end
    apb_read(12'h030, 32'h0000_0123);
    apb_read(12'h034, 32'h0000_0001);
    check(commit == 1'b1 && shadow.carrier_rb == 12'h123 && shadow.cs[1].freq_map == {13'h1FFF, 32'hDEAD_0001}
          && shadow.cs[2].enable && shadow.cs[2].duration == 2'd3 && shadow.cs[0].shift == 9'h1FF
          && shadow.cs[0].n_cce == '0 && shadow.cs[0].lowest_rb == '0, "shadow set outputs");
    apb_read(12'h060, 32'h0003_0215);
    apb_write(12'h060, 32'hFFFF_FFFF);
    apb_read(12'h060, 32'h0003_0215);

    // drop counters count, saturate and clear on write
    @(posedge clk);
    #1 drop_pulse = 6'b101101;
    repeat (3) @(posedge clk);
    #1 drop_pulse = '0;
    apb_read(12'h040, 32'd3);
    apb_read(12'h044, 32'd0);
    apb_read(12'h048, 32'd3);
    apb_read(12'h054, 32'd3);
    apb_write(12'h040, 32'd0);
    apb_read(12'h040, 32'd0);
    apb_read(12'h04C, 32'd3);
    force u_cfg.drop_count[3] = 16'hFFFE;
    @(posedge clk);
    release u_cfg.drop_count[3];
    @(posedge clk);
    #1 drop_pulse = 6'b001000;
    repeat (4) @(posedge clk);
    #1 drop_pulse = '0;
    apb_read(12'h04C, 32'h0000_FFFF);

    // every counter cleared from a count, with no drop in the cycle of the write
    @(posedge clk);
    #1 drop_pulse = '1;
    repeat (2) @(posedge clk);
    #1 drop_pulse = '0;
    counts = '{32'd2, 32'd2, 32'd5, 32'h0000_FFFF, 32'd2, 32'd5};
    for (int i = 0; i < 6; i++) begin
      apb_read(12'h040 + 12'(4 * i), counts[i]);
      apb_write(12'h040 + 12'(4 * i), 32'd0);
      apb_read(12'h040 + 12'(4 * i), 32'd0);
    end

    // unmapped addresses and a lane that is not built
    apb_read(12'h038, 32'd0, 1'b1);
    apb_read(12'h05C, 32'd0, 1'b1);
    apb_read(12'h064, 32'd0, 1'b1);
    apb_read(12'h3FC, 32'd0, 1'b1);
    apb_write(12'h03C, 32'hFFFF_FFFF, 1'b1);
    apb_read(12'h030, 32'h0000_0123);
    apb_read(12'hC00, 32'd0, 1'b1);
    apb_write(12'hC04, 32'd1, 1'b1);

    // table windows, low half staged until the high half
    apb_read(12'h400 + 12'(8 * 5), 32'hA5A5_0005);
    apb_read(12'h404 + 12'(8 * 5), {4'd0, 28'd5});
    apb_write(12'h400 + 12'(8 * 9), 32'h1111_2222);
    check(table_mem[0][9] == {4'd0, 28'd9, 32'hA5A5_0009}, "low half staged only");
    apb_write(12'h404 + 12'(8 * 9), 32'h3333_4444);
    check(table_mem[0][9] == 64'h3333_4444_1111_2222, "table word written with staged half");
    apb_read(12'h800 + 12'(8 * 127), 32'hA5A5_007F);
    apb_write(12'h800 + 12'(8 * 127), 32'h5555_6666);
    apb_write(12'hC00 - 4, 32'h7777_8888);
    apb_read(12'hC00 - 8, 32'h5555_6666);
    apb_read(12'hC00 - 4, 32'h7777_8888);
    table_wait = 40;
    apb_read(12'h404 + 12'(8 * 9), 32'h3333_4444);
    table_wait = 3;

    // APB_STATUS
    apb_read(12'hFFC, 32'd0);
    rst_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_read(12'h030, 32'd0, 1'b1);
    apb_read(12'hFFC, 32'd1);
    apb_write(12'hFFC, 32'd0);
    apb_read(12'hFFC, 32'd1);
    apb_write(12'hFFC, 32'd1);
    apb_read(12'hFFC, 32'd0);
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    apb_read(12'h030, 32'd0);

    // access in the first pclk cycle after rst_n rises, at several clk phases
    for (int delay = 0; delay < 24; delay++) begin
      rst_n = 1'b0;
      #(RESET_LOW);
      @(posedge pclk);
      #(1 + 1250 * (delay % 8));
      rst_n = 1'b1;
      repeat (delay / 8) @(posedge pclk);
      apb_access(1'b0, 12'h030, '0, rdata, error, ended);
      check(ended && !error && rdata == '0, $sformatf("access %0d cycles after rst_n ended %0d error %0d", delay, ended, error));
    end

    // access issued as a 40 ns rst_n pulse begins, at several pclk phases
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge pclk);
      #(1 + 1250 * phase);
      fork
        apb_access(1'b0, 12'h030, '0, rdata, error, ended);
        core_reset_pulse();
      join
      check(ended && error && rdata == '0, $sformatf("access at the start of a core reset, phase %0d: error %0d", phase, error));
      repeat (6) @(posedge pclk);
      apb_write(12'hFFC, 32'd1);
    end

    // clk reset swept over a read and a write
    for (int write = 0; write < 2; write++) begin
      for (int offset = 0; offset < 90; offset++) begin
        repeat (6) @(posedge pclk);
        apb_write(12'h030, 32'h0000_0ABC);
        apb_write(12'hFFC, 32'd1);
        fork
          apb_access(write[0], 12'h030, 32'h0000_0555, rdata, error, ended);
          begin
            @(posedge pclk);
            repeat (offset) @(posedge clk);
            core_reset_pulse();
          end
        join
        check(ended, $sformatf("reset at clk offset %0d write %0d: transfer ended", offset, write));
        if (error) begin
          check(rdata == '0, $sformatf("offset %0d: error with data 0", offset));
        end else if (!write) begin
          check(rdata == 32'h0000_0ABC, $sformatf("offset %0d: read data 0x%08h", offset, rdata));
        end
        wait (rst_n);
        repeat (6) @(posedge pclk);
        apb_read(12'hFFC, {31'd0, error});
        apb_write(12'hFFC, 32'd1);
        apb_write(12'h034, 32'd1);
        apb_read(12'h034, 32'd1);
      end
    end

    // presetn swept over a table write, then an access right after release
    for (int offset = 0; offset < 10; offset++) begin
      for (int slow = 0; slow < 2; slow++) begin
        apb_write(12'h030, 32'h0000_0111);
        apb_write(12'h01C, 32'h0000_4321);
        table_wait = slow ? 150 : 3;
        abandon = 1'b0;
        fork
          apb_access(1'b1, 12'h030, 32'h0000_0222, rdata, error, ended);
          begin
            repeat (offset + 1) @(posedge pclk);
            #2;
            presetn = 1'b0;
            wait (!apb_rst_n);
            abandon = 1'b1;
            #(RESET_LOW - 2 * PCLK_HALF * 2);
            presetn = 1'b1;
          end
        join
        check(!pready, $sformatf("presetn offset %0d: pready low in reset", offset));
        wait (presetn);
        abandon = 1'b0;
        table_wait = 3;
        apb_read(12'h01C, 32'h0000_4321);
        apb_access(1'b0, 12'h030, '0, rdata, error, ended);
        check(ended && !error && (rdata == 32'h111 || rdata == 32'h222), $sformatf("presetn offset %0d: CARRIER 0x%08h", offset, rdata));

        // abandoned table read must not answer the next access
        table_wait = slow ? 150 : 3;
        fork
          apb_access(1'b0, 12'h400 + 12'(8 * 9), '0, rdata, error, ended);
          begin
            repeat (offset + 1) @(posedge pclk);
            #2;
            presetn = 1'b0;
            wait (!apb_rst_n);
            abandon = 1'b1;
            #(RESET_LOW - 2 * PCLK_HALF * 2);
            presetn = 1'b1;
          end
        join
        wait (presetn);
        abandon = 1'b0;
        apb_read(12'h01C, 32'h0000_4321);
        apb_read(12'h404 + 12'(8 * 9), 32'h3333_4444);
        table_wait = 3;
      end
    end

    // access held while the pclk side is in reset
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    fork
      apb_access(1'b0, 12'h01C, '0, rdata, error, ended);
      begin
        repeat (5) @(posedge pclk);
        check(!pready, "held access: no pready in reset");
        presetn = 1'b1;
      end
    join
    check(ended && !error && rdata == 32'h0000_4321, $sformatf("held access served, data 0x%08h", rdata));

    // access in the first pclk cycle after presetn rises
    presetn = 1'b0;
    #(RESET_LOW);
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_access(1'b0, 12'h01C, '0, rdata, error, ended);
    check(ended && !error && rdata == 32'h0000_4321, "access in the first cycle after presetn");

    check(protocol_errors == 0, "pready protocol");
    check(drop_clock_errors == 0, $sformatf("drop counter clocks: %0d cycles with a pulse and no load or a load and no pulse", drop_clock_errors));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
