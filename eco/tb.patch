--- a/tb/README.rst
+++ b/tb/README.rst
@@ -31,6 +31,16 @@
 valid is high, ``tmcc_param`` expected as 1 in reset or as all ones after it, and ``tmcc_valid`` taken as high in
 the cycle before.
 
+ERRORS[8], the TMCC lock loss, is expected from the decoder model. Every change of the model's lock flag reaches
+core as a TMCC report, so the bit is expected from the first fall of that flag after a core reset or a write to
+ERRORS. A core reset clears it, and TMCC_STATUS then takes the flag from eq's next report.
+
+The meetings of a write to ERRORS with a lock loss and with a tag gap are aimed at from the ports. The trigger (an
+order error in lock, or the last carrier of a symbol after a tag gap) is held back until an eq_clk edge that lies
+2 to 6 ns before a core_clk edge, and the request is raised on the reg_clk edge that makes core perform it a chosen
+number of core_clk edges after that one. The handshake model confirms the edge of each access. With the trigger
+placed this way, its effect reached the registers on the same core_clk edge in every trial.
+
 ``carrier_ready`` must be low during an eq reset, from five eq_clk cycles into a core reset, and for 2,048 core_clk
 cycles after a core reset ends, because the link comes up only after every bank has been cleared. Its value
 outside these windows is not fixed to the cycle by the specification and is not compared.
@@ -78,14 +88,17 @@
      - One symbol after a 30 us gap, whose latency must stay within 1,500 core_clk cycles (prints
        ``FIGURE idle_gap_latency_cycles``). Then a change to mode 2 written with no carriers flowing.
    * - reset_core
-     - ``core_rst_n`` for 8 to 10 cycles while eq and core are both in the middle of a symbol, after 2 us with
+     - The decoder first locks in mode 1, and the change to mode 2 drops lock and sets ERRORS[8]. Then
+       ``core_rst_n`` for 8 to 10 cycles while eq and core are both in the middle of a symbol, after 2 us with
        both readies low so that every output stage holds a cell. The configuration before it (mode 2, one layer,
        partial reception off) differs from the reset values in every register. A register write is raised during
        the reset and must be acknowledged only after it, a carrier is offered from the release on for 1,200
        eq_clk cycles and must not be taken, and both readies toggle. The release follows a core_clk edge whose
        fourth and fifth successors have a reg_clk edge between them, so that core leaving reset one edge early or
-       late moves ``ctl_ack`` of the pending write. Registers must read their reset values, then the configuration
-       is rewritten and traffic resumes at a symbol start.
+       late moves ``ctl_ack`` of the pending write. Registers must read their reset values (ERRORS 0), then the
+       configuration is rewritten and traffic resumes at a symbol start. Last, ERRORS[8] is set again by a change
+       of reception, and a second core reset in traffic is followed by a read of ERRORS raised at the release,
+       which must return 0.
    * - reset_eq
      - ``eq_rst_n`` for 3 to 6 cycles at the same kind of moment. The symbol that core is reading may be cut
        short (each layer a prefix of the expected cells), later ones are dropped. A carrier is offered from the
@@ -99,11 +112,15 @@
    * - tmcc
      - Real TMCC in mode 1. One segment: acquisition after two agreeing clean frames, a frame with 8 bit errors
        (the most the code corrects), a frame with 10 that does not decode (held), two bad sync words (lock lost),
-       reacquisition. Three segments after an eq reset: a countdown to 0 applies a set, then an announced change
-       of layer B's interleave code while layer A, whose delay lines are full by then, is checked throughout.
-       These frames carry 7 or 8 bit errors each. One of the three TMCC carriers is inverted
-       in every seventh symbol to exercise the vote. TMCC_STATUS, TMCC_A, TMCC_B and TMCC_FLAGS are read in each
-       frame.
+       reacquisition. The second of the agreeing frames carries 8 bit errors too, seven of them on checks of one
+       code position, whose vote then counts 10 against the threshold of 9. Three segments after an eq reset: a
+       countdown to 0 applies a set, then an announced change of layer B's interleave code while layer A, whose
+       delay lines are full by then, is checked throughout. These frames carry 7 or 8 bit errors each. One of the
+       three TMCC carriers is inverted in every seventh symbol to exercise the vote. TMCC_STATUS, TMCC_A, TMCC_B
+       and TMCC_FLAGS are read in each frame. ERRORS[8] must stay 0 after one bad sync word, be set by the second
+       and hold through reacquisition and the eq reset (read from its release on), and is then cleared by a
+       write. A last eq reset while locked sets it again, and a read from that release on must agree with the
+       lock flag in TMCC_STATUS.
    * - params
      - Mode 3, one segment: six symbols with I = 4, then I = 1, which clears slot 0 while the pointers of the
        shortest lines stand in the middle of a word. Then modulation and code rate changes alone, which take
