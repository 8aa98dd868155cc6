// Circular buffer of the lane, read 18 bits a cycle in rate-matching order.
module lane_rate_match (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load,
  input  logic [511:0] load_y,
  input  logic [3:0]   load_mode,            // one-hot: no offset, offset 20, 40 or 80
  input  logic [2:0]   load_length,          // one-hot: N = 128, 256 or 512
  input  logic         advance,
  output logic [17:0]  e_bits
);

  logic [511:0] cb;
  logic [511:0] cb_update;
  logic         cb_en;
  logic         cb_clk;
  logic         load_plain;
  logic         load_p128;
  logic         load_p256;
  logic         load_p512;
  logic         n128;                           // circular buffer length of the DCI
  logic         n256;
  logic         n512;

  // LOAD SELECTS
  assign load_plain = load_mode[0];
  assign load_p128 = load_mode[1];
  assign load_p256 = load_mode[2];
  assign load_p512 = load_mode[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      n128 <= 1'b0;
      n256 <= 1'b0;
      n512 <= 1'b1;
    end else if (load) begin
      n128 <= load_length[0];
      n256 <= load_length[1];
      n512 <= load_length[2];
    end
  end

  // NEXT BUFFER CONTENTS
  // Bits at or above N are never read, so they take whichever source costs least.
  for (genvar k = 0; k < 512; k++) begin : g_bit
    localparam int P128 = k < 128 ? (k + 20) % 128 : k;
    localparam int P256 = k < 256 ? (k + 40) % 256 : k;
    localparam int P512 = (k + 80) % 512;
    localparam int S128 = k < 128 ? (k + 18) % 128 : (k + 18) % 512;
    localparam int S256 = k < 256 ? (k + 18) % 256 : (k + 18) % 512;
    localparam int S512 = (k + 18) % 512;

    logic load_bit;
    logic shift_bit;

    assign load_bit = (load_y[k] & load_plain) | (load_y[P128] & load_p128) | (load_y[P256] & load_p256) | (load_y[P512] & load_p512);
    assign shift_bit = (cb[S128] & n128) | (cb[S256] & n256) | (cb[S512] & n512);
    assign cb_update[k] = load ? load_bit : shift_bit;
  end

  // BUFFER REGISTER
  assign cb_en = load || advance;

  clock_gate u_cb_gate (
    .clk     (clk),
    .en      (cb_en),
    .test_en (scan_en),
    .gclk    (cb_clk)
  );

  always_ff @(posedge cb_clk) begin
    cb <= cb_update;
  end

  assign e_bits = cb[17:0];

endmodule
