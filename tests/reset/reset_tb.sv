// Control outputs and spare flops after the minimum resets from an unknown start, in four states.
module reset_tb;

  timeunit 1ps;
  timeprecision 1ps;

  import pdcch_pkg::*;

  localparam int CLK_PS      = 909;
  localparam int RD_CLK_PS   = 2034;
  localparam int PCLK_PS     = 10000;
  localparam int RST_PS      = 40000;          // rst_n and presetn minimum low time
  localparam int RD_RST_PS   = 8 * RD_CLK_PS;  // rd_rst_n minimum low time
  localparam int RUN_PS      = 4000000;
  localparam int READ_DELAY  = 4;              // rd_clk edges from a sampled read to its word

  logic                   clk;
  logic                   rst_n;
  logic                   dci_valid;
  logic                   dci_last;
  logic [63:0]            dci_data;
  logic                   dci_ready;
  logic                   pclk;
  logic                   presetn;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   rd_clk;
  logic                   rd_rst_n;
  logic                   map_rd_en;
  logic [9:0]             map_rd_addr;
  logic [63:0]            map_rd_data;
  logic [1:0]             map_slot_ready;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  bit clk_checked;
  bit pclk_checked;
  bit rd_checked;
  int passed;
  int failed;
  int apb_reads;
  int spares_clocked;
  int spares_held;

  logic [READ_DELAY:0] read_history;

  pdcch_tx dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .dci_valid      (dci_valid),
    .dci_last       (dci_last),
    .dci_data       (dci_data),
    .dci_ready      (dci_ready),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .rd_clk         (rd_clk),
    .rd_rst_n       (rd_rst_n),
    .map_rd_en      (map_rd_en),
    .map_rd_addr    (map_rd_addr),
    .map_rd_data    (map_rd_data),
    .map_slot_ready (map_slot_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_PS / 2) clk = 1'b1;
      #(CLK_PS - CLK_PS / 2) clk = 1'b0;
    end
  end

  initial begin
    rd_clk = 1'b0;
    forever #(RD_CLK_PS / 2) rd_clk = ~rd_clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_PS / 2) pclk = ~pclk;
  end

  // RESETS
  // Every reset is held exactly its minimum from time zero, when all flops are unknown,
  // and released away from the rising edges of its clock.
  initial begin
    rst_n    = 1'b0;
    presetn  = 1'b0;
    rd_rst_n = 1'b0;
    #RD_RST_PS rd_rst_n = 1'b1;
    #(RST_PS - RD_RST_PS);
    rst_n   = 1'b1;
    presetn = 1'b1;
  end

  initial begin
    dci_valid   = 1'b0;
    dci_last    = 1'b0;
    dci_data    = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    map_rd_en   = 1'b0;
    map_rd_addr = '0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
  end

  // CHECKS
  // Outputs are sampled at the falling edge of their domain's clock once that domain's
  // reset has been released.
  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t ps: %s unknown", $time, what);
      end
    end
  endtask

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      clk_checked = 1'b1;
      check(!$isunknown(dci_ready), "dci_ready");
      check(!$isunknown(scan_out), "scan_out");
    end
  end

  always @(negedge pclk) begin
    if (presetn === 1'b1) begin
      pclk_checked = 1'b1;
      check(!$isunknown(apb_pready), "apb_pready");
      check(!$isunknown(apb_pslverr), "apb_pslverr");
    end
  end

  // A word is only looked at where no read was sampled READ_DELAY edges before.
  always @(posedge rd_clk) begin
    read_history <= {read_history[READ_DELAY-1:0], map_rd_en};
  end

  always @(negedge rd_clk) begin
    if (rd_rst_n === 1'b1) begin
      rd_checked = 1'b1;
      check(!$isunknown(map_slot_ready), "map_slot_ready");
      if (read_history[READ_DELAY] === 1'b0) begin
        check(!$isunknown(map_rd_data), "map_rd_data with no read");
      end
    end
  end

  // SPARE FLOPS
  // A spare flop of a netlist has no reset and its D is tied low. It must store 0 one step
  // after the first rising edge at its clock pin and still hold it at the end of the run.
  task automatic check_spare(input logic stored, input string name, input bit first);
    if (stored === 1'b0) begin
      passed++;
      if (first) begin
        spares_clocked++;
      end else begin
        spares_held++;
      end
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t ps: %s holds %b %s, its D is tied low", $time, name, stored,
                 first ? "after its first clock edge" : "at the end of the run");
      end
    end
  endtask

  `include "spare_checks.svh"

  // TRAFFIC AFTER RESET
  // A few reads on each side, so the outputs are also seen while serving.
  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_psel  <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_reads++;
  endtask

  initial begin
    read_history = '0;
    #(RST_PS + 2 * PCLK_PS);
    fork
      begin
        apb_read(12'hFFC);
        apb_read(12'h060);
        apb_read(12'h034);
      end
      begin
        for (int i = 0; i < 8; i++) begin
          @(posedge rd_clk);
          map_rd_en   <= i[0];
          map_rd_addr <= 10'(i);
        end
        @(posedge rd_clk);
        map_rd_en <= 1'b0;
      end
    join
  end

  initial begin
    #RUN_PS;
    if (!clk_checked || !pclk_checked || !rd_checked) begin
      $display("FAIL a domain was never checked (clk %0d, pclk %0d, rd_clk %0d)", clk_checked, pclk_checked, rd_checked);
      failed++;
    end
    if (apb_reads != 3) begin
      $display("FAIL %0d of 3 APB reads ended", apb_reads);
      failed++;
    end
    check_spares_held();
    $display("%0d of %0d spare flops at 0 after their first clock edge, %0d at the end of the run", spares_clocked,
             SPARE_FLOPS, spares_held);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("reset simulation failed");
    end
    $finish;
  end

endmodule
