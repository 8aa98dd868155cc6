// Per-DCI preparation of the back stage: RB map and scrambler start state.
module lane_prep
  import pdcch_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  cfg_set_t [1:0] active,
  input  logic           hdr_valid,
  input  dci_hdr_t       hdr,
  output logic           hdr_ready,
  output logic           prep_valid,
  input  logic           prep_take,
  output logic           prep_buffer,
  output logic [1:0]     prep_coreset,
  output logic [3:0]     prep_cb_mode,       // one-hot: no offset, offset 20, 40 or 80
  output logic [2:0]     prep_cb_length,     // one-hot: N = 128, 256 or 512
  output logic [6:0]     prep_power,
  output logic [1:0]     prep_duration,
  output logic [30:0]    prep_x2,
  output logic [269:0]   prep_rb_map,
  output logic [6:0]     prep_reg_count,
  output logic [5:0]     prep_first_rbs,
  output logic [8:0]     prep_first_base,
  output logic [44:0]    prep_later_groups
);

  // x2 after 1600 steps, row i gives the c_init bits that sum to x2(1600 + i)
  localparam logic [30:0] JUMP [31] = '{
    31'h0099110e, 31'h0132221c, 31'h02644438, 31'h04c88870, 31'h099110e0, 31'h132221c0,
    31'h26444380, 31'h4c888700, 31'h19110e0f, 31'h32221c1e, 31'h6444383c, 31'h48887077,
    31'h1110e0e1, 31'h2221c1c2, 31'h44438384, 31'h08870707, 31'h110e0e0e, 31'h221c1c1c,
    31'h44383838, 31'h0870707f, 31'h10e0e0fe, 31'h21c1c1fc, 31'h438383f8, 31'h070707ff,
    31'h0e0e0ffe, 31'h1c1c1ffc, 31'h38383ff8, 31'h70707ff0, 31'h60e0ffef, 31'h41c1ffd1,
    31'h0383ffad
  };

  logic         busy;
  logic         accept;
  logic         map_done;
  logic [30:0]  c_init;
  coreset_cfg_t cfg;

  assign hdr_ready = !busy;
  assign accept = hdr_valid && !busy;
  assign prep_valid = busy && map_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (prep_take) begin
      busy <= 1'b0;
    end
  end

  // HEADER FIELDS
  // The puncturing offset N - E is 20, 40 or 80 for AL 1, 2 and 4, and the selects go out decoded
  // because they fan out to every bit of the circular buffer.
  logic header_en;
  logic header_clk;

  assign header_en = accept;

  clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_en),
    .test_en (scan_en),
    .gclk    (header_clk)
  );

  always_ff @(posedge header_clk) begin
    prep_buffer <= hdr.buffer;
    prep_coreset <= hdr.coreset;
    prep_cb_length <= {hdr.al_code > 3'd1, hdr.al_code == 3'd1, hdr.al_code == 3'd0};
    prep_cb_mode <= {hdr.puncture && hdr.al_code == 3'd2, hdr.puncture && hdr.al_code == 3'd1, hdr.puncture && hdr.al_code == 3'd0, !hdr.puncture};
    prep_power <= hdr.power;
    prep_duration <= cfg.duration;
    c_init <= {hdr.n_rnti[14:0], hdr.n_id};
  end

  // SCRAMBLER JUMP
  // The matrix has its own cycle after the header, long before the RB map is done.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 31; i++) begin
      prep_x2[i] <= ^(JUMP[i] & c_init);
    end
  end

  // RB MAP
  assign cfg = active[hdr.buffer].cs[hdr.coreset];

  coreset_map u_map (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (accept),
    .cfg          (cfg),
    .first_cce    (hdr.first_cce),
    .al_code      (hdr.al_code),
    .done         (map_done),
    .rb_map       (prep_rb_map),
    .reg_count    (prep_reg_count),
    .first_rbs    (prep_first_rbs),
    .first_base   (prep_first_base),
    .later_groups (prep_later_groups)
  );

endmodule