@@ -116,7 +133,12 @@
      - Reset values of every register, write and read back of every writable field, writes to read-only registers
        and to ten unmapped addresses, the CONTROL mode field written as 0, ERRORS counting tag gaps and cleared by
        a write, STATUS during traffic, and CONTROL written in the middle of a symbol (mode 1 to mode 2 and back),
-       which must apply from the next symbol.
+       which must apply from the next symbol. The decoder locks before the tag gaps, so that the first gap also
+       sets ERRORS[8]. The bit must hold over reads, a reg reset (read from the release on), writes to every other
+       register and to the unmapped addresses, a new lock and more traffic, and is cleared with the count by a
+       write. Then the meetings. TMCC_STATUS reads find the first edge that shows an order error's lock loss, and
+       ERRORS must show bit 8 one edge later. Writes two edges and one edge before that read must leave bit 8 as
+       writes at the same distances from a tag gap's first read leave the count, and a write on it must clear it.
    * - long
      - 100 mode 3 symbols with I = 1 on both layers, so that every delay line wraps. The readies are high 95% of
        the time, and layer B's only in answer to an offered transfer.
@@ -141,7 +163,8 @@
 
 * ERRORS saturating at 255. Each tag gap clears every bank (2,048 cycles), so 255 of them would take most of the
   time budget.
-* A write to ERRORS in the same cycle as a tag-gap increment. The cycle cannot be aimed at from the ports.
+* A write meeting a lock loss that comes from a tag gap, a sync-word mismatch, a change of mode or an eq reset.
+  The meetings are aimed at with order errors alone.
 * A symbol whose first carrier arrives between a configuration write's request and its acknowledge. Either
   configuration is allowed there, and the bench holds symbol starts back instead.
 * An order error whose offending carrier is itself the first carrier of a symbol.
--- a/tb/deint_tb.sv
+++ b/tb/deint_tb.sv
@@ -68,6 +68,20 @@
     end
   end
 
+  // Edge times and count, for aiming an access at a core_clk edge
+  realtime core_rise_ns = 0.0;
+  realtime eq_rise_ns = 0.0;
+  longint core_edges = 0;
+
+  always @(posedge core_clk) begin
+    core_rise_ns = $realtime;
+    core_edges++;
+  end
+
+  always @(posedge eq_clk) begin
+    eq_rise_ns = $realtime;
+  end
+
   // The scan clock runs at its own period while scan_mode holds the functional clocks
   initial begin
     #5.9;
@@ -190,9 +204,24 @@
   int fault_position[int];
   int tmcc_positions[$];                          // frame position of each queued TMCC bit
   int tmcc_frames[$];
+  int planned_errors[$];                          // frame positions inverted in the next queued frame
   int driver_frame = -1;
   int driver_frame_position = -1;
 
+  // ERRORS[8] of the register model
+  bit lock_reported = 1'b0;
+  bit lock_lost = 1'b0;
+
+  // Planned trigger: one carrier held for a chosen eq_clk edge, and one register access on a chosen core_clk edge
+  int trigger_serial = -1;
+  int trigger_position = 0;
+  bit trigger_waiting = 1'b0;
+  bit trigger_planned = 1'b0;
+  realtime trigger_at_ns = 0.0;
+  realtime request_at_ns = 0.0;
+  realtime trigger_taken_ns = 0.0;
+  longint trigger_edge = 0;
+
   // OUTPUT CHECKER STATE
   bit checks_on = 1'b0;                           // outputs are judged once the resets have acted
   expected_symbol expected_queue[$];
@@ -234,8 +263,34 @@
       expected_queue.push_back(expected);
       symbols_passed++;
     end
+    follow_lock();
   endtask
 
+  // ERRORS EXPECTATION
+  // Every change of the model's lock flag reaches core in a TMCC report, so a fall of the model's flag stands
+  // for a fall of TMCC_STATUS[0].
+  function automatic void follow_lock();
+    if (lock_reported && !eq.locked) begin
+      lock_lost = 1'b1;
+    end
+    lock_reported = eq.locked;
+  endfunction
+
+  // After a core reset TMCC_STATUS[0] is 0 until eq's next report, which carries the decoder's flag as it is
+  function automatic void reset_errors();
+    lock_lost = 1'b0;
+    lock_reported = eq.locked;
+  endfunction
+
+  function automatic void errors_written();
+    core.clear_errors();
+    lock_lost = 1'b0;
+  endfunction
+
+  function automatic logic [15:0] errors_value();
+    return {7'h00, lock_lost, 8'(core.errors)};
+  endfunction
+
   // After a core reset the link stays down until every bank has been cleared, which takes 2,048 core_clk
   // cycles. eq needs a few cycles to see core_up fall, so the check starts five eq_clk cycles into the reset.
   realtime core_reset_ns = 0.0;
