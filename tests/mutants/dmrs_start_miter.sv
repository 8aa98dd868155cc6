module dmrs_start_miter
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start_req,
  input  logic [4:0]   start_slot,
  input  logic         enq,
  input  logic         enq_buf,
  input  logic         drop,
  input  logic         drop_buf,
  input  logic         close,
  input  logic         close_buf,
  input  logic         close_by_last,
  input  cfg_set_t     shadow,
  input  logic         commit,
  input  logic         reg_valid,
  input  logic         reg_buf,
  input  logic [1:0]   reg_symbol,
  input  logic [8:0]   reg_rb,
  input  logic [31:0]  reg_data,
  input  logic         reg_last,
  input  logic         dreq_valid,
  input  logic         dreq_buf,
  input  logic [1:0]   dreq_coreset,
  input  logic [1:0]   dreq_symbol,
  input  logic [8:0]   dreq_rb
);

  // SLOT CONTROL AND GRID WRITER
  // Ingress, lanes and configuration are left free, so the starts come as fast as the unchanged
  // slot control and the grid clear allow.
  cfg_set_t [1:0]       active;
  logic [1:0][4:0]      active_slot;
  logic                 dmrs_start;
  logic                 dmrs_buf;
  logic                 done;
  logic                 done_buf;
  logic                 clear_req;
  logic                 clear_buf;
  logic                 clear_done;
  logic                 status_req;
  logic                 status_buf;
  logic [31:0]          status_word;
  logic                 status_done;

  slot_ctrl #(.LANES(1)) u_slot_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .start_req     (start_req),
    .start_slot    (start_slot),
    .start_done    (),
    .enq           (enq),
    .enq_buf       (enq_buf),
    .drop          (drop),
    .drop_buf      (drop_buf),
    .close         (close),
    .close_buf     (close_buf),
    .close_by_last (close_by_last),
    .shadow        (shadow),
    .commit        (commit),
    .active        (active),
    .active_slot   (active_slot),
    .cs_enabled    (),
    .cs_n_cce      (),
    .dmrs_start    (dmrs_start),
    .dmrs_buf      (dmrs_buf),
    .done          (done),
    .done_buf      (done_buf),
    .clear_req     (clear_req),
    .clear_buf     (clear_buf),
    .clear_done    (clear_done),
    .status_req    (status_req),
    .status_buf    (status_buf),
    .status_word   (status_word),
    .status_done   (status_done),
    .slot_ready    ()
  );

  grid_writer #(.LANES(1)) u_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .reg_valid   (reg_valid),
    .reg_buf     (reg_buf),
    .reg_symbol  (reg_symbol),
    .reg_rb      (reg_rb),
    .reg_data    (reg_data),
    .reg_last    (reg_last),
    .reg_ready   (),
    .done        (done),
    .done_buf    (done_buf),
    .clear_req   (clear_req),
    .clear_buf   (clear_buf),
    .clear_done  (clear_done),
    .status_req  (status_req),
    .status_buf  (status_buf),
    .status_word (status_word),
    .status_done (status_done),
    .bank_wen    (),
    .bank_waddr  (),
    .bank_wdata  (),
    .bank_whalf  ()
  );

  // DMRS GENERATORS
  logic [1:0] ready_design;
  logic [1:0] ready_mutant;
  logic [5:0] bits_design;
  logic [5:0] bits_mutant;

  dmrs_gen #(.LANES(1)) u_design (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .active       (active),
    .active_slot  (active_slot),
    .dmrs_start   (dmrs_start),
    .dmrs_buf     (dmrs_buf),
    .dmrs_ready   (ready_design),
    .dreq_valid   (dreq_valid),
    .dreq_buf     (dreq_buf),
    .dreq_coreset (dreq_coreset),
    .dreq_symbol  (dreq_symbol),
    .dreq_rb      (dreq_rb),
    .dmrs_bits    (bits_design)
  );

  dmrs_gen_mutant #(.LANES(1)) u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .active       (active),
    .active_slot  (active_slot),
    .dmrs_start   (dmrs_start),
    .dmrs_buf     (dmrs_buf),
    .dmrs_ready   (ready_mutant),
    .dreq_valid   (dreq_valid),
    .dreq_buf     (dreq_buf),
    .dreq_coreset (dreq_coreset),
    .dreq_symbol  (dreq_symbol),
    .dreq_rb      (dreq_rb),
    .dmrs_bits    (bits_mutant)
  );

  // CYCLES SINCE THE LAST START OR RESET
  localparam int GAP = 48;

  logic [5:0] quiet = '1;

  always_ff @(posedge clk) begin
    if (!rst_n || dmrs_start) begin
      quiet <= '0;
    end
    else if (quiet != '1) begin
      quiet <= quiet + 6'd1;
    end
  end

  // OUTPUTS
  always_comb begin
    assert (ready_design == ready_mutant && bits_design == bits_mutant);
  end

  // START SPACING
  // The grid clear of 52 rows in every bank lies between two starts, and a DMRS run ends 23 cycles
  // after its start.
  always_comb begin
    assert (!dmrs_start || quiet >= 6'(GAP));
  end

`ifndef OUTPUTS_ONLY
  // slot start sequence against the clear
  always_comb begin
    assert (dmrs_start == (u_slot_ctrl.start_state == 3'd6));
    assert (!u_writer.clear_active || (u_slot_ctrl.start_state == 3'd2 && clear_req));
    assert (!clear_done || u_slot_ctrl.start_state == 3'd2);
    if (clear_done || u_slot_ctrl.start_state inside {3'd3, 3'd4, 3'd5, 3'd6}) begin
      assert (quiet >= 6'(GAP));
    end
    for (int k = 0; k < 8; k++) begin
      if (u_writer.clear_active) begin
        assert (u_writer.clear_row[k] <= quiet && u_writer.clear_row[k] <= 6'(GRID_ROWS));
      end
      if (!u_writer.clear_active && clear_req && !u_writer.clear_seen) begin
        assert (u_writer.clear_row[k] == '0);
      end
      if (clear_done) begin
        assert (quiet >= 6'(GRID_ROWS));
      end
    end
  end

  // DMRS run against the cycles since its start
  always_comb begin
    if (u_design.busy) begin
      assert (quiet >= 6'd1 && quiet <= 6'd21);
      assert (u_design.count == 4'(quiet - 6'd1));
      assert (u_design.pending == 2'b00);
    end
    if (!u_design.busy && quiet != 6'd0) begin
      assert (u_design.pending == 2'b00);
    end
    if (!u_design.busy) begin
      assert (!u_design.capture && !u_design.preparing && !u_design.multiplying && !u_design.product_done);
      assert (u_design.load_step == '0);
    end
    assert (u_design.capture == (u_design.busy && quiet == 6'd1));
    assert (u_design.preparing == (u_design.busy && quiet == 6'd2));
    assert (u_design.multiplying == (u_design.busy && quiet >= 6'd3 && quiet <= 6'd11));
    assert (u_design.product_done == (u_design.busy && quiet == 6'd12));
    for (int s = 0; s < 9; s++) begin
      assert (u_design.load_step[s] == (u_design.busy && quiet == 6'(13 + s)));
    end
  end

  // both copies hold the same state
  always_comb begin
    assert (u_design.pending == u_mutant.pending && u_design.busy == u_mutant.busy);
    assert (u_design.current == u_mutant.current && u_design.count == u_mutant.count);
    assert (u_design.capture == u_mutant.capture && u_design.preparing == u_mutant.preparing);
    assert (u_design.multiplying == u_mutant.multiplying && u_design.product_done == u_mutant.product_done);
    assert (u_design.load_step == u_mutant.load_step);
    assert (u_design.slot == u_mutant.slot && u_design.id == u_mutant.id);
    assert (u_design.symbol_base == u_mutant.symbol_base && u_design.product == u_mutant.product);
    assert (u_design.symbol_product == u_mutant.symbol_product && u_design.x2_state == u_mutant.x2_state);
    assert (u_design.offset == u_mutant.offset);
    assert (u_design.g_lane[0].req_valid == u_mutant.g_lane[0].req_valid && u_design.g_lane[0].valid == u_mutant.g_lane[0].valid);
    assert (u_design.g_lane[0].pick_state == u_mutant.g_lane[0].pick_state && u_design.g_lane[0].pick_offset == u_mutant.g_lane[0].pick_offset);
    assert (u_design.g_lane[0].req_rb == u_mutant.g_lane[0].req_rb && u_design.g_lane[0].low_pick == u_mutant.g_lane[0].low_pick);
    assert (u_design.g_lane[0].upper == u_mutant.g_lane[0].upper);
    assert (u_design.g_lane[0].x1 == u_mutant.g_lane[0].x1 && u_design.g_lane[0].x2 == u_mutant.g_lane[0].x2);
  end
`endif

endmodule
