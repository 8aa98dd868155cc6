// PDCCH transmit assembly top level.
module pdcch_tx
  import pdcch_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   dci_valid,
  input  logic                   dci_last,
  input  logic [63:0]            dci_data,
  output logic                   dci_ready,

  input  logic                   pclk,
  input  logic                   presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  input  logic                   rd_clk,
  input  logic                   rd_rst_n,
  input  logic                   map_rd_en,
  input  logic [9:0]             map_rd_addr,
  output logic [63:0]            map_rd_data,
  output logic [1:0]             map_slot_ready,

  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // RESETS

  logic core_rst_n;
  logic apb_rst_n;
  logic read_rst_n;

  reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  reset_sync u_read_reset (
    .clk       (rd_clk),
    .rst_in_n  (rd_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (read_rst_n)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // INGRESS AND SLOT CONTROL

  logic                 start_req;
  logic [4:0]           start_slot;
  logic                 start_done;
  logic                 enq;
  logic                 enq_buf;
  logic                 drop;
  logic                 drop_buf;
  logic                 close;
  logic                 close_buf;
  logic                 close_by_last;
  logic [5:0]           drop_pulse;
  logic [LANES-1:0]     load;
  logic [DESC_BITS-1:0] load_desc;
  logic                 load_buf;
  logic [LANES-1:0]     free;
  logic [4:0]           current_slot;
  logic                 slot_current;
  logic                 slot_closed;

  cfg_set_t             shadow;
  logic                 commit;
  cfg_set_t [1:0]       active;
  logic [1:0][4:0]      active_slot;
  logic [1:0][2:0]      cs_enabled;
  logic [1:0][2:0][7:0] cs_n_cce;
  logic                 dmrs_start;
  logic                 dmrs_buf;
  logic [1:0]           dmrs_ready;
  logic [1:0]           slot_ready;

  logic [LANES-1:0]     done;
  logic [LANES-1:0]     done_buf;
  logic                 clear_req;
  logic                 clear_buf;
  logic                 clear_done;
  logic                 status_req;
  logic                 status_buf;
  logic [31:0]          status_word;
  logic                 status_done;

  dci_ingress #(.LANES(LANES)) u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dci_valid     (dci_valid),
    .dci_last      (dci_last),
    .dci_data      (dci_data),
    .dci_ready     (dci_ready),
    .cs_enabled    (cs_enabled),
    .cs_n_cce      (cs_n_cce),
    .start_req     (start_req),
    .start_slot    (start_slot),
    .start_done    (start_done),
    .enq           (enq),
    .enq_buf       (enq_buf),
    .drop          (drop),
    .drop_buf      (drop_buf),
    .close         (close),
    .close_buf     (close_buf),
    .close_by_last (close_by_last),
    .drop_pulse    (drop_pulse),
    .load          (load),
    .load_desc     (load_desc),
    .load_buf      (load_buf),
    .free          (free),
    .current_slot  (current_slot),
    .slot_current  (slot_current),
    .slot_closed   (slot_closed)
  );

  slot_ctrl #(.LANES(LANES)) u_slot_ctrl (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_req     (start_req),
    .start_slot    (start_slot),
    .start_done    (start_done),
    .enq           (enq),
    .enq_buf       (enq_buf),
    .drop          (drop),
    .drop_buf      (drop_buf),
    .close         (close),
    .close_buf     (close_buf),
    .close_by_last (close_by_last),
    .shadow        (shadow),
    .commit        (commit),
    .active        (active),
    .active_slot   (active_slot),
    .cs_enabled    (cs_enabled),
    .cs_n_cce      (cs_n_cce),
    .dmrs_start    (dmrs_start),
    .dmrs_buf      (dmrs_buf),
    .done          (done),
    .done_buf      (done_buf),
    .clear_req     (clear_req),
    .clear_buf     (clear_buf),
    .clear_done    (clear_done),
    .status_req    (status_req),
    .status_buf    (status_buf),
    .status_word   (status_word),
    .status_done   (status_done),
    .slot_ready    (slot_ready)
  );

  // ENCODER LANES

  logic [LANES-1:0]        tbl_req;
  logic [LANES-1:0]        tbl_we;
  logic [LANES-1:0][6:0]   tbl_addr;
  logic [LANES-1:0][63:0]  tbl_wdata;
  logic [LANES-1:0]        tbl_ack;
  logic [LANES-1:0][63:0]  tbl_rdata;

  logic [LANES-1:0]        dreq_valid;
  logic [LANES-1:0]        dreq_buf;
  logic [LANES-1:0][1:0]   dreq_coreset;
  logic [LANES-1:0][1:0]   dreq_symbol;
  logic [LANES-1:0][8:0]   dreq_rb;
  logic [LANES-1:0][5:0]   dmrs_bits;

  logic [LANES-1:0]        reg_valid;
  logic [LANES-1:0]        reg_buf;
  logic [LANES-1:0][1:0]   reg_symbol;
  logic [LANES-1:0][8:0]   reg_rb;
  logic [LANES-1:0][31:0]  reg_data;
  logic [LANES-1:0]        reg_last;
  logic [LANES-1:0]        reg_ready;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    enc_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .active       (active),
      .dmrs_ready   (dmrs_ready),
      .load         (load[n]),
      .load_desc    (load_desc),
      .load_buf     (load_buf),
      .free         (free[n]),
      .tbl_req      (tbl_req[n]),
      .tbl_we       (tbl_we[n]),
      .tbl_addr     (tbl_addr[n]),
      .tbl_wdata    (tbl_wdata[n]),
      .tbl_ack      (tbl_ack[n]),
      .tbl_rdata    (tbl_rdata[n]),
      .dreq_valid   (dreq_valid[n]),
      .dreq_buf     (dreq_buf[n]),
      .dreq_coreset (dreq_coreset[n]),
      .dreq_symbol  (dreq_symbol[n]),
      .dreq_rb      (dreq_rb[n]),
      .dmrs_bits    (dmrs_bits[n]),
      .reg_valid    (reg_valid[n]),
      .reg_buf      (reg_buf[n]),
      .reg_symbol   (reg_symbol[n]),
      .reg_rb       (reg_rb[n]),
      .reg_data     (reg_data[n]),
      .reg_last     (reg_last[n]),
      .reg_ready    (reg_ready[n])
    );
  end

  dmrs_gen #(.LANES(LANES)) u_dmrs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .active       (active),
    .active_slot  (active_slot),
    .dmrs_start   (dmrs_start),
    .dmrs_buf     (dmrs_buf),
    .dmrs_ready   (dmrs_ready),
    .dreq_valid   (dreq_valid),
    .dreq_buf     (dreq_buf),
    .dreq_coreset (dreq_coreset),
    .dreq_symbol  (dreq_symbol),
    .dreq_rb      (dreq_rb),
    .dmrs_bits    (dmrs_bits)
  );

  // GRID

  logic [GRID_BANKS-1:0]       bank_wen;
  logic [GRID_BANKS-1:0][6:0]  bank_waddr;
  logic [GRID_BANKS-1:0][63:0] bank_wdata;
  logic [GRID_BANKS-1:0][1:0]  bank_whalf;
  logic [GRID_BANKS-1:0]       bank_ren;
  logic [GRID_BANKS-1:0][6:0]  bank_raddr;
  logic [GRID_BANKS-1:0][63:0] bank_rdata;

  grid_writer #(.LANES(LANES)) u_writer (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .reg_valid   (reg_valid),
    .reg_buf     (reg_buf),
    .reg_symbol  (reg_symbol),
    .reg_rb      (reg_rb),
    .reg_data    (reg_data),
    .reg_last    (reg_last),
    .reg_ready   (reg_ready),
    .done        (done),
    .done_buf    (done_buf),
    .clear_req   (clear_req),
    .clear_buf   (clear_buf),
    .clear_done  (clear_done),
    .status_req  (status_req),
    .status_buf  (status_buf),
    .status_word (status_word),
    .status_done (status_done),
    .bank_wen    (bank_wen),
    .bank_waddr  (bank_waddr),
    .bank_wdata  (bank_wdata),
    .bank_whalf  (bank_whalf)
  );

  for (genvar k = 0; k < GRID_BANKS; k++) begin : g_bank
    grid_bank u_bank (
      .scan_en (scan_en),
      .wclk    (clk),
      .wen     (bank_wen[k]),
      .waddr   (bank_waddr[k]),
      .wdata   (bank_wdata[k]),
      .whalf   (bank_whalf[k]),
      .rclk    (rd_clk),
      .ren     (bank_ren[k]),
      .raddr   (bank_raddr[k]),
      .rdata   (bank_rdata[k])
    );
  end

  grid_read u_read (
    .rd_clk         (rd_clk),
    .rd_rst_n       (read_rst_n),
    .scan_en        (scan_en),
    .map_rd_en      (map_rd_en),
    .map_rd_addr    (map_rd_addr),
    .map_rd_data    (map_rd_data),
    .map_slot_ready (map_slot_ready),
    .slot_ready     (slot_ready),
    .bank_ren       (bank_ren),
    .bank_raddr     (bank_raddr),
    .bank_rdata     (bank_rdata)
  );

  // CONFIGURATION

  logic        creq;
  logic        cwrite;
  logic [11:0] caddr;
  logic [31:0] cwdata;
  logic        cack;
  logic [31:0] crdata;
  logic        cerr;
  logic [31:0] status_in;

  apb_if u_apb (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .creq        (creq),
    .cwrite      (cwrite),
    .caddr       (caddr),
    .cwdata      (cwdata),
    .cack        (cack),
    .crdata      (crdata),
    .cerr        (cerr)
  );

  assign status_in = {14'd0, slot_ready, 6'd0, slot_closed, slot_current, 3'd0, current_slot};

  cfg_regs #(.LANES(LANES)) u_cfg (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .creq       (creq),
    .cwrite     (cwrite),
    .caddr      (caddr),
    .cwdata     (cwdata),
    .cack       (cack),
    .crdata     (crdata),
    .cerr       (cerr),
    .shadow     (shadow),
    .commit     (commit),
    .drop_pulse (drop_pulse),
    .status_in  (status_in),
    .tbl_req    (tbl_req),
    .tbl_we     (tbl_we),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata)
  );

endmodule
