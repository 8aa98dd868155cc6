// Configuration registers, drop counters and table access windows.
module cfg_regs
  import pdcch_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   creq,
  input  logic                   cwrite,
  input  logic [11:0]            caddr,
  input  logic [31:0]            cwdata,
  output logic                   cack,
  output logic [31:0]            crdata,
  output logic                   cerr,
  output cfg_set_t               shadow,
  output logic                   commit,
  input  logic [5:0]             drop_pulse,
  input  logic [31:0]            status_in,
  output logic [LANES-1:0]       tbl_req,
  output logic [LANES-1:0]       tbl_we,
  output logic [LANES-1:0][6:0]  tbl_addr,
  output logic [LANES-1:0][63:0] tbl_wdata,
  input  logic [LANES-1:0]       tbl_ack,
  input  logic [LANES-1:0][63:0] tbl_rdata
);

  localparam int DROP_CAUSES = 6;

  // SHADOW SET

  logic [2:0][44:0] freq_map;
  logic [2:0]       enable;
  logic [2:0][1:0]  duration;
  logic [2:0]       interleaved;
  logic [2:0]       bundle6;
  logic [2:0][1:0]  interleaver;
  logic [2:0][8:0]  shift;
  logic [2:0]       dmrs_ref;
  logic [2:0][15:0] dmrs_id;
  logic [11:0]      carrier_rb;
  logic             commit_q;

  logic [DROP_CAUSES-1:0][15:0] drop_count;

  // ADDRESS DECODE

  logic [9:0]  word;
  logic [1:0]  cs_index;
  logic        cs_hit;
  logic        carrier_hit;
  logic        commit_hit;
  logic        drop_hit;
  logic [2:0]  drop_index;
  logic        status_hit;
  logic        table_hit;
  logic [1:0]  lane;
  logic        lane_built;
  logic [31:0] reg_rdata;
  logic        reg_hit;

  assign word        = caddr[11:2];
  assign cs_index    = word[3:2];
  assign cs_hit      = (word[9:4] == 6'd0) && (cs_index != 2'd3);
  assign carrier_hit = (word == 10'h00C);
  assign commit_hit  = (word == 10'h00D);
  assign drop_index  = 3'(word - 10'h010);
  assign drop_hit    = (word >= 10'h010 && word <= 10'h015);
  assign status_hit  = (word == 10'h018);
  assign table_hit   = (caddr[11:10] != 2'd0);
  assign lane        = caddr[11:10] - 2'd1;
  assign lane_built  = (int'(lane) < LANES);

  always_comb begin
    reg_rdata = '0;
    reg_hit   = 1'b1;
    if (cs_hit) begin
      case (word[1:0])
        2'd0: reg_rdata = freq_map[cs_index][31:0];
        2'd1: reg_rdata = {19'd0, freq_map[cs_index][44:32]};
        2'd2: begin
          reg_rdata[1:0]   = duration[cs_index];
          reg_rdata[4]     = interleaved[cs_index];
          reg_rdata[5]     = bundle6[cs_index];
          reg_rdata[9:8]   = interleaver[cs_index];
          reg_rdata[24:16] = shift[cs_index];
          reg_rdata[28]    = dmrs_ref[cs_index];
          reg_rdata[31]    = enable[cs_index];
        end
        default: reg_rdata = {16'd0, dmrs_id[cs_index]};
      endcase
    end else if (carrier_hit) begin
      reg_rdata = {20'd0, carrier_rb};
    end else if (commit_hit) begin
      reg_rdata = {31'd0, commit_q};
    end else if (drop_hit) begin
      reg_rdata = {16'd0, drop_count[drop_index]};
    end else if (status_hit) begin
      reg_rdata = status_in;
    end else begin
      reg_hit = 1'b0;
    end
  end

  // ACCESS SEQUENCE

  logic             table_busy;
  logic [LANES-1:0] table_sel;
  logic             table_high;
  logic             table_ack;
  logic [63:0]      table_rdata;
  logic             reg_write;

  assign reg_write = creq & cwrite & ~table_hit & reg_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cack       <= 1'b0;
      crdata     <= '0;
      cerr       <= 1'b0;
      table_busy <= 1'b0;
      table_sel  <= '0;
      table_high <= 1'b0;
    end else begin
      cack   <= 1'b0;
      cerr   <= 1'b0;
      crdata <= '0;

      if (creq) begin
        if (!table_hit) begin
          cack   <= 1'b1;
          cerr   <= ~reg_hit;
          crdata <= (cwrite || !reg_hit) ? '0 : reg_rdata;
        end else if (!lane_built) begin
          cack <= 1'b1;
          cerr <= 1'b1;
        end else if (cwrite && !caddr[2]) begin
          cack <= 1'b1;
        end else begin
          table_busy <= 1'b1;
          table_sel  <= LANES'(1) << lane;
          table_high <= caddr[2];
        end
      end

      if (table_busy && table_ack) begin
        table_busy <= 1'b0;
        cack       <= 1'b1;
        if (!cwrite) begin
          crdata <= table_high ? table_rdata[63:32] : table_rdata[31:0];
        end
      end
    end
  end

  // TABLE PORTS

  always_comb begin
    table_ack   = 1'b0;
    table_rdata = '0;
    for (int n = 0; n < LANES; n++) begin
      if (table_sel[n]) begin
        table_ack   = tbl_ack[n];
        table_rdata = tbl_rdata[n];
      end
    end
  end

  logic [LANES-1:0][31:0] stage_low;

  for (genvar n = 0; n < LANES; n++) begin : g_table
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tbl_req[n] <= 1'b0;
      end else if (creq && table_hit && lane == 2'(n) && (!cwrite || caddr[2])) begin
        tbl_req[n] <= 1'b1;
      end else if (tbl_ack[n]) begin
        tbl_req[n] <= 1'b0;
      end
    end

    logic table_access;
    logic low_write;

    assign table_access = creq && table_hit && lane == 2'(n);
    assign low_write    = creq && cwrite && table_hit && lane == 2'(n) && !caddr[2];

    always_ff @(posedge clk) begin
      if (table_access) begin
        tbl_we[n]   <= cwrite;
        tbl_addr[n] <= caddr[9:3];
      end
    end

    // table write data
    logic tbl_wdata_en;
    logic tbl_wdata_clk;

    assign tbl_wdata_en = table_access;

    clock_gate u_tbl_wdata_gate (
      .clk     (clk),
      .en      (tbl_wdata_en),
      .test_en (scan_en),
      .gclk    (tbl_wdata_clk)
    );

    always_ff @(posedge tbl_wdata_clk) begin
      tbl_wdata[n] <= {cwdata, stage_low[n]};
    end

    // low half of a table write
    logic [31:0] stage_low_next;
    logic        stage_low_en;
    logic        stage_low_clk;

    assign stage_low_next = !rst_n ? '0 : cwdata;

    assign stage_low_en = low_write || !rst_n;

    clock_gate u_stage_low_gate (
      .clk     (clk),
      .en      (stage_low_en),
      .test_en (scan_en),
      .gclk    (stage_low_clk)
    );

    always_ff @(posedge stage_low_clk) begin
      stage_low[n] <= stage_low_next;
    end
  end

  // REGISTER WRITES

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable      <= '0;
      duration    <= '0;
      interleaved <= '0;
      bundle6     <= '0;
      interleaver <= '0;
      dmrs_ref    <= '0;
      commit_q    <= 1'b0;
    end else if (reg_write) begin
      if (cs_hit && word[1:0] == 2'd2) begin
        duration[cs_index]    <= cwdata[1:0];
        interleaved[cs_index] <= cwdata[4];
        bundle6[cs_index]     <= cwdata[5];
        interleaver[cs_index] <= cwdata[9:8];
        dmrs_ref[cs_index]    <= cwdata[28];
        enable[cs_index]      <= cwdata[31];
      end
      if (commit_hit) begin
        commit_q <= cwdata[0];
      end
    end
  end

  // one gate per CORESET and register
  for (genvar c = 0; c < 3; c++) begin : g_coreset
    logic cs_write;

    assign cs_write = reg_write && cs_hit && cs_index == 2'(c);

    // frequency map, two words
    logic [44:0] freq_map_next;
    logic        freq_map_en;
    logic        freq_map_clk;

    always_comb begin
      freq_map_next = freq_map[c];
      if (!rst_n) begin
        freq_map_next = '0;
      end else if (cs_write && word[1:0] == 2'd0) begin
        freq_map_next[31:0] = cwdata;
      end else if (cs_write && word[1:0] == 2'd1) begin
        freq_map_next[44:32] = cwdata[12:0];
      end
    end

    assign freq_map_en = (cs_write && (word[1:0] == 2'd0 || word[1:0] == 2'd1)) || !rst_n;

    clock_gate u_freq_map_gate (
      .clk     (clk),
      .en      (freq_map_en),
      .test_en (scan_en),
      .gclk    (freq_map_clk)
    );

    always_ff @(posedge freq_map_clk) begin
      freq_map[c] <= freq_map_next;
    end

    // interleaver shift
    logic [8:0] shift_next;
    logic       shift_en;
    logic       shift_clk;

    assign shift_next = !rst_n ? '0 : cwdata[24:16];

    assign shift_en = (cs_write && word[1:0] == 2'd2) || !rst_n;

    clock_gate u_shift_gate (
      .clk     (clk),
      .en      (shift_en),
      .test_en (scan_en),
      .gclk    (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      shift[c] <= shift_next;
    end

    // DMRS identity
    logic [15:0] dmrs_id_next;
    logic        dmrs_id_en;
    logic        dmrs_id_clk;

    assign dmrs_id_next = !rst_n ? '0 : cwdata[15:0];

    assign dmrs_id_en = (cs_write && word[1:0] == 2'd3) || !rst_n;

    clock_gate u_dmrs_id_gate (
      .clk     (clk),
      .en      (dmrs_id_en),
      .test_en (scan_en),
      .gclk    (dmrs_id_clk)
    );

    always_ff @(posedge dmrs_id_clk) begin
      dmrs_id[c] <= dmrs_id_next;
    end
  end

  // carrier offset
  logic [11:0] carrier_rb_next;
  logic        carrier_rb_en;
  logic        carrier_rb_clk;

  assign carrier_rb_next = !rst_n ? '0 : cwdata[11:0];

  assign carrier_rb_en = (reg_write && carrier_hit) || !rst_n;

  clock_gate u_carrier_rb_gate (
    .clk     (clk),
    .en      (carrier_rb_en),
    .test_en (scan_en),
    .gclk    (carrier_rb_clk)
  );

  always_ff @(posedge carrier_rb_clk) begin
    carrier_rb <= carrier_rb_next;
  end

  // DROP COUNTERS

  // A write in the same cycle as a drop event clears the counter and the event
  // is not counted.
  for (genvar i = 0; i < DROP_CAUSES; i++) begin : g_drop
    logic        cleared;
    logic        counted;
    logic [15:0] drop_count_next;
    logic        drop_count_en;
    logic        drop_count_clk;

    assign cleared = reg_write && drop_hit && drop_index == 3'(i);
    assign counted = drop_pulse[i] && drop_count[i] != 16'hFFFF;

    always_comb begin
      if (!rst_n || cleared) begin
        drop_count_next = '0;
      end else begin
        drop_count_next = drop_count[i] + 16'd1;
      end
    end

    assign drop_count_en = cleared || counted || !rst_n;

    clock_gate u_drop_count_gate (
      .clk     (clk),
      .en      (drop_count_en),
      .test_en (scan_en),
      .gclk    (drop_count_clk)
    );

    always_ff @(posedge drop_count_clk) begin
      drop_count[i] <= drop_count_next;
    end
  end

  // SHADOW OUTPUT

  always_comb begin
    shadow            = '0;
    shadow.carrier_rb = carrier_rb;
    for (int c = 0; c < 3; c++) begin
      shadow.cs[c].enable      = enable[c];
      shadow.cs[c].freq_map    = freq_map[c];
      shadow.cs[c].duration    = duration[c];
      shadow.cs[c].interleaved = interleaved[c];
      shadow.cs[c].bundle6     = bundle6[c];
      shadow.cs[c].interleaver = interleaver[c];
      shadow.cs[c].shift       = shift[c];
      shadow.cs[c].dmrs_ref    = dmrs_ref[c];
      shadow.cs[c].dmrs_id     = dmrs_id[c];
    end
  end

  assign commit = commit_q;

endmodule
