module cfg_regs_miter
  import pdcch_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             creq,
  input  logic             cwrite,
  input  logic [11:0]      caddr,
  input  logic [31:0]      cwdata,
  input  logic [5:0]       drop_pulse,
  input  logic [31:0]      status_in,
  input  logic [1:0]       tbl_ack,
  input  logic [1:0][63:0] tbl_rdata
);

  typedef struct packed {
    logic             cack;
    logic [31:0]      crdata;
    logic             cerr;
    cfg_set_t         shadow;
    logic             commit;
    logic [1:0]       tbl_req;
    logic [1:0]       tbl_we;
    logic [1:0][6:0]  tbl_addr;
    logic [1:0][63:0] tbl_wdata;
  } regs_out_t;

  regs_out_t out_design;
  regs_out_t out_mutant;

  cfg_regs #(.LANES(2)) u_design (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .creq       (creq),
    .cwrite     (cwrite),
    .caddr      (caddr),
    .cwdata     (cwdata),
    .cack       (out_design.cack),
    .crdata     (out_design.crdata),
    .cerr       (out_design.cerr),
    .shadow     (out_design.shadow),
    .commit     (out_design.commit),
    .drop_pulse (drop_pulse),
    .status_in  (status_in),
    .tbl_req    (out_design.tbl_req),
    .tbl_we     (out_design.tbl_we),
    .tbl_addr   (out_design.tbl_addr),
    .tbl_wdata  (out_design.tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata)
  );

  cfg_regs_mutant #(.LANES(2)) u_mutant (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .creq       (creq),
    .cwrite     (cwrite),
    .caddr      (caddr),
    .cwdata     (cwdata),
    .cack       (out_mutant.cack),
    .crdata     (out_mutant.crdata),
    .cerr       (out_mutant.cerr),
    .shadow     (out_mutant.shadow),
    .commit     (out_mutant.commit),
    .drop_pulse (drop_pulse),
    .status_in  (status_in),
    .tbl_req    (out_mutant.tbl_req),
    .tbl_we     (out_mutant.tbl_we),
    .tbl_addr   (out_mutant.tbl_addr),
    .tbl_wdata  (out_mutant.tbl_wdata),
    .tbl_ack    (tbl_ack),
    .tbl_rdata  (tbl_rdata)
  );

  // OUTPUTS
  always_comb begin
    assert (out_design == out_mutant);
  end

endmodule
