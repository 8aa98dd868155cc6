// Input interleaver of the polar code, eight pattern entries a cycle.
module lane_input_il (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [7:0]   length,
  input  logic [139:0] payload,            // descriptor bits 255:116
  input  logic [23:0]  parity,
  output logic         done,
  output logic [163:0] cprime              // c'_k at bit k
);

  localparam int STEPS = 21;

  // Interleaving pattern of the coding standard, Table 5.3.1.1-1
  localparam int PATTERN [164] = '{
      0,   2,   4,   7,   9,  14,  19,  20,  24,  25,  26,  28,  31,  34,  42,  45,
     49,  50,  51,  53,  54,  56,  58,  59,  61,  62,  65,  66,  67,  69,  70,  71,
     72,  76,  77,  81,  82,  83,  87,  88,  89,  91,  93,  95,  98, 101, 104, 106,
    108, 110, 111, 113, 115, 118, 119, 120, 122, 123, 126, 127, 129, 132, 134, 138,
    139, 140,   1,   3,   5,   8,  10,  15,  21,  27,  29,  32,  35,  43,  46,  52,
     55,  57,  60,  63,  68,  73,  78,  84,  90,  92,  94,  96,  99, 102, 105, 107,
    109, 112, 114, 116, 121, 124, 128, 130, 133, 135, 141,   6,  11,  16,  22,  30,
     33,  36,  44,  47,  64,  74,  79,  85,  97, 100, 103, 117, 125, 131, 136, 142,
     12,  17,  23,  37,  48,  75,  80,  86, 137, 143,  13,  18,  38, 144,  39, 145,
     40, 146,  41, 147, 148, 149, 150, 151, 152, 153, 154, 155, 156, 157, 158, 159,
    160, 161, 162, 163};

  logic [163:0]     c_ext;                 // c_i at bit 164 - K + i
  logic [163:0]     present;               // bit j holds a c bit for this K
  logic [STEPS-1:0] step;                  // pattern group, one-hot
  logic [7:0]       group_data;
  logic [7:0]       group_valid;
  logic             pick_valid;
  logic             pick_last;
  logic [7:0]       pick_data;
  logic [7:0]       pick_mask;
  logic [7:0][7:0]  rank_next;             // thermometer of the valid bits below, within the group
  logic [7:0]       count_next;
  logic             rank_valid;
  logic             rank_last;
  logic [7:0]       rank_data;
  logic [7:0]       rank_mask;
  logic [7:0][7:0]  rank;
  logic [7:0]       rank_count;
  logic [7:0]       packed_next;
  logic             place_valid;
  logic             place_last;
  logic [7:0]       place_data;
  logic [7:0]       place_count;           // thermometer, bit j set when more than j bits
  logic [8:0]       place_shift;           // one-hot bit count
  logic [164:0]     pointer;               // one-hot write position in cprime
  logic [164:0]     pointer_advanced;
  logic [164:0]     pointer_next;
  logic             pointer_en;
  logic             pointer_clk;
  logic [163:0]     write_enable;
  logic [163:0]     write_data;
  logic [163:0]     cprime_next;
  logic             cprime_en;
  logic             cprime_clk;

  // Payload bits sit at their c_ext positions already, so no shifter is needed.
  assign c_ext[139:0] = payload;
  assign c_ext[163:140] = parity;

  for (genvar j = 0; j < 164; j++) begin : g_present
    assign present[j] = int'(length) + j >= 140;
  end

  // GROUP SELECT
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [STEPS-1:0] data_term;
    logic [STEPS-1:0] valid_term;

    for (genvar t = 0; t < STEPS; t++) begin : g_step
      if (8 * t + i < 164) begin : g_entry
        assign data_term[t] = step[t] & c_ext[PATTERN[8 * t + i]];
        assign valid_term[t] = step[t] & present[PATTERN[8 * t + i]];
      end
      else begin : g_pad
        assign data_term[t] = 1'b0;
        assign valid_term[t] = 1'b0;
      end
    end

    assign group_data[i] = |data_term;
    assign group_valid[i] = |valid_term;
  end

  // COMPACTION
  // Counts are kept as thermometers, bit j set when more than j bits are set,
  // because adder-based counts took most of the cycle at the slow corner.
  function automatic logic [3:0] thermometer4(logic [3:0] b);
    thermometer4[0] = |b;
    thermometer4[1] = (b[0] & b[1]) | (b[0] & b[2]) | (b[0] & b[3]) | (b[1] & b[2]) | (b[1] & b[3]) | (b[2] & b[3]);
    thermometer4[2] = (b[0] & b[1] & b[2]) | (b[0] & b[1] & b[3]) | (b[0] & b[2] & b[3]) | (b[1] & b[2] & b[3]);
    thermometer4[3] = &b;
  endfunction

  function automatic logic [7:0] thermometer8(logic [7:0] b);
    logic [4:0] low;
    logic [4:0] high;

    low = {thermometer4(b[3:0]), 1'b1};
    high = {thermometer4(b[7:4]), 1'b1};
    for (int j = 0; j < 8; j++) begin
      thermometer8[j] = 1'b0;
      for (int a = 0; a <= 4; a++) begin
        if (j + 1 - a >= 0 && j + 1 - a <= 4) begin
          thermometer8[j] = thermometer8[j] | (low[a] & high[j + 1 - a]);
        end
      end
    end
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      rank_next[i] = thermometer8(pick_mask & ((8'd1 << i) - 8'd1));
    end
    count_next = thermometer8(pick_mask);
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      packed_next[j] = 1'b0;
      for (int i = j; i < 8; i++) begin
        if (j == 0) begin
          packed_next[j] = packed_next[j] | (rank_mask[i] & !rank[i][0] & rank_data[i]);
        end
        else begin
          packed_next[j] = packed_next[j] | (rank_mask[i] & rank[i][j - 1] & !rank[i][j] & rank_data[i]);
        end
      end
    end
  end

  // PLACEMENT
  always_comb begin
    place_shift[0] = !place_count[0];
    for (int s = 1; s < 8; s++) begin
      place_shift[s] = place_count[s - 1] & !place_count[s];
    end
    place_shift[8] = place_count[7];
  end

  always_comb begin
    pointer_advanced = '0;
    for (int s = 0; s <= 8; s++) begin
      pointer_advanced = pointer_advanced | ((pointer << s) & {165{place_shift[s]}});
    end
  end

  always_comb begin
    for (int k = 0; k < 164; k++) begin
      write_enable[k] = 1'b0;
      write_data[k] = 1'b0;
      for (int j = 0; j < 8 && j <= k; j++) begin
        write_enable[k] = write_enable[k] | (pointer[k - j] & place_count[j]);
        write_data[k] = write_data[k] | (pointer[k - j] & place_data[j]);
      end
    end
  end

  // PIPELINE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      pick_valid <= 1'b0;
      pick_last <= 1'b0;
      rank_valid <= 1'b0;
      rank_last <= 1'b0;
      place_valid <= 1'b0;
      place_last <= 1'b0;
      done <= 1'b0;
    end
    else begin
      step <= {step[STEPS-2:0], start};
      pick_valid <= |step;
      pick_last <= step[STEPS-1];
      rank_valid <= pick_valid;
      rank_last <= pick_last;
      place_valid <= rank_valid;
      place_last <= rank_last;
      done <= place_last;
    end
  end

  always_ff @(posedge clk) begin
    pick_data <= group_data;
    pick_mask <= group_valid & {8{|step}};
    rank_data <= pick_data;
    rank_mask <= pick_mask;
    rank <= rank_next;
    rank_count <= count_next;
    place_data <= packed_next;
    place_count <= rank_count;
  end

  // WRITE POINTER
  assign pointer_next = start ? 165'(1) : pointer_advanced;

  assign pointer_en = start || place_valid;

  clock_gate u_pointer_gate (
    .clk     (clk),
    .en      (pointer_en),
    .test_en (scan_en),
    .gclk    (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    pointer <= pointer_next;
  end

  // C' REGISTER
  always_comb begin
    for (int k = 0; k < 164; k++) begin
      cprime_next[k] = write_enable[k] ? write_data[k] : cprime[k];
    end
  end

  assign cprime_en = place_valid;

  clock_gate u_cprime_gate (
    .clk     (clk),
    .en      (cprime_en),
    .test_en (scan_en),
    .gclk    (cprime_clk)
  );

  always_ff @(posedge cprime_clk) begin
    cprime <= cprime_next;
  end

endmodule
