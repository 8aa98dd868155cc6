// EXEMPT GROUPS
// These load only when their contents will be used and have no hold value, so they get no hold check:
// ingress.data_q loads when a beat can be taken (dci_valid and ready_q), and is read only on a taken beat.
// writer.incoming loads with a REG taken (reg_valid and reg_ready), and is read only with incoming_valid.
// writer.stage_write loads with a push, and is read only with stage_valid.
// writer.port (bank_waddr, bank_wdata, bank_whalf of each bank) loads with the bank's next write, and the bank ignores it without bank_wen.
// dmrs.request (req_rb, pick_offset, pick_state) loads with dreq_valid, and is read only with req_valid.
// dmrs.select (x2[0], upper[0], low_pick) loads with req_valid, dmrs.first (x1[1], x2[1], upper[1]) with valid[0], and each stage s with valid[s - 1], because dmrs_bits is zero without valid.
// The other groups without a check below load only with their gate open and have no hold path. They are
// listed in GATING_EXEMPT of gating.mk with their reasons.

// SLOT CONTROL
// The active sets keep every field but n_cce and lowest_rb in the scale step, and in_flight and written
// had no hold leg beside the reset term, so these groups keep the hold check.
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
  end
endmodule

bind slot_ctrl slot_ctrl_buffer_checks u_buffer_checks ();

// CONFIGURATION
// Each frequency map word keeps the other half, so the group keeps its hold legs.
module cfg_entry_checks;
  for (genvar c = 0; c < 3; c++) begin : g_coreset
    gating_hold_check #(.NAME("cfg.freq_map"), .WIDTH(45)) u_check_freq_map (
      .clk        (cfg_regs.clk),
      .en         (cfg_regs.g_coreset[c].freq_map_en),
      .test_en    (cfg_regs.scan_en),
      .value      (cfg_regs.freq_map[c]),
      .next_value (cfg_regs.g_coreset[c].freq_map_next)
    );
  end
endmodule

bind cfg_regs cfg_entry_checks u_entry_checks ();
