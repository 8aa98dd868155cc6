// Grid read port on rd_clk: four-edge read pipeline and slot-ready synchronizer.
module grid_read (
  input  logic            rd_clk,
  input  logic            rd_rst_n,
  input  logic            scan_en,
  input  logic            map_rd_en,
  input  logic [9:0]      map_rd_addr,
  output logic [63:0]     map_rd_data,
  output logic [1:0]      map_slot_ready,
  input  logic [1:0]      slot_ready,
  output logic [7:0]      bank_ren,
  output logic [7:0][6:0] bank_raddr,
  input  logic [7:0][63:0] bank_rdata
);

  import pdcch_pkg::*;

  // INPUT REGISTERS
  logic       request_en;
  logic [9:0] request_addr;
  logic       request_word_valid;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      request_en <= 1'b0;
    end else begin
      request_en <= map_rd_en;
    end
  end

  always_ff @(posedge rd_clk) begin
    request_addr <= map_rd_addr;
  end

  // words 411 to 510 are not stored
  assign request_word_valid = request_addr[8:0] <= 9'd410 || request_addr[8:0] == 9'(STATUS_WORD);

  // BANK SELECT
  logic       read_valid;
  logic [2:0] read_bank;
  logic       data_valid;
  logic [2:0] data_bank;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      bank_ren   <= '0;
      read_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        bank_ren[k] <= request_en && request_word_valid && request_addr[2:0] == 3'(k);
      end
      read_valid <= request_en && request_word_valid;
      data_valid <= read_valid;
    end
  end

  always_ff @(posedge rd_clk) begin
    read_bank <= request_addr[2:0];
    data_bank <= read_bank;
  end

  // One gate serves the eight read addresses, which load only with a request.
  logic [7:0][6:0] bank_raddr_next;
  logic            bank_raddr_en;
  logic            bank_raddr_clk;

  always_comb begin
    bank_raddr_next = bank_raddr;
    for (int k = 0; k < 8; k++) begin
      if (request_addr[2:0] == 3'(k)) begin
        bank_raddr_next[k] = {request_addr[9], request_addr[8:3]};
      end
    end
  end

  assign bank_raddr_en = request_en;

  clock_gate u_bank_raddr_gate (
    .clk     (rd_clk),
    .en      (bank_raddr_en),
    .test_en (scan_en),
    .gclk    (bank_raddr_clk)
  );

  always_ff @(posedge bank_raddr_clk) begin
    bank_raddr <= bank_raddr_next;
  end

  // DATA
  logic [63:0] read_word;
  logic [63:0] output_word;

  always_ff @(posedge rd_clk) begin
    read_word   <= data_valid ? bank_rdata[data_bank] : 64'd0;
    output_word <= read_word;
  end

  assign map_rd_data = output_word & {64{rd_rst_n}};

  // SLOT READY
  logic [1:0] ready_sync;
  logic [1:0] ready_out;

  sync_2ff #(.WIDTH(2)) u_ready_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (slot_ready),
    .q     (ready_sync)
  );

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      ready_out <= '0;
    end else begin
      ready_out <= ready_sync;
    end
  end

  assign map_slot_ready = ready_out & {2{rd_rst_n}};

endmodule
