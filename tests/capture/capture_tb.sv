// Capture and at-speed capture of the stitched netlist against the RTL from the same state.
module capture_tb;

  import pdcch_pkg::*;

  localparam int PATTERNS = 4;  // per clock and pulse count

  // PORTS
  logic                   gates_clk;
  logic                   gates_rd_clk;
  logic                   gates_pclk;
  logic                   rtl_clk;
  logic                   rtl_rd_clk;
  logic                   rtl_pclk;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  logic                   dci_valid;
  logic                   dci_last;
  logic [63:0]            dci_data;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [11:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic                   map_rd_en;
  logic [9:0]             map_rd_addr;

  logic                   gates_dci_ready;
  logic [31:0]            gates_apb_prdata;
  logic                   gates_apb_pready;
  logic                   gates_apb_pslverr;
  logic [63:0]            gates_map_rd_data;
  logic [1:0]             gates_map_slot_ready;
  logic                   rtl_dci_ready;
  logic [31:0]            rtl_apb_prdata;
  logic                   rtl_apb_pready;
  logic                   rtl_apb_pslverr;
  logic [63:0]            rtl_map_rd_data;
  logic [1:0]             rtl_map_slot_ready;
  logic [SCAN_CHAINS-1:0] rtl_scan_out;

  pdcch_tx_gates gates (
    .clk            (gates_clk),
    .rst_n          (1'b1),
    .dci_valid      (dci_valid),
    .dci_last       (dci_last),
    .dci_data       (dci_data),
    .dci_ready      (gates_dci_ready),
    .pclk           (gates_pclk),
    .presetn        (1'b1),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (gates_apb_prdata),
    .apb_pready     (gates_apb_pready),
    .apb_pslverr    (gates_apb_pslverr),
    .rd_clk         (gates_rd_clk),
    .rd_rst_n       (1'b1),
    .map_rd_en      (map_rd_en),
    .map_rd_addr    (map_rd_addr),
    .map_rd_data    (gates_map_rd_data),
    .map_slot_ready (gates_map_slot_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  pdcch_tx rtl (
    .clk            (rtl_clk),
    .rst_n          (1'b1),
    .dci_valid      (dci_valid),
    .dci_last       (dci_last),
    .dci_data       (dci_data),
    .dci_ready      (rtl_dci_ready),
    .pclk           (rtl_pclk),
    .presetn        (1'b1),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (rtl_apb_prdata),
    .apb_pready     (rtl_apb_pready),
    .apb_pslverr    (rtl_apb_pslverr),
    .rd_clk         (rtl_rd_clk),
    .rd_rst_n       (1'b1),
    .map_rd_en      (map_rd_en),
    .map_rd_addr    (map_rd_addr),
    .map_rd_data    (rtl_map_rd_data),
    .map_slot_ready (rtl_map_slot_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (rtl_scan_out)
  );

  // CHAIN VIEW
  // The include holds the view's tables, the state per flop (value is the RTL register bit
  // loaded, expected the RTL's bit after the capture pulses, loaded and unloaded the stored
  // value of the netlist's flop) and the tasks that move it to and from both designs.
  `include "capture_view.svh"

  int failures;
  int compared_total;
  int spare_total;
  bit seen [VIEW_CHAINS][VIEW_LONGEST];  // compared in at least one pattern

  // TESTER CYCLES
  // Inputs change while every clock is low, and the pulsed clocks rise half way through the
  // cycle and fall at its end. The netlist runs without delays, so the cycle length does
  // not matter, and the at-speed pulses take the same cycle.
  task automatic cycle(input bit [2:0] gates_pulse, input bit [2:0] rtl_pulse);
    #5;
    {gates_pclk, gates_rd_clk, gates_clk} = gates_pulse;
    {rtl_pclk, rtl_rd_clk, rtl_clk}       = rtl_pulse;
    #5;
    {gates_pclk, gates_rd_clk, gates_clk} = '0;
    {rtl_pclk, rtl_rd_clk, rtl_clk}       = '0;
  endtask

  // LOAD
  // Every chain shifts on its own clock, all three in phase as in shift mode. The bit for
  // position p goes in p shifts before the end of the load, so a shorter chain takes its
  // bits in the last shifts.
  task automatic load();
    scan_en = 1'b1;
    for (int shift = 0; shift < VIEW_LONGEST; shift++) begin
      for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
        int position = VIEW_LONGEST - 1 - shift;
        scan_in[chain] = position < VIEW_LENGTH[chain]
          ? value[chain][position] ^ view_rtl_inverted[chain][position] ^ view_scan_inverted[chain][position]
          : 1'b0;
      end
      cycle(3'b111, 3'b000);
    end
    scan_in = '0;
  endtask

  // UNLOAD
  // The last flop shows on scan_out before the first shift.
  task automatic unload();
    scan_en = 1'b1;
    for (int shift = 0; shift < VIEW_LONGEST; shift++) begin
      for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
        int position = VIEW_LENGTH[chain] - 1 - shift;
        if (position >= 0) begin
          unloaded[chain][position] = scan_out[chain] ^ VIEW_OUT_INVERTED[chain] ^ view_scan_inverted[chain][position];
        end
      end
      cycle(3'b111, 3'b000);
    end
  endtask

  // ONE PATTERN
  task automatic pattern(input int clock, input int pulses, input int number);
    string clock_name;
    int compared;
    int masked;
    int rtl_only;
    int mismatches;
    int load_errors;
    int held;
    int sram_masked;
    int spares;

    clock_name = clock == 0 ? "clk" : clock == 1 ? "rd_clk" : "pclk";

    for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
      for (int position = 0; position < VIEW_LENGTH[chain]; position++) begin
        value[chain][position] = 1'($urandom());
      end
    end
    dci_valid   = 1'($urandom());
    dci_last    = 1'($urandom());
    dci_data    = {$urandom(), $urandom()};
    apb_psel    = 1'($urandom());
    apb_penable = 1'($urandom());
    apb_pwrite  = 1'($urandom());
    apb_paddr   = 12'($urandom());
    apb_pwdata  = $urandom();
    map_rd_en   = 1'($urandom());
    map_rd_addr = 10'($urandom());

    load();

    // The load is read back at every flop before the capture, which checks the view's
    // order and inversions apart from the capture logic.
    view_read_netlist();
    load_errors = 0;
    for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
      for (int position = 0; position < VIEW_LENGTH[chain]; position++) begin
        if (loaded[chain][position] !== (value[chain][position] ^ view_rtl_inverted[chain][position])) begin
          if (load_errors < 10) begin
            $display("FAIL load %s pulses %0d pattern %0d: chain %0d position %0d %s holds %b, view gives %b",
                     clock_name, pulses, number, chain, position, view_name[chain][position],
                     loaded[chain][position], value[chain][position] ^ view_rtl_inverted[chain][position]);
          end
          load_errors++;
        end
      end
    end

    // CAPTURE
    // scan_en falls with every clock low, so each clock gate's latch takes its functional
    // enable from the loaded state before the first pulse. The synchronizer flops took
    // known values in the shift, which the tester cannot rely on, so they start unknown.
    scan_en = 1'b0;
    view_deposit_rtl();
    view_unknown_plain();
    #10;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      cycle(3'(1 << clock), 3'(1 << clock));
    end
    #10;
    view_read_rtl();

    unload();

    // COMPARE
    // A flop may be unknown or differ only where the view has an SRAM output or a
    // synchronizer reach it within the pulses given. The two designs resolve an unknown in
    // their own ways there (the RTL takes an unknown select as false, a clock gate cell with
    // an unknown enable passes the edge), so such a flop is masked. Elsewhere the RTL alone
    // can be unknown, where a random state selects outside an array (a state the design
    // never reaches); such flops are counted apart and not compared. Flops of the other
    // clocks must hold their load. A spare flop has no RTL register. Its D is tied low, and
    // it must unload 0 after any pulse of its own clock. These compares are counted apart.
    compared = 0;
    spares = 0;
    masked = 0;
    sram_masked = 0;
    rtl_only = 0;
    mismatches = 0;
    held = 0;
    for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
      for (int position = 0; position < VIEW_LENGTH[chain]; position++) begin
        logic observed;
        bit   maskable;
        observed = unloaded[chain][position] ^ view_rtl_inverted[chain][position];
        maskable = view_unknown[chain][position] != 0 && view_unknown[chain][position] <= pulses;
        if (VIEW_CLOCK[chain] != clock) begin
          held++;
          if (observed !== value[chain][position]) begin
            if (mismatches < 10) begin
              $display("FAIL held %s pulses %0d pattern %0d: chain %0d position %0d %s gives %b, loaded %b",
                       clock_name, pulses, number, chain, position, view_name[chain][position],
                       observed, value[chain][position]);
            end
            mismatches++;
          end
        end else if (view_spare[chain][position]) begin
          spares++;
          seen[chain][position] = 1'b1;
          if (observed !== 1'b0) begin
            if (mismatches < 10) begin
              $display("FAIL spare %s pulses %0d pattern %0d: chain %0d position %0d %s gives %b, its D is tied low",
                       clock_name, pulses, number, chain, position, view_name[chain][position], observed);
            end
            mismatches++;
          end
        end else if (maskable && ($isunknown({observed, expected[chain][position]}) || observed !== expected[chain][position])) begin
          masked++;
          sram_masked += view_sram[chain][position];
        end else if ($isunknown(expected[chain][position]) && !$isunknown(observed)) begin
          if (rtl_only < 3) begin
            $display("unknown in the RTL alone %s pulses %0d pattern %0d: %s", clock_name, pulses, number,
                     view_name[chain][position]);
          end
          rtl_only++;
        end else begin
          compared++;
          seen[chain][position] = 1'b1;
          if ($isunknown(observed) || observed !== expected[chain][position]) begin
            if (mismatches < 10) begin
              $display("FAIL capture %s pulses %0d pattern %0d: chain %0d position %0d %s gives %b, RTL %b",
                       clock_name, pulses, number, chain, position, view_name[chain][position],
                       observed, expected[chain][position]);
            end
            mismatches++;
          end
        end
      end
    end

    $display("%s pulses %0d pattern %0d: %0d compared, %0d spare flops compared, %0d masked (%0d capture an SRAM output), %0d unknown in the RTL alone, %0d mismatches, %0d held on other clocks, %0d load errors",
             clock_name, pulses, number, compared, spares, masked, sram_masked, rtl_only, mismatches, held, load_errors);
    if (compared == 0) begin
      $display("FAIL %s pulses %0d pattern %0d: no flop compared", clock_name, pulses, number);
      failures++;
    end
    failures += mismatches + load_errors;
    compared_total += compared;
    spare_total += spares;
  endtask

  // PATTERNS
  initial begin
    {gates_pclk, gates_rd_clk, gates_clk} = '0;
    {rtl_pclk, rtl_rd_clk, rtl_clk}       = '0;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    failures  = 0;
    compared_total = 0;
    spare_total = 0;
    view_setup();
    if (VIEW_CHAINS != SCAN_CHAINS) begin
      $fatal(1, "the view lists %0d chains, the design has %0d", VIEW_CHAINS, SCAN_CHAINS);
    end

    for (int clock = 0; clock < 3; clock++) begin
      for (int pulses = 1; pulses <= 2; pulses++) begin
        for (int number = 0; number < PATTERNS; number++) begin
          pattern(clock, pulses, number);
        end
      end
    end

    begin
      int never;
      int spares_never;
      never = 0;
      spares_never = 0;
      for (int chain = 0; chain < VIEW_CHAINS; chain++) begin
        for (int position = 0; position < VIEW_LENGTH[chain]; position++) begin
          if (!seen[chain][position]) begin
            $display("never compared: chain %0d position %0d %s", chain, position, view_name[chain][position]);
            never++;
            spares_never += view_spare[chain][position];
          end
        end
      end
      $display("%0d of %0d flops compared in at least one pattern (%0d of %0d spare flops)", VIEW_FLOPS - never,
               VIEW_FLOPS, VIEW_SPARES - spares_never, VIEW_SPARES);
    end
    $display("capture: %0d flop captures compared, %0d spare flop captures compared, %0d failures", compared_total,
             spare_total, failures);
    if (failures > 0) begin
      $error("capture simulation failed");
    end
    $finish;
  end

endmodule
