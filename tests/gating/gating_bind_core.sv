// EXEMPT GROUPS
// These load only when their contents will be used and have no hold value, so they get no hold check:
// ingress.data_q loads when a beat can be taken (dci_valid and ready_q), and is read only on a taken beat.
// writer.incoming loads with a REG taken (reg_valid and reg_ready), and is read only with incoming_valid.
// writer.stage_write loads with a push, and is read only with stage_valid.
// writer.port (bank_waddr, bank_wdata, bank_whalf of each bank) loads with the bank's next write, and the bank ignores it without bank_wen.
// dmrs.request (req_rb, pick_offset, pick_state) loads with dreq_valid, and is read only with req_valid.
// dmrs.select (x2[0], upper[0], low_pick) loads with req_valid, dmrs.first (x1[1], x2[1], upper[1]) with valid[0], and each stage s with valid[s - 1], because dmrs_bits is zero without valid.

// INGRESS
bind dci_ingress gating_hold_check #(.NAME("ingress.beat0"), .WIDTH(64)) u_check_beat0 (
  .clk        (clk),
  .en         (beat0_en),
  .test_en    (scan_en),
  .value      (beat0),
  .next_value (beat0_next)
);

bind dci_ingress gating_hold_check #(.NAME("ingress.beat1"), .WIDTH(64)) u_check_beat1 (
  .clk        (clk),
  .en         (beat1_en),
  .test_en    (scan_en),
  .value      (beat1),
  .next_value (beat1_next)
);

bind dci_ingress gating_hold_check #(.NAME("ingress.beat2"), .WIDTH(64)) u_check_beat2 (
  .clk        (clk),
  .en         (beat2_en),
  .test_en    (scan_en),
  .value      (beat2),
  .next_value (beat2_next)
);

bind dci_ingress gating_hold_check #(.NAME("ingress.desc"), .WIDTH(pdcch_pkg::DESC_BITS)) u_check_desc (
  .clk        (clk),
  .en         (desc_en),
  .test_en    (scan_en),
  .value      (desc),
  .next_value (desc_next)
);

module ingress_entry_checks;
  for (genvar i = 0; i < pdcch_pkg::QUEUE_DEPTH; i++) begin : g_entry
    gating_hold_check #(.NAME("ingress.queue_desc"), .WIDTH(pdcch_pkg::DESC_BITS)) u_check_queue_desc (
      .clk        (dci_ingress.clk),
      .en         (dci_ingress.g_entry[i].queue_desc_en),
      .test_en    (dci_ingress.scan_en),
      .value      (dci_ingress.queue_desc[i]),
      .next_value (dci_ingress.g_entry[i].queue_desc_next)
    );
  end
endmodule

bind dci_ingress ingress_entry_checks u_entry_checks ();

// SLOT CONTROL
bind slot_ctrl gating_hold_check #(.NAME("slot_ctrl.status_word"), .WIDTH(32)) u_check_status_word (
  .clk        (clk),
  .en         (status_word_en),
  .test_en    (scan_en),
  .value      (status_word),
  .next_value (status_word_next)
);

bind slot_ctrl gating_hold_check #(.NAME("slot_ctrl.group_part"), .WIDTH(36)) u_check_group_part (
  .clk        (clk),
  .en         (group_part_en),
  .test_en    (scan_en),
  .value      (group_part),
  .next_value (group_part_next)
);

bind slot_ctrl gating_hold_check #(.NAME("slot_ctrl.group_low"), .WIDTH(18)) u_check_group_low (
  .clk        (clk),
  .en         (group_low_en),
  .test_en    (scan_en),
  .value      (group_low),
  .next_value (group_low_next)
);

bind slot_ctrl gating_hold_check #(.NAME("slot_ctrl.group_count"), .WIDTH(18)) u_check_group_count (
  .clk        (clk),
  .en         (group_count_en),
  .test_en    (scan_en),
  .value      (group_count),
  .next_value (group_count_next)
);

