// Slot and buffer control: DCI counts, slot start, completion and status words.
module slot_ctrl
  import pdcch_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // ingress
  input  logic                  start_req,
  input  logic [4:0]            start_slot,
  output logic                  start_done,
  input  logic                  enq,
  input  logic                  enq_buf,
  input  logic                  drop,
  input  logic                  drop_buf,
  input  logic                  close,
  input  logic                  close_buf,
  input  logic                  close_by_last,

  // configuration
  input  cfg_set_t              shadow,
  input  logic                  commit,
  output cfg_set_t [1:0]        active,
  output logic [1:0][4:0]       active_slot,
  output logic [1:0][2:0]       cs_enabled,
  output logic [1:0][2:0][7:0]  cs_n_cce,
  output logic                  dmrs_start,
  output logic                  dmrs_buf,

  // grid writer
  input  logic [LANES-1:0]      done,
  input  logic [LANES-1:0]      done_buf,
  output logic                  clear_req,
  output logic                  clear_buf,
  input  logic                  clear_done,
  output logic                  status_req,
  output logic                  status_buf,
  output logic [31:0]           status_word,
  input  logic                  status_done,

  output logic [1:0]            slot_ready
);

  // BUFFER STATE

  typedef enum logic [2:0] {
    B_FREE,                          // no slot since reset
    B_OPEN,
    B_CLOSED,
    B_STATUS,                        // status word requested
    B_READY
  } buffer_state_t;

  buffer_state_t [1:0] buffer_state;
  logic [1:0][7:0]     in_flight;
  logic [1:0][7:0]     written;
  logic [1:0][7:0]     dropped;
  logic [1:0]          by_last;
  logic [1:0][2:0]     ready_age;     // clk cycles since slot_ready rose, saturating
  logic [1:0]          reusable;

  // start sequence
  typedef enum logic [2:0] {
    S_IDLE,
    S_WAIT,
    S_CLEAR,
    S_COUNT,
    S_SUM,
    S_SCALE,
    S_DONE
  } start_state_t;

  start_state_t start_state;
  logic         start_buf;
  logic         opening;

  assign start_buf = start_slot[0];
  assign opening   = (start_state == S_DONE);

  // A ready bit stays high for at least eight clk cycles, even when the next
  // slot of the buffer is already waiting, so that the rd_clk synchronizer
  // always sees it.
  for (genvar b = 0; b < 2; b++) begin : g_reusable
    assign reusable[b] = (buffer_state[b] == B_FREE) || (buffer_state[b] == B_READY && ready_age[b] == 3'd7);
  end

  // DCI COUNTS

  logic [1:0][1:0] done_count;

  always_comb begin
    done_count = '0;
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < LANES; n++) begin
        if (done[n] && done_buf[n] == 1'(b)) begin
          done_count[b] = done_count[b] + 2'd1;
        end
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic [8:0] written_sum;
    logic       status_taken;
    logic       enqueued;
    logic       finished;
    logic       reopened;

    assign written_sum  = {1'b0, written[b]} + {7'd0, done_count[b]};
    assign status_taken = status_req && status_done && status_buf == 1'(b);
    assign enqueued     = enq && enq_buf == 1'(b);
    assign finished     = done_count[b] != 2'd0;
    assign reopened     = opening && start_buf == 1'(b);

    // DCIs in flight, changed only by an enqueue or a completion
    logic [7:0] in_flight_next;
    logic       in_flight_en;
    logic       in_flight_clk;

    always_comb begin
      if (!rst_n) begin
        in_flight_next = '0;
      end else begin
        in_flight_next = in_flight[b] + 8'(enqueued) - 8'(done_count[b]);
      end
    end

    assign in_flight_en = enqueued || finished || !rst_n;

    clock_gate u_in_flight_gate (
      .clk     (clk),
      .en      (in_flight_en),
      .test_en (scan_en),
      .gclk    (in_flight_clk)
    );

    always_ff @(posedge in_flight_clk) begin
      in_flight[b] <= in_flight_next;
    end

    // DCIs written, changed only by a completion or a slot start
    logic [7:0] written_next;
    logic       written_en;
    logic       written_clk;

    always_comb begin
      if (!rst_n) begin
        written_next = '0;
      end else if (reopened) begin
        written_next = '0;
      end else if (written_sum[8]) begin
        written_next = 8'hFF;
      end else begin
        written_next = written_sum[7:0];
      end
    end

    assign written_en = reopened || finished || !rst_n;

    clock_gate u_written_gate (
      .clk     (clk),
      .en      (written_en),
      .test_en (scan_en),
      .gclk    (written_clk)
    );

    always_ff @(posedge written_clk) begin
      written[b] <= written_next;
    end

    // DCIs dropped
    logic [7:0] dropped_next;
    logic       dropped_en;
    logic       dropped_clk;
    logic       counted;

    assign counted = drop && drop_buf == 1'(b) && dropped[b] != 8'hFF;

    always_comb begin
      if (!rst_n || reopened) begin
        dropped_next = '0;
      end else begin
        dropped_next = dropped[b] + 8'd1;
      end
    end

    assign dropped_en = reopened || counted || !rst_n;

    clock_gate u_dropped_gate (
      .clk     (clk),
      .en      (dropped_en),
      .test_en (scan_en),
      .gclk    (dropped_clk)
    );

    always_ff @(posedge dropped_clk) begin
      dropped[b] <= dropped_next;
    end

    // buffer state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_age[b]    <= '0;
        by_last[b]      <= 1'b0;
        buffer_state[b] <= B_FREE;
        slot_ready[b]   <= 1'b0;
      end else begin
        if (status_taken) begin
          ready_age[b] <= '0;
        end else if (ready_age[b] != 3'd7) begin
          ready_age[b] <= ready_age[b] + 3'd1;
        end

        case (buffer_state[b])
          B_OPEN: begin
            if (close && close_buf == 1'(b)) begin
              by_last[b]      <= close_by_last;
              buffer_state[b] <= B_CLOSED;
            end
          end
          B_CLOSED: begin
            if (in_flight[b] == '0) begin
              buffer_state[b] <= B_STATUS;
            end
          end
          B_STATUS: begin
            if (status_taken) begin
              buffer_state[b] <= B_READY;
              slot_ready[b]   <= 1'b1;
            end
          end
          default: ;
        endcase

        // slot start
        if (start_state == S_WAIT && start_buf == 1'(b) && reusable[b]) begin
          slot_ready[b] <= 1'b0;
        end
        if (reopened) begin
          by_last[b]      <= 1'b0;
          buffer_state[b] <= B_OPEN;
        end
      end
    end
  end

  // ENABLED CORESETS

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int c = 0; c < 3; c++) begin
        cs_enabled[b][c] = active[b].cs[c].enable && active[b].cs[c].duration != 2'd0;
        cs_n_cce[b][c]   = active[b].cs[c].n_cce;
      end
    end
  end

  // STATUS WRITE

  logic        status_pick;
  logic        status_load;
  logic [31:0] status_word_next;
  logic        status_word_en;
  logic        status_word_clk;

  assign status_pick = (buffer_state[0] == B_STATUS) ? 1'b0 : 1'b1;
  assign status_load = !status_req && (buffer_state[0] == B_STATUS || buffer_state[1] == B_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_req <= 1'b0;
      status_buf <= 1'b0;
    end else if (status_req) begin
      if (status_done) begin
        status_req <= 1'b0;
      end
    end else if (status_load) begin
      status_req <= 1'b1;
      status_buf <= status_pick;
    end
  end

  always_comb begin
    if (!rst_n) begin
      status_word_next = '0;
    end else begin
      status_word_next = {1'b1, 6'd0, by_last[status_pick], dropped[status_pick], written[status_pick], 3'd0, active_slot[status_pick]};
    end
  end

  assign status_word_en = status_load || !rst_n;

  clock_gate u_status_word_gate (
    .clk     (clk),
    .en      (status_word_en),
    .test_en (scan_en),
    .gclk    (status_word_clk)
  );

  always_ff @(posedge status_word_clk) begin
    status_word <= status_word_next;
  end

  // SLOT START

  logic [2:0][2:0][3:0] group_part;  // groups set per 15-group third
  logic [2:0][5:0]      group_low;   // lowest group set
  logic [2:0][5:0]      group_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_state <= S_IDLE;
      start_done  <= 1'b0;
      clear_req   <= 1'b0;
      clear_buf   <= 1'b0;
      dmrs_start  <= 1'b0;
      dmrs_buf    <= 1'b0;
      active_slot <= '0;
    end else begin
      start_done <= 1'b0;
      dmrs_start <= 1'b0;

      case (start_state)
        S_IDLE: begin
          if (start_req) begin
            start_state <= S_WAIT;
          end
        end

        // previous slot of this buffer written and its status in the grid
        S_WAIT: begin
          if (reusable[start_buf]) begin
            clear_req   <= 1'b1;
            clear_buf   <= start_buf;
            start_state <= S_CLEAR;
          end
        end

        S_CLEAR: begin
          if (clear_done) begin
            clear_req   <= 1'b0;
            start_state <= S_COUNT;
          end
        end

        S_COUNT: begin
          start_state <= S_SUM;
        end

        S_SUM: begin
          start_state <= S_SCALE;
        end

        S_SCALE: begin
          start_state <= S_DONE;
        end

        S_DONE: begin
          start_state <= S_IDLE;
        end

        default: begin
          start_state <= S_IDLE;
        end
      endcase

      if (start_state == S_SCALE) begin
        active_slot[start_buf] <= start_slot;
        dmrs_start             <= 1'b1;
        dmrs_buf               <= start_buf;
        start_done             <= 1'b1;
      end
    end
  end

  // group counts of the loaded set
  logic [2:0][2:0][3:0] part_sum;
  logic [2:0][5:0]      low_index;

  always_comb begin
    part_sum  = '0;
    low_index = '0;
    for (int c = 0; c < 3; c++) begin
      for (int part = 0; part < 3; part++) begin
        for (int g = 0; g < 15; g++) begin
          part_sum[c][part] = part_sum[c][part] + 4'(active[start_buf].cs[c].freq_map[15 * part + g]);
        end
      end
      for (int g = 44; g >= 0; g--) begin
        if (active[start_buf].cs[c].freq_map[g]) begin
          low_index[c] = 6'(g);
        end
      end
    end
  end

  logic group_part_en;
  logic group_part_clk;

  assign group_part_en = start_state == S_COUNT;

  clock_gate u_group_part_gate (
    .clk     (clk),
    .en      (group_part_en),
    .test_en (scan_en),
    .gclk    (group_part_clk)
  );

  always_ff @(posedge group_part_clk) begin
    group_part <= part_sum;
  end

  logic group_low_en;
  logic group_low_clk;

  assign group_low_en = start_state == S_COUNT;

  clock_gate u_group_low_gate (
    .clk     (clk),
    .en      (group_low_en),
    .test_en (scan_en),
    .gclk    (group_low_clk)
  );

  always_ff @(posedge group_low_clk) begin
    group_low <= low_index;
  end

  logic [2:0][5:0] group_count_next;
  logic            group_count_en;
  logic            group_count_clk;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      group_count_next[c] = {2'd0, group_part[c][0]} + {2'd0, group_part[c][1]} + {2'd0, group_part[c][2]};
    end
  end

  assign group_count_en = start_state == S_SUM;

  clock_gate u_group_count_gate (
    .clk     (clk),
    .en      (group_count_en),
    .test_en (scan_en),
    .gclk    (group_count_clk)
  );

  always_ff @(posedge group_count_clk) begin
    group_count <= group_count_next;
  end

  // ACTIVE SETS

  // A buffer's set loads twice in a start: the copy when the clear is done,
  // then the derived fields in S_SCALE.
  for (genvar b = 0; b < 2; b++) begin : g_active
    cfg_set_t active_next;
    logic     active_en;
    logic     active_clk;
    logic     copy;
    logic     scale;

    assign copy  = start_state == S_CLEAR && clear_done && start_buf == 1'(b);
    assign scale = start_state == S_SCALE && start_buf == 1'(b);

    always_comb begin
      active_next = active[b];
      if (!rst_n) begin
        active_next = '0;
      end else if (copy) begin
        if (commit) begin
          active_next = shadow;
        end else begin
          active_next = active[1 - b];
        end
      end else if (scale) begin
        for (int c = 0; c < 3; c++) begin
          case (active[b].cs[c].duration)
            2'd1: active_next.cs[c].n_cce = {2'd0, group_count[c]};
            2'd2: active_next.cs[c].n_cce = {1'b0, group_count[c], 1'b0};
            2'd3: active_next.cs[c].n_cce = {2'd0, group_count[c]} + {1'b0, group_count[c], 1'b0};
            default: active_next.cs[c].n_cce = '0;
          endcase
          active_next.cs[c].lowest_rb = {1'b0, group_low[c], 2'b00} + {2'b00, group_low[c], 1'b0};
        end
      end
    end

    assign active_en = copy || scale || !rst_n;

    clock_gate u_active_gate (
      .clk     (clk),
      .en      (active_en),
      .test_en (scan_en),
      .gclk    (active_clk)
    );

    always_ff @(posedge active_clk) begin
      active[b] <= active_next;
    end
  end

endmodule
