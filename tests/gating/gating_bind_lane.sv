// CORESET MAP
// The lookup and index fields have no hold path and reload values of their own inputs, which hold
// between DCIs. The reset term of this gate therefore stays, and with it the bundle map's hold leg.
bind coreset_map gating_hold_check #(.NAME("map.busy"), .WIDTH(656)) u_check_busy (
  .clk        (clk),
  .en         (busy_en),
  .test_en    (scan_en),
  .value      ({multiple, shift_minus_total, r_after, q_after, g0_c, g0_q, g0_r, g1_m, g1_cq, g2_rc, g3_plain, g3_wrapped, g3_wrap, g4_f, bundle_map}),
  .next_value ({multiple_next, shift_minus_total_next, r_after_next, q_after_next, g0_c_next, g0_q_next, g0_r_next, g1_m_next, g1_cq_next, g2_rc_next, g3_plain_next, g3_wrapped_next, g3_wrap_next, g4_f_next, bundle_map_next})
);

// GROUPS WITHOUT A HOLD CHECK
// Every other gated group of the lane loads only with its gate open and is listed in GATING_EXEMPT
// of gating.mk with its reason.
// These stage registers loaded on every cycle in release 1.0. They now load only when their stage fills and
// keep a stale value otherwise, which no stage reads, so they have no hold check.
// scan.look_entry: loads on word_valid, read by the pick stage while look_valid is high.
// scan.pick_entry: loads on look_valid, read by the mark stage while pick_valid is high.
// scan.position (mark_middle, mark_low): loads on pick_valid. Outside mark_valid every mark_high bit is zero.
// fill.split (split_bits, split_rank, split_count): loads on prepare, read while split_valid is high.
// fill.group (group_bits, group_rank, group_count): loads on split_valid, read while group_valid is high.
