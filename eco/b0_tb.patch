diff -ruN a/tb/tulear_sfu_tb.sv b/tb/tulear_sfu_tb.sv
--- a/tb/tulear_sfu_tb.sv
+++ b/tb/tulear_sfu_tb.sv
@@ -161,7 +161,8 @@
   bit  [15:0] gen_warps = 16'hFFFF;
   bit  [7:0]  gen_funcs = 8'h3F;
   int  gen_nsrc_percent = 0;
-  int  gen_mask_mode = 0;                  // 0 full, 1 random, 2 mixed with dead halves
+  int  gen_mask_mode = 0;                  // 0 full, 1 random, 2 mixed with dead halves, 3 to 7 below
+  bit  [31:0] gen_mask_value = 0;          // mask of mode 6
   bit  sequential_rows = 0;
   bit  expect_back_to_back = 0;
 
@@ -211,6 +212,8 @@
   int         free_count = 0;
   int         free_edges [$];
   int         last_free_edge = 0;
+  int         last_window = 0;
+  int         short_picks = 0;
   bit         ready_waiting = 0;
   int         halves_checked = 0;
   int         fma_checked = 0;
@@ -275,6 +278,7 @@
     picked = 0;
     released = 0;
     last_free_edge = -1000;
+    last_window = 8;
     ready_waiting = 0;
   endfunction
 
@@ -322,12 +326,97 @@
     return r;
   endfunction
 
+  // LIVE BEATS
+  // Beat b holds threads 4b to 4b+3 and is skipped when all four are inactive.
+  function automatic bit [7:0] live_beats(bit [31:0] mask);
+    bit [7:0] live;
+    for (int b = 0; b < 8; b++)
+      live[b] = mask[4 * b +: 4] != 0;
+    return live;
+  endfunction
+
+  // Cycles that a pick holds the beat sequencer: one a live beat, two for a scaled operation
+  function automatic int window_length(Operation op);
+    return $countones(live_beats(op.mask)) * (op.nsrc ? 2 : 1);
+  endfunction
+
+  // Bits of a half-row that a skipped beat leaves unwritten
+  function automatic logic [511:0] live_data(bit [15:0] half_mask);
+    logic [511:0] bits;
+    for (int i = 0; i < 16; i++)
+      bits[32 * i +: 32] = half_mask[4 * (i / 4) +: 4] != 0 ? 32'hFFFF_FFFF : 32'h0;
+    return bits;
+  endfunction
+
+  function automatic bit [3:0] live_nibble();
+    return 4'($urandom_range(15, 1));
+  endfunction
+
+  // MASKS OF THE B0 RUNS
+  // Each beat live with probability one half
+  function automatic bit [31:0] half_live_mask();
+    bit [31:0] mask = 0;
+    for (int b = 0; b < 8; b++)
+      if ($urandom_range(1, 0) != 0)
+        mask[4 * b +: 4] = live_nibble();
+    return mask;
+  endfunction
+
+  // One or two live beats
+  function automatic bit [31:0] short_mask();
+    bit [31:0] mask = 0;
+    mask[4 * $urandom_range(7, 0) +: 4] = live_nibble();
+    if ($urandom_range(2, 0) != 0)
+      mask[4 * $urandom_range(7, 0) +: 4] = live_nibble();
+    return mask;
+  endfunction
+
+  function automatic bit [31:0] one_thread_mask();
+    return 32'h1 << $urandom_range(31, 0);
+  endfunction
+
+  // Every shape of the B0 runs
+  function automatic bit [31:0] shape_mask();
+    int choice = $urandom_range(99, 0);
+    if (choice < 30)
+      return half_live_mask();
+    if (choice < 45)
+      return short_mask();
+    if (choice < 55)
+      return one_thread_mask();
+    if (choice < 62)
+      return 32'h0000_0000;
+    if (choice < 69)
+      return 32'h0000_FFFF;
+    if (choice < 76)
+      return 32'hFFFF_0000;
+    if (choice < 83)
+      return 32'h0000_F0F0;
+    if (choice < 90)
+      return 32'hFFFF_FFFF;
+    return $urandom();
+  endfunction
+
+  // Modes 3 to 7. Mode 5 calls the other modes' functions and never beat_mask itself,
+  // because Verilator's C++ for a recursive function does not compile on a netlist.
+  function automatic bit [31:0] beat_mask(int mode);
+    case (mode)
+      3: return half_live_mask();
+      4: return short_mask();
+      5: return shape_mask();
+      6: return gen_mask_value;
+      default: return one_thread_mask();
+    endcase
+  endfunction
+
   function automatic bit [31:0] random_mask(int mode);
     int choice = $urandom_range(99, 0);
     if (mode == 0)
       return 32'hFFFF_FFFF;
     if (mode == 1)
       return $urandom();
