Drain idle ECO, testbench: where the block was enabled, first beats may be
taken up to the second edge after the write that clears CTRL.enable, and
the framing run ends with the drain race sweep.

--- a/tb/wsl_tb.sv
+++ b/tb/wsl_tb.sv
@@ -296,6 +296,8 @@
   bit                    accept_allowed;
   bit                    draining;
   int                    drain_round_starts;
+  longint                first_beat_deadline;
+  longint                drain_first_edge;
   bit                    scramble;
   bit                    scrambled;
   logic [255:0]          golden_beats [BEATS*8];
@@ -348,7 +350,7 @@
         if (core_reset_edges > RESET_PIPELINE) begin
           fail("syndrome beat taken while rst_n is low");
         end
-      end else if (!accept_allowed && !(draining && source_beat != 0)) begin
+      end else if (!accept_allowed && !(draining && (source_beat != 0 || cycle <= first_beat_deadline))) begin
         fail($sformatf("syndrome beat %0d taken while the block is not enabled", source_beat));
       end
     end
@@ -360,6 +362,7 @@
         source_fresh = 1'b0;
         if (draining) begin
           drain_round_starts++;
+          drain_first_edge = cycle;
         end
         if (checks_on && active_ports != 0 && round_number >= 256 + commit_rounds * released_windows()) begin
           fail($sformatf("round %0d taken with only %0d windows released: a history slot is overwritten before read",
@@ -423,6 +426,17 @@
     end
   end
 
+  // syn_ready is registered, so after the write of 0 to CTRL a first beat
+  // can still be taken on the next two edges
+  localparam longint NO_DEADLINE = 64'h7FFF_FFFF_FFFF_FFFF;
+
+  always @(posedge s_axi_aclk) begin
+    if (draining && first_beat_deadline == NO_DEADLINE && s_axi_awvalid && s_axi_awready
+        && s_axi_awaddr == CTRL && s_axi_wdata[0] == 1'b0) begin
+      first_beat_deadline = cycle + 2;
+    end
+  end
+
   // ==========================================================================
   // Decoder tile models
   // ==========================================================================
@@ -1431,13 +1445,24 @@
     end
   endtask
 
+  // A first beat may still be taken while the write is in flight, and up to
+  // the deadline after its handshake, only where the block was enabled
+  task automatic clear_enable();
+    draining            = 1'b1;
+    drain_round_starts  = 0;
+    drain_first_edge    = -1;
+    first_beat_deadline = accept_allowed ? NO_DEADLINE : -1;
+    accept_allowed      = 1'b0;
+    write_expect(CTRL, 32'h0, OKAY);
+  endtask
+
   // Clear enable, let the block drain, and check what it delivered
   task automatic drain();
-    logic [31:0] status;
-    draining           = 1'b1;
-    drain_round_starts = 0;
-    accept_allowed     = 1'b0;
-    write_expect(CTRL, 32'h0, OKAY);
+    clear_enable();
+    drain_settled();
+  endtask
+
+  task automatic drain_settled();
     wait_idle(400);
     clocks(20);
     if (drain_round_starts > 1) begin
@@ -1996,10 +2021,7 @@
 
     // Enable cleared in mid-round, with port 5 holding its credits
     wait (source_beat == 7);
-    draining           = 1'b1;
-    drain_round_starts = 0;
-    accept_allowed     = 1'b0;
-    write_expect(CTRL, 32'h0, OKAY);
+    clear_enable();
     clocks(60);
     read_status(status);
     if (status[0]) begin
@@ -2305,6 +2327,9 @@
     if (status[3]) begin
       fail("framing_error not cleared by writing one");
     end
+
+    // First beats at the start of a drain
+    run_drain_race();
   endtask
 
   task automatic run_barrier();
@@ -2323,6 +2348,83 @@
     wait_delivered(40, 6000);
   endtask
 
+  // syn_ready as each s_axi_aclk edge samples it. While the block runs with
+  // no beat offered, syn_ready toggles, so this shows its phase.
+  logic ready_at_axi_edge;
+
+  always @(posedge s_axi_aclk) begin
+    ready_at_axi_edge <= syn_ready;
+  end
+
+  // CTRL.enable cleared while the source presents a round's first beat, at
+  // each cycle around the write's handshake and in both phases of syn_ready
+  // against s_axi_aclk, with a source that sends the other beats as fast as
+  // it can or pauses. Rounds with random gaps move the phase. With W = 2
+  // and C = 1 every round ends a window, so every round taken must be
+  // delivered and released before idle. A run with a new geometry follows
+  // each drain that took a first beat after the write, and must be
+  // delivered exactly.
+  task automatic run_drain_race();
+    int edges_seen [int];
+    int offset;
+    int rounds;
+    start_clean();
+    for (int phase = 0; phase < 2; phase++) begin
+      for (int delay = 0; delay < 8; delay++) begin
+        write_expect(GEOMETRY, 32'h0000_0102, OKAY);
+        write_expect(OFFSETS, 32'h2D1E_0F00, OKAY);
+        enable_block();
+        source_on = 1'b1;
+        rounds    = 2;
+        traffic(rounds, 2000);
+        source_gap_percent = 40;
+        while (ready_at_axi_edge != 1'(phase) && rounds < 24) begin
+          rounds++;
+          traffic(rounds, 2000);
+        end
+        source_gap_percent = 0;
+        if (ready_at_axi_edge != 1'(phase)) begin
+          fail($sformatf("drain race: syn_ready not in phase %0d after %0d rounds", phase, rounds));
+        end
+        fork
+          clear_enable();
+          begin
+            clocks(delay);
+            source_limit = rounds_accepted + 1;
+
+            // Odd delays pause the source after the first beat
+            if (delay % 2 == 1) begin
+              clocks(3);
+              source_gap_percent = 60;
+            end
+          end
+        join
+        drain_settled();
+        source_gap_percent = 0;
+        read_expect(ROUNDS, 32'(rounds_accepted), $sformatf("ROUNDS after drain race %0d/%0d", phase, delay));
+        read_expect(WINDOWS, 32'(released_windows()), $sformatf("WINDOWS after drain race %0d/%0d", phase, delay));
+        if (drain_first_edge < 0) begin
+          $display("drain race %0d/%0d: first beat refused", phase, delay);
+          continue;
+        end
+        offset = int'(drain_first_edge - (first_beat_deadline - 2));
+        edges_seen[offset]++;
+        $display("drain race %0d/%0d: first beat taken %0d edges after the write", phase, delay, offset);
+        if (offset >= 0) begin
+          write_expect(GEOMETRY, 32'h0000_0203, OKAY);
+          write_expect(OFFSETS, 32'h2816_0A03, OKAY);
+          enable_block();
+          source_limit = 5;
+          wait_delivered(5, 3000);
+          drain();
+        end
+      end
+    end
+    if (!edges_seen.exists(2) || !edges_seen.exists(1)) begin
+      fail("drain race: no first beat taken in both phases up to the second edge after the write");
+    end
+  endtask
+
   // ==========================================================================
   // Main
   // ==========================================================================
@@ -2386,6 +2488,8 @@
     rounds_accepted = 0;
     accept_allowed  = 1'b0;
     draining        = 1'b0;
+    first_beat_deadline = NO_DEADLINE;
+    drain_first_edge    = -1;
     scramble        = 1'b0;
     scrambled       = 1'b0;
     cancel_on_reset = 1'b0;
