// APB slave on pclk with a four-phase request crossing into the clk domain.
module apb_if (
  // APB side
  input  logic        pclk,
  input  logic        prst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // register side
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        creq,
  output logic        cwrite,
  output logic [11:0] caddr,
  output logic [31:0] cwdata,
  input  logic        cack,
  input  logic [31:0] crdata,
  input  logic        cerr
);

  localparam logic [9:0] APB_STATUS_WORD = 10'h3FF;

  // PCLK SIDE

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [31:0] pwdata_q;

  logic        req;                  // request level towards clk
  logic        served;               // this transfer already answered
  logic [1:0]  settle;               // cycles since release, synchronizers valid at 2
  logic        core_reset_seen;
  logic        answer_pending;       // local or error answer, given one cycle later
  logic        core_pending;         // crossing access not yet launched
  logic [1:0]  core_wait;            // cycles spent waiting for the core to leave reset
  logic        found_down;           // core seen in reset when the access started
  logic        answer_error;
  logic [31:0] answer_data;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic        hold_write;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;

  logic        ack_sync;
  logic        alive_sync;

  logic        ack;
  logic        alive;
  logic [31:0] rdata_hold;
  logic        err_hold;

  logic        start;
  logic        local_hit;
  logic        launch;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q  <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  sync_2ff #(.WIDTH(2)) u_pclk_sync (
    .clk   (pclk),
    .rst_n (prst_n),
    .d     ({ack, alive}),
    .q     ({ack_sync, alive_sync})
  );

  // A registered access phase stays visible for one cycle after pready, so an
  // answered transfer blocks a new start until penable has been seen low.
  assign start     = psel_q & ~(served & penable_q) & ~req & ~answer_pending & ~core_pending & settle[1];
  assign local_hit = (paddr_q[11:2] == APB_STATUS_WORD);
  assign launch    = core_pending & alive_sync & ~ack_sync;

  always_ff @(posedge pclk) begin
    if (!prst_n) begin
      req             <= 1'b0;
      served          <= 1'b0;
      settle          <= 2'd0;
      core_reset_seen <= 1'b0;
      answer_pending  <= 1'b0;
      answer_error    <= 1'b0;
      answer_data     <= '0;
      core_pending    <= 1'b0;
      core_wait       <= 2'd0;
      found_down      <= 1'b0;
      pready_q        <= 1'b0;
      pslverr_q       <= 1'b0;
      prdata_q        <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;

      if (!settle[1]) begin
        settle <= settle + 2'd1;
      end

      if (!penable_q) begin
        served <= 1'b0;
      end

      // answer from the clk side, or its reset
      if (req) begin
        if (ack_sync) begin
          req       <= 1'b0;
          served    <= 1'b1;
          pready_q  <= 1'b1;
          pslverr_q <= err_hold;
          prdata_q  <= hold_write ? '0 : rdata_hold;
        end else if (!alive_sync) begin
          req             <= 1'b0;
          served          <= 1'b1;
          pready_q        <= 1'b1;
          pslverr_q       <= 1'b1;
          core_reset_seen <= 1'b1;
        end
      end

      // answers of the pclk side
      if (answer_pending) begin
        answer_pending <= 1'b0;
        pready_q       <= 1'b1;
        pslverr_q      <= answer_error;
        prdata_q       <= answer_data;
      end

      // new transfer
      if (start) begin
        served <= 1'b1;
        if (local_hit) begin
          answer_pending <= 1'b1;
          answer_error   <= 1'b0;
          answer_data    <= '0;
          if (pwrite_q) begin
            core_reset_seen <= core_reset_seen & ~pwdata_q[0];
          end else begin
            answer_data <= {31'd0, core_reset_seen};
          end
        end else begin
          core_pending <= 1'b1;
          core_wait    <= 2'd0;
          found_down   <= ~alive_sync;
        end
      end

      // The core is seen through a synchronizer that lags by up to three pclk
      // cycles, so an access that finds it in reset looks twice more before it
      // fails. An access that starts just after rst_n rises is then served,
      // while one that starts in a 40 ns reset still fails. A reset that begins
      // after the start fails the access at once.
      if (launch) begin
        core_pending <= 1'b0;
        req          <= 1'b1;
      end else if (core_pending && !alive_sync) begin
        if (core_wait == 2'd2 || !found_down) begin
          core_pending    <= 1'b0;
          answer_pending  <= 1'b1;
          answer_error    <= 1'b1;
          answer_data     <= '0;
          core_reset_seen <= 1'b1;
        end else begin
          core_wait <= core_wait + 2'd1;
        end
      end
    end
  end

  // Held request fields are not reset, so a request that the clk side has
  // already seen keeps its address and data through a presetn pulse. They load
  // when the transfer starts, because a launch can fall in the two cycles after
  // presetn, when the master no longer drives the bus.
  always_ff @(posedge pclk) begin
    if (start && !local_hit) begin
      hold_write <= pwrite_q;
      hold_addr  <= paddr_q;
      hold_wdata <= pwdata_q;
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q & prst_n;
  assign apb_pslverr = pslverr_q & prst_n;

  // CLK SIDE

  typedef enum logic [1:0] {
    C_IDLE,
    C_BUSY,
    C_ACKED
  } clk_state_t;

  clk_state_t clk_state;
  logic       req_sync;
  logic       abandoned;             // request dropped while the access ran
  logic       creq_q;

  sync_2ff #(.WIDTH(1)) u_clk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alive     <= 1'b0;
      ack       <= 1'b0;
      creq_q    <= 1'b0;
      abandoned <= 1'b0;
      clk_state <= C_IDLE;
    end else begin
      alive  <= 1'b1;
      creq_q <= 1'b0;

      case (clk_state)
        C_IDLE: begin
          if (req_sync) begin
            creq_q    <= 1'b1;
            abandoned <= 1'b0;
            clk_state <= C_BUSY;
          end
        end

        // A request that disappeared before cack is never acknowledged, so a
        // later request is not answered with this access's data.
        C_BUSY: begin
          if (!req_sync) begin
            abandoned <= 1'b1;
          end
          if (cack) begin
            if (req_sync && !abandoned) begin
              ack       <= 1'b1;
              clk_state <= C_ACKED;
            end else begin
              clk_state <= C_IDLE;
            end
          end
        end

        C_ACKED: begin
          if (!req_sync) begin
            ack       <= 1'b0;
            clk_state <= C_IDLE;
          end
        end

        default: begin
          clk_state <= C_IDLE;
        end
      endcase
    end
  end

  // capture the held request
  logic        capture;
  logic        caddr_en;
  logic        caddr_clk;
  logic        cwdata_en;
  logic        cwdata_clk;

  assign capture = clk_state == C_IDLE && req_sync;

  always_ff @(posedge clk) begin
    if (capture) begin
      cwrite <= hold_write;
    end
  end

  assign caddr_en = capture;

  clock_gate u_caddr_gate (
    .clk     (clk),
    .en      (caddr_en),
    .test_en (scan_en),
    .gclk    (caddr_clk)
  );

  always_ff @(posedge caddr_clk) begin
    caddr <= hold_addr;
  end

  assign cwdata_en = capture;

  clock_gate u_cwdata_gate (
    .clk     (clk),
    .en      (cwdata_en),
    .test_en (scan_en),
    .gclk    (cwdata_clk)
  );

  always_ff @(posedge cwdata_clk) begin
    cwdata <= hold_wdata;
  end

  // Response holds are not reset, so an acknowledge seen on pclk always
  // comes with its data.
  logic        answer;
  logic        rdata_hold_en;
  logic        rdata_hold_clk;

  assign answer = clk_state == C_BUSY && cack;

  always_ff @(posedge clk) begin
    if (answer) begin
      err_hold <= cerr;
    end
  end

  assign rdata_hold_en = answer;

  clock_gate u_rdata_hold_gate (
    .clk     (clk),
    .en      (rdata_hold_en),
    .test_en (scan_en),
    .gclk    (rdata_hold_clk)
  );

  always_ff @(posedge rdata_hold_clk) begin
    rdata_hold <= crdata;
  end

  assign creq = creq_q;

endmodule