+    if (mode >= 3)
+      return beat_mask(mode);
     if (choice < 30)
       return $urandom();
     if (choice < 45)
@@ -640,7 +729,8 @@
     end
     event_ = directed_events[directed_event_next++];
     if (event_[547:544] != {3'b000, kind} || event_[543:540] != warp || event_[539:532] != register ||
-        (!kind && (event_[531:528] != {3'b000, o.half} || event_[527:512] != o.mask || event_[511:0] != o.data)))
+        (!kind && (event_[531:528] != {3'b000, o.half} || event_[527:512] != o.mask ||
+                   ((event_[511:0] ^ o.data) & live_data(event_[527:512])) != 0)))
       fail($sformatf("event %0d differs from the directed case file (kind %0d warp %0d reg %0d)",
                      directed_event_next - 1, kind, warp, register));
   endfunction
@@ -670,8 +760,9 @@
         end else begin
           bit bad = o.warp != x.op.warp || o.register != x.op.dst || o.half != x.half ||
                     o.mask != x.op.mask[16 * x.half +: 16];
+          // A skipped beat's threads are not written and their data is free.
           for (int i = 0; i < 16; i++)
-            if (o.data[32 * i +: 32] != x.op.result[16 * x.half + i]) begin
+            if (x.op.mask[16 * x.half + 4 * (i / 4) +: 4] != 0 && o.data[32 * i +: 32] != x.op.result[16 * x.half + i]) begin
               if (!bad)
                 $display("  thread %0d: got %08h expected %08h", 16 * x.half + i,
                          o.data[32 * i +: 32], x.op.result[16 * x.half + i]);
@@ -706,6 +797,9 @@
     bit live0;
     bit live1;
     int spacing;
+    int window;
+    int sequencer;
+    int least;
     if (collector[w].size() == 0) begin
       fail($sformatf("sbr_free for warp %0d without an operation in its collector", w));
       return;
@@ -741,15 +835,23 @@
       expected.push_back(x);
     end
 
-    // Picks are 8 or 16 cycles apart after a single-source or scaled pick, and sbr_free follows
-    // the pick by 9 or 17, so pulses are at least 16 apart before a scaled operation and 8
-    // before a single-source one.
+    // A pick holds the sequencer for its window, one cycle a live beat or two when scaled, and
+    // at least one cycle. sbr_free follows the last sequencer cycle, and the next pick comes
+    // at the earliest max(window, 2) cycles after the pick. The spacing of the pulses is therefore
+    // at least that, less the earlier sequencer time, plus the later one, and exactly that when a
+    // ready collector was waiting.
+    window = window_length(op);
+    sequencer = window > 0 ? window : 1;
+    least = (last_window > 2 ? last_window : 2) - (last_window > 0 ? last_window : 1) + sequencer;
     spacing = edge_ - last_free_edge;
-    if (spacing < (op.nsrc ? 16 : 8))
-      fail($sformatf("sbr_free pulses %0d edges apart, before nsrc %0d", spacing, op.nsrc));
-    if (expect_back_to_back && ready_waiting && spacing != 8)
-      fail($sformatf("pick of %s came %0d edges after the previous one with a collector ready",
-                     op_name(op), spacing));
+    if (spacing < least)
+      fail($sformatf("sbr_free pulses %0d edges apart, less than %0d, before %s", spacing, least, op_name(op)));
+    if (expect_back_to_back && ready_waiting && spacing != least)
+      fail($sformatf("pick of %s came %0d edges after the previous one with a collector ready, not %0d",
+                     op_name(op), spacing, least));
+    if (spacing <= 2)
+      short_picks++;
+    last_window = window;
     ready_waiting = 0;
     for (int v = 0; v < 16; v++)
       if (collector[v].size() != 0)
@@ -1525,14 +1627,14 @@
     gen_on = 1;
   endtask
 
-  task automatic test_workload(bit fma75);
+  task automatic test_workload(bit fma75, int mask_mode = 1);
     lat_lo = 1;
     lat_hi = 24;
     fma_mode = fma75 ? 2 : 1;
     fma_rate = 50;
     gen_funcs = 8'h3F;
     gen_nsrc_percent = 0;
-    gen_mask_mode = 1;
+    gen_mask_mode = mask_mode;
     gen_total = 1140;
     gen_on = 1;
     free_count = 0;
@@ -1540,7 +1642,10 @@
     wait_until_free_count(1100, 20000);
     if (free_edges.size() >= 1100) begin
       real cpi = real'(free_edges[1099] - free_edges[99]) / 1000.0;
-      if (fma75)
+      // The FMA pattern on beat masks is printed as a plain line, so that A0's figure keeps its run.
+      if (fma75 && mask_mode >= 3)
+        $display("cycles per instruction with FMA results in three cycles of four: %.3f", cpi);
+      else if (fma75)
         $display("FIGURE cycles_per_instruction_fma75 %.3f", cpi);
       else
         $display("FIGURE cycles_per_instruction %.3f", cpi);
@@ -1610,7 +1715,7 @@
     gen_on = 1;
   endtask
 
-  task automatic test_reset();
+  task automatic test_reset(int mask_mode = 2, bit [31:0] first_mask = 32'hFFFF_FFFF);
     Packet first;
     lat_lo = 1;
     lat_hi = 16;
@@ -1618,7 +1723,7 @@
     fma_rate = 50;
     gen_funcs = 8'hFF;
     gen_nsrc_percent = 25;
-    gen_mask_mode = 2;
+    gen_mask_mode = mask_mode;
     gen_total = 1 << 30;
     gen_on = 1;
     // The last round shifts the scan chains before its reset.
@@ -1642,7 +1747,7 @@
         f.data = random_row();
         fma_targeted.push_back(f);
       end
-      first = op_packet(round, round * 2, 0, 32'hFFFF_FFFF);
+      first = op_packet(round, round * 2, 0, first_mask);
       send(first);
       rst_drive = 1;
       reset_noise = 0;
@@ -1865,6 +1970,323 @@
     end
   endtask
 
+  // B0 RUNS
+  task automatic b0_traffic(int mask_mode, bit [31:0] value, int total);
+    lat_lo = 1;
+    lat_hi = 12;
+    fma_mode = 1;
+    fma_rate = 50;
+    gen_funcs = 8'hFF;
+    gen_nsrc_percent = 30;
+    gen_mask_mode = mask_mode;
+    gen_mask_value = value;
+    gen_total = gen_count + total;
+    gen_on = 1;
+    while (gen_count < gen_total)
+      tick();
+    gen_on = 0;
+    drain(4000);
+  endtask
+
+  task automatic test_b0_mask_zero();
+    b0_traffic(6, 32'h0000_0000, 200);
+    // Dead operations queue behind live ones that FMA results hold back.
+    fma_mode = 1;
+    fma_rate = 85;
+    for (int i = 0; i < 90; i++)
+      send(op_packet(-1, i % 8, i % 5 == 0, i % 3 == 0 ? 32'hFFFF_FFFF : 32'h0000_0000));
+    wait_sent(4000);
+    drain(4000);
+  endtask
+
+  task automatic test_b0_low_half();
+    b0_traffic(6, 32'h0000_FFFF, 200);
+    b0_traffic(6, 32'hFFFF_0000, 80);
+  endtask
+
+  task automatic test_b0_f0f0();
+    b0_traffic(6, 32'h0000_F0F0, 200);
+    b0_traffic(6, 32'hF0F0_0000, 60);
+    b0_traffic(6, 32'h0F0F_0F0F, 60);
+  endtask
+
+  task automatic test_b0_one_thread();
+    lat_lo = 1;
+    lat_hi = 6;
+    fma_mode = 1;
+    fma_rate = 40;
+    for (int t = 0; t < 32; t++)
+      send(op_packet(-1, t % 6, t % 3 == 0, 32'h1 << t));
+    wait_sent(4000);
+    drain(4000);
+    b0_traffic(7, 32'h0, 250);
+  endtask
+
+  task automatic test_b0_random();
+    lat_lo = 1;
+    lat_hi = 16;
+    fma_mode = 1;
+    fma_rate = 50;
+    gen_funcs = 8'hFF;
+    gen_nsrc_percent = 30;
+    gen_mask_mode = 5;
+    gen_total = gen_count + 700;
+    gen_on = 1;
+    for (int i = 0; i < 4; i++) begin
+      ticks(700);
+      send(config_packet(8'h00, 32'(i % 2)));
+    end
+  endtask
+
+  // Collectors fill behind two long scaled operations and are then picked back to back.
+  task automatic store_burst_round(int round);
+    int blockers [$];
+    int start;
+    bit waiting;
+    for (int i = 0; i < 2; i++) begin
+      Packet p = op_packet((2 * round + i) % 16, 3, 1, 32'hFFFF_FFFF);
+      blockers.push_back(p.warp);
+      send(p);
+    end
+    wait_sent(400);
+    start = edge_count;
+    do begin
+      tick();
+      waiting = 0;
+      foreach (blockers[i])
+        if (collector[blockers[i]].size() != 0)
+          if (collector[blockers[i]][0].returned != 4'hF)
+            waiting = 1;
+    end while (waiting && edge_count - start < 400);
+    for (int i = 2; i < 16; i++)
+      send(op_packet((2 * round + i) % 16, i % 2 ? 0 : 3, i % 5 == 0, beat_mask(4)));
+    wait_sent(800);
+  endtask
+
+  // One or two live beats make half-rows complete faster than the result store can write
+  // them. LG2 next to RCP and SIN puts rows of both slots in one cycle, and FMA results take
+  // write slots, so the ROB fills.
+  task automatic test_b0_store_burst();
+    lat_lo = 1;
+    lat_hi = 2;
+    gen_funcs = 8'h19;
+    gen_nsrc_percent = 15;
+    gen_mask_mode = 4;
+    for (int phase = 0; phase < 2; phase++) begin
+      fma_mode = phase == 0 ? 1 : 2;
+      fma_rate = 50;
+      gen_total = gen_count + 250;
+      gen_on = 1;
+      while (gen_count < gen_total)
+        tick();
+      gen_on = 0;
+      for (int round = 0; round < 10; round++)
+        store_burst_round(10 * phase + round);
+      drain(4000);
+    end
+    $display("%0d picks within two edges of the previous one, ROB peak %0d", short_picks, rob_max);
+    if (short_picks < 40)
+      fail($sformatf("only %0d picks within two edges of the previous one", short_picks));
+  endtask
+
+  // PICK TIMING MODEL
+  // Picks of a chain of ready collectors from an idle picker, by the window and write booking
+  // rules of the specification: beats leave the lanes at entry plus latency, a half is written
+  // the cycle after its last live beat leaves, or one cycle later through the staging row.
+  localparam int MODEL_CYCLES = 256;
+
+  int chains_run = 0;
+  int picks_held = 0;
+
+  function automatic int model_latency(Operation op);
+    return 13 + (op.func == 3'd3 ? 2 : 0) + (op.nsrc ? 2 : 0);
+  endfunction
+
+  function automatic void plan_pick(Operation op, int p, output int first_exit, output int last_exit,
+                                    output int write0, output int write1);
+    bit [7:0] live = live_beats(op.mask);
+    int beat = 0;
+    first_exit = -1;
+    last_exit = -1;
+    write0 = -1;
+    write1 = -1;
+    for (int b = 0; b < 8; b++)
+      if (live[b]) begin
+        int exit_ = (op.nsrc ? p + 3 + 2 * beat : p + 2 + beat) + model_latency(op);
+        if (first_exit < 0)
+          first_exit = exit_;
+        last_exit = exit_;
+        if (b < 4)
+          write0 = exit_ + 1;
+        else
+          write1 = exit_ + 1;
+        beat++;
+      end
+  endfunction
+
+  function automatic void predict_picks(Operation chain [$], ref int picks [$]);
+    bit booked [MODEL_CYCLES];
+    bit slot_busy [2][MODEL_CYCLES];
+    int t = 0;
+    picks.delete();
+    foreach (chain[k]) begin
+      int first_exit;
+      int last_exit;
+      int write0;
+      int write1;
+      int slot;
+      int book0;
+      int book1;
+      int window;
+      bit ok;
+      do begin
+        plan_pick(chain[k], t, first_exit, last_exit, write0, write1);
+        slot = -1;
+        for (int s = 1; s >= 0; s--) begin
+          bit free = 1;
+          if (first_exit >= 0)
+            for (int c = first_exit; c <= last_exit; c++)
+              if (slot_busy[s][c])
+                free = 0;
+          if (free)
+            slot = s;
+        end
+        ok = slot >= 0;
+        book0 = -1;
+        book1 = -1;
+        if (ok && write0 >= 0) begin
+          if (!booked[write0])
+            book0 = write0;
+          else if (!booked[write0 + 1])
+            book0 = write0 + 1;
+          else
+            ok = 0;
+        end
+        // Half 1 is not written directly in the cycle that half 0 takes from the staging row.
+        if (ok && write1 >= 0) begin
+          if (!booked[write1] && !(book0 == write0 + 1 && write1 == book0))
+            book1 = write1;
+          else if (!booked[write1 + 1])
+            book1 = write1 + 1;
+          else
+            ok = 0;
+        end
+        if (!ok)
+          t++;
+      end while (!ok && t < MODEL_CYCLES / 2);
+      if (book0 >= 0)
+        booked[book0] = 1;
+      if (book1 >= 0)
+        booked[book1] = 1;
+      if (first_exit >= 0)
+        for (int c = first_exit; c <= last_exit; c++)
+          slot_busy[slot][c] = 1;
+      picks.push_back(t);
+      window = window_length(chain[k]);
+      t += window > 2 ? window : 2;
+    end
+  endfunction
+
+  // The chain's collectors are filled with their returns held, then released so that each
+  // completes one edge after the one before, in round-robin order. Every sbr_free must come
+  // when the model puts its pick.
+  task automatic booking_chain(int first_warp, bit [2:0] funcs [$], bit nsrcs [$], bit [31:0] masks [$]);
+    Operation chain [$];
+    int picks [$];
+    int tags [$];
+    int requests = 0;
+    int first = free_edges.size();
+    int start;
+    foreach (funcs[k]) begin
+      int w = (first_warp + k) % 16;
+      Operation op = new;
+      op.func = funcs[k];
+      op.nsrc = nsrcs[k];
+      op.mask = masks[k];
+      chain.push_back(op);
+      hold_warp[w] = 1;
+      send(op_packet(w, funcs[k], nsrcs[k], masks[k]));
+      requests += nsrcs[k] ? 4 : 2;
+    end
+    wait_sent(200);
+    wait_requests(requests, 400);
+    foreach (chain[k])
+      for (int tag = 0; tag < (chain[k].nsrc ? 3 : 1); tag++)
+        tags.push_back(((first_warp + k) % 16) * 4 + tag);
+    foreach (chain[k])
+      tags.push_back(((first_warp + k) % 16) * 4 + (chain[k].nsrc ? 3 : 1));
+    forced_tags = tags;
+    for (int w = 0; w < 16; w++)
+      hold_warp[w] = 0;
+    start = edge_count;
+    while (free_edges.size() < first + chain.size() && edge_count - start < 400)
+      tick();
+    predict_picks(chain, picks);
+    chains_run++;
+    for (int k = 1; k < chain.size(); k++) begin
+      int window = window_length(chain[k - 1]);
+      if (picks[k] != picks[k - 1] + (window > 2 ? window : 2))
+        picks_held++;
+    end
+    if (free_edges.size() < first + chain.size()) begin
+      fail("booking chain not picked");
+    end else begin
+      for (int k = 1; k < chain.size(); k++) begin
+        int seen = free_edges[first + k] - free_edges[first];
+        int due = picks[k] - picks[0] + window_length(chain[k]) - window_length(chain[0]);
+        if (chain[k].mask == 0)
+          due++;
+        if (chain[0].mask == 0)
+          due--;
+        if (seen != due)
+          fail($sformatf("booking chain of %0d: sbr_free %0d of warp %0d came %0d edges after the first, expected %0d",
+                         chain.size(), k, (first_warp + k) % 16, seen, due));
+      end
+    end
+    drain(2000);
+  endtask
+
+  task automatic test_b0_booking();
+    bit [2:0] funcs [$];
+    bit nsrcs [$];
+    bit [31:0] masks [$];
+    lat_lo = 1;
+    lat_hi = 2;
+    // Chains in which a half-row finds its write cycle and the staging cycle both booked
+    booking_chain(0, '{3, 3, 0}, '{1, 0, 0}, '{32'h0000_000F, 32'h000F_000F, 32'h000F_0000});
+    booking_chain(3, '{3, 0, 0}, '{0, 0, 0}, '{32'h000F_000F, 32'h00F0_0000, 32'hF000_F000});
+    booking_chain(6, '{3, 3, 0}, '{0, 0, 0}, '{32'h000F_0000, 32'hF000_F000, 32'h000F_0000});
+    booking_chain(9, '{3, 3, 0}, '{1, 0, 0}, '{32'h0000_F000, 32'hF000_0000, 32'h000F_0000});
+    booking_chain(12, '{3, 3, 0}, '{1, 0, 0}, '{32'h0000_000F, 32'h00FF_00FF, 32'hF000_0000});
+    booking_chain(15, '{3, 0, 0}, '{1, 0, 0}, '{32'h00F0_000F, 32'hF000_F000, 32'hF000_0000});
+    booking_chain(2, '{3, 0, 3}, '{0, 0, 1}, '{32'hF000_F000, 32'h0000_00F0, 32'h000F_000F});
+    booking_chain(5, '{3, 3, 0}, '{1, 0, 0}, '{32'h00FF_00FF, 32'hF000_F000, 32'h00F0_0000});
+    // Random chains of short windows, led by an LG2
+    for (int i = 0; i < 80; i++) begin
+      int requests = 0;
+      funcs.delete();
+      nsrcs.delete();
+      masks.delete();
+      do begin
+        bit nsrc = $urandom_range(2, 0) == 0;
+        funcs.push_back(funcs.size() == 0 || $urandom_range(1, 0) != 0 ? 3'd3 : 3'($urandom_range(5, 0)));
+        nsrcs.push_back(nsrc);
+        masks.push_back($urandom_range(5, 0) == 0 ? beat_mask(3) : beat_mask(4));
+        requests += nsrc ? 4 : 2;
+      end while (funcs.size() < 4 && requests <= 4);
+      booking_chain($urandom_range(15, 0), funcs, nsrcs, masks);
+    end
+    $display("%0d booking chains, %0d picks held back by a write cycle or a slot", chains_run, picks_held);
+  endtask
+
+  // Full masks keep every window at eight beats, so A0's checks hold as they stand.
+  task automatic test_b0_full_masks();
+    b0_traffic(0, 32'h0, 300);
+    fma_mode = 2;
+    gen_total = gen_count + 100;
+    gen_on = 1;
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1924,6 +2346,17 @@
       "rob_full":   test_rob_full();
       "scaled":     test_scaled();
       "busy_head":  test_busy_head();
+      "b0_mask_zero":   test_b0_mask_zero();
+      "b0_low_half":    test_b0_low_half();
+      "b0_f0f0":        test_b0_f0f0();
+      "b0_one_thread":  test_b0_one_thread();
+      "b0_random":      test_b0_random();
+      "b0_workload":    test_workload(0, 3);
+      "b0_fma75":       test_workload(1, 3);
+      "b0_reset":       test_reset(5, 32'h0000_0F00);
+      "b0_store_burst": test_b0_store_burst();
+      "b0_full_masks":  test_b0_full_masks();
+      "b0_booking":     test_b0_booking();
       default:      fail({"unknown test ", test_name});
     endcase
 
