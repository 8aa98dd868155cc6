// REG WALK AND OUTPUT QUEUE
bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.dci"), .WIDTH(349)) u_check_dci (
  .clk        (clk),
  .en         (dci_en),
  .test_en    (scan_en),
  .value      ({buffer, coreset, power, duration, reg_count, dci_map, first_rb_left, first_group_base, first_groups_left}),
  .next_value ({buffer_next, coreset_next, power_next, duration_next, reg_count_next, dci_map_next, first_rb_left_next, first_group_base_next, first_groups_left_next})
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.walk"), .WIDTH(54)) u_check_walk (
  .clk        (clk),
  .en         (walk_en),
  .test_en    (scan_en),
  .value      ({group_base, groups_left}),
  .next_value ({group_base_next, groups_left_next})
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.request"), .WIDTH(40)) u_check_request (
  .clk        (clk),
  .en         (request_en),
  .test_en    (scan_en),
  .value      ({dreq_buf, dreq_coreset, dreq_symbol, dreq_rb, stage_bits, stage_last, stage_power}),
  .next_value ({dreq_buf_next, dreq_coreset_next, dreq_symbol_next, dreq_rb_next, stage_bits_next, stage_last_next, stage_power_next})
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.output"), .WIDTH(45)) u_check_output (
  .clk        (clk),
  .en         (output_en),
  .test_en    (scan_en),
  .value      ({reg_buf, reg_symbol, reg_rb, reg_data, reg_last}),
  .next_value ({reg_buf_next, reg_symbol_next, reg_rb_next, reg_data_next, reg_last_next})
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[0]"), .WIDTH(38)) u_check_queue_0 (
  .clk        (clk),
  .en         (g_entry[0].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[0].entry),
  .next_value (g_entry[0].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[1]"), .WIDTH(38)) u_check_queue_1 (
  .clk        (clk),
  .en         (g_entry[1].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[1].entry),
  .next_value (g_entry[1].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[2]"), .WIDTH(38)) u_check_queue_2 (
  .clk        (clk),
  .en         (g_entry[2].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[2].entry),
  .next_value (g_entry[2].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[3]"), .WIDTH(38)) u_check_queue_3 (
  .clk        (clk),
  .en         (g_entry[3].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[3].entry),
  .next_value (g_entry[3].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[4]"), .WIDTH(38)) u_check_queue_4 (
  .clk        (clk),
  .en         (g_entry[4].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[4].entry),
  .next_value (g_entry[4].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[5]"), .WIDTH(38)) u_check_queue_5 (
  .clk        (clk),
  .en         (g_entry[5].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[5].entry),
  .next_value (g_entry[5].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[6]"), .WIDTH(38)) u_check_queue_6 (
  .clk        (clk),
  .en         (g_entry[6].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[6].entry),
  .next_value (g_entry[6].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[7]"), .WIDTH(38)) u_check_queue_7 (
  .clk        (clk),
  .en         (g_entry[7].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[7].entry),
  .next_value (g_entry[7].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[8]"), .WIDTH(38)) u_check_queue_8 (
  .clk        (clk),
  .en         (g_entry[8].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[8].entry),
  .next_value (g_entry[8].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[9]"), .WIDTH(38)) u_check_queue_9 (
  .clk        (clk),
  .en         (g_entry[9].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[9].entry),
  .next_value (g_entry[9].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[10]"), .WIDTH(38)) u_check_queue_10 (
  .clk        (clk),
  .en         (g_entry[10].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[10].entry),
  .next_value (g_entry[10].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[11]"), .WIDTH(38)) u_check_queue_11 (
  .clk        (clk),
  .en         (g_entry[11].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[11].entry),
  .next_value (g_entry[11].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[12]"), .WIDTH(38)) u_check_queue_12 (
  .clk        (clk),
  .en         (g_entry[12].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[12].entry),
  .next_value (g_entry[12].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[13]"), .WIDTH(38)) u_check_queue_13 (
  .clk        (clk),
  .en         (g_entry[13].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[13].entry),
  .next_value (g_entry[13].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[14]"), .WIDTH(38)) u_check_queue_14 (
  .clk        (clk),
  .en         (g_entry[14].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[14].entry),
  .next_value (g_entry[14].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue[15]"), .WIDTH(38)) u_check_queue_15 (
  .clk        (clk),
  .en         (g_entry[15].entry_en),
  .test_en    (scan_en),
  .value      (g_entry[15].entry),
  .next_value (g_entry[15].entry_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[0]"), .WIDTH(6)) u_check_queue_dmrs_0 (
  .clk        (clk),
  .en         (g_entry[0].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[0].entry_dmrs),
  .next_value (g_entry[0].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[1]"), .WIDTH(6)) u_check_queue_dmrs_1 (
  .clk        (clk),
  .en         (g_entry[1].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[1].entry_dmrs),
  .next_value (g_entry[1].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[2]"), .WIDTH(6)) u_check_queue_dmrs_2 (
  .clk        (clk),
  .en         (g_entry[2].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[2].entry_dmrs),
  .next_value (g_entry[2].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[3]"), .WIDTH(6)) u_check_queue_dmrs_3 (
  .clk        (clk),
  .en         (g_entry[3].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[3].entry_dmrs),
  .next_value (g_entry[3].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[4]"), .WIDTH(6)) u_check_queue_dmrs_4 (
  .clk        (clk),
  .en         (g_entry[4].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[4].entry_dmrs),
  .next_value (g_entry[4].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[5]"), .WIDTH(6)) u_check_queue_dmrs_5 (
  .clk        (clk),
  .en         (g_entry[5].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[5].entry_dmrs),
  .next_value (g_entry[5].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[6]"), .WIDTH(6)) u_check_queue_dmrs_6 (
  .clk        (clk),
  .en         (g_entry[6].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[6].entry_dmrs),
  .next_value (g_entry[6].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[7]"), .WIDTH(6)) u_check_queue_dmrs_7 (
  .clk        (clk),
  .en         (g_entry[7].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[7].entry_dmrs),
  .next_value (g_entry[7].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[8]"), .WIDTH(6)) u_check_queue_dmrs_8 (
  .clk        (clk),
  .en         (g_entry[8].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[8].entry_dmrs),
  .next_value (g_entry[8].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[9]"), .WIDTH(6)) u_check_queue_dmrs_9 (
  .clk        (clk),
  .en         (g_entry[9].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[9].entry_dmrs),
  .next_value (g_entry[9].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[10]"), .WIDTH(6)) u_check_queue_dmrs_10 (
  .clk        (clk),
  .en         (g_entry[10].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[10].entry_dmrs),
  .next_value (g_entry[10].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[11]"), .WIDTH(6)) u_check_queue_dmrs_11 (
  .clk        (clk),
  .en         (g_entry[11].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[11].entry_dmrs),
  .next_value (g_entry[11].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[12]"), .WIDTH(6)) u_check_queue_dmrs_12 (
  .clk        (clk),
  .en         (g_entry[12].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[12].entry_dmrs),
  .next_value (g_entry[12].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[13]"), .WIDTH(6)) u_check_queue_dmrs_13 (
  .clk        (clk),
  .en         (g_entry[13].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[13].entry_dmrs),
  .next_value (g_entry[13].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[14]"), .WIDTH(6)) u_check_queue_dmrs_14 (
  .clk        (clk),
  .en         (g_entry[14].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[14].entry_dmrs),
  .next_value (g_entry[14].entry_dmrs_next)
);

bind lane_reg_fmt gating_hold_check #(.NAME("reg_fmt.queue_dmrs[15]"), .WIDTH(6)) u_check_queue_dmrs_15 (
  .clk        (clk),
  .en         (g_entry[15].entry_dmrs_en),
  .test_en    (scan_en),
  .value      (g_entry[15].entry_dmrs),
  .next_value (g_entry[15].entry_dmrs_next)
);

// CORESET MAP
bind coreset_map gating_hold_check #(.NAME("map.request"), .WIDTH(34)) u_check_request (
  .clk        (clk),
  .en         (request_en),
  .test_en    (scan_en),
  .value      ({duration, interleaved, bundle6, interleaver, shift, n_cce, cce0, al}),
  .next_value ({duration_next, interleaved_next, bundle6_next, interleaver_next, shift_next, n_cce_next, cce0_next, al_next})
);

bind coreset_map gating_hold_check #(.NAME("map.divide"), .WIDTH(90)) u_check_divide (
  .clk        (clk),
  .en         (divide_en),
  .test_en    (scan_en),
  .value      ({span, rows, shift_used, bundles_total, total_bits, bundles_dci, x_first, shift_rem, columns, columns_rem, c_first, r_first}),
  .next_value ({span_next, rows_next, shift_used_next, bundles_total_next, total_bits_next, bundles_dci_next, x_first_next, shift_rem_next, columns_next, columns_rem_next, c_first_next, r_first_next})
);

bind coreset_map gating_hold_check #(.NAME("map.busy"), .WIDTH(656)) u_check_busy (
  .clk        (clk),
  .en         (busy_en),
  .test_en    (scan_en),
  .value      ({multiple, shift_minus_total, r_after, q_after, g0_c, g0_q, g0_r, g1_m, g1_cq, g2_rc, g3_plain, g3_wrapped, g3_wrap, g4_f, bundle_map}),
  .next_value ({multiple_next, shift_minus_total_next, r_after_next, q_after_next, g0_c_next, g0_q_next, g0_r_next, g1_m_next, g1_cq_next, g2_rc_next, g3_plain_next, g3_wrapped_next, g3_wrap_next, g4_f_next, bundle_map_next})
);

bind coreset_map gating_hold_check #(.NAME("map.index"), .WIDTH(22)) u_check_index (
  .clk        (clk),
  .en         (index_en),
  .test_en    (scan_en),
  .value      ({c_now, r_now, c_step, gen_left}),
  .next_value ({c_now_next, r_now_next, c_step_next, gen_left_next})
);

bind coreset_map gating_hold_check #(.NAME("map.groups_left"), .WIDTH(45)) u_check_groups_left (
  .clk        (clk),
  .en         (groups_left_en),
  .test_en    (scan_en),
  .value      (groups_left),
  .next_value (groups_left_next)
);

bind coreset_map gating_hold_check #(.NAME("map.put"), .WIDTH(102)) u_check_put (
  .clk        (clk),
  .en         (put_en),
  .test_en    (scan_en),
  .value      ({put_first_group, put_second_group, put_first_mask, put_second_mask}),
  .next_value ({put_first_group_next, put_second_group_next, put_first_mask_next, put_second_mask_next})
);

bind coreset_map gating_hold_check #(.NAME("map.result"), .WIDTH(374)) u_check_result (
  .clk        (clk),
  .en         (result_en),
  .test_en    (scan_en),
  .value      ({rb_map, found, later_groups, reg_count, first_rbs, first_hot}),
  .next_value ({rb_map_next, found_next, later_groups_next, reg_count_next, first_rbs_next, first_hot_next})
);

// PREPARATION AND SCRAMBLER
bind lane_prep gating_hold_check #(.NAME("prep.header"), .WIDTH(50)) u_check_header (
  .clk        (clk),
  .en         (header_en),
  .test_en    (scan_en),
  .value      ({prep_buffer, prep_coreset, prep_cb_length, prep_cb_mode, prep_power, prep_duration, c_init}),
  .next_value ({prep_buffer_next, prep_coreset_next, prep_cb_length_next, prep_cb_mode_next, prep_power_next, prep_duration_next, c_init_next})
);

bind lane_scramble gating_hold_check #(.NAME("scramble.gold"), .WIDTH(62)) u_check_gold (
  .clk        (clk),
  .en         (gold_en),
  .test_en    (scan_en),
  .value      ({x1, x2}),
  .next_value ({x1_next, x2_next})
);

// CODING CHAIN
bind lane_code gating_hold_check #(.NAME("code.desc"), .WIDTH(257)) u_check_desc (
  .clk        (clk),
  .en         (desc_en),
  .test_en    (scan_en),
  .value      ({desc, buffer}),
  .next_value ({desc_next, buffer_next})
);

bind lane_code gating_hold_check #(.NAME("code.word"), .WIDTH(64)) u_check_word (
  .clk        (clk),
  .en         (word_en),
  .test_en    (scan_en),
  .value      (word),
  .next_value (word_next)
);

bind lane_crc gating_hold_check #(.NAME("crc.chunk"), .WIDTH(64)) u_check_chunk (
  .clk        (clk),
  .en         (chunk_en),
  .test_en    (scan_en),
  .value      (chunk),
  .next_value (chunk_next)
);

bind lane_crc gating_hold_check #(.NAME("crc.state"), .WIDTH(24)) u_check_state (
  .clk        (clk),
  .en         (state_en),
  .test_en    (scan_en),
  .value      (state),
  .next_value (state_next)
);

bind lane_input_il gating_hold_check #(.NAME("input_il.pointer"), .WIDTH(165)) u_check_pointer (
  .clk        (clk),
  .en         (pointer_en),
  .test_en    (scan_en),
  .value      (pointer),
  .next_value (pointer_next)
);

bind lane_input_il gating_hold_check #(.NAME("input_il.cprime"), .WIDTH(164)) u_check_cprime (
  .clk        (clk),
  .en         (cprime_en),
  .test_en    (scan_en),
  .value      (cprime),
  .next_value (cprime_next)
);

bind lane_scan gating_hold_check #(.NAME("scan.info"), .WIDTH(512)) u_check_info (
  .clk        (clk),
  .en         (info_en),
  .test_en    (scan_en),
  .value      (info),
  .next_value (info_next)
);

bind lane_fill gating_hold_check #(.NAME("fill.info_shift"), .WIDTH(512)) u_check_info_shift (
  .clk        (clk),
  .en         (info_shift_en),
  .test_en    (scan_en),
  .value      (info_shift),
  .next_value (info_shift_next)
);

bind lane_fill gating_hold_check #(.NAME("fill.cprime_shift"), .WIDTH(164)) u_check_cprime_shift (
  .clk        (clk),
  .en         (cprime_shift_en),
  .test_en    (scan_en),
  .value      (cprime_shift),
  .next_value (cprime_shift_next)
);

bind lane_polar gating_hold_check #(.NAME("polar.d"), .WIDTH(512)) u_check_d (
  .clk        (clk),
  .en         (d_en),
  .test_en    (scan_en),
  .value      (d),
  .next_value (d_next)
);

bind lane_rate_match gating_hold_check #(.NAME("rate_match.cb"), .WIDTH(512)) u_check_cb (
  .clk        (clk),
  .en         (cb_en),
  .test_en    (scan_en),
  .value      (cb),
  .next_value (cb_next)
);

// GROUPS WITHOUT A HOLD CHECK
// These stage registers loaded on every cycle in release 1.0. They now load only when their stage fills and
// keep a stale value otherwise, which no stage reads, so they have no hold check.
// scan.look_entry: loads on word_valid, read by the pick stage while look_valid is high.
// scan.pick_entry: loads on look_valid, read by the mark stage while pick_valid is high.
// scan.position (mark_middle, mark_low): loads on pick_valid. Outside mark_valid every mark_high bit is zero.
// fill.split (split_bits, split_rank, split_count): loads on prepare, read while split_valid is high.
// fill.group (group_bits, group_rank, group_count): loads on split_valid, read while group_valid is high.
