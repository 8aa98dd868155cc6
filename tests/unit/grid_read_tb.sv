module grid_read_tb;
  import pdcch_pkg::*;

  localparam int LATENCY = 4;
  localparam int READS   = 6000;

  logic clk;
  logic rd_clk;
  logic rd_rst_n = 1'b0;

  initial begin
    clk = 1'b0;
    forever #455 clk = ~clk;
  end

  initial begin
    rd_clk = 1'b0;
    #300;
    forever #1017 rd_clk = ~rd_clk;
  end

  // DUT AND BANKS
  logic             map_rd_en;
  logic [9:0]       map_rd_addr;
  logic [63:0]      map_rd_data;
  logic [1:0]       map_slot_ready;
  logic [1:0]       slot_ready;
  logic [7:0]       bank_ren;
  logic [7:0][6:0]  bank_raddr;
  logic [7:0][63:0] bank_rdata;
  logic [7:0]       bank_wen;
  logic [7:0][6:0]  bank_waddr;
  logic [7:0][63:0] bank_wdata;

  grid_read dut (
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .scan_en        (1'b0),
    .map_rd_en      (map_rd_en),
    .map_rd_addr    (map_rd_addr),
    .map_rd_data    (map_rd_data),
    .map_slot_ready (map_slot_ready),
    .slot_ready     (slot_ready),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .bank_rdata     (bank_rdata)
  );

  for (genvar k = 0; k < 8; k++) begin : g_bank
    grid_bank u_bank (
      .scan_en (1'b0),
      .wclk  (clk),
      .wen   (bank_wen[k]),
      .waddr (bank_waddr[k]),
      .wdata (bank_wdata[k]),
      .whalf (2'b11),
      .rclk  (rd_clk),
      .ren   (bank_ren[k]),
      .raddr (bank_raddr[k]),
      .rdata (bank_rdata[k])
    );
  end

  // CHECKS
  int passed = 0;
  int failed = 0;
  int cycle;

  initial cycle = 0;

  always @(posedge rd_clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL rd cycle %0d: %s", cycle, what);
      end
    end
  endtask

  logic [63:0] contents [1024];

  // A request driven at the falling edge in cycle t is sampled at the edge
  // that starts cycle t + 1, so its data is on the port in cycle t + 5 and
  // its bank read enable in cycle t + 2.
  typedef struct {
    bit         enabled;
    bit         served;
    logic [9:0] address;
  } request_t;

  request_t ring [16];
  bit       random_reads = 1'b0;
  int       reads_served;
  int       zero_reads;

  function automatic logic [63:0] word_value(logic [9:0] address);
    if (address[8:0] > 9'd410 && address[8:0] != 9'(STATUS_WORD)) begin
      return 64'd0;
    end
    return contents[address];
  endfunction

  always @(negedge rd_clk) begin
    request_t old;

    // reset clears every request still in the pipeline
    if (!rd_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        ring[i].served = 1'b0;
      end
      check(map_rd_data === 64'd0 && map_slot_ready === 2'd0, "outputs zero in reset");
    end else begin
      old = ring[(cycle - LATENCY - 1) % 16];
      if (old.enabled && old.served) begin
        check(map_rd_data === word_value(old.address),
              $sformatf("read of %0d: %h, expected %h", old.address, map_rd_data, word_value(old.address)));
        reads_served++;
      end else begin
        check(map_rd_data === 64'd0, $sformatf("data %h without a served read", map_rd_data));
        zero_reads++;
      end
    end

    // one bank read for an enabled, stored word, one edge after sampling
    begin
      request_t last;

      last = ring[(cycle - 2) % 16];
      if (rd_rst_n && last.served && last.enabled && word_value(last.address) !== 64'd0) begin
        check(bank_ren == 8'(1 << last.address[2:0]), $sformatf("bank_ren %b for word %0d", bank_ren, last.address));
        check(bank_raddr[last.address[2:0]] == {last.address[9], last.address[8:3]}, "bank row");
      end else if (rd_rst_n && !(last.served && last.enabled)) begin
        check(bank_ren == 8'd0, $sformatf("bank_ren %b without a read", bank_ren));
      end
    end

    if (random_reads) begin
      request_t entry;

      entry.enabled = $urandom_range(0, 3) != 0;
      entry.served  = rd_rst_n;
      case ($urandom_range(0, 7))
        0: entry.address = {1'($urandom), 9'(STATUS_WORD)};
        1: entry.address = {1'($urandom), 9'($urandom_range(411, 510))};
        default: entry.address = {1'($urandom), 9'($urandom_range(0, 410))};
      endcase
      map_rd_en   = entry.enabled;
      map_rd_addr = entry.enabled ? entry.address : 10'($urandom);
      ring[cycle % 16] = entry;
    end else begin
      map_rd_en = 1'b0;
      map_rd_addr = 10'($urandom);
      ring[cycle % 16] = '{enabled: 1'b0, served: 1'b1, address: '0};
    end
  end

  // BANK LOAD THROUGH THE WRITE PORTS
  task automatic load_banks();
    for (int row = 0; row < 128; row++) begin
      @(negedge clk);
      for (int k = 0; k < 8; k++) begin
        logic [63:0] value;

        value = {$urandom, $urandom};
        bank_wen[k]   = 1'b1;
        bank_waddr[k] = 7'(row);
        bank_wdata[k] = value;
        contents[{row[6], 6'(row[5:0]), 3'(k)}] = value;
      end
    end
    @(negedge clk);
    bank_wen = '0;
  endtask

  // like a reset synchronizer's output, just after a rising edge
  task automatic set_reset(logic value);
    @(posedge rd_clk);
    #50;
    rd_rst_n = value;
  endtask

  // SLOT READY
  task automatic change_ready(logic [1:0] value);
    logic [1:0] previous;

    previous = map_slot_ready;
    @(posedge clk);
    #100;
    slot_ready = value;
    @(posedge rd_clk);
    @(posedge rd_clk);
    #10;
    check(map_slot_ready == previous, $sformatf("map_slot_ready %b moved within two edges", map_slot_ready));
    @(posedge rd_clk);
    @(posedge rd_clk);
    #10;
    check(map_slot_ready == value, $sformatf("map_slot_ready %b, expected %b within four edges", map_slot_ready, value));
  endtask

  initial begin
    map_rd_en    = 1'b0;
    map_rd_addr  = '0;
    slot_ready   = 2'b00;
    bank_wen     = '0;
    bank_waddr   = '0;
    bank_wdata   = '0;
    reads_served = 0;
    zero_reads   = 0;
    for (int i = 0; i < 16; i++) begin
      ring[i] = '{enabled: 1'b0, served: 1'b0, address: '0};
    end

    load_banks();
    repeat (8) @(negedge rd_clk);
    rd_rst_n = 1'b1;
    repeat (2) @(negedge rd_clk);

    // slot-ready synchronizer
    change_ready(2'b01);
    change_ready(2'b11);
    change_ready(2'b10);
    change_ready(2'b00);

    // random reads, one a cycle
    random_reads = 1'b1;
    repeat (READS) @(negedge rd_clk);

    // reset in mid-traffic, at its minimum length, and reads right after it
    for (int i = 0; i < 6; i++) begin
      repeat ($urandom_range(1, 9)) @(negedge rd_clk);
      slot_ready = 2'b11;
      repeat (6) @(negedge rd_clk);
      set_reset(1'b0);
      repeat (8) @(negedge rd_clk);
      set_reset(1'b1);
      repeat (40) @(negedge rd_clk);
      check(map_slot_ready == 2'b11, "map_slot_ready back after reset");
    end

    random_reads = 1'b0;
    repeat (8) @(negedge rd_clk);
    $display("%0d reads served, %0d cycles without data", reads_served, zero_reads);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