@@ -567,6 +622,17 @@
     end
   end
 
+  // core_clk edge of the latest access, counted as core_edges counts
+  longint access_edge = 0;
+  logic core_ack_before = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (port_core_ack && !core_ack_before) begin
+      access_edge = core_edges;
+    end
+    core_ack_before = port_core_ack;
+  end
+
   // ctl_rdata is loaded on the edge that raises ctl_ack and held until the next one
   logic port_ack_before = 1'b0;
   logic [15:0] rdata_held = '0;
@@ -668,6 +734,24 @@
     end
   endtask
 
+  // A request that the caller raised itself, compared or returned as any other
+  task automatic complete_started(register_request request);
+    request.started = 1'b1;
+    register_requests.push_back(request);
+    while (!request.done) begin
+      @(posedge reg_clk);
+    end
+  endtask
+
+  task automatic expect_started_read(logic [7:0] address, logic [15:0] wanted, string what);
+    register_request request;
+    request = new(1'b0, address, 16'h0000);
+    request.mask = 16'hFFFF;
+    request.wanted = wanted;
+    request.what = what;
+    complete_started(request);
+  endtask
+
   task automatic wait_register_idle();
     while (!register_agent_idle || register_requests.size() > 0) begin
       @(posedge reg_clk);
@@ -907,7 +991,14 @@
           c.symbol = tag + 8'd9;
         end
         if (!(kind == FAULT_SKIP_CARRIER && position == at)) begin
+          if (serial == trigger_serial && position == trigger_position) begin
+            hold_trigger();
+          end
           present_carrier(c, aborted);
+          if (serial == trigger_serial && position == trigger_position) begin
+            trigger_taken_ns = eq_rise_ns;
+            trigger_edge = core_edges + 1;
+          end
           driver_position++;
         end
         position++;
@@ -1000,7 +1091,7 @@
   // COMMON CHECKS
   task automatic check_counters();
     register_expect(REG_SYMBOLS, 16'hFFFF, 16'(core.symbols), "processed symbols");
-    register_expect(REG_ERRORS, 16'hFFFF, 16'(core.errors), "tag gaps");
+    register_expect(REG_ERRORS, 16'hFFFF, errors_value(), "tag gaps and lock loss");
     check_tmcc_status("decoder status and unsupported flags");
   endtask
 
@@ -1018,6 +1109,48 @@
     register_expect(REG_TMCC_FLAGS, 16'hFFFF, {15'h0000, eq.applied_set[26]}, what);
   endtask
 