module slot_ctrl_buffer_checks;
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    gating_hold_check #(.NAME("slot_ctrl.active"), .WIDTH($bits(pdcch_pkg::cfg_set_t))) u_check_active (
      .clk        (slot_ctrl.clk),
      .en         (slot_ctrl.g_active[b].active_en),
      .test_en    (slot_ctrl.scan_en),
      .value      (slot_ctrl.active[b]),
      .next_value (slot_ctrl.g_active[b].active_next)
    );

    gating_hold_check #(.NAME("slot_ctrl.in_flight"), .WIDTH(8)) u_check_in_flight (
      .clk        (slot_ctrl.clk),
      .en         (slot_ctrl.g_buffer[b].in_flight_en),
      .test_en    (slot_ctrl.scan_en),
      .value      (slot_ctrl.in_flight[b]),
      .next_value (slot_ctrl.g_buffer[b].in_flight_next)
    );

    gating_hold_check #(.NAME("slot_ctrl.written"), .WIDTH(8)) u_check_written (
      .clk        (slot_ctrl.clk),
      .en         (slot_ctrl.g_buffer[b].written_en),
      .test_en    (slot_ctrl.scan_en),
      .value      (slot_ctrl.written[b]),
      .next_value (slot_ctrl.g_buffer[b].written_next)
    );

    gating_hold_check #(.NAME("slot_ctrl.dropped"), .WIDTH(8)) u_check_dropped (
      .clk        (slot_ctrl.clk),
      .en         (slot_ctrl.g_buffer[b].dropped_en),
      .test_en    (slot_ctrl.scan_en),
      .value      (slot_ctrl.dropped[b]),
      .next_value (slot_ctrl.g_buffer[b].dropped_next)
    );
  end
endmodule

bind slot_ctrl slot_ctrl_buffer_checks u_buffer_checks ();

// DMRS
bind dmrs_gen gating_hold_check #(.NAME("dmrs.id"), .WIDTH(48)) u_check_id (
  .clk        (clk),
  .en         (id_en),
  .test_en    (scan_en),
  .value      (id),
  .next_value (id_next)
);

bind dmrs_gen gating_hold_check #(.NAME("dmrs.symbol_base"), .WIDTH(9)) u_check_symbol_base (
  .clk        (clk),
  .en         (symbol_base_en),
  .test_en    (scan_en),
  .value      (symbol_base),
  .next_value (symbol_base_next)
);

bind dmrs_gen gating_hold_check #(.NAME("dmrs.product"), .WIDTH(42)) u_check_product (
  .clk        (clk),
  .en         (product_en),
  .test_en    (scan_en),
  .value      (product),
  .next_value (product_next)
);

bind dmrs_gen gating_hold_check #(.NAME("dmrs.symbol_product"), .WIDTH(14)) u_check_symbol_product (
  .clk        (clk),
  .en         (symbol_product_en),
  .test_en    (scan_en),
  .value      (symbol_product),
  .next_value (symbol_product_next)
);

module dmrs_state_checks;
  for (genvar e = 0; e < 18; e++) begin : g_state
    localparam int B = e / 9;
    localparam int C = (e / 3) % 3;
    localparam int L = e % 3;

    gating_hold_check #(.NAME("dmrs.x2_state"), .WIDTH(31)) u_check_x2_state (
      .clk        (dmrs_gen.clk),
      .en         (dmrs_gen.g_state[e].x2_state_en),
      .test_en    (dmrs_gen.scan_en),
      .value      (dmrs_gen.x2_state[B][C][L]),
      .next_value (dmrs_gen.g_state[e].x2_state_next)
    );
  end
endmodule

bind dmrs_gen dmrs_state_checks u_state_checks ();

// GRID WRITER
bind grid_writer gating_hold_check #(.NAME("writer.held"), .WIDTH(45)) u_check_held (
  .clk        (clk),
  .en         (g_merge[0].held_en),
  .test_en    (scan_en),
  .value      (held[0]),
  .next_value (g_merge[0].held_next)
);

