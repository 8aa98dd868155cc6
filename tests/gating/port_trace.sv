module port_trace (
  input logic        clk,
  input logic        rst_n,
  input logic        dci_valid,
  input logic        dci_last,
  input logic [63:0] dci_data,
  input logic        dci_ready,

  input logic        pclk,
  input logic        presetn,
  input logic        apb_psel,
  input logic        apb_penable,
  input logic        apb_pwrite,
  input logic [11:0] apb_paddr,
  input logic [31:0] apb_pwdata,
  input logic [31:0] apb_prdata,
  input logic        apb_pready,
  input logic        apb_pslverr,

  input logic        rd_clk,
  input logic        rd_rst_n,
  input logic        map_rd_en,
  input logic [9:0]  map_rd_addr,
  input logic [63:0] map_rd_data,
  input logic [1:0]  map_slot_ready
);

  int     file;
  longint clk_edges = 0;
  longint rd_edges = 0;
  longint pclk_edges = 0;

  initial begin
    string name;

    if (!$value$plusargs("port_trace=%s", name)) begin
      $fatal(1, "port_trace: no +port_trace=FILE");
    end
    file = $fopen(name, "w");
    if (file == 0) begin
      $fatal(1, "port_trace: cannot write %s", name);
    end
  end

  // The time is copied to a variable before it is scaled, because Verilator 5.046 multiplies the
  // integer time when $realtime is an operand of *.
  function automatic longint now_ps();
    realtime now;

    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // An input is written only in a cycle where a handshake can take it, and as 0 in others. Values
  // pass through two-state variables, so an unknown bit is written as 0, as Verilator holds it.

  // DESCRIPTOR STREAM
  always @(posedge clk) begin
    bit        reset;
    bit        valid;
    bit        last;
    bit [63:0] data;
    bit        ready;

    reset = rst_n;
    valid = dci_valid;
    last = valid ? dci_last : 1'b0;
    data = valid ? dci_data : '0;
    ready = dci_ready;
    clk_edges++;
    $fwrite(file, "D %0d %0d %b %b %b %h %b\n", clk_edges, now_ps(), reset, valid, last, data, ready);
  end

  // READ PORT
  always @(posedge rd_clk) begin
    bit        reset;
    bit        enable;
    bit [9:0]  address;
    bit [63:0] data;
    bit [1:0]  ready;

    reset = rd_rst_n;
    enable = map_rd_en;
    address = enable ? map_rd_addr : '0;
    data = map_rd_data;
    ready = map_slot_ready;
    rd_edges++;
    $fwrite(file, "R %0d %0d %b %b %h %h %b\n", rd_edges, now_ps(), reset, enable, address, data, ready);
  end

  // APB
  always @(posedge pclk) begin
    bit        reset;
    bit        select;
    bit        enable;
    bit        write;
    bit [11:0] address;
    bit [31:0] write_data;
    bit [31:0] read_data;
    bit        ready;
    bit        error;

    reset = presetn;
    select = apb_psel;
    enable = apb_penable;
    write = select ? apb_pwrite : 1'b0;
    address = select ? apb_paddr : '0;
    write_data = select ? apb_pwdata : '0;
    read_data = apb_prdata;
    ready = apb_pready;
    error = apb_pslverr;
    pclk_edges++;
    $fwrite(file, "P %0d %0d %b %b %b %b %h %h %h %b %b\n", pclk_edges, now_ps(), reset, select, enable, write,
            address, write_data, read_data, ready, error);
  end

  final begin
    $fclose(file);
  end

endmodule

bind pdcch_tx port_trace u_port_trace (.*);
