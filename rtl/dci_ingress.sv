// Descriptor ingress with framing, checks, slot tracking, queue and lane dispatch.
module dci_ingress
  import pdcch_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // descriptor stream
  input  logic                  dci_valid,
  input  logic                  dci_last,
  input  logic [63:0]           dci_data,
  output logic                  dci_ready,

  // slot control
  input  logic [1:0][2:0]       cs_enabled,
  input  logic [1:0][2:0][7:0]  cs_n_cce,
  output logic                  start_req,
  output logic [4:0]            start_slot,
  input  logic                  start_done,
  output logic                  enq,
  output logic                  enq_buf,
  output logic                  drop,
  output logic                  drop_buf,
  output logic                  close,
  output logic                  close_buf,
  output logic                  close_by_last,
  output logic [5:0]            drop_pulse,

  // lanes
  output logic [LANES-1:0]      load,
  output logic [DESC_BITS-1:0]  load_desc,
  output logic                  load_buf,
  input  logic [LANES-1:0]      free,

  // status
  output logic [4:0]            current_slot,
  output logic                  slot_current,
  output logic                  slot_closed
);

  localparam int DROP_FRAMING = 0;
  localparam int DROP_SLOT    = 1;
  localparam int DROP_FIELD   = 2;
  localparam int DROP_SIZE    = 3;
  localparam int DROP_CORESET = 4;
  localparam int DROP_CCE     = 5;

  // INPUT REGISTERS

  logic        valid_q;
  logic        ready_prev;           // dci_ready during the sampled edge
  logic        last_q;
  logic [63:0] data_q;
  logic [63:0] data_q_next;
  logic        data_q_en;
  logic        data_q_clk;
  logic        ready_q;
  logic        ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      ready_prev <= 1'b0;
    end else begin
      valid_q    <= dci_valid;
      ready_prev <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    last_q <= dci_last;
  end

  // The data register loads only when a beat can be taken at this edge. Its
  // value is used only on a taken beat, so it has no hold value.
  assign data_q_next = dci_data;
  assign data_q_en   = (dci_valid && ready_q) || !rst_n;

  clock_gate u_data_q_gate (
    .clk     (clk),
    .en      (data_q_en),
    .test_en (scan_en),
    .gclk    (data_q_clk)
  );

  always_ff @(posedge data_q_clk) begin
    data_q <= data_q_next;
  end

  // BEAT ASSEMBLY

  logic        beat;
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic        discard;
  logic        discard_next;
  logic        complete;
  logic        framing_loss;
  logic        beat_store;
  logic [63:0] beat0;
  logic        beat0_en;
  logic        beat0_clk;
  logic [63:0] beat1;
  logic        beat1_en;
  logic        beat1_clk;
  logic [63:0] beat2;
  logic        beat2_en;
  logic        beat2_clk;

  assign beat         = valid_q & ready_prev;
  assign complete     = beat & ~discard & (beat_count == 2'd3) & last_q;
  assign framing_loss = beat & ~discard & ((beat_count != 2'd3) == last_q);

  always_comb begin
    beat_count_next = beat_count;
    discard_next    = discard;
    if (beat) begin
      if (discard) begin
        discard_next = ~last_q;
      end else if (last_q) begin
        beat_count_next = 2'd0;
      end else if (beat_count == 2'd3) begin
        beat_count_next = 2'd0;
        discard_next    = 1'b1;
      end else begin
        beat_count_next = beat_count + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      discard    <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      discard    <= discard_next;
    end
  end

  assign beat_store = beat && !discard && !last_q;

  // beat 0
  assign beat0_en = beat_store && beat_count == 2'd0;

  clock_gate u_beat0_gate (
    .clk     (clk),
    .en      (beat0_en),
    .test_en (scan_en),
    .gclk    (beat0_clk)
  );

  always_ff @(posedge beat0_clk) begin
    beat0 <= data_q;
  end

  // beat 1
  assign beat1_en = beat_store && beat_count == 2'd1;

  clock_gate u_beat1_gate (
    .clk     (clk),
    .en      (beat1_en),
    .test_en (scan_en),
    .gclk    (beat1_clk)
  );

  always_ff @(posedge beat1_clk) begin
    beat1 <= data_q;
  end

  // beat 2
  assign beat2_en = beat_store && beat_count == 2'd2;

  clock_gate u_beat2_gate (
    .clk     (clk),
    .en      (beat2_en),
    .test_en (scan_en),
    .gclk    (beat2_clk)
  );

  always_ff @(posedge beat2_clk) begin
    beat2 <= data_q;
  end

  // CHECK STAGE

  typedef enum logic [1:0] {
    C_EMPTY,
    C_SLOT,
    C_START,
    C_CHECK
  } check_state_t;

  check_state_t          check_state;
  check_state_t          check_state_next;
  logic [DESC_BITS-1:0]  desc;
  logic                  desc_en;
  logic                  desc_clk;

  logic [4:0]  d_slot;
  logic        d_marker;
  logic        d_last;
  logic [1:0]  d_coreset;
  logic [2:0]  d_al_code;
  logic [7:0]  d_first_cce;
  logic [7:0]  d_length;

  assign d_slot      = desc[F_SLOT +: 5];
  assign d_marker    = desc[F_MARKER];
  assign d_last      = desc[F_LAST];
  assign d_coreset   = desc[F_CORESET +: 2];
  assign d_al_code   = desc[F_AL_CODE +: 3];
  assign d_first_cce = desc[F_FIRST_CCE +: 8];
  assign d_length    = desc[F_LENGTH +: 8];

  assign desc_en = complete;

  clock_gate u_desc_gate (
    .clk     (clk),
    .en      (desc_en),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc <= {data_q, beat2, beat1, beat0};
  end

  // slot check
  logic slot_ok;
  logic new_slot;

  assign slot_ok  = (d_slot <= 5'd19) && !(slot_current && slot_closed && d_slot == current_slot);
  assign new_slot = !slot_current || (d_slot != current_slot);

  // field checks against the active set of the slot's buffer
  logic                buffer;
  logic [1:0]          coreset_index;
  logic [8:0]          al;
  logic                field_fail;
  logic                size_fail;
  logic                coreset_fail;
  logic                cce_fail;
  logic                dci_pass;
  logic [QUEUE_DEPTH:0] queue_count;
  logic                queue_full;
  logic                push;
  logic                finish;

  assign buffer        = current_slot[0];
  assign coreset_index = (d_coreset == 2'd3) ? 2'd0 : d_coreset;
  assign al            = 9'd1 << d_al_code;

  // K = A + 24 fits E = 108 x AL for every allowed A from AL 2 up.
  assign field_fail   = (d_coreset == 2'd3) || (d_al_code > 3'd4) || (d_length < 8'd12) || (d_length > 8'd140);
  assign size_fail    = (d_al_code == 3'd0) && (d_length > 8'd84);
  assign coreset_fail = !cs_enabled[buffer][coreset_index];
  assign cce_fail     = ({1'b0, d_first_cce} + al) > {1'b0, cs_n_cce[buffer][coreset_index]};
  assign dci_pass     = !field_fail && !size_fail && !coreset_fail && !cce_fail;

  assign queue_full = (queue_count == (QUEUE_DEPTH + 1)'(QUEUE_DEPTH));
  assign push       = (check_state == C_CHECK) && !d_marker && dci_pass && !queue_full;
  assign finish     = (check_state == C_CHECK) && (d_marker || !dci_pass || !queue_full);

  always_comb begin
    check_state_next = check_state;
    case (check_state)
      C_EMPTY: begin
        if (complete) begin
          check_state_next = C_SLOT;
        end
      end
      C_SLOT: begin
        if (!slot_ok) begin
          check_state_next = C_EMPTY;
        end else if (new_slot) begin
          check_state_next = C_START;
        end else begin
          check_state_next = C_CHECK;
        end
      end
      C_START: begin
        if (start_done) begin
          check_state_next = C_CHECK;
        end
      end
      default: begin
        if (finish) begin
          check_state_next = C_EMPTY;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_state   <= C_EMPTY;
      start_req     <= 1'b0;
      start_slot    <= 5'd0;
      current_slot  <= 5'd0;
      slot_current  <= 1'b0;
      slot_closed   <= 1'b0;
      enq           <= 1'b0;
      enq_buf       <= 1'b0;
      drop          <= 1'b0;
      drop_buf      <= 1'b0;
      close         <= 1'b0;
      close_buf     <= 1'b0;
      close_by_last <= 1'b0;
      drop_pulse    <= '0;
    end else begin
      check_state <= check_state_next;
      enq         <= 1'b0;
      drop        <= 1'b0;
      close       <= 1'b0;
      drop_pulse  <= '0;

      drop_pulse[DROP_FRAMING] <= framing_loss;

      // slot tracking
      if (check_state == C_SLOT) begin
        if (!slot_ok) begin
          drop_pulse[DROP_SLOT] <= 1'b1;
        end else if (new_slot) begin
          if (slot_current && !slot_closed) begin
            close         <= 1'b1;
            close_buf     <= current_slot[0];
            close_by_last <= 1'b0;
          end
          start_req    <= 1'b1;
          start_slot   <= d_slot;
          current_slot <= d_slot;
          slot_current <= 1'b1;
          slot_closed  <= 1'b0;
        end
      end

      if (check_state == C_START && start_done) begin
        start_req <= 1'b0;
      end

      // checks 2 to 5 and queue entry
      if (finish) begin
        if (!d_marker) begin
          if (dci_pass) begin
            enq     <= 1'b1;
            enq_buf <= buffer;
          end else begin
            drop     <= 1'b1;
            drop_buf <= buffer;
            if (field_fail) begin
              drop_pulse[DROP_FIELD] <= 1'b1;
            end else if (size_fail) begin
              drop_pulse[DROP_SIZE] <= 1'b1;
            end else if (coreset_fail) begin
              drop_pulse[DROP_CORESET] <= 1'b1;
            end else begin
              drop_pulse[DROP_CCE] <= 1'b1;
            end
          end
        end
        if (d_last) begin
          close         <= 1'b1;
          close_buf     <= buffer;
          close_by_last <= 1'b1;
          slot_closed   <= 1'b1;
        end
      end
    end
  end

  // QUEUE

  localparam int PTR_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0][DESC_BITS-1:0] queue_desc;
  logic [QUEUE_DEPTH-1:0]                queue_buf;
  logic [PTR_BITS-1:0]                   write_ptr;
  logic [PTR_BITS-1:0]                   read_ptr;
  logic                                  pop;
  logic [QUEUE_DEPTH:0]                  queue_count_next;

  // one gate per entry
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    logic queue_desc_en;
    logic queue_desc_clk;

    assign queue_desc_en = push && write_ptr == PTR_BITS'(i);

    clock_gate u_queue_desc_gate (
      .clk     (clk),
      .en      (queue_desc_en),
      .test_en (scan_en),
      .gclk    (queue_desc_clk)
    );

    always_ff @(posedge queue_desc_clk) begin
      queue_desc[i] <= desc;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_buf[write_ptr] <= buffer;
    end
  end

  assign queue_count_next = queue_count + (QUEUE_DEPTH + 1)'(push) - (QUEUE_DEPTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
    end
  end

  // DISPATCH

  always_comb begin
    logic taken;
    taken = 1'b0;
    load  = '0;
    for (int n = 0; n < LANES; n++) begin
      if (free[n] && !taken && queue_count != '0) begin
        load[n] = 1'b1;
        taken   = 1'b1;
      end
    end
  end

  assign pop       = |load;
  assign load_desc = queue_desc[read_ptr];
  assign load_buf  = queue_buf[read_ptr];

  // READY

  // Inputs are registered, so a beat may arrive at the edge that follows the
  // decision. Beat 3 is let in only while the check stage will be empty, and
  // after a possible last beat of a new slot's descriptor one edge is skipped.
  logic beat3_ok;
  logic new_slot_building;
  logic hold_for_start;

  assign beat3_ok          = (check_state_next == C_EMPTY) && (queue_count_next != (QUEUE_DEPTH + 1)'(QUEUE_DEPTH));
  assign new_slot_building = !slot_current || (beat1[F_SLOT - 64 +: 5] != current_slot);
  assign hold_for_start    = (check_state_next == C_SLOT) || (check_state_next == C_START);

  always_comb begin
    ready_next = 1'b1;
    if (!discard_next) begin
      if (beat_count_next == 2'd3) begin
        ready_next = beat3_ok && !(ready_q && new_slot_building);
      end else if (beat_count_next == 2'd2 && ready_q) begin
        ready_next = beat3_ok;
      end
    end
    if (hold_for_start) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign dci_ready = ready_q & rst_n;

endmodule