// CONFIGURATION
bind cfg_regs gating_hold_check #(.NAME("cfg.carrier_rb"), .WIDTH(12)) u_check_carrier_rb (
  .clk        (clk),
  .en         (carrier_rb_en),
  .test_en    (scan_en),
  .value      (carrier_rb),
  .next_value (carrier_rb_next)
);

bind cfg_regs gating_hold_check #(.NAME("cfg.tbl_wdata"), .WIDTH(64)) u_check_tbl_wdata (
  .clk        (clk),
  .en         (g_table[0].tbl_wdata_en),
  .test_en    (scan_en),
  .value      (tbl_wdata[0]),
  .next_value (g_table[0].tbl_wdata_next)
);

bind cfg_regs gating_hold_check #(.NAME("cfg.stage_low"), .WIDTH(32)) u_check_stage_low (
  .clk        (clk),
  .en         (g_table[0].stage_low_en),
  .test_en    (scan_en),
  .value      (stage_low[0]),
  .next_value (g_table[0].stage_low_next)
);

module cfg_entry_checks;
  for (genvar c = 0; c < 3; c++) begin : g_coreset
    gating_hold_check #(.NAME("cfg.freq_map"), .WIDTH(45)) u_check_freq_map (
      .clk        (cfg_regs.clk),
      .en         (cfg_regs.g_coreset[c].freq_map_en),
      .test_en    (cfg_regs.scan_en),
      .value      (cfg_regs.freq_map[c]),
      .next_value (cfg_regs.g_coreset[c].freq_map_next)
    );

    gating_hold_check #(.NAME("cfg.shift"), .WIDTH(9)) u_check_shift (
      .clk        (cfg_regs.clk),
      .en         (cfg_regs.g_coreset[c].shift_en),
      .test_en    (cfg_regs.scan_en),
      .value      (cfg_regs.shift[c]),
      .next_value (cfg_regs.g_coreset[c].shift_next)
    );

    gating_hold_check #(.NAME("cfg.dmrs_id"), .WIDTH(16)) u_check_dmrs_id (
      .clk        (cfg_regs.clk),
      .en         (cfg_regs.g_coreset[c].dmrs_id_en),
      .test_en    (cfg_regs.scan_en),
      .value      (cfg_regs.dmrs_id[c]),
      .next_value (cfg_regs.g_coreset[c].dmrs_id_next)
    );
  end

  for (genvar i = 0; i < 6; i++) begin : g_drop
    gating_hold_check #(.NAME("cfg.drop_count"), .WIDTH(16)) u_check_drop_count (
      .clk        (cfg_regs.clk),
      .en         (cfg_regs.g_drop[i].drop_count_en),
      .test_en    (cfg_regs.scan_en),
      .value      (cfg_regs.drop_count[i]),
      .next_value (cfg_regs.g_drop[i].drop_count_next)
    );
  end
endmodule

bind cfg_regs cfg_entry_checks u_entry_checks ();

// APB CROSSING
bind apb_if gating_hold_check #(.NAME("apb.caddr"), .WIDTH(12)) u_check_caddr (
  .clk        (clk),
  .en         (caddr_en),
  .test_en    (scan_en),
  .value      (caddr),
  .next_value (caddr_next)
);

bind apb_if gating_hold_check #(.NAME("apb.cwdata"), .WIDTH(32)) u_check_cwdata (
  .clk        (clk),
  .en         (cwdata_en),
  .test_en    (scan_en),
  .value      (cwdata),
  .next_value (cwdata_next)
);

bind apb_if gating_hold_check #(.NAME("apb.rdata_hold"), .WIDTH(32)) u_check_rdata_hold (
  .clk        (clk),
  .en         (rdata_hold_en),
  .test_en    (scan_en),
  .value      (rdata_hold),
  .next_value (rdata_hold_next)
);

// GRID READ
bind grid_read gating_hold_check #(.NAME("read.bank_raddr"), .WIDTH(56)) u_check_bank_raddr (
  .clk        (rd_clk),
  .en         (bank_raddr_en),
  .test_en    (scan_en),
  .value      (bank_raddr),
  .next_value (bank_raddr_next)
);
