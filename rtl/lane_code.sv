// Coding chain of one lane, from a DCI descriptor to the sub-block-interleaved codeword.
module lane_code
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [255:0] in_desc,
  input  logic         in_buffer,
  output logic         in_ready,
  output logic         hdr_valid,
  output dci_hdr_t     hdr,
  input  logic         hdr_ready,
  output logic         cw_valid,
  output logic [511:0] cw_y,
  input  logic         cw_ready,
  input  logic         tbl_req,
  input  logic         tbl_we,
  input  logic [6:0]   tbl_addr,
  input  logic [63:0]  tbl_wdata,
  output logic         tbl_ack,
  output logic [63:0]  tbl_rdata
);

  // DCI in the scan stage
  logic            take;
  logic            take_q;
  logic            slot_busy;              // from take until the hand-off to fill
  logic            scan_ready;
  logic            code_ready;             // c' complete
  // The slot, marker and reserved fields serve the ingress only.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]    desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            buffer;
  logic            desc_en;
  logic            desc_clk;
  logic [7:0]      k;

  // Coding steps
  logic            crc_done;
  logic [23:0]     parity;
  logic            il_done;
  logic [163:0]    cprime;
  logic [2:0]      n_select;
  logic            puncture;
  logic            scan_busy;
  logic            scan_done;
  logic            scan_running;
  logic [6:0][8:0] entry;
  logic [6:0]      usable;
  logic [511:0]    info;

  // Codeword stage
  logic            handoff;
  logic            fill_start;
  logic            cw_busy;                // from the hand-off until the codeword is taken
  logic [2:0]      cw_n_select;
  logic            fill_valid;
  logic [15:0]     fill_bits;
  logic            fill_done;
  logic            polar_done;
  logic [511:0]    d;

  // Table port
  logic            scan_rd_en;
  logic [6:0]      scan_rd_addr;
  logic            tbl_start;
  logic            tbl_access;
  logic            tbl_capture;
  logic            ram_ce;
  logic            ram_we;
  logic [6:0]      ram_addr;
  logic [63:0]     ram_rdata;
  logic            read_pending;
  logic [63:0]     word;
  logic            word_en;
  logic            word_clk;

  // INTAKE
  assign in_ready = !slot_busy && !tbl_req;
  assign take = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 1'b0;
      take_q <= 1'b0;
      scan_ready <= 1'b0;
      code_ready <= 1'b0;
    end
    else begin
      take_q <= take;

      if (take) begin
        slot_busy <= 1'b1;
      end
      else if (handoff) begin
        slot_busy <= 1'b0;
      end

      if (take || handoff) begin
        scan_ready <= 1'b0;
      end
      else if (scan_done) begin
        scan_ready <= 1'b1;
      end

      if (take) begin
        code_ready <= 1'b0;
      end
      else if (il_done) begin
        code_ready <= 1'b1;
      end
    end
  end

  // DESCRIPTOR
  assign desc_en = take;

  clock_gate u_desc_gate (
    .clk     (clk),
    .en      (desc_en),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= in_desc;
    buffer <= in_buffer;
  end

  assign k = desc[F_LENGTH +: 8] + 8'd24;

  // CRC AND INPUT INTERLEAVER
  lane_crc u_crc (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .start    (take_q),
    .length   (desc[F_LENGTH +: 8]),
    .crc_rnti (desc[F_CRC_RNTI +: 16]),
    .payload  (desc[255:F_PAYLOAD]),
    .done     (crc_done),
    .parity   (parity)
  );

  lane_input_il u_input_il (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (crc_done),
    .length  (desc[F_LENGTH +: 8]),
    .payload (desc[255:116]),
    .parity  (parity),
    .done    (il_done),
    .cprime  (cprime)
  );

  // FROZEN SET AND TABLE SCAN
  lane_frozen u_frozen (
    .clk      (clk),
    .rst_n    (rst_n),
    .load     (take_q),
    .al_code  (desc[F_AL_CODE +: 3]),
    .length   (desc[F_LENGTH +: 8]),
    .n_select (n_select),
    .puncture (puncture),
    .entry    (entry),
    .usable   (usable)
  );

  lane_scan u_scan (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (take_q),
    .k       (k),
    .busy    (scan_busy),
    .done    (scan_done),
    .rd_en   (scan_rd_en),
    .rd_addr (scan_rd_addr),
    .word    (word[62:0]),
    .entry   (entry),
    .usable  (usable),
    .info    (info)
  );

  // TABLE PORT
  // An access starts only between scans, and no DCI is taken while one waits.
  assign scan_running = take_q || scan_busy;
  assign tbl_start = tbl_req && !scan_running && !tbl_access && !tbl_capture && !tbl_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_access <= 1'b0;
      tbl_capture <= 1'b0;
      tbl_ack <= 1'b0;
      read_pending <= 1'b0;
    end
    else begin
      tbl_access <= tbl_start;
      tbl_capture <= tbl_access;
      tbl_ack <= tbl_capture;
      read_pending <= ram_ce && !ram_we;
    end
  end

  assign ram_ce = scan_rd_en || tbl_access;
  assign ram_we = tbl_access && tbl_we;
  assign ram_addr = tbl_access ? tbl_addr : scan_rd_addr;

  table_ram u_table (
    .scan_en (scan_en),
    .clk     (clk),
    .ce      (ram_ce),
    .we      (ram_we),
    .addr    (ram_addr),
    .wdata   (tbl_wdata),
    .rdata   (ram_rdata)
  );

  // The macro output is registered before any logic, because its clock-to-output leaves too little of the cycle.
  assign word_en = read_pending;

  clock_gate u_word_gate (
    .clk     (clk),
    .en      (word_en),
    .test_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= ram_rdata;
  end

  assign tbl_rdata = word;

  // HEADER AND HAND-OFF
  assign hdr.buffer = buffer;
  assign hdr.coreset = desc[F_CORESET +: 2];
  assign hdr.al_code = desc[F_AL_CODE +: 3];
  assign hdr.puncture = puncture;
  assign hdr.first_cce = desc[F_FIRST_CCE +: 8];
  assign hdr.power = desc[F_POWER +: 7];
  assign hdr.n_id = desc[F_N_ID +: 16];
  assign hdr.n_rnti = desc[F_N_RNTI +: 16];

  assign hdr_valid = scan_ready && code_ready && !cw_busy;
  assign handoff = hdr_valid && hdr_ready;

  // The fill loads one cycle after the hand-off, to keep hdr_ready off the
  // 676-bit load. The info mask and c' hold until the next DCI's scan starts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
    end
    else begin
      fill_start <= handoff;
    end
  end

  // FILL, TRANSFORM AND CODEWORD
  lane_fill u_fill (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (fill_start),
    .info      (info),
    .cprime    (cprime),
    .out_valid (fill_valid),
    .out_bits  (fill_bits),
    .done      (fill_done)
  );

  lane_polar u_polar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .shift_valid (fill_valid),
    .shift_bits  (fill_bits),
    .start       (fill_done),
    .done        (polar_done),
    .d           (d)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cw_busy <= 1'b0;
      cw_valid <= 1'b0;
      cw_n_select <= '0;
    end
    else begin
      if (handoff) begin
        cw_busy <= 1'b1;
        cw_n_select <= n_select;
      end
      else if (cw_valid && cw_ready) begin
        cw_busy <= 1'b0;
      end

      if (polar_done) begin
        cw_valid <= 1'b1;
      end
      else if (cw_ready) begin
        cw_valid <= 1'b0;
      end
    end
  end

  lane_subblock_il u_subblock_il (
    .n_select (cw_n_select),
    .d        (d),
    .y        (cw_y)
  );

endmodule
