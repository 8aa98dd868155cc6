// EXEMPT GROUPS
// These load only when their contents will be used and have no hold value, so they get no hold check:
// ingress.data_q loads when a beat can be taken (dci_valid and ready_q), and is read only on a taken beat.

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
