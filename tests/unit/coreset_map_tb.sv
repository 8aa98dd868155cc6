module coreset_map_tb;

  import pdcch_pkg::*;
  import pdcch_model_pkg::*;

  localparam int DCIS    = 300;
  localparam int TIMEOUT = 400;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // DUT
  logic         start;
  coreset_cfg_t cfg;
  logic [7:0]   first_cce;
  logic [2:0]   al_code;
  logic         done;
  logic [269:0] rb_map;
  logic [6:0]   reg_count;
  logic [5:0]   first_rbs;
  logic [8:0]   first_base;
  logic [44:0]  later_groups;

  coreset_map dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .cfg          (cfg),
    .first_cce    (first_cce),
    .al_code      (al_code),
    .done         (done),
    .rb_map       (rb_map),
    .reg_count    (reg_count),
    .first_rbs    (first_rbs),
    .first_base   (first_base),
    .later_groups (later_groups)
  );

  // CHECKS
  int passed = 0;
  int failed = 0;
  int dci = 0;

  task automatic check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed < 30) begin
        $display("FAIL DCI %0d: %s", dci, what);
      end
    end
  endtask

  // DIVISOR
  // The restoring divisions read N_REG / L in every DIVIDE cycle, so it must be in place from
  // the first one, whatever the DCI before or a reset left behind.
  localparam logic [2:0] DIVIDE = 3'd2;       // the sequencer's code

  int  divisor;
  int  divide_cycles = 0;
  bit  mapping = 1'b0;

  always @(negedge clk) begin
    if (rst_n && mapping && dut.state == DIVIDE) begin
      divide_cycles++;
      check(int'(dut.bundles_total) == divisor, $sformatf("N_REG / L %0d in DIVIDE step %0d, expected %0d",
            dut.bundles_total, dut.step, divisor));
    end
  end

  // CONFIGURATION
  // Interleaved sets keep N_REG a multiple of L R, as software must.
  function automatic coreset_cfg_t random_coreset();
    coreset_cfg_t cs;
    int           groups;
    int           rows;
    int           size;

    cs = '0;
    cs.enable = 1'b1;
    cs.duration = 2'($urandom_range(3, 1));
    cs.interleaved = 1'($urandom);
    cs.bundle6 = 1'($urandom);
    cs.interleaver = 2'($urandom_range(2, 0));
    cs.shift = 9'($urandom_range(274, 0));
    rows = cs.interleaver == 0 ? 2 : (cs.interleaver == 1 ? 3 : 6);
    size = model_bundle_size(cs);
    do begin
      groups = $urandom_range(45, 1);
    end while (cs.interleaved && (6 * groups * int'(cs.duration) / size) % rows != 0);

    while (model_groups(cs) < groups) begin
      cs.freq_map[$urandom_range(44, 0)] = 1'b1;
    end
    return cs;
  endfunction

  // ONE DCI
  task automatic map_dci(bit reset_inside);
    cfg_set_t    set;
    reg_write_t  regs [$];
    logic [269:0] expected_map;
    int          al;
    int          first_group;
    int          cycles;

    set = '0;
    set.cs[0] = random_coreset();
    set = model_derive(set);
    do begin
      al_code = 3'($urandom_range(4, 0));
      al = 1 << al_code;
    end while (al > int'(set.cs[0].n_cce));
    first_cce = 8'($urandom_range(int'(set.cs[0].n_cce) - al, 0));
    cfg = set.cs[0];
    divisor = 6 * model_groups(cfg) * int'(cfg.duration) / model_bundle_size(cfg);
    start = 1'b1;
    mapping = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // a reset in mid-map leaves the next DCI to find the map idle
    if (reset_inside) begin
      repeat ($urandom_range(20, 1)) @(negedge clk);
      rst_n = 1'b0;
      mapping = 1'b0;
      repeat (3) @(negedge clk);
      rst_n = 1'b1;
      @(negedge clk);
      return;
    end

    cycles = 0;
    while (!done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    mapping = 1'b0;
    check(done, "no done");

    model_dci_regs(set, 0, int'(first_cce), al, regs);
    expected_map = '0;
    foreach (regs[r]) begin
      if (regs[r].symbol == 0) begin
        expected_map[regs[r].rb] = 1'b1;
      end
    end
    first_group = 0;
    while (first_group < 44 && expected_map[6 * first_group +: 6] == '0) begin
      first_group++;
    end
    check(rb_map == expected_map, $sformatf("RB map %h, expected %h", rb_map, expected_map));
    check(int'(reg_count) == $countones(expected_map), $sformatf("%0d REGs a symbol, expected %0d", reg_count,
          $countones(expected_map)));
    check(int'(first_base) == 6 * first_group && first_rbs == expected_map[6 * first_group +: 6],
          $sformatf("first group at RB %0d with %b, expected %0d with %b", first_base, first_rbs, 6 * first_group,
          expected_map[6 * first_group +: 6]));
    for (int g = 0; g < 45; g++) begin
      check(later_groups[g] == (g > first_group && expected_map[6 * g +: 6] != '0), $sformatf("later group %0d", g));
    end
    repeat ($urandom_range(3, 0)) @(negedge clk);
    dci++;
  endtask

  initial begin
    rst_n = 1'b0;
    start = 1'b0;
    cfg = '0;
    first_cce = '0;
    al_code = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int i = 0; i < DCIS; i++) begin
      map_dci(i % 25 == 24);
    end

    $display("%0d DCIs mapped, %0d DIVIDE cycles checked", dci, divide_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
