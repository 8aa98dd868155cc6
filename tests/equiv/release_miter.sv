// Runs a unit beside its release 1.1 copy on the same inputs.
`define PAIR(name) \
  if (!started) assume (`RELEASE.name == `WORKING.name); \
  assert (`RELEASE.name == `WORKING.name);

`ifdef CORESET_MAP
module coreset_map_miter
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  coreset_cfg_t cfg,
  input  logic [7:0]   first_cce,
  input  logic [2:0]   al_code
);

  typedef struct packed {
    logic         done;
    logic [269:0] rb_map;
    logic [6:0]   reg_count;
    logic [5:0]   first_rbs;
    logic [8:0]   first_base;
    logic [44:0]  later_groups;
  } map_out_t;

  map_out_t out_release;
  map_out_t out_working;

  coreset_map_release u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .cfg          (cfg),
    .first_cce    (first_cce),
    .al_code      (al_code),
    .done         (out_release.done),
    .rb_map       (out_release.rb_map),
    .reg_count    (out_release.reg_count),
    .first_rbs    (out_release.first_rbs),
    .first_base   (out_release.first_base),
    .later_groups (out_release.later_groups)
  );

  coreset_map u_working (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .start        (start),
    .cfg          (cfg),
    .first_cce    (first_cce),
    .al_code      (al_code),
    .done         (out_working.done),
    .rb_map       (out_working.rb_map),
    .reg_count    (out_working.reg_count),
    .first_rbs    (out_working.first_rbs),
    .first_base   (out_working.first_base),
    .later_groups (out_working.later_groups)
  );

`else
module lane_prep_miter
  import pdcch_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  cfg_set_t [1:0] active,
  input  logic           hdr_valid,
  input  dci_hdr_t       hdr,
  input  logic           prep_take
);

  typedef struct packed {
    logic         hdr_ready;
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
  } prep_out_t;

  prep_out_t out_release;
  prep_out_t out_working;

  lane_prep_release u_release (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .active            (active),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr),
    .hdr_ready         (out_release.hdr_ready),
    .prep_valid        (out_release.prep_valid),
    .prep_take         (prep_take),
    .prep_buffer       (out_release.prep_buffer),
    .prep_coreset      (out_release.prep_coreset),
    .prep_cb_mode      (out_release.prep_cb_mode),
    .prep_cb_length    (out_release.prep_cb_length),
    .prep_power        (out_release.prep_power),
    .prep_duration     (out_release.prep_duration),
    .prep_x2           (out_release.prep_x2),
    .prep_rb_map       (out_release.prep_rb_map),
    .prep_reg_count    (out_release.prep_reg_count),
    .prep_first_rbs    (out_release.prep_first_rbs),
    .prep_first_base   (out_release.prep_first_base),
    .prep_later_groups (out_release.prep_later_groups)
  );

  lane_prep u_working (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .active            (active),
    .hdr_valid         (hdr_valid),
    .hdr               (hdr),
    .hdr_ready         (out_working.hdr_ready),
    .prep_valid        (out_working.prep_valid),
    .prep_take         (prep_take),
    .prep_buffer       (out_working.prep_buffer),
    .prep_coreset      (out_working.prep_coreset),
    .prep_cb_mode      (out_working.prep_cb_mode),
    .prep_cb_length    (out_working.prep_cb_length),
    .prep_power        (out_working.prep_power),
    .prep_duration     (out_working.prep_duration),
    .prep_x2           (out_working.prep_x2),
    .prep_rb_map       (out_working.prep_rb_map),
    .prep_reg_count    (out_working.prep_reg_count),
    .prep_first_rbs    (out_working.prep_first_rbs),
    .prep_first_base   (out_working.prep_first_base),
    .prep_later_groups (out_working.prep_later_groups)
  );

`endif

  // The registers of both copies start alike but are otherwise free.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

`ifdef CORESET_MAP
`define RELEASE u_release
`define WORKING u_working
`else
  // HEADER REGISTER PAIRS
`define RELEASE u_release
`define WORKING u_working
  always_comb begin
    `PAIR(busy)
    `PAIR(prep_buffer)
    `PAIR(prep_coreset)
    `PAIR(prep_cb_length)
    `PAIR(prep_cb_mode)
    `PAIR(prep_power)
    `PAIR(prep_duration)
    `PAIR(c_init)
    `PAIR(prep_x2)
  end
`undef RELEASE
`undef WORKING

`define RELEASE u_release.u_map
`define WORKING u_working.u_map
`endif

  // MAP REGISTER PAIRS
  always_comb begin
    `PAIR(state)
    `PAIR(step)
    `PAIR(done)
    `PAIR(duration)
    `PAIR(interleaved)
    `PAIR(bundle6)
    `PAIR(interleaver)
    `PAIR(shift)
    `PAIR(n_cce)
    `PAIR(cce0)
    `PAIR(al)
    `PAIR(span)
    `PAIR(rows)
    `PAIR(bundles_total)
    `PAIR(bundles_dci)
    `PAIR(x_first)
    `PAIR(shift_used)
    `PAIR(total_bits)
    `PAIR(shift_rem)
    `PAIR(columns)
    `PAIR(columns_rem)
    `PAIR(c_first)
    `PAIR(r_first)
    `PAIR(multiple)
    `PAIR(shift_minus_total)
    `PAIR(r_after)
    `PAIR(q_after)
    `PAIR(c_now)
    `PAIR(r_now)
    `PAIR(c_step)
    `PAIR(gen_left)
    `PAIR(g0_valid)
    `PAIR(g0_c)
    `PAIR(g0_q)
    `PAIR(g0_r)
    `PAIR(g1_m)
    `PAIR(g1_cq)
    `PAIR(g1_valid)
    `PAIR(g2_valid)
    `PAIR(g2_rc)
    `PAIR(g3_valid)
    `PAIR(g3_plain)
    `PAIR(g3_wrapped)
    `PAIR(g3_wrap)
    `PAIR(g4_valid)
    `PAIR(g4_f)
    `PAIR(bundle_map)
    `PAIR(groups_left)
    `PAIR(put_valid)
    `PAIR(put_first_group)
    `PAIR(put_second_group)
    `PAIR(put_first_mask)
    `PAIR(put_second_mask)
    `PAIR(rb_map)
    `PAIR(found)
    `PAIR(later_groups)
    `PAIR(reg_count)
    `PAIR(first_rbs)
    `PAIR(first_hot)
  end

  // OUTPUTS
  always_comb begin
    assert (out_release == out_working);
  end

endmodule
