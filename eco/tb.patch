--- a/tb/pdcch_tx_tb.sv
+++ b/tb/pdcch_tx_tb.sv
@@ -289,6 +289,36 @@
   localparam int PACED_STALL = 3;           // longer than the ingress's own gap between descriptors
   bit          trace_on = 1'b0;
 
+  // IDLE EXPECTATION
+  // The ports show the edges that take a descriptor's first and last beats, but not the edge t2
+  // at which it leaves the check stage or its lane issues its last REG. The bench keeps a lower
+  // bound of t2 to expect 0 and an upper bound to expect 1. Edges are numbered as clk_cycle
+  // after the edge.
+  localparam int  IDLE_N1 = 2;
+  localparam real IDLE_SERVE_NS = 25.0;     // half a pclk cycle to the setup edge, then over 20 ns to the serving edge
+
+  // Nothing bounds the check stage's latency, so a descriptor that enters no queue is taken to be
+  // gone 400 edges after its last beat or after dci_ready returns from its slot start. A queued
+  // DCI is gone once its slot's map_slot_ready has risen, since the status word follows the
+  // slot's last REG into the grid.
+  localparam int  IDLE_SETTLE = 400;
+
+  longint      idle_busy_from = 1;          // first edge of the stretch known to be held
+  longint      idle_busy_until = 0;         // lower bound of its last edge
+  bit          idle_partial = 1'b0;         // a descriptor is partly taken, so the stretch is still open
+  longint      idle_lane_free = 0;          // earliest edge of lane 0's next REG issue
+  longint      idle_quiet_at = 0;           // from here no descriptor out of the queue is held
+  longint      idle_last_beat = 0;
+  longint      idle_last_end = 0;           // last beat of the latest descriptor that ended
+  bit          idle_queued = 1'b0;          // the descriptor just framed entered the queue
+  longint      idle_read_start = 0;         // clk edges before the setup phase of the current transfer
+  bit          idle_start_quiet = 1'b0;     // nothing could be held when the transfer started
+  longint      idle_read_first = 0;         // edges that can serve the last STATUS read
+  longint      idle_read_last = 0;
+  int          idle_judged = -1;            // 0 or 1 as the last STATUS read was judged, -1 for either
+  logic        idle_image = 1'b0;           // bit 12 of the STATUS image for that read
+  int          idle_counts [3] = '{0, 0, 0};
+
   initial begin
     for (int c = 0; c < 3; c++) begin
       cs_freq_lo[c] = '0;
@@ -480,6 +510,7 @@
       end
       else begin
         slot_written[b]++;
+        idle_queued = 1'b1;
         for (int n = 0; n < LANES; n++) begin
           if (n == 0 || (lanes_differ && lane_hint != 0)) begin
             model_encode(desc, lane_order[n], active[b], slot, regs);
@@ -523,6 +554,7 @@
       if (beat.last) begin
         count_drop(DROP_FRAMING);
         beat_index = 0;
+        idle_end(1'b0, 1'b0, 0);
       end
       else begin
         beat_index++;
@@ -534,10 +566,13 @@
     if (!beat.last) begin
       count_drop(DROP_FRAMING);
       discarding = 1'b1;
+      idle_end(1'b0, 1'b0, 0);
       return;
     end
 
+    idle_queued = 1'b0;
     started = model_descriptor(assembly);