+  // TMCC_STATUS[0] follows the decoder model once the latest report has crossed
+  task automatic wait_lock_report();
+    logic [15:0] status;
+    realtime start;
+    start = $realtime;
+    forever begin
+      register_read(REG_TMCC_STATUS, status);
+      if (status[0] == eq.locked) begin
+        return;
+      end
+      if ($realtime - start > 50000.0) begin
+        fail($sformatf("TMCC_STATUS locked bit did not become %0d within 50 us", eq.locked));
+        return;
+      end
+    end
+  endtask
+
+  // The model drops lock at a carrier, and ERRORS is read once TMCC_STATUS shows the loss
+  task automatic expect_lock_loss(logic [15:0] wanted, string what);
+    int waited;
+    waited = 0;
+    while (eq.locked) begin
+      @(posedge eq_clk);
+      waited++;
+      if (waited > CARRIER_WAIT_CYCLES) begin
+        fail($sformatf("the decoder model kept lock (%s)", what));
+        return;
+      end
+    end
+    wait_lock_report();
+    register_expect(REG_ERRORS, 16'hFFFF, wanted, what);
+  endtask
+
+  // The sync word of a frame locks the decoder on the 17th symbol after a restart
+  task automatic lock_decoder();
+    queue_tail(0, written_set(), 17);
+    send_symbols(17);
+    if (!eq.locked) begin
+      fail("the decoder model did not lock on a sync word");
+    end
+  endtask
+
   // STARTUP
   task automatic start_design();
     for (int s = 0; s < 3; s++) begin
@@ -1036,6 +1169,7 @@
     reg_rst_n = 1'b1;
     eq.reset();
     core.reset();
+    reset_errors();
     reset_config_values();
     eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
     wait_link(1'b1, 200);
@@ -1355,15 +1489,25 @@
 
   task automatic run_reset_core();
     logic [12:0] written_a;
+    int base;
     watchdog_us = 1500.0;
     start_design();
 
+    // The decoder locks in mode 1, and the change to mode 2 drops lock, which sets ERRORS[8]
+    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
+    lock_decoder();
+    wait_drained();
+    wait_lock_report();
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "locked, no loss yet");
+
     // Values unlike the reset values, so that the reset shows in every written field
     write_config(2, 1'b1, 1'b1, 1'b0, layer_param(QAM64, 3, 1, 3), layer_param(QPSK, 1, 0, 0));
     ready_mode_a = 1;
     ready_percent = 80;
+    base = symbol_serial;
     start_traffic(8);
-    wait_awkward_moment(2, 300);
+    expect_lock_loss(16'h0100, "lock lost by a change of mode");
+    wait_awkward_moment(base + 2, 300);
     wait_register_idle();
 
     // The output stalls for a while first, so that every output stage holds a cell at the reset
@@ -1399,6 +1543,7 @@
     flush_outputs();
     eq.link_restart();
     core.reset();
+    reset_errors();
     reset_config_values();
     eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
     fork
@@ -1414,6 +1559,7 @@
       end
     join
     wait_link(1'b1, 200);
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "cleared by a core reset in traffic");
     register_expect(REG_CONTROL, 16'hFFFF, 16'h0007, "reset value after core reset");
     register_expect(REG_OVERRIDE_B, 16'hFFFF, 16'h0D02, "reset value after core reset");
     register_expect(REG_OVERRIDE_FLAGS, 16'hFFFF, 16'h0001, "reset value after core reset");
@@ -1426,6 +1572,49 @@
     wait_traffic();
     wait_drained();
     check_counters();
+
+    // ERRORS[8] set again by a change of reception, then a core reset in traffic with ERRORS read from the
+    // release on
+    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
+    lock_decoder();
+    wait_drained();
+    write_config(1, 1'b1, 1'b1, 1'b0, layer_param(QAM16, 1, 1, 3), layer_param(QPSK, 0, 0, 0));
+    base = symbol_serial;
+    start_traffic(6);
+    expect_lock_loss(16'h0100, "lock lost by a change of reception");
+    wait_awkward_moment(base + 2, 100);
+    wait_register_idle();
+    #(rng.fraction() * EQ_PERIOD_NS);
+    core_rst_n = 1'b0;
+    flush_outputs();
+    carrier_abort = 1'b1;
+    repeat (rng.range(8, 10)) begin
+      @(posedge core_clk);
+    end
+    #(0.3 + rng.fraction() * (core_period_ns - 1.0));
+    core_rst_n = 1'b1;
+    ctl_write = 1'b0;
+    ctl_addr = REG_ERRORS;
+    ctl_req = 1'b1;
+
+    flush_outputs();
+    eq.link_restart();
+    core.reset();
+    reset_errors();
+    reset_config_values();
+    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
+    fork
+      probe_carrier(1200);
+      expect_started_read(REG_ERRORS, 16'h0000, "read from the core reset release on");
+    join
+    wait_link(1'b1, 200);
+    check_counters();
+
+    write_config(1, 1'b1, 1'b1, 1'b0, layer_param(QAM16, 1, 1, 3), layer_param(QPSK, 0, 0, 0));
+    carrier_abort = 1'b0;
+    wait_traffic();
+    wait_drained();
+    check_counters();
   endtask
 
   // EQ RESET
@@ -1475,6 +1664,7 @@
 
     // Decoder and link restart; core resends its configuration on entering RUN
     eq.reset();
+    follow_lock();
     core.clear_all();
     eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
     fork
@@ -1581,6 +1771,11 @@
     for (int attempt = 0; attempt < 50; attempt++) begin
       bits = codec.frame_bits(info, frame % 2 == 1);
       flipped = '0;
+      foreach (planned_errors[n]) begin
+        flipped[planned_errors[n]] = 1'b1;
+        bits[planned_errors[n]] = ~bits[planned_errors[n]];
+      end
+
       // Errors spread evenly over the four residues of the position, so that each of the decoder's four
       // parallel lanes meets some
       for (int e = 0; e < errors; e++) begin
@@ -1598,9 +1793,11 @@
         break;
       end
     end
-    if (errors > 0 && errors <= 8 && !clean) begin
-      fail($sformatf("frame %0d with %0d bit errors is not correctable by the model", frame, errors));
+    if (errors + planned_errors.size() > 0 && errors + planned_errors.size() <= 8 && !clean) begin
+      fail($sformatf("frame %0d with %0d bit errors is not correctable by the model", frame,
+                     errors + planned_errors.size()));
     end
+    planned_errors.delete();
     if (errors > 8 && clean) begin
       fail($sformatf("frame %0d: no uncorrectable error pattern found", frame));
     end
@@ -1616,6 +1813,31 @@
     end
   endtask
 
+  // Eight errors, seven of them on checks of code position 'position', whose vote then counts 10 against the
+  // threshold of 9. Two checks of each of the first three groups of four are hit and one of the fourth, so that
+  // every group keeps two or three failed checks.
+  function automatic void plan_vote_errors(int position);
+    int hit_checks[7] = '{0, 1, 4, 5, 8, 9, 12};
+    int other;
+    bit found;
+    planned_errors.delete();
+    planned_errors.push_back(203 - position);
+    foreach (hit_checks[n]) begin
+      found = 1'b0;
+      foreach (TMCC_DIFFERENCE_SET[d]) begin
+        other = (position + TMCC_DIFFERENCE_SET[d] - TMCC_DIFFERENCE_SET[hit_checks[n]] + CODE_LENGTH) %
+                CODE_LENGTH;
+        if (!found && d != hit_checks[n] && other < CODE_USED) begin
+          planned_errors.push_back(203 - other);
+          found = 1'b1;
+        end
+      end
+      if (!found) begin
+        fail($sformatf("no code position on check %0d of position %0d", hit_checks[n], position));
+      end
+    end
+  endfunction
+
   // Clean bits after the last frame that matters
   task automatic queue_tail(int frame, layer_set_m current, int symbols);
     logic [101:0] info;
@@ -1656,6 +1878,8 @@
     layer_set_m set_c0;
     layer_set_m set_c1;
     int base;
+    register_request request;
+    logic [15:0] status;
     watchdog_us = 9000.0;
     start_design();
     set_c0 = {1'b1, layer_param(QAM16, 1, 1, 1), layer_param(QAM64, 2, 1, 2)};
@@ -1664,6 +1888,7 @@
     // One segment, mode 1: acquisition, bit errors, a failed decode, sync loss and reacquisition
     write_config(1, 1'b0, 1'b0, 1'b1, 13'h0401, 13'h0D02);
     queue_frame(0, set_c0, set_c0, 15, 0, 1'b0);
+    plan_vote_errors(2);
     queue_frame(1, set_c0, set_c0, 15, 0, 1'b0);
     queue_frame(2, set_c0, set_c0, 15, 8, 1'b0);
     queue_frame(3, set_c0, set_c0, 15, 10, 1'b0);
@@ -1692,30 +1917,45 @@
     check_tmcc_status("after a frame with correctable errors");
     wait_frame(4, 80);
     check_tmcc_status("held after a failed decode");
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "one bad sync word keeps lock");
     wait_frame(5, 80);
     check_tmcc_status("lock lost after two bad sync words");
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "lock lost by two bad sync words");
     wait_frame(6, 80);
     check_tmcc_status("locked again");
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "held with lock regained");
     wait_frame(7, 8);
     check_tmcc_status("reacquired, held cleared");
     wait_traffic();
     wait_drained();
     check_counters();
 
-    // Three segments: an eq reset while idle restarts the decoder, then an announced change of layer B
+    // Three segments: an eq reset while idle restarts the decoder, then an announced change of layer B.
+    // ERRORS is read from the release on and keeps bit 8.
     write_config(1, 1'b1, 1'b0, 1'b1, 13'h0401, 13'h0D02);
     #(1000.0);
+    wait_register_idle();
     eq_rst_n = 1'b0;
     repeat (4) begin
       @(posedge eq_clk);
     end
     #(DRIVE_DELAY_NS);
     eq_rst_n = 1'b1;
+    ctl_write = 1'b0;
+    ctl_addr = REG_ERRORS;
+    ctl_req = 1'b1;
     eq.reset();
+    follow_lock();
     core.clear_all();
     eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
+    expect_started_read(REG_ERRORS, 16'h0100, "read from the eq reset release on");
     wait_link(1'b0, 50);
     wait_link(1'b1, 200);
+    wait_lock_report();
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "held over an eq reset");
+    register_write(REG_ERRORS, 16'hFFFF);
+    errors_written();
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "cleared by a write of all ones");
 
     base = symbol_serial;
     for (int n = 10; n < 650; n += 7) begin
@@ -1735,6 +1975,38 @@
     wait_traffic();
     wait_drained();
     check_counters();
+
+    // An eq reset while locked. TMCC_STATUS may take the reset contents of eq's report register during the
+    // reset, when the report toggle was high, or keep the old report until the link is up. ERRORS[8], read from
+    // the release on, must agree with the lock flag that TMCC_STATUS shows just after.
+    wait_register_idle();
+    eq_rst_n = 1'b0;
+    repeat (4) begin
+      @(posedge eq_clk);
+    end
+    #(DRIVE_DELAY_NS);
+    eq_rst_n = 1'b1;
+    ctl_write = 1'b0;
+    ctl_addr = REG_ERRORS;
+    ctl_req = 1'b1;
+    eq.reset();
+    follow_lock();
+    core.clear_all();
+    eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
+    request = new(1'b0, REG_ERRORS, 16'h0000);
+    complete_started(request);
+    register_read(REG_TMCC_STATUS, status);
+    $display("%t read from the eq reset release on: ERRORS %04h, then TMCC_STATUS %04h", $realtime,
+             request.read_data, status);
+    if (request.read_data !== (status[0] ? 16'h0000 : 16'h0100)) begin
+      fail($sformatf("ERRORS reads %04h from the eq reset release on, and TMCC_STATUS %04h after it",
+                     request.read_data, status));
+    end
+    wait_link(1'b0, 50);
+    wait_link(1'b1, 200);
+    wait_lock_report();
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0100, "lock lost by an eq reset");
+    check_counters();
   endtask
 
   // PARAMETERS
@@ -1863,10 +2135,15 @@
     cfg_b = 13'h0000;
     eq.configure(cfg_mode, cfg_three, cfg_override, written_set());
 
-    // Tag gaps count in ERRORS, and a write clears it
+    // Tag gaps count in ERRORS. The decoder locks first, so that the first gap also drops lock and sets bit 8.
+    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
+    lock_decoder();
+    wait_drained();
+    wait_lock_report();
+    register_expect(REG_TMCC_STATUS, 16'h0001, 16'h0001, "locked on a sync word");
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "locked, no loss yet");
     fault_kind[symbol_serial + 2] = FAULT_TAG_GAP;
     fault_kind[symbol_serial + 5] = FAULT_TAG_GAP;
-    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
     start_traffic(8);
     while (symbols_to_send > 0) begin
       register_expect(REG_STATUS, 16'hFFF9, 16'h0001, "link up in traffic");
@@ -1876,13 +2153,56 @@
     end
     wait_drained();
     check_counters();
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "lock lost by the first of two tag gaps");
+
+    // Bit 8 holds over reads, a reg reset, writes to other registers, a new lock and more traffic
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held over reads");
+    wait_register_idle();
+    @(posedge reg_clk);
+    #(DRIVE_DELAY_NS);
+    reg_rst_n = 1'b0;
+    repeat (rng.range(3, 5)) begin
+      @(posedge reg_clk);
+    end
+    #(0.3 + rng.fraction() * (REG_PERIOD_NS - 1.0));
+    reg_rst_n = 1'b1;
+    ctl_write = 1'b0;
+    ctl_addr = REG_ERRORS;
+    ctl_req = 1'b1;
+    expect_started_read(REG_ERRORS, 16'h0102, "read from the reg reset release on");
+
+    write_config(cfg_mode, cfg_three, cfg_override, cfg_partial, cfg_a, cfg_b);
+    foreach (unmapped[n]) begin
+      register_write(unmapped[n], 16'hFFFF);
+    end
+    register_write(REG_ID, 16'hFFFF);
+    register_write(REG_TMCC_STATUS, 16'hFFFF);
+    register_write(REG_TMCC_A, 16'hFFFF);
+    register_write(REG_TMCC_B, 16'hFFFF);
+    register_write(REG_TMCC_FLAGS, 16'hFFFF);
+    register_write(REG_STATUS, 16'hFFFF);
+    register_write(REG_SYMBOLS, 16'hFFFF);
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held over writes to other registers");
+
+    lock_decoder();
+    wait_drained();
+    wait_lock_report();
+    register_expect(REG_TMCC_STATUS, 16'h0001, 16'h0001, "locked again");
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held with lock regained");
+    send_symbols(3);
+    wait_drained();
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0102, "held over traffic");
+    check_counters();
+
+    // A write clears the tag gaps and bit 8 together, and the next gap counts and drops lock again
     register_write(REG_ERRORS, 16'h1234);
-    core.clear_errors();
+    errors_written();
     register_expect(REG_ERRORS, 16'hFFFF, 16'h0000, "cleared by a write");
     fault_kind[symbol_serial + 1] = FAULT_TAG_GAP;
     send_symbols(3);
     wait_drained();
     check_counters();
+    register_expect(REG_ERRORS, 16'hFFFF, 16'h0101, "lock lost by a tag gap after the clear");
 
     // CONTROL written in the middle of a symbol applies from the next symbol
     start_traffic(8);
@@ -1900,8 +2220,198 @@
     wait_drained();
     check_counters();
     register_expect(REG_STATUS, 16'hFFFF, 16'h0001, "link up, idle");
+
+    check_errors_meetings();
+    check_counters();
+  endtask
+
+  // ERRORS MEETINGS
+  // A trigger is accepted 2 to 6 ns before a core_clk edge in every trial. Its effect then reaches the
+  // registers on the same edge counted from there each time, so that one offset holds for all trials. A trigger
+  // 8.5 ns or more before a core_clk edge was seen to cross one edge earlier.
+  localparam int TRIAL_LOSS = 0;                  // order error after the decoder has locked
+  localparam int TRIAL_GAP = 1;                   // last carrier of a symbol that follows a tag gap
+
+  function automatic bit plan_trigger(int offset);
+    realtime candidate;
+    realtime core_edge;
+    realtime access;
+    realtime taken;
+    for (int n = 2; n < 1000; n++) begin
+      candidate = eq_rise_ns + n * EQ_PERIOD_NS;
+      core_edge = core_rise_ns + $ceil((candidate - core_rise_ns) / core_period_ns) * core_period_ns;
+      if (core_edge - candidate >= 2.0 && core_edge - candidate <= 6.0) begin
+        access = core_edge + offset * core_period_ns;
+        taken = reg_rise_ns + $ceil((access - 3.0 * core_period_ns + 0.5 - reg_rise_ns) / REG_PERIOD_NS) *
+                REG_PERIOD_NS;
+        if (taken < access - 2.0 * core_period_ns - 0.5 && taken - REG_PERIOD_NS > $realtime + 1.0) begin
+          trigger_at_ns = candidate;
+          request_at_ns = taken - REG_PERIOD_NS + DRIVE_DELAY_NS;
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // The carrier waits with valid low until it is planned, and then until the cycle that ends on its edge
+  task automatic hold_trigger();
+    idle_carrier_lines();
+    trigger_waiting = 1'b1;
+    while (!trigger_planned || eq_rise_ns + EQ_PERIOD_NS < trigger_at_ns - 1.0) begin
+      @(posedge eq_clk);
+      #(DRIVE_DELAY_NS);
+    end
+    trigger_waiting = 1'b0;
+  endtask
+
+  // One trial. ERRORS is cleared, the trigger is sent, and one access is performed 'offset' core_clk edges after
+  // the first core_clk edge that follows the trigger. A tag-gap trial waits for the previous symbol's output, so
+  // that core is idle when the trigger arrives.
+  task automatic planned_trial(int kind, int offset, bit write, logic [7:0] address, logic [15:0] data,
+                               output logic [15:0] read_data);
+    register_request request;
+    register_write(REG_ERRORS, 16'h0000);
+    errors_written();
+    trigger_planned = 1'b0;
+    if (kind == TRIAL_LOSS) begin
+      queue_tail(0, written_set(), 17);
+      fault_kind[symbol_serial + 17] = FAULT_WRONG_TAG;
+      fault_position[symbol_serial + 17] = 30;
+      trigger_serial = symbol_serial + 17;
+      trigger_position = 30;
+      start_traffic(18);
+    end else begin
+      fault_kind[symbol_serial + 1] = FAULT_TAG_GAP;
+      trigger_serial = symbol_serial + 1;
+      trigger_position = deint_tb_pkg::carriers_per_segment(cfg_mode) * (cfg_three ? 3 : 1) - 1;
+      start_traffic(2);
+    end
+    wait (trigger_waiting);
+    wait_drained();
+    if (!plan_trigger(offset)) begin
+      fail($sformatf("no eq_clk edge found for an access %0d core_clk edges after the trigger", offset));
+      request_at_ns = $realtime;
+    end
+    trigger_planned = 1'b1;
+    if (request_at_ns > $realtime) begin
+      #(request_at_ns - $realtime);
+    end
+    ctl_write = write;
+    ctl_addr = address;
+    ctl_wdata = data;
+    ctl_req = 1'b1;
+    request = new(write, address, data);
+    complete_started(request);
+    read_data = request.read_data;
+    if (trigger_taken_ns < trigger_at_ns - 0.1 || trigger_taken_ns > trigger_at_ns + 0.1 ||
+        access_edge - trigger_edge != offset) begin
+      fail($sformatf("access performed %0d core_clk edges after the trigger, planned %0d",
+                     access_edge - trigger_edge, offset));
+    end
+    trigger_serial = -1;
+    wait_traffic();
+    wait_drained();
   endtask
 
+  // First offset, from 1 to 32, at which a read sees the trigger's effect: the lock flag low in TMCC_STATUS, or
+  // the tag gap counted in ERRORS. The search halves the range, taking an effect once seen to stay seen.
+  task automatic find_first_offset(int kind, output int first);
+    logic [15:0] data;
+    int low;
+    int high;
+    int middle;
+    low = 0;
+    high = 33;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      if (kind == TRIAL_LOSS) begin
+        planned_trial(kind, middle, 1'b0, REG_TMCC_STATUS, 16'h0000, data);
+      end else begin
+        planned_trial(kind, middle, 1'b0, REG_ERRORS, 16'h0000, data);
+      end
+      if (kind == TRIAL_LOSS ? !data[0] : data[7:0] != 8'h00) begin
+        high = middle;
+      end else begin
+        low = middle;
+      end
+    end
+    first = high;
+    if (high == 33) begin
+      fail($sformatf("no read up to 32 core_clk edges after the trigger saw its effect (%s)",
+                     kind == TRIAL_LOSS ? "lock loss" : "tag gap"));
+    end
+  endtask
+
+  // A write meets a lock loss as it meets a tag gap. Both are compared at the same distance from the first read
+  // that shows them in ERRORS, which for bit 8 is one edge after the first read of the low lock flag.
+  task automatic check_errors_meetings();
+    int loss_first;
+    int gap_first;
+    logic [15:0] data;
+    bit loss_kept[3];
+    bit gap_kept[2];
+    logic [15:0] write_data[3];
+    write_data = '{16'h0000, 16'h00FF, 16'hFFFF};
+
+    // No override and no valid set, so that symbols are not passed and core stays idle
+    write_config(1, 1'b0, 1'b0, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
+    find_first_offset(TRIAL_LOSS, loss_first);
+    $display("%t TMCC_STATUS first reads unlocked %0d core_clk edges after the order error", $realtime,
+             loss_first);
+
+    // Bit 8 in the cycle after the fall
+    planned_trial(TRIAL_LOSS, loss_first, 1'b0, REG_ERRORS, 16'h0000, data);
+    if (data !== 16'h0000) begin
+      fail($sformatf("ERRORS reads %04h on the first edge that reads TMCC_STATUS unlocked, expected 0000", data));
+    end
+    planned_trial(TRIAL_LOSS, loss_first + 1, 1'b0, REG_ERRORS, 16'h0000, data);
+    if (data !== 16'h0100) begin
+      fail($sformatf("ERRORS reads %04h one edge after TMCC_STATUS first reads unlocked, expected 0100", data));
+    end
+
+    // Writes two edges before, one edge before and on the first read of bit 8
+    for (int n = 0; n < 3; n++) begin
+      planned_trial(TRIAL_LOSS, loss_first - 1 + n, 1'b1, REG_ERRORS, write_data[n], data);
+      register_read(REG_ERRORS, data);
+      loss_kept[n] = data[8];
+      if (data[7:0] !== 8'h00 || data[15:9] !== '0) begin
+        fail($sformatf("ERRORS reads %04h after a write that met a lock loss", data));
+      end
+    end
+    lock_lost = loss_kept[2];
+
+    // Tag gaps with the override on. The first symbol passed shows a gap of its own and clears every bank, so
+    // that each trial starts with a symbol that is not checked.
+    write_config(1, 1'b0, 1'b1, 1'b0, layer_param(QPSK, 0, 0, 1), layer_param(QPSK, 0, 0, 0));
+    send_symbols(1);
+    wait_drained();
+    find_first_offset(TRIAL_GAP, gap_first);
+    $display("%t ERRORS first counts the tag gap %0d core_clk edges after the last carrier", $realtime, gap_first);
+    for (int n = 0; n < 2; n++) begin
+      planned_trial(TRIAL_GAP, gap_first - 2 + n, 1'b1, REG_ERRORS, write_data[n + 1], data);
+      register_read(REG_ERRORS, data);
+      gap_kept[n] = data[7:0] == 8'h01;
+      if (data[15:1] !== '0) begin
+        fail($sformatf("ERRORS reads %04h after a write that met a tag gap", data));
+      end
+    end
+    core.errors = gap_kept[1];
+    $display("%t kept by writes two edges before, one before and on the first read: tag gap %0d%0d, lock loss %0d%0d%0d",
+             $realtime, gap_kept[0], gap_kept[1], loss_kept[0], loss_kept[1], loss_kept[2]);
+
+    // The documented meeting of a tag gap, and bit 8 alike
+    if (!gap_kept[0] && !gap_kept[1]) begin
+      fail("no write met a tag-gap increment and left ERRORS at 1");
+    end
+    if (loss_kept[0] !== gap_kept[0] || loss_kept[1] !== gap_kept[1]) begin
+      fail($sformatf("writes kept a lock loss %0d%0d where they kept a tag gap %0d%0d", loss_kept[0], loss_kept[1],
+                     gap_kept[0], gap_kept[1]));
+    end
+    if (loss_kept[2]) begin
+      fail("a write on the first edge that reads bit 8 left it set");
+    end
+  endtask
 
   // WATCHDOG
 
