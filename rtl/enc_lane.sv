// One encoder lane: codeword stages, per-DCI preparation and the REG back stage.
module enc_lane
  import pdcch_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  cfg_set_t [1:0] active,
  input  logic [1:0]     dmrs_ready,
  input  logic           load,
  input  logic [255:0]   load_desc,
  input  logic           load_buf,
  output logic           free,
  input  logic           tbl_req,
  input  logic           tbl_we,
  input  logic [6:0]     tbl_addr,
  input  logic [63:0]    tbl_wdata,
  output logic           tbl_ack,
  output logic [63:0]    tbl_rdata,
  output logic           dreq_valid,
  output logic           dreq_buf,
  output logic [1:0]     dreq_coreset,
  output logic [1:0]     dreq_symbol,
  output logic [8:0]     dreq_rb,
  input  logic [5:0]     dmrs_bits,
  output logic           reg_valid,
  output logic           reg_buf,
  output logic [1:0]     reg_symbol,
  output logic [8:0]     reg_rb,
  output logic [31:0]    reg_data,
  output logic           reg_last,
  input  logic           reg_ready
);

  // CODEWORD STAGES
  logic         hdr_valid;
  dci_hdr_t     hdr;
  logic         hdr_ready;
  logic         cw_valid;
  logic [511:0] cw_y;
  logic         cw_ready;

  lane_code u_code (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (load),
    .in_desc   (load_desc),
    .in_buffer (load_buf),
    .in_ready  (free),
    .hdr_valid (hdr_valid),
    .hdr       (hdr),
    .hdr_ready (hdr_ready),
    .cw_valid  (cw_valid),
    .cw_y      (cw_y),
    .cw_ready  (cw_ready),
    .tbl_req   (tbl_req),
    .tbl_we    (tbl_we),
    .tbl_addr  (tbl_addr),
    .tbl_wdata (tbl_wdata),
    .tbl_ack   (tbl_ack),
    .tbl_rdata (tbl_rdata)
  );

  // PER-DCI PREPARATION
  logic         prep_valid;
  logic         prep_buffer;
  logic [1:0]   prep_coreset;
  logic [3:0]   prep_cb_mode;
  logic [2:0]   prep_cb_length;
  logic [6:0]   prep_power;
  logic [1:0]   prep_duration;
  logic [30:0]  prep_x2;
  logic [269:0] prep_rb_map;
  logic [6:0]   prep_reg_count;
  logic [5:0]   prep_first_rbs;
  logic [8:0]   prep_first_base;
  logic [44:0]  prep_later_groups;
  logic         take;

  lane_prep u_prep (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .active            (active),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr),
    .hdr_ready         (hdr_ready),
    .prep_valid        (prep_valid),
    .prep_take         (take),
    .prep_buffer       (prep_buffer),
    .prep_coreset      (prep_coreset),
    .prep_cb_mode      (prep_cb_mode),
    .prep_cb_length    (prep_cb_length),
    .prep_power        (prep_power),
    .prep_duration     (prep_duration),
    .prep_x2           (prep_x2),
    .prep_rb_map       (prep_rb_map),
    .prep_reg_count    (prep_reg_count),
    .prep_first_rbs    (prep_first_rbs),
    .prep_first_base   (prep_first_base),
    .prep_later_groups (prep_later_groups)
  );

  // BACK STAGE
  logic        advance;
  logic [17:0] e_bits;
  logic [17:0] f_bits;

  assign cw_ready = take;

  lane_rate_match u_rate_match (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .load        (take),
    .load_y      (cw_y),
    .load_mode   (prep_cb_mode),
    .load_length (prep_cb_length),
    .advance     (advance),
    .e_bits      (e_bits)
  );

  lane_scramble u_scramble (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (take),
    .load_x2 (prep_x2),
    .advance (advance),
    .e_bits  (e_bits),
    .f_bits  (f_bits)
  );

  lane_reg_fmt u_reg_fmt (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .dmrs_ready        (dmrs_ready),
    .next_valid        (prep_valid && cw_valid),
    .take              (take),
    .next_buffer       (prep_buffer),
    .next_coreset      (prep_coreset),
    .next_power        (prep_power),
    .next_duration     (prep_duration),
    .next_rb_map       (prep_rb_map),
    .next_reg_count    (prep_reg_count),
    .next_first_rbs    (prep_first_rbs),
    .next_first_base   (prep_first_base),
    .next_later_groups (prep_later_groups),
    .advance           (advance),
    .f_bits            (f_bits),
    .dreq_valid        (dreq_valid),
    .dreq_buf          (dreq_buf),
    .dreq_coreset      (dreq_coreset),
    .dreq_symbol       (dreq_symbol),
    .dreq_rb           (dreq_rb),
    .dmrs_bits         (dmrs_bits),
    .reg_valid         (reg_valid),
    .reg_buf           (reg_buf),
    .reg_symbol        (reg_symbol),
    .reg_rb            (reg_rb),
    .reg_data          (reg_data),
    .reg_last          (reg_last),
    .reg_ready         (reg_ready)
  );

endmodule
