// CRC24C of the right-aligned DCI payload, 64 message bits a cycle.
module lane_crc
  import pdcch_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   length,
  input  logic [15:0]  crc_rnti,
  input  logic [163:0] payload,            // descriptor bits 255:92
  output logic         done,
  output logic [23:0]  parity              // p_q at bit q, RNTI mask applied
);

  localparam logic [23:0] POLY = 24'hB2B117;

  // Row r selects the state and data bits whose XOR is the next value of state bit r.
  function automatic logic [23:0][87:0] crc_matrix();
    logic [23:0][87:0] matrix;
    logic [87:0]       basis;
    logic [23:0]       state;
    logic              feedback;

    matrix = '0;
    for (int column = 0; column < 88; column++) begin
      basis = 88'(1) << column;
      state = basis[23:0];
      for (int i = 0; i < 64; i++) begin
        feedback = basis[24 + i] ^ state[23];
        state = {state[22:0], 1'b0} ^ (feedback ? POLY : 24'h0);
      end
      for (int r = 0; r < 24; r++) begin
        matrix[r][column] = state[r];
      end
    end
    return matrix;
  endfunction

  localparam logic [23:0][87:0] MATRIX = crc_matrix();

  logic [2:0][63:0] message;
  logic [2:0]       load_step;             // chunk being masked, one-hot
  logic [2:0]       crc_step;              // chunk being added, one-hot
  logic [63:0]      chunk;
  logic [63:0]      message_chunk;
  logic             chunk_en;
  logic             chunk_clk;
  logic [23:0]      state;
  logic [23:0]      state_update;
  logic [23:0]      state_next;
  logic             state_en;
  logic             state_clk;

  // MESSAGE BITS
  // Descriptor bit p carries the message from bit 64 on: zero below 232 - A,
  // the 24 prefix ones up to 255 - A, then the payload.
  for (genvar t = 0; t < 3; t++) begin : g_chunk
    for (genvar i = 0; i < 64; i++) begin : g_bit
      localparam int P = 64 + 64 * t + i;

      if (P < F_PAYLOAD) begin : g_zero
        assign message[t][i] = 1'b0;
      end
      else begin : g_message
        assign message[t][i] = (int'(length) >= 256 - P) ? payload[P - F_PAYLOAD] : (int'(length) >= 232 - P);
      end
    end
  end

  always_comb begin
    message_chunk = '0;
    for (int t = 0; t < 3; t++) begin
      message_chunk = message_chunk | (message[t] & {64{load_step[t]}});
    end
  end

  // CRC UPDATE
  always_comb begin
    for (int r = 0; r < 24; r++) begin
      state_update[r] = ^(MATRIX[r] & {chunk, state});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_step <= '0;
      crc_step <= '0;
      done <= 1'b0;
    end
    else begin
      load_step <= {load_step[1:0], start};
      crc_step <= load_step;
      done <= crc_step[2];
    end
  end

  // CHUNK AND STATE REGISTERS
  assign chunk_en = |load_step;

  clock_gate u_chunk_gate (
    .clk     (clk),
    .en      (chunk_en),
    .test_en (scan_en),
    .gclk    (chunk_clk)
  );

  always_ff @(posedge chunk_clk) begin
    chunk <= message_chunk;
  end

  assign state_next = start ? '0 : state_update;

  assign state_en = start || (|crc_step);

  clock_gate u_state_gate (
    .clk     (clk),
    .en      (state_en),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state <= state_next;
  end

  // RNTI MASK
  for (genvar q = 0; q < 24; q++) begin : g_parity
    if (q < 8) begin : g_plain
      assign parity[q] = state[23 - q];
    end
    else begin : g_masked
      assign parity[q] = state[23 - q] ^ crc_rnti[23 - q];
    end
  end

endmodule