+    idle_end(started, idle_queued, al_of_code(int'(assembly[F_AL_CODE +: 3])));
     if (started) begin
       start_window = 1'b1;
       start_window_cycles = 0;
@@ -550,6 +585,97 @@
     end
   endfunction
 
+  // IDLE WINDOWS IN THE MODEL
+  // A beat taken at the coming edge. A first beat opens a window at t1 + N1, which joins the
+  // stretch when it starts no later than the edge after the stretch's known end.
+  function automatic void idle_beat();
+    longint edge_taken;
+
+    edge_taken = clk_cycle + 1;
+    idle_last_beat = edge_taken;
+    if (discarding || beat_index != 0) begin
+      return;
+    end
+    if (!idle_partial && edge_taken + IDLE_N1 > idle_busy_until + 1) begin
+      idle_busy_from = edge_taken + IDLE_N1;
+    end
+    idle_partial = 1'b1;
+  endfunction
+
+  // A descriptor ended at the coming edge tL. The check stage holds it at least to tL, and for a
+  // slot's first descriptor through the buffer clear. A lane issues at most one REG an edge,
+  // from the edge that loads the DCI on, so a queued DCI is held to at least its load bound plus
+  // 6 x AL - 1, and with one lane behind the REGs of the DCIs before it.
+  function automatic void idle_end(bit started, bit queued, int al);
+    longint edge_last;
+    longint held;
+    longint first_reg;
+
+    edge_last = clk_cycle + 1;
+    idle_partial = 1'b0;
+    idle_last_end = edge_last;
+    held = started ? edge_last + CLEAR_CYCLES : edge_last;
+    if (queued) begin
+      first_reg = held;
+      if (LANES == 1 && idle_lane_free > first_reg) begin
+        first_reg = idle_lane_free;
+      end
+      held = first_reg + 6 * al - 1;
+      idle_lane_free = held + 1;
+    end
+    if (held > idle_busy_until) begin
+      idle_busy_until = held;
+    end
+    if (edge_last + IDLE_SETTLE > idle_quiet_at) begin
+      idle_quiet_at = edge_last + IDLE_SETTLE;
+    end
+  endfunction
+
+  function automatic void idle_reset();
+    idle_partial = 1'b0;
+    idle_busy_from = 1;
+    idle_busy_until = 0;
+    idle_lane_free = 0;
+    idle_last_end = idle_last_beat;
+    idle_quiet_at = clk_cycle + 4;
+  endfunction
+
+  // Nothing that the bench knows of can still be held: no descriptor partly taken or being
+  // discarded, no slot start under way, and every slot that took a DCI or was closed has shown
+  // its map_slot_ready.
+  function automatic bit idle_no_holder();
+    if (idle_partial || discarding || start_window || idle_last_beat != idle_last_end) begin
+      return 1'b0;
+    end
+    for (int b = 0; b < 2; b++) begin
+      if (prev_pending[b] || (slot_live[b] && !slot_rose[b] && (slot_written[b] > 0 || slot_closed[b]))) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  // A STATUS read ended. Every edge that can serve it lies from IDLE_SERVE_NS after the start of
+  // its setup cycle's pclk period to the edge before apb_pready is seen.
+  function automatic void idle_judge(logic value);
+    bit zero;
+    bit one;
+
+    idle_read_first = idle_read_start + longint'($floor(IDLE_SERVE_NS / clk_period));
+    idle_read_last = clk_cycle;
+    zero = idle_busy_from <= idle_read_first && (idle_partial || idle_read_last <= idle_busy_until);
+    one = idle_start_quiet && idle_no_holder() && idle_last_beat <= idle_read_start && idle_read_first >= idle_quiet_at;
+    if (zero && one) begin
+      fail($sformatf("idle expected both 0 and 1 for a read served from edge %0d to %0d", idle_read_first, idle_read_last));
+    end
+    if ($isunknown(value)) begin
+      fail("STATUS idle bit is unknown");
+    end
+    idle_judged = zero ? 0 : (one ? 1 : -1);
+    idle_image = zero ? 1'b0 : (one ? 1'b1 : value);
+    idle_counts[idle_judged + 1]++;
+  endfunction
+
   // CORE RESET IN THE MODEL
   function automatic void model_core_reset();
     beat_index = 0;
@@ -597,6 +723,9 @@
       rst_rise_edges++;
     end
     rst_n_seen = rst_n;
+    if (!rst_n || clk_in_reset) begin
+      idle_reset();
+    end
 
     clk_junk = clk_junk * 64'd6364136223846793005 + 64'd1442695040888963407;
     if (beat_queue.size() > 0) begin
@@ -635,6 +764,9 @@
         clear_done_time[start_window_buffer] = $realtime;
         fall_deadline[start_window_buffer] = 4;
         prev_deadline[start_window_buffer] = 6;
+        if (clk_cycle + IDLE_SETTLE > idle_quiet_at) begin
+          idle_quiet_at = clk_cycle + IDLE_SETTLE;
+        end
       end
       start_window_cycles++;
     end
@@ -643,6 +775,7 @@
       stall_cycles++;
     end
     if (dci_valid && dci_ready && rst_n) begin
+      idle_beat();
       model_beat(beat_queue.pop_front());
       if (dci_last && !discarding && beat_index == 0) begin
         stall_cycles = 0;
@@ -692,6 +825,8 @@
           apb_cycles = 1;
           apb_held_in_reset = !presetn;
           apb_start_time = $realtime + APB_PERIOD / 2.0;
+          idle_read_start = clk_cycle;
+          idle_start_quiet = idle_no_holder();
         end
         else begin
           apb_psel = 1'b0;
@@ -730,6 +865,9 @@
       if (apb_cycles < 3 || (apb_cycles < 4 && !apb_pslverr && apb_paddr[11:2] != A_APB_STATUS[11:2])) begin
         fail($sformatf("APB transfer to 0x%03h ended after %0d pclk cycles", apb_paddr, apb_cycles));
       end
+      if (!apb_pwrite && !apb_pslverr && apb_paddr[11:2] == A_STATUS[11:2]) begin
+        idle_judge(apb_prdata[12]);
+      end
       apb_res_rdata = apb_prdata;
       apb_res_err = apb_pslverr;
       apb_res_abandoned = 1'b0;
@@ -1121,7 +1259,7 @@
       return {31'h0, sticky_expected};
     end
     if (word_addr == A_STATUS) begin
-      return {14'h0, flag_expected[1], flag_expected[0], 6'h0, cur_valid && cur_closed, cur_valid, 3'h0, 5'(cur_slot)};
+      return {14'h0, flag_expected[1], flag_expected[0], 3'h0, idle_image, 2'h0, cur_valid && cur_closed, cur_valid, 3'h0, 5'(cur_slot)};
     end
     if (word_addr >= A_TABLE_BASE && word_addr < A_TABLE_BASE + 12'h400 * LANES) begin
       lane = (int'(word_addr) - int'(A_TABLE_BASE)) / 'h400;
@@ -1336,6 +1474,174 @@
     end
   endtask
 
+  // IDLE CHECKS
+  // While descriptors move, the other STATUS fields change at edges that the ports do not show,
+  // so these reads compare bit 12 alone. A read that cannot be judged as the case needs fails,
+  // since the case was then not tested.
+  task automatic check_idle(int want, string what);
+    logic [31:0] value;
+
+    apb_read(A_STATUS, value);
+    if (idle_judged >= 0 && value[12] !== idle_image) begin
+      fail($sformatf("STATUS idle reads %0d %s, expected %0d (served from edge %0d to %0d)", value[12], what,
+                     idle_image, idle_read_first, idle_read_last));
+    end
+    if (idle_judged != want) begin
+      fail($sformatf("STATUS idle %s could not be judged as %0d: served from edge %0d to %0d, held from %0d to at least %0d%s, quiet from %0d",
+                     what, want, idle_read_first, idle_read_last, idle_busy_from, idle_busy_until,
+                     idle_partial ? " and open" : "", idle_quiet_at));
+    end
+  endtask
+
+  task automatic wait_quiet(string what);
+    int waited;
+
+    waited = 0;
+    while (!(idle_no_holder() && clk_cycle >= idle_quiet_at)) begin
+      @(clk_fall);
+      waited++;
+      if (waited > 30000) begin
+        fail($sformatf("the block was not known to be idle %s within %0d cycles", what, waited));
+        return;
+      end
+    end
+  endtask
+
+  // Once nothing can be held, every STATUS field is settled and the whole register is compared.
+  task automatic check_idle_quiet(string what);
+    wait_quiet(what);
+    check_status_register();
+    if (idle_judged != 1) begin
+      fail($sformatf("STATUS idle %s could not be judged as 1: served from edge %0d to %0d, quiet from %0d",
+                     what, idle_read_first, idle_read_last, idle_quiet_at));
+    end
+  endtask
+
+  // Sends the first split beats, reads STATUS while the rest is held back, and sends the rest.
+  task automatic send_split(logic [255:0] desc, int count, int last_at, int split, string what);
+    for (int i = 0; i < count; i++) begin
+      if (i == split) begin
+        wait_sent();
+        check_idle(0, $sformatf("%s with %0d beats taken", what, split));
+      end
+      beat_queue.push_back('{data: desc[64 * (i % 4) +: 64], last: (i == last_at)});
+    end
+    wait_sent();
+  endtask
+
+  // The descriptor is offered IDLE_LEAD cycles after the read's setup cycle starts, so its first
+  // beat is taken before the earliest edge that can serve the read, and the buffer clear that it
+  // starts lasts past apb_pready.
+  localparam int IDLE_LEAD = 22;
+
+  task automatic idle_slot_start(logic [255:0] desc, string what);
+    fork
+      check_idle(0, what);
+      begin
+        wait (apb_phase == 1);
+        clk_cycles(IDLE_LEAD);
+        queue_desc(desc);
+      end
+    join
+    wait_sent();
+  endtask
+
+  // Reads STATUS until the sender clears running, and fails unless some read was judged 0.
+  task automatic poll_idle(ref bit running, input string what);
+    logic [31:0] value;
+    int          zeros;
+
+    zeros = 0;
+    while (running) begin
+      apb_read(A_STATUS, value);
+      if (idle_judged >= 0 && value[12] !== idle_image) begin
+        fail($sformatf("STATUS idle reads %0d %s, expected %0d (served from edge %0d to %0d)", value[12], what,
+                       idle_image, idle_read_first, idle_read_last));
+      end
+      zeros += idle_judged == 0 ? 1 : 0;
+    end
+    if (zeros == 0) begin
+      fail($sformatf("no STATUS read %s could be judged as idle 0", what));
+    end
+  endtask
+
+  // A marker of slot 25 is dropped by check 1, so it starts no slot and leaves every count but
+  // DROP_SLOT as it was.
+  task automatic idle_tail(string what);
+    check_idle_quiet($sformatf("at the end of %s", what));
+    send_split(marker_desc(25, 1'b0), 4, 3, 3, $sformatf("at the end of %s, slot 25 marker", what));
+    check_idle_quiet($sformatf("after the slot 25 marker at the end of %s", what));
+  endtask
+
+  task automatic test_idle_cases(cfg_set_t set, int slot);
+    logic [255:0] desc;
+
+    check_idle_quiet("before the idle cases");
+
+    // a marker as a slot's first descriptor, then a marker, a drop and framing losses inside the slot
+    idle_slot_start(marker_desc(slot, 1'b0), "while a marker starts a slot");
+    check_idle_quiet("after a slot-starting marker");
+    send_split(marker_desc(slot, 1'b0), 4, 3, 3, "marker");
+    check_idle_quiet("after a marker");
+    send_split(dci_desc(2, 0, 0, 40, slot, 1'b0), 4, 3, 3, "DCI of a disabled CORESET");
+    check_idle_quiet("after a DCI dropped by check 4");
+    send_split(dci_desc(0, 5, 0, 40, slot, 1'b0), 4, 3, 2, "DCI with AL code 5");
+    check_idle_quiet("after a DCI dropped by check 2");
+    send_split(dci_desc(0, 0, 0, 40, slot, 1'b0), 2, 1, 1, "descriptor with dci_last on beat 1");
+    check_idle_quiet("after a framing loss at beat 1");
+
+    // A loss at beat 3 discards beats up to the next dci_last, and those beats count as taken,
+    // so idle is not judged as 1 again before the next marker.
+    send_split(dci_desc(0, 0, 0, 40, slot, 1'b0), 5, 4, 3, "descriptor without dci_last on beat 3");
+    check_status_register();
+    send_split(marker_desc(slot, 1'b0), 4, 3, 1, "marker after a framing loss at beat 3");
+    check_idle_quiet("after a framing loss at beat 3 and a marker");
+
+    // an AL16 DCI held back after three beats, then read again once its last beat is taken
+    desc = dci_desc(1, 4, 0, rnd_range(12, 140), slot, 1'b0);
+    send_split(desc, 4, 3, 3, "AL16 DCI");
+    check_idle(0, "after the last beat of an AL16 DCI that was held back");
+    send_desc(marker_desc(slot, 1'b1));
+    check_idle_quiet("after the slot's last DCI");
+    check_buffer(slot % 2);
+
+    // a dropped DCI as the next slot's first descriptor
+    idle_slot_start(dci_desc(2, 1, 0, 40, slot + 1, 1'b0), "while a dropped DCI starts a slot");
+    check_idle_quiet("after a slot-starting DCI dropped by check 4");
+
+    // a read started after the last beat offered finds the DCI in the block
+    send_desc(dci_desc(1, 4, 8, rnd_range(12, 140), slot + 1, 1'b1));
+    check_idle(0, "after the last beat of an AL16 DCI");
+    check_idle_quiet("after the slot's last DCI");
+    check_buffer((slot + 1) % 2);
+    check_counters();
+  endtask
+
+  // A slot of every level sent while STATUS is read over and over. The polling stops before the
+  // last descriptor, so that a read can start right after its last beat. That DCI and the one
+  // before it are AL16, so the lane still holds them when the read is served.
+  task automatic idle_traffic(cfg_set_t set, int slot);
+    logic [255:0] descs [$];
+    bit           sending;
+
+    every_level(slot, set, descs);
+    sending = 1'b1;
+    fork
+      begin
+        foreach (descs[i]) begin
+          queue_desc(descs[i]);
+        end
+        wait (beat_queue.size() <= 4);
+        sending = 1'b0;
+      end
+      poll_idle(sending, $sformatf("while slot %0d is sent", slot));
+    join
+    wait_sent();
+    check_idle(0, $sformatf("after the last beat of slot %0d", slot));
+    check_buffer(slot % 2);
+    check_idle_quiet($sformatf("after slot %0d", slot));
+  endtask
+
   // RESET TASKS
   int rst_cycles = 45;
 
@@ -1553,6 +1859,8 @@
       check_status_register();
       check_counters();
     end
+    idle_traffic(set, 3);
+    idle_tail("basic");
   endtask
 
   // INTERLEAVED CORESETS
@@ -1626,6 +1934,7 @@
       send_slot(descs);
       check_buffer(slot % 2);
     end
+    idle_tail("interleaved");
   endtask
 
   // CONFIGURATION
@@ -1650,6 +1959,7 @@
     check_counters();
     apb_check(A_STATUS);
     apb_check(A_APB_STATUS);
+    check_idle_quiet("after rst_n with nothing sent");
 
     // a slot before any commit sees every CORESET disabled
     set_x = basic_set();
@@ -1819,6 +2129,7 @@
       check_buffer(slot % 2);
     end
     check_counters();
+    idle_tail("config");
   endtask
 
   // ERRORS AND SLOT TRACKING
@@ -1961,6 +2272,8 @@
 
     saturate_counters(set, 7);
     reuse_buffers(set, 9);
+    test_idle_cases(set, 12);
+    idle_tail("errors");
   endtask
 
   // REG COLLISIONS
@@ -2020,6 +2333,7 @@
       join
       check_buffer(slot % 2);
     end
+    idle_tail("collide");
   endtask
 
   // DMRS ACROSS OVERLAPPING SLOTS
@@ -2087,6 +2401,7 @@
       end
     end
     check_buffer(10 % 2);
+    idle_tail("dmrs");
   endtask
 
   // CORE RESET
@@ -2221,6 +2536,10 @@
     clk_cycles(400);
     core_reset_pulse();
     wait_core_seen();
+    // No slot is current after the reset and the slot field is then not stated, so bit 12
+    // alone is compared.
+    wait_quiet("after rst_n in mid-slot");
+    check_idle(1, "after rst_n in mid-slot with nothing sent since");
     write_config(set, 1'b1);
     for (int slot = 3; slot < 5; slot++) begin
       descs = {};
@@ -2229,6 +2548,7 @@
       check_buffer(slot % 2);
     end
     check_counters();
+    idle_tail("reset_core");
   endtask
 
   // APB AND READ RESETS
@@ -2388,6 +2708,7 @@
     end
     wait_sent();
     check_buffer(1);
+    idle_tail("reset_side");
   endtask
 
   // COUNTER AND STATUS SATURATION
@@ -2518,6 +2839,7 @@
       check_buffer(0);
       check_counters();
     end
+    idle_tail("reset_all");
   endtask
 
   // SUSTAINED WORKLOAD
@@ -2589,6 +2911,7 @@
     if (interval_max > 96) begin
       fail($sformatf("a lane took a DCI %0d cycles after its previous one, limit 96", interval_max));
     end
+    idle_tail("workload");
   endtask
 
   // MAIN
@@ -2616,6 +2939,9 @@
     endcase
 
     clk_cycles(40);
+    if (idle_counts[0] + idle_counts[1] + idle_counts[2] > 0) begin
+      $display("STATUS idle reads judged 1: %0d, 0: %0d, either: %0d", idle_counts[2], idle_counts[1], idle_counts[0]);
+    end
     if (errors == 0) begin
       $display("BENCH PASS");
     end
