bind grid_bank gating_access_check #(.NAME("bank.write")) u_check_write (
  .clk     (wclk),
  .en      (u_wgate.en),
  .test_en (u_wgate.test_en),
  .access  (u_macro.wen_in)
);

bind grid_bank gating_access_check #(.NAME("bank.read")) u_check_read (
  .clk     (rclk),
  .en      (u_rgate.en),
  .test_en (u_rgate.test_en),
  .access  (u_macro.ren_in)
);

bind table_ram gating_access_check #(.NAME("table")) u_check_table (
  .clk     (clk),
  .en      (u_gate.en),
  .test_en (u_gate.test_en),
  .access  (u_macro.ce_in)
);
