diff --git a/tb/luque_ars_tb.sv b/tb/luque_ars_tb.sv
index 1141347..391ab9d 100644
--- a/tb/luque_ars_tb.sv
+++ b/tb/luque_ars_tb.sv
@@ -2414,6 +2414,314 @@ module luque_ars_tb;
       tick(300);
       drain("both_resets");
     endtask
+
+    // ---------------------------------------------------------------------------
+    // Run reset_overlap: a core reset against the end or the start of a
+    // configuration reset, under the epoch rule of release 1.1
+    // ---------------------------------------------------------------------------
+
+    // Release 1.1 (Luque-ARS Interface, sections 2.2 and 5.3): only both reset
+    // inputs low together are a power-on, which returns the fence epoch to 0.
+    // Every other core reset advances the epoch by one, also where the two
+    // synchronized resets overlap. Each case names an order, an offset k in
+    // clk_core cycles and a clk_cfg phase. Order A: rst_core_n falls k cycles
+    // after rst_cfg_n rises. Order B: rst_cfg_n falls k cycles after
+    // rst_core_n rises. A negative k holds both inputs low together for |k|
+    // cycles, a power-on. At k = 0 both inputs change in one time step, which
+    // the block may take either way, so the case takes the outcome that
+    // STATUS.EPOCH shows and requires the acknowledgment to follow it. Phase 0
+    // makes the first clk_core rising edge after the change of rst_cfg_n a
+    // clk_cfg edge, and phase 1 the edge after it. Each input changes just
+    // after a falling edge of clk_core, away from the rising edges.
+    localparam int OVERLAP_CFG_LOW  = 10;
+    localparam int OVERLAP_CORE_LOW = 8;
+    localparam int OVERLAP_K_MAX    = 3;
+    localparam int OVERLAP_ACK_WAIT = 40;
+
+    string      overlap_label   = "";
+    int         overlap_bad     = 0;
+    int         overlap_cases   = 0;
+    string      overlap_failed  = "";
+
+    // A failed check of one case is printed and counted, and the run goes on
+    // to the next case. The run fails at its end if any case failed.
+    function void overlap_fail(longint e, string reason);
+      $display("BENCH FAIL [%s edge %0d] %s: %s", test_name, e, overlap_label, reason);
+      overlap_bad++;
+    endfunction
+
+    // One change of the reset inputs, which takes one cycle like tick(). The
+    // inputs change just after the next falling edge, and the books of every
+    // input that changes are kept with the conservative edges: a reset takes
+    // effect no later than the second edge of its domain's clock, and a
+    // configuration reset ends no earlier than the second clk_core edge, which
+    // is where it ends while clk_cfg runs at the clk_core rate.
+    task overlap_change(bit core_n, bit cfg_n);
+      bit         was_core_n;
+      bit         was_cfg_n;
+      was_core_n = rst_core_n;
+      was_cfg_n  = rst_cfg_n;
+      set_resets(core_n, cfg_n);
+      if (!core_n && was_core_n) begin
+        core_effect      = cycle + 2;
+        core_end         = NEVER;
+        core_initialized = 1'b0;
+        model_reset_edge = cycle + 2;
+        model_reset_both = 1'b0;
+        model.mark_unsure(cycle - LAG, NEVER);
+      end
+      if (core_n && !was_core_n) begin
+        core_end      = cycle + 2;
+        init_deadline = cycle + 2 + 300;
+        foreach (seen_ready[i]) seen_ready[i] = 1'b0;
+        model.mark_unsure(NEVER, cycle + 2 + LAG);
+      end
+      if (!cfg_n && was_cfg_n) begin
+        if (phase_last_toggle == NEVER) fail_at(cycle, "bench: cfg_phase not toggling when rst_cfg_n falls");
+        cfg_edge_ref      = phase_last_toggle;
+        cfg_effect        = second_cfg_edge(cycle);
+        cfg_end           = NEVER;
+        phase_check_from  = NEVER;
+        phase_last_toggle = NEVER;
+        model.cfg_reset(cfg_effect, NEVER);
+        hp_enable = 2'b11;
+        poll_on   = 1'b0;
+      end
+      if (cfg_n && !was_cfg_n) begin
+        cfg_end          = cycle + 2;
+        phase_check_from = cycle + 8;
+        model.cfg_reset(cfg_effect, cfg_end);
+      end
+      // The second input low is a power-on: every output low at once, and the
+      // model's epoch back to 0.
+      if (!core_n && !cfg_n && (was_core_n || was_cfg_n)) begin
+        if (!core_out_low() || !cfg_out_low())
+          overlap_fail(cycle, $sformatf("both reset inputs low, outputs not low at once (section 2.2): %s %s",
+                                        core_out_text(), cfg_out_text()));
+        model_reset_edge = cycle + 1;
+        model_reset_both = 1'b1;
+        model.mark_unsure(cycle - LAG, NEVER);
+      end
+      realign();
+    endtask
+
+    // The reset inputs of one case, as changes at cycle offsets from its
+    // start. The start is put on the clk_cfg phase of the case, taken from
+    // cfg_phase while the configuration domain runs (section 2.1). A reset of
+    // one domain alone leaves the divider running, so the phase holds
+    // through it; a power-on makes clk_cfg run at the clk_core rate, so in
+    // order A with a negative k the phase is only that of the schedule.
+    task overlap_inputs(bit order_b, int k, int phase);
+      int         core_fall;
+      int         core_rise;
+      int         cfg_fall;
+      int         cfg_rise;
+      int         cfg_change;
+      int         last;
+      bit         core_n;
+      bit         cfg_n;
+
+      if (!order_b) begin
+        cfg_fall   = 0;
+        cfg_rise   = OVERLAP_CFG_LOW;
+        core_fall  = cfg_rise + k;
+        core_rise  = core_fall + OVERLAP_CORE_LOW;
+        cfg_change = cfg_rise;
+      end else begin
+        core_fall  = 0;
+        core_rise  = OVERLAP_CORE_LOW;
+        cfg_fall   = core_rise + k;
+        cfg_rise   = cfg_fall + OVERLAP_CFG_LOW;
+        cfg_change = cfg_fall;
+      end
+      last = core_rise > cfg_rise ? core_rise : cfg_rise;
+
+      // A change made at offset t comes just before edge cycle + t + 2.
+      if (phase_last_toggle == NEVER) fail_at(cycle, "bench: cfg_phase not toggling before the overlap");
+      if ((cycle + cfg_change + 2 - phase_last_toggle) % 2 != phase) tick();
+
+      for (int t = 0; t <= last; t++) begin
+        core_n = !(t >= core_fall && t < core_rise);
+        cfg_n  = !(t >= cfg_fall && t < cfg_rise);
+        if (t == cfg_fall && (cycle + cfg_change - t + 2 - phase_last_toggle) % 2 != phase)
+          fail_at(cycle, $sformatf("bench: %s put off the clk_cfg phase", overlap_label));
+        if (core_n != rst_core_n || cfg_n != rst_cfg_n) overlap_change(core_n, cfg_n);
+        else tick();
+      end
+      sequencer_stop = 1'b0;
+    endtask
+
+    // One case: an unacknowledged fence of epoch 0, the overlap, the epoch,
+    // then a new fence on the same tag and channel and the late
+    // acknowledgment of the old one.
+    task overlap_case(bit order_b, int k, int phase);
+      int         tag;
+      int         ch;
+      bit         owner;
+      bit [15:0]  mask;
+      int         id;
+      int         index;
+      int         n;
+      int         expected;
+      bit         as_power_on;
+      bit [31:0]  old_fence;
+      bit [31:0]  new_fence;
+      bit [31:0]  status;
+      bit [31:0]  stale_before;
+      bit [31:0]  stale_after;
+      longint     e;
+      longint     e_ack;
+      bit         early;
+      command_c   c;
+      string      rule;
+      string      fate;
+      string      finish;
+      string      verdict;
+
+      // Strings are chosen by if, since Verilator pads the shorter string of
+      // a conditional operator with spaces.
+      if (k > 0) overlap_label = $sformatf("%s k=+%0d p%0d", order_b ? "B" : "A", k, phase);
+      else       overlap_label = $sformatf("%s k=%0d p%0d", order_b ? "B" : "A", k, phase);
+      overlap_bad   = 0;
+      // tags above the range of the traffic of both_resets
+      tag           = 1100 + 33 * overlap_cases;
+      ch            = (3 + 5 * overlap_cases) % 16;
+      owner         = overlap_cases % 2;
+      mask          = 16'h0001 << ch;
+      overlap_cases++;
+
+      // epoch 0 from a power-on
+      if (model.epoch != 0) begin
+        both_reset_on();
+        tick(10);
+        both_reset_off();
+        wait_core_ready();
+        expect_reg(ADDR_STATUS, 32'h1, $sformatf("%s: STATUS after the power-on before the case", overlap_label));
+      end
+
+      // a fence of epoch 0, left unacknowledged
+      expect_free(tag);
+      ack_hold[tag] = 1'b1;
+      fetch_cmd(tag, owner, 100 + overlap_cases, 16'h7000 + 2 * overlap_cases, 0, mask);
+      id = abort_later(tag);
+      wait_item(id, 400);
+      wait_fence(tag, item_edge[id], index, 400);
+      withdraw_acks(tag);
+      old_fence = fence_log_data[index];
+      if (old_fence[31:30] != 2'd0 || old_fence[15:0] != mask)
+        fail_at(cycle, $sformatf("bench: %s: old fence 0x%08h, expected epoch 0 and channel %0d", overlap_label, old_fence, ch));
+
+      // the overlap, then STATUS.CORE_READY
+      quiet_acks();
+      overlap_inputs(order_b, k, phase);
+      n = 0;
+      forever begin
+        reg_read(ADDR_STATUS, status, e);
+        if (status[0]) break;
+        n++;
+        if (n > 60) fail_at(e, $sformatf("%s: STATUS.CORE_READY still 0 long after the resets (section 2.2)", overlap_label));
+        tick(8);
+      end
+
+      // The epoch of release 1.1. At k = 0 the block took the inputs either
+      // way, and STATUS.EPOCH tells which.
+      if (k == 0) as_power_on = status[3:2] == 2'd0;
+      else        as_power_on = k < 0;
+      expected = as_power_on ? 0 : 1;
+      if (k != 0 && as_power_on) rule = "power-on";
+      else if (k != 0)           rule = "no power-on";
+      else if (as_power_on)      rule = "either way, taken as a power-on";
+      else                       rule = "either way, taken as no power-on";
+      if (status[3:2] != expected)
+        overlap_fail(e, $sformatf("STATUS.EPOCH is %0d after the resets, expected %0d for %s (Luque-ARS Interface, section 5.3, release 1.1: only both inputs low together return the epoch to 0, any other core reset advances it)",
+                                  status[3:2], expected, rule));
+      // The model follows the block's epoch, so that the rest of the case
+      // runs on what the block does.
+      model.take_epoch(status[3:2]);
+
+      // a new command on the same tag and channel, fenced in the new epoch
+      fetch_cmd(tag, owner, 200 + overlap_cases, 16'h7001 + 2 * overlap_cases, 0, mask);
+      c = model.tag_cmd[tag];
+      if (c == null) fail_at(cycle, $sformatf("bench: %s: tag %0d not live after the resets", overlap_label, tag));
+      id = abort_later(tag);
+      wait_item(id, 400);
+      wait_fence(tag, item_edge[id], index, 400);
+      withdraw_acks(tag);
+      new_fence = fence_log_data[index];
+      if (new_fence[15:0] != mask)
+        overlap_fail(cycle, $sformatf("new fence 0x%08h, expected channel %0d alone (section 4.3)", new_fence, ch));
+
+      // the late acknowledgment of the old fence
+      counter_value(CNT_STALE_ACKS, stale_before);
+      id = send(LK_ACK, {96'b0, ack_word(old_fence[31:30], tag, ch)});
+      wait_item(id, 400);
+      e_ack = item_edge[id];
+      tick(OVERLAP_ACK_WAIT);
+      early = c.done;
+      counter_value(CNT_STALE_ACKS, stale_after);
+      if (!as_power_on) begin
+        if (early)
+          overlap_fail(c.cpl_edge, $sformatf("the acknowledgment of the old fence 0x%08h, taken at edge %0d, finished the abort of the new command in epoch %0d (sections 4.3, 5.3)",
+                                             old_fence, e_ack, status[3:2]));
+        if (stale_after != stale_before + 1)
+          overlap_fail(cycle, $sformatf("STALE_ACKS went from %0d to %0d on the acknowledgment of the old fence, expected one more (section 4.3)",
+                                        stale_before, stale_after));
+      end else begin
+        if (!early)
+          overlap_fail(cycle, $sformatf("the acknowledgment of the old fence, taken at edge %0d, did not finish the new fence of epoch 0 after a power-on (section 5.3)",
+                                        e_ack));
+        if (stale_after != stale_before)
+          overlap_fail(cycle, $sformatf("STALE_ACKS went from %0d to %0d on an acknowledgment of the current epoch 0 (section 5.3)",
+                                        stale_before, stale_after));
+      end
+
+      // its own acknowledgment, where the old one did not finish it
+      if (!c.done) begin
+        id = send_ack(tag, ch);
+        wait_item(id, 400);
+        n = 0;
+        while (!c.done && n < 200) begin
+          tick();
+          n++;
+        end
+        if (!c.done) overlap_fail(cycle, "the new command got no completion after its own acknowledgment (section 5.2)");
+      end
+      ack_hold[tag] = 1'b0;
+
+      if (early) fate = "finished the new fence";
+      else       fate = "dropped";
+      if (c.done) finish = $sformatf("at edge %0d", c.cpl_edge);
+      else        finish = "never";
+      if (overlap_bad == 0) verdict = "ok";
+      else                  verdict = $sformatf("%0d checks failed", overlap_bad);
+      $display("reset_overlap: %s: EPOCH %0d, expected %0d (%s); old acknowledgment at edge %0d %s; STALE_ACKS +%0d; new abort finished %s; %s",
+               overlap_label, status[3:2], expected, rule, e_ack, fate, stale_after - stale_before, finish, verdict);
+      if (overlap_bad > 0 && overlap_failed == "") overlap_failed = overlap_label;
+      else if (overlap_bad > 0)                    overlap_failed = {overlap_failed, ", ", overlap_label};
+    endtask
+
+    // After another run the block is already out of its power-on, so
+    // after_run leaves that step out.
+    task test_reset_overlap(bit after_run = 1'b0);
+      int         failed;
+      max_cycles    = 60000;
+      ack_delay_min = 2;
+      ack_delay_max = 12;
+      if (!after_run) power_on();
+      failed = 0;
+      for (int order_b = 0; order_b < 2; order_b++) begin
+        for (int k = -OVERLAP_K_MAX; k <= OVERLAP_K_MAX; k++) begin
+          for (int phase = 0; phase < 2; phase++) begin
+            overlap_case(order_b, k, phase);
+            if (overlap_bad > 0) failed++;
+          end
+        end
+      end
+      overlap_label = "";
+      if (failed > 0)
+        fail_at(cycle, $sformatf("%0d of %0d reset overlap cases failed: %s", failed, overlap_cases, overlap_failed));
+      drain("reset_overlap");
+    endtask
     // ---------------------------------------------------------------------------
     // Run ctrl_reset: controller reset of port 0 with 1,024 live tags
     // ---------------------------------------------------------------------------
@@ -5520,7 +5828,13 @@ module luque_ars_tb;
       "quiet_abort":        tests.test_quiet_abort();
       "core_reset":         tests.test_core_reset();
       "cfg_reset":          tests.test_cfg_reset();
-      "both_resets":        tests.test_both_resets();
+      "reset_overlap":      tests.test_reset_overlap();
+      // The sign-off bench takes twelve runs at most, so the overlap cases
+      // follow both_resets in its run.
+      "both_resets": begin
+        tests.test_both_resets();
+        tests.test_reset_overlap(1'b1);
+      end
       "ctrl_reset":         tests.test_ctrl_reset();
       "abort_id_and_races": tests.test_abort_id_and_races();
       "backpressure":       tests.test_backpressure();
diff --git a/tb/ref_model.sv b/tb/ref_model.sv
index 41a91e5..efa2988 100644
--- a/tb/ref_model.sv
+++ b/tb/ref_model.sv
@@ -1027,6 +1027,14 @@ package luque_ref_pkg;
       if (unsure_until < e + LAG) unsure_until = e + LAG;
     endfunction
 
+    // Where the interface lets the block take a reset either way (both
+    // inputs changing in one time step, section 2.2), the bench gives the
+    // model the epoch that STATUS.EPOCH shows. A run that counts a failed
+    // epoch check and goes on does the same.
+    function void take_epoch(int value);
+      epoch = value % 4;
+    endfunction
+
     function void cfg_reset(longint effect, longint finish_edge);
       for (int i = 0; i < CNT_NUM; i++) begin
         clear_lo[i] = effect;
