// Grid write side: pair merging, per-bank write queues, clear and status writes.
module grid_writer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [LANES-1:0]       reg_valid,
  input  logic [LANES-1:0]       reg_buf,
  input  logic [LANES-1:0][1:0]  reg_symbol,
  input  logic [LANES-1:0][8:0]  reg_rb,
  input  logic [LANES-1:0][31:0] reg_data,
  input  logic [LANES-1:0]       reg_last,
  output logic [LANES-1:0]       reg_ready,
  output logic [LANES-1:0]       done,
  output logic [LANES-1:0]       done_buf,
  input  logic                   clear_req,
  input  logic                   clear_buf,
  output logic                   clear_done,
  input  logic                   status_req,
  input  logic                   status_buf,
  input  logic [31:0]            status_word,
  output logic                   status_done,
  output logic [7:0]             bank_wen,
  output logic [7:0][6:0]        bank_waddr,
  output logic [7:0][63:0]       bank_wdata,
  output logic [7:0][1:0]        bank_whalf
);

  import pdcch_pkg::*;

  // One lane pushes at most one write a cycle and every bank takes one a
  // cycle, so with one lane a single register in front of the banks is all
  // the queueing there is. Two lanes can push to one bank in the same cycle.
  localparam int DEPTH     = (LANES == 1) ? 1 : 5;   // four stalls two lanes of AL16 DCIs
  localparam int POINTER   = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT     = $clog2(DEPTH + 1);

  // Each lane can still push three REGs after reg_ready falls (the held one,
  // the one in the input register and the one taken in that cycle), and a
  // queue that is not empty grows by at most LANES - 1 a cycle.
  localparam int READY_LIMIT = DEPTH - 3 * (LANES - 1);

  // A write reaches the port register at most DEPTH + 1 edges after it was
  // pushed, and the bank takes it at the next edge.
  localparam int DONE_DELAY = DEPTH + 2;

  localparam logic [5:0] STATUS_ROW = 6'(STATUS_WORD / GRID_BANKS);

  typedef struct packed {
    logic [2:0]  bank;
    logic [6:0]  row;
    logic        odd;
    logic [31:0] data;
    logic        last;
    logic        buffer;
  } grid_reg_t;

  typedef struct packed {
    logic [6:0]  row;
    logic [63:0] data;
    logic [1:0]  half;
  } bank_write_t;

  // INPUT REGISTERS
  grid_reg_t [LANES-1:0] incoming;
  logic [LANES-1:0]      incoming_valid;
  grid_reg_t [LANES-1:0] held;
  logic [LANES-1:0]      held_valid;
  logic [LANES-1:0]      held_wait;    // even RB, not last: waits for RB + 1

  for (genvar n = 0; n < LANES; n++) begin : g_input
    logic [8:0] word;

    always_comb begin
      case (reg_symbol[n])
        2'd1:    word = 9'd137 + {1'b0, reg_rb[n][8:1]};
        2'd2:    word = 9'd274 + {1'b0, reg_rb[n][8:1]};
        default: word = {1'b0, reg_rb[n][8:1]};
      endcase
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        incoming_valid[n] <= 1'b0;
      end else begin
        incoming_valid[n] <= reg_valid[n] && reg_ready[n];
      end
    end

    // The input register loads only with a REG taken. Its contents are used
    // only with incoming_valid, so it has no hold value.
    grid_reg_t incoming_next;
    logic      incoming_en;
    logic      incoming_clk;

    always_comb begin
      incoming_next.bank   = word[2:0];
      incoming_next.row    = {reg_buf[n], word[8:3]};
      incoming_next.odd    = reg_rb[n][0];
      incoming_next.data   = reg_data[n];
      incoming_next.last   = reg_last[n];
      incoming_next.buffer = reg_buf[n];
    end

    assign incoming_en = (reg_valid[n] && reg_ready[n]) || !rst_n;

    clock_gate u_incoming_gate (
      .clk     (clk),
      .en      (incoming_en),
      .test_en (scan_en),
      .gclk    (incoming_clk)
    );

    always_ff @(posedge incoming_clk) begin
      incoming[n] <= incoming_next;
    end
  end

  // PAIR MERGING
  logic [LANES-1:0]              push;
  logic [LANES-1:0][2:0]         push_bank;
  bank_write_t [LANES-1:0]       push_write;
  logic [LANES-1:0]              push_last;
  logic [LANES-1:0]              push_buf;

  for (genvar n = 0; n < LANES; n++) begin : g_merge
    logic pair;
    logic take_held;
    logic hold_incoming;

    assign pair = held_valid[n] && held_wait[n] && incoming_valid[n] && incoming[n].odd
                  && incoming[n].row == held[n].row && incoming[n].bank == held[n].bank;

    // a held REG leaves when it cannot pair with the next one, the new one then waits a cycle
    assign take_held     = held_valid[n] && !pair && (!held_wait[n] || incoming_valid[n]);
    assign hold_incoming = incoming_valid[n] && !pair
                           && (take_held || (!incoming[n].odd && !incoming[n].last));

    always_comb begin
      push[n]                 = 1'b0;
      push_bank[n]            = incoming[n].bank;
      push_write[n].row       = incoming[n].row;
      push_write[n].data      = {incoming[n].data, incoming[n].data};
      push_write[n].half      = incoming[n].odd ? 2'b10 : 2'b01;
      push_last[n]            = incoming[n].last;
      push_buf[n]             = incoming[n].buffer;
      if (pair) begin
        push[n]               = 1'b1;
        push_write[n].data    = {incoming[n].data, held[n].data};
        push_write[n].half    = 2'b11;
      end else if (take_held) begin
        push[n]               = 1'b1;
        push_bank[n]          = held[n].bank;
        push_write[n].row     = held[n].row;
        push_write[n].data    = {held[n].data, held[n].data};
        push_write[n].half    = held[n].odd ? 2'b10 : 2'b01;
        push_last[n]          = held[n].last;
        push_buf[n]           = held[n].buffer;
      end else if (incoming_valid[n] && !hold_incoming) begin
        push[n]               = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid[n] <= 1'b0;
        held_wait[n]  <= 1'b0;
      end else if (pair || take_held || hold_incoming) begin
        held_valid[n] <= hold_incoming;
        held_wait[n]  <= !incoming[n].odd && !incoming[n].last;
      end
    end

    logic held_en;
    logic held_clk;

    assign held_en = hold_incoming;

    clock_gate u_held_gate (
      .clk     (clk),
      .en      (held_en),
      .test_en (scan_en),
      .gclk    (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held[n] <= incoming[n];
    end

    // DCI completion
    logic [DONE_DELAY-1:0] done_pipe;
    logic [DONE_DELAY-1:0] done_buf_pipe;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        done_pipe <= '0;
      end else begin
        done_pipe <= {done_pipe[DONE_DELAY-2:0], push[n] && push_last[n]};
      end
    end

    always_ff @(posedge clk) begin
      done_buf_pipe <= {done_buf_pipe[DONE_DELAY-2:0], push_buf[n]};
    end

    assign done[n]     = done_pipe[DONE_DELAY-1];
    assign done_buf[n] = done_buf_pipe[DONE_DELAY-1];
  end

  // CLEAR AND STATUS CONTROL
  logic              clear_active;
  logic              clear_seen;       // request still high after its done pulse
  logic [7:0][5:0]   clear_row;
  logic [7:0]        clear_issue;
  logic              status_active;
  logic              status_issued;
  logic              status_seen;
  logic              status_issue;
  logic [7:0]        queue_empty;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      clear_issue[k] = clear_active && queue_empty[k] && clear_row[k] != 6'(GRID_ROWS);
    end
  end

  assign status_issue = status_active && !status_issued && queue_empty[7] && !clear_issue[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active  <= 1'b0;
      clear_seen    <= 1'b0;
      clear_done    <= 1'b0;
      status_active <= 1'b0;
      status_issued <= 1'b0;
      status_seen   <= 1'b0;
      status_done   <= 1'b0;
    end else begin
      clear_done  <= 1'b0;
      status_done <= 1'b0;

      if (!clear_req) begin
        clear_seen <= 1'b0;
      end
      if (clear_req && !clear_active && !clear_seen) begin
        clear_active <= 1'b1;
      end
      if (clear_active && clear_issue == '0 && clear_row == {8{6'(GRID_ROWS)}}) begin
        clear_active <= 1'b0;
        clear_seen   <= 1'b1;
        clear_done   <= 1'b1;
      end

      if (!status_req) begin
        status_seen <= 1'b0;
      end
      if (status_req && !status_active && !status_seen) begin
        status_active <= 1'b1;
      end
      if (status_issue) begin
        status_issued <= 1'b1;
      end
      if (status_issued) begin
        status_active <= 1'b0;
        status_issued <= 1'b0;
        status_seen   <= 1'b1;
        status_done   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (!clear_active) begin
        clear_row[k] <= '0;
      end else if (clear_issue[k]) begin
        clear_row[k] <= clear_row[k] + 6'd1;
      end
    end
  end

  // BANK QUEUES
  logic [7:0]              queue_ready;
  logic [7:0]              pop;
  bank_write_t [7:0]       head_entry;

  if (LANES == 1) begin : g_single
    logic        stage_valid;
    logic [2:0]  stage_bank;
    bank_write_t stage_write;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= push[0];
      end
    end

    always_ff @(posedge clk) begin
      stage_bank <= push_bank[0];
    end

    // The stage write loads only with a push, since it is used only with
    // stage_valid, so it has no hold value.
    bank_write_t stage_write_next;
    logic        stage_write_en;
    logic        stage_write_clk;

    assign stage_write_next = push_write[0];
    assign stage_write_en   = push[0] || !rst_n;

    clock_gate u_stage_write_gate (
      .clk     (clk),
      .en      (stage_write_en),
      .test_en (scan_en),
      .gclk    (stage_write_clk)
    );

    always_ff @(posedge stage_write_clk) begin
      stage_write <= stage_write_next;
    end

    always_comb begin
      for (int k = 0; k < 8; k++) begin
        pop[k]        = stage_valid && stage_bank == 3'(k);
        head_entry[k] = stage_write;
      end
    end

    assign queue_ready = '1;
  end else begin : g_queues
    for (genvar k = 0; k < 8; k++) begin : g_bank
      bank_write_t [DEPTH-1:0] entry;
      logic [POINTER-1:0]      head;
      logic [POINTER-1:0]      tail;
      logic [COUNT-1:0]        count;
      logic [COUNT-1:0]        count_next;
      logic [LANES-1:0]        lane_push;
      logic [LANES-1:0][POINTER-1:0] slot;

      function automatic logic [POINTER-1:0] wrap(logic [POINTER:0] index);
        return (index >= (POINTER+1)'(DEPTH)) ? POINTER'(index - (POINTER+1)'(DEPTH)) : POINTER'(index);
      endfunction

      // lane 0 takes the tail, lane 1 the entry after it when both push
      always_comb begin
        logic [POINTER:0] offset;

        offset = '0;
        for (int n = 0; n < LANES; n++) begin
          lane_push[n] = push[n] && push_bank[n] == 3'(k);
          slot[n]      = wrap({1'b0, tail} + offset);
          offset       = offset + (POINTER+1)'(lane_push[n]);
        end
      end

      assign pop[k] = count != '0;

      always_comb begin
        count_next = count - COUNT'(pop[k]);
        for (int n = 0; n < LANES; n++) begin
          count_next = count_next + COUNT'(lane_push[n]);
        end
      end

      assign queue_ready[k] = count_next <= COUNT'(READY_LIMIT);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head  <= '0;
          tail  <= '0;
          count <= '0;
        end else begin
          count <= count_next;
          if (pop[k]) begin
            head <= wrap({1'b0, head} + 1'b1);
          end
          tail <= wrap({1'b0, tail} + (POINTER+1)'($countones(lane_push)));
        end
      end

      always_ff @(posedge clk) begin
        for (int i = 0; i < DEPTH; i++) begin
          for (int n = 0; n < LANES; n++) begin
            if (lane_push[n] && slot[n] == POINTER'(i)) begin
              entry[i] <= push_write[n];
            end
          end
        end
      end

      // head entry, zero for the pointer values past the depth
      always_comb begin
        head_entry[k] = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (head == POINTER'(i)) begin
            head_entry[k] = entry[i];
          end
        end
      end
    end
  end

  assign queue_empty = ~pop;

  // WRITE PORTS
  for (genvar k = 0; k < 8; k++) begin : g_port
    logic write;

    assign write = pop[k] || clear_issue[k] || (k == 7 && status_issue);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_wen[k] <= 1'b0;
      end else begin
        bank_wen[k] <= write;
      end
    end

    // Address and data load only with a write, since the bank ignores them
    // without bank_wen. Their next value has no hold term, which saves a
    // multiplexer on 73 bits a bank.
    bank_write_t port_next;
    logic        port_en;
    logic        port_clk;

    always_comb begin
      if (!pop[k] && clear_issue[k]) begin
        port_next.row  = {clear_buf, clear_row[k]};
        port_next.data = '0;
        port_next.half = 2'b11;
      end else if (!pop[k] && k == 7 && status_issue) begin
        port_next.row  = {status_buf, STATUS_ROW};
        port_next.data = {32'd0, status_word};
        port_next.half = 2'b11;
      end else begin
        port_next = head_entry[k];
      end
    end

    assign port_en = write || !rst_n;

    clock_gate u_port_gate (
      .clk     (clk),
      .en      (port_en),
      .test_en (scan_en),
      .gclk    (port_clk)
    );

    always_ff @(posedge port_clk) begin
      bank_waddr[k] <= port_next.row;
      bank_wdata[k] <= port_next.data;
      bank_whalf[k] <= port_next.half;
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ready <= '0;
    end else begin
      reg_ready <= {LANES{&queue_ready}};
    end
  end

endmodule
