--- a/rtl/dci_ingress.sv
+++ b/rtl/dci_ingress.sv
@@ -38,7 +38,8 @@
   // status
   output logic [4:0]            current_slot,
   output logic                  slot_current,
-  output logic                  slot_closed
+  output logic                  slot_closed,
+  output logic                  idle
 );
 
   localparam int DROP_FRAMING = 0;
@@ -481,4 +482,8 @@
 
   assign dci_ready = ready_q & rst_n;
 
+  // IDLE
+  // No beat of an unfinished descriptor, nothing in the check stage and the queue empty.
+  assign idle = (beat_count == 2'd0) && (check_state == C_EMPTY) && (queue_count == '0);
+
 endmodule
--- a/rtl/enc_lane.sv
+++ b/rtl/enc_lane.sv
@@ -11,6 +11,7 @@
   input  logic [255:0]   load_desc,
   input  logic           load_buf,
   output logic           free,
+  output logic           busy,
   input  logic           tbl_req,
   input  logic           tbl_we,
   input  logic [6:0]     tbl_addr,
@@ -39,6 +40,7 @@
   logic         cw_valid;
   logic [511:0] cw_y;
   logic         cw_ready;
+  logic         code_busy;
 
   lane_code u_code (
     .clk       (clk),
@@ -48,6 +50,7 @@
     .in_desc   (load_desc),
     .in_buffer (load_buf),
     .in_ready  (free),
+    .busy      (code_busy),
     .hdr_valid (hdr_valid),
     .hdr       (hdr),
     .hdr_ready (hdr_ready),
@@ -77,6 +80,8 @@
   logic [8:0]   prep_first_base;
   logic [44:0]  prep_later_groups;
   logic         take;
+  logic         prep_busy;
+  logic         walk_busy;
 
   lane_prep u_prep (
     .clk               (clk),
@@ -87,6 +92,7 @@
     .hdr               (hdr),
     .hdr_ready         (hdr_ready),
     .prep_valid        (prep_valid),
+    .prep_busy         (prep_busy),
     .prep_take         (take),
     .prep_buffer       (prep_buffer),
     .prep_coreset      (prep_coreset),
@@ -139,6 +145,7 @@
     .dmrs_ready        (dmrs_ready),
     .next_valid        (prep_valid && cw_valid),
     .take              (take),
+    .busy              (walk_busy),
     .next_buffer       (prep_buffer),
     .next_coreset      (prep_coreset),
     .next_power        (prep_power),
@@ -165,4 +172,7 @@
     .reg_ready         (reg_ready)
   );
 
+  // A DCI is held from its load until its last REG request is issued.
+  assign busy = code_busy || prep_busy || walk_busy;
+
 endmodule
--- a/rtl/lane_code.sv
+++ b/rtl/lane_code.sv
@@ -9,6 +9,7 @@
   input  logic [255:0] in_desc,
   input  logic         in_buffer,
   output logic         in_ready,
+  output logic         busy,
   output logic         hdr_valid,
   output dci_hdr_t     hdr,
   input  logic         hdr_ready,
@@ -81,6 +82,7 @@
   // INTAKE
   assign in_ready = !slot_busy && !tbl_req;
   assign take = in_valid && in_ready;
+  assign busy = slot_busy;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/lane_prep.sv
+++ b/rtl/lane_prep.sv
@@ -10,6 +10,7 @@
   input  dci_hdr_t       hdr,
   output logic           hdr_ready,
   output logic           prep_valid,
+  output logic           prep_busy,
   input  logic           prep_take,
   output logic           prep_buffer,
   output logic [1:0]     prep_coreset,
@@ -44,6 +45,7 @@
   assign hdr_ready = !busy;
   assign accept = hdr_valid && !busy;
   assign prep_valid = busy && map_done;
+  assign prep_busy = busy;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/lane_reg_fmt.sv
+++ b/rtl/lane_reg_fmt.sv
@@ -8,6 +8,7 @@
   input  logic [1:0]   dmrs_ready,
   input  logic         next_valid,
   output logic         take,
+  output logic         busy,
   input  logic         next_buffer,
   input  logic [1:0]   next_coreset,
   input  logic [6:0]   next_power,
@@ -133,6 +134,7 @@
   assign group_end = (rb_left & ~rb_pick) == '0;
   assign take = next_valid && (!running || (issue && dci_end));
   assign advance = issue;
+  assign busy = running;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/pdcch_tx.sv
+++ b/rtl/pdcch_tx.sv
@@ -82,6 +82,8 @@
   logic [DESC_BITS-1:0] load_desc;
   logic                 load_buf;
   logic [LANES-1:0]     free;
+  logic [LANES-1:0]     lane_busy;
+  logic                 ingress_idle;
   logic [4:0]           current_slot;
   logic                 slot_current;
   logic                 slot_closed;
@@ -134,7 +136,8 @@
     .free          (free),
     .current_slot  (current_slot),
     .slot_current  (slot_current),
-    .slot_closed   (slot_closed)
+    .slot_closed   (slot_closed),
+    .idle          (ingress_idle)
   );
 
   slot_ctrl #(.LANES(LANES)) u_slot_ctrl (
@@ -206,6 +209,7 @@
       .load_desc    (load_desc),
       .load_buf     (load_buf),
       .free         (free[n]),
+      .busy         (lane_busy[n]),
       .tbl_req      (tbl_req[n]),
       .tbl_we       (tbl_we[n]),
       .tbl_addr     (tbl_addr[n]),
@@ -320,6 +324,7 @@
   logic [31:0] crdata;
   logic        cerr;
   logic [31:0] status_in;
+  logic        idle;
 
   apb_if u_apb (
     .pclk        (pclk),
@@ -344,7 +349,10 @@
     .cerr        (cerr)
   );
 
-  assign status_in = {14'd0, slot_ready, 6'd0, slot_closed, slot_current, 3'd0, current_slot};
+  // No descriptor in the ingress and no DCI in any lane, so a table may be loaded.
+  assign idle = ingress_idle && lane_busy == '0;
+
+  assign status_in = {14'd0, slot_ready, 3'd0, idle, 2'd0, slot_closed, slot_current, 3'd0, current_slot};
 
   cfg_regs #(.LANES(LANES)) u_cfg (
     .clk        (clk),
