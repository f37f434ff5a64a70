diff -ruN a/rtl/tulear_sfu_execute.sv b/rtl/tulear_sfu_execute.sv
--- a/rtl/tulear_sfu_execute.sv
+++ b/rtl/tulear_sfu_execute.sv
@@ -50,6 +50,7 @@
   // Pick and sequencer
   logic              pick_slot;
   logic              pick_nsrc;
+  logic [7:0]        pick_live;
   logic              sequencer_free;
   logic              start;
   logic [3:0]        read_warp;
@@ -124,7 +125,8 @@
     .pick_valid     (pick_valid),
     .pick_warp      (pick_warp),
     .pick_slot      (pick_slot),
-    .pick_nsrc      (pick_nsrc)
+    .pick_nsrc      (pick_nsrc),
+    .pick_live      (pick_live)
   );
 
   // BEAT SEQUENCER AND OPERAND READ
@@ -137,6 +139,7 @@
     .pick_warp      (pick_warp),
     .pick_slot      (pick_slot),
     .pick_nsrc      (pick_nsrc),
+    .pick_live      (pick_live),
     .pick_rob_op    (alloc_op),
     .sequencer_free (sequencer_free),
     .start          (start),
@@ -144,7 +147,6 @@
     .rob_op         (read_rob_op),
     .op_func        (col_func[read_warp]),
     .op_flush       (col_flush[read_warp]),
-    .op_mask        (col_mask[read_warp]),
     .read_enable    (cram_rd_en),
     .read_address   (cram_rd_addr),
     .free_valid     (free_valid),
diff -ruN a/rtl/tulear_sfu_picker.sv b/rtl/tulear_sfu_picker.sv
--- a/rtl/tulear_sfu_picker.sv
+++ b/rtl/tulear_sfu_picker.sv
@@ -19,182 +19,165 @@
   output logic              pick_valid,
   output logic [3:0]        pick_warp,
   output logic              pick_slot,
-  output logic              pick_nsrc
+  output logic              pick_nsrc,
+  output logic [7:0]        pick_live         // beat has an active thread
 );
 
-  logic [3:0][SLOT_WINDOW_BITS-1:0] class_window;
-  logic [3:0][WRITE_BOOK_BITS-1:0]  class_write0;
-  logic [3:0][WRITE_BOOK_BITS-1:0]  class_write1;
+  logic [SLOT_WINDOW_BITS-1:0]      window;
+  logic [WRITE_BOOK_BITS-1:0]       write0;
+  logic [WRITE_BOOK_BITS-1:0]       write1;
   logic [SLOT_WINDOW_BITS-1:0]      slot_a;
   logic [SLOT_WINDOW_BITS-1:0]      slot_b;
   logic [WRITE_BOOK_BITS-1:0]       booked;
-  logic [SLOT_WINDOW_BITS-1:0]      slot_a_next;
-  logic [SLOT_WINDOW_BITS-1:0]      slot_b_next;
-  logic [WRITE_BOOK_BITS-1:0]       booked_next;
-  logic [3:0]                       a_free_next;
-  logic [3:0]                       b_free_next;
-  logic [3:0]                       write0_now_next;
-  logic [3:0]                       write0_later_next;
-  logic [3:0]                       write1_now_next;
-  logic [3:0]                       write1_later_next;
-  logic [3:0]                       class_a_free;
-  logic [3:0]                       class_slot_ok;
-  logic [3:0]                       class_write0_now;
-  logic [3:0]                       class_write0_ok;
-  logic [3:0]                       class_write1_now;
-  logic [3:0]                       class_write1_ok;
+  logic                             a_free;
+  logic                             b_free;
+  logic                             write0_now;
+  logic                             write0_later;
+  logic                             write1_now;
+  logic                             write1_later;
   logic                             issue_free;
-  logic [15:0][1:0]                 col_class;
-  logic [15:0]                      live0;
-  logic [15:0]                      live1;
-  logic [15:0]                      slot_ok;
-  logic [15:0]                      write_ok;
-  logic [15:0]                      candidate;
-  logic [15:0]                      eligible;
-  logic [15:0]                      conflict;
-  logic [15:0][2:0]                 passed;
-  logic [15:0]                      starving;
-  logic                             any_starving;
+  logic [15:0][7:0]                 col_live;       // beat has an active thread
   logic [3:0]                       last_warp;
   logic [15:0]                      after_last;
   logic [15:0]                      upper;
   logic [15:0]                      upper_first;
   logic [15:0]                      lower_first;
-  logic [15:0]                      pick_onehot;
-  logic [1:0]                       pick_class;
-  logic                             pick_live0;
-  logic                             pick_live1;
+  logic [15:0]                      first_onehot;
+  logic [3:0]                       first_warp;
+  logic                             first_lg2;
+  logic                             first_nsrc;
+  logic [7:0]                       first_live;
+  logic [2:0]                       first_beats_half0;
+  logic [3:0]                       first_beats;
+  logic                             candidate_valid;
+  logic [3:0]                       candidate_warp;
+  logic                             candidate_lg2;
+  logic                             candidate_nsrc;
+  logic [2:0]                       candidate_beats_half0;
+  logic [3:0]                       candidate_beats;
+  logic [7:0]                       candidate_live;
   logic [WRITE_BOOK_BITS-1:0]       book0;
   logic [WRITE_BOOK_BITS-1:0]       book1;
 
-  // WINDOWS OF THE FOUR LATENCY CLASSES
-  // Class index is {LG2, nsrc}.
-  for (genvar c = 0; c < 4; c++) begin : g_class
-    tulear_sfu_window u_window (
-      .lg2         (c[1] == 1'b1),
-      .nsrc        (c[0] == 1'b1),
-      .slot_cycles (class_window[c]),
-      .write_half0 (class_write0[c]),
-      .write_half1 (class_write1[c])
-    );
-  end
-
-  // CLASS ELIGIBILITY
-  // Evaluated a cycle ahead from the reservations as they will be without a
-  // pick now, and registered, to keep it out of the pick loop. After a pick
-  // the flags are stale for one cycle, in which the sequencer is busy and no
-  // pick can be made. A half whose write cycle is taken can still go one
-  // cycle later through the staging row.
-  always_comb begin
-    for (int c = 0; c < 4; c++) begin
-      a_free_next[c] = !(|(slot_a_next & class_window[c]));
-      b_free_next[c] = !(|(slot_b_next & class_window[c]));
-      write0_now_next[c] = !(|(booked_next & class_write0[c]));
-      write0_later_next[c] = !(|(booked_next & (class_write0[c] << 1)));
-      write1_now_next[c] = !(|(booked_next & class_write1[c]));
-      write1_later_next[c] = !(|(booked_next & (class_write1[c] << 1)));
-    end
-  end
-
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      class_a_free <= '0;
-      class_slot_ok <= '0;
-      class_write0_now <= '0;
-      class_write0_ok <= '0;
-      class_write1_now <= '0;
-      class_write1_ok <= '0;
-    end else begin
-      class_a_free <= a_free_next;
-      class_slot_ok <= a_free_next | b_free_next;
-      class_write0_now <= write0_now_next;
-      class_write0_ok <= write0_now_next | write0_later_next;
-      class_write1_now <= write1_now_next;
-      class_write1_ok <= write1_now_next | write1_later_next;
-    end
-  end
-
-  // COLLECTOR ELIGIBILITY
-  always_comb begin
-    for (int w = 0; w < 16; w++) begin
-      col_class[w] = {col_func[w] == FUNC_LG2, col_nsrc[w]};
-      live0[w] = |col_mask[w][15:0];
-      live1[w] = |col_mask[w][31:16];
-      slot_ok[w] = class_slot_ok[col_class[w]];
-      write_ok[w] = (!live0[w] | class_write0_ok[col_class[w]]) & (!live1[w] | class_write1_ok[col_class[w]]);
-    end
-  end
-
-  assign candidate = col_ready & slot_ok & write_ok & {16{issue_free}};
-  assign conflict = col_ready & ~(slot_ok & write_ok);
-
-  assign eligible = any_starving ? candidate & starving : candidate;
-
-  // ROUND-ROBIN SELECT
-  // Warps above the last pick come first, then the rest from warp 0.
+  // ROUND-ROBIN FIRST READY COLLECTOR
+  // Warps above the last pick come first, then the rest from warp 0. Only
+  // this collector can be picked, because the others' windows are not
+  // known.
   always_comb begin
     for (int w = 0; w < 16; w++)
       after_last[w] = w > int'(last_warp);
   end
 
-  assign upper = eligible & after_last;
+  assign upper = col_ready & after_last;
   assign upper_first = upper & (~upper + 16'd1);
-  assign lower_first = eligible & (~eligible + 16'd1);
-  assign pick_onehot = |upper ? upper_first : lower_first;
-  assign pick_valid = |eligible;
+  assign lower_first = col_ready & (~col_ready + 16'd1);
+  assign first_onehot = |upper ? upper_first : lower_first;
 
   always_comb begin
-    pick_warp = '0;
-    pick_class = '0;
-    pick_nsrc = 1'b0;
-    pick_live0 = 1'b0;
-    pick_live1 = 1'b0;
+    first_warp = '0;
+    first_lg2 = 1'b0;
+    first_nsrc = 1'b0;
+    first_live = '0;
     for (int w = 0; w < 16; w++) begin
-      if (pick_onehot[w]) begin
-        pick_warp = pick_warp | 4'(w);
-        pick_class = pick_class | col_class[w];
-        pick_nsrc = pick_nsrc | col_nsrc[w];
-        pick_live0 = pick_live0 | live0[w];
-        pick_live1 = pick_live1 | live1[w];
+      for (int b = 0; b < 8; b++)
+        col_live[w][b] = |col_mask[w][4*b +: 4];
+      if (first_onehot[w]) begin
+        first_warp = first_warp | 4'(w);
+        first_lg2 = first_lg2 | (col_func[w] == FUNC_LG2);
+        first_nsrc = first_nsrc | col_nsrc[w];
+        first_live = first_live | col_live[w];
       end
     end
   end
 
-  // Slot A is taken when both are free.
-  assign pick_slot = !class_a_free[pick_class];
-
+  // LIVE-BEAT COUNTS
   always_comb begin
-    book0 = '0;
-    book1 = '0;
-    if (pick_live0)
-      book0 = class_write0_now[pick_class] ? class_write0[pick_class] : class_write0[pick_class] << 1;
-    if (pick_live1)
-      book1 = class_write1_now[pick_class] ? class_write1[pick_class] : class_write1[pick_class] << 1;
+    first_beats_half0 = '0;
+    first_beats = '0;
+    for (int b = 0; b < 4; b++)
+      first_beats_half0 = first_beats_half0 + 3'(first_live[b]);
+    for (int b = 0; b < 8; b++)
+      first_beats = first_beats + 4'(first_live[b]);
+  end
+
+  // CANDIDATE REGISTERS
+  // The candidate is taken a cycle ahead to keep the selection and counts
+  // out of the pick loop. It is stale only in the cycle after a pick, in
+  // which no pick can be made, and a ready collector stays ready until it is
+  // picked. A collector that becomes ready while the picker waits is
+  // therefore picked one cycle later than in A0. Its live beats go to the
+  // sequencer with the pick, so that the sequencer never reads the mask
+  // through the collector multiplexer, which alone took 650 ps at SS.
+  always_ff @(posedge clk) begin
+    if (rst)
+      candidate_valid <= 1'b0;
+    else
+      candidate_valid <= |col_ready;
   end
 
+  always_ff @(posedge clk) begin
+    candidate_warp <= first_warp;
+    candidate_lg2 <= first_lg2;
+    candidate_nsrc <= first_nsrc;
+    candidate_beats_half0 <= first_beats_half0;
+    candidate_beats <= first_beats;
+    candidate_live <= first_live;
+  end
+
+  // CANDIDATE WINDOW
+  tulear_sfu_window u_window (
+    .lg2         (candidate_lg2),
+    .nsrc        (candidate_nsrc),
+    .beats_half0 (candidate_beats_half0),
+    .beats       (candidate_beats),
+    .slot_cycles (window),
+    .write_half0 (write0),
+    .write_half1 (write1)
+  );
+
+  // ELIGIBILITY
+  // A half whose write cycle is taken can still go one cycle later through
+  // the staging row. A dead half has no write cycle and always fits. A
+  // one-beat half 1 completes the cycle after half 0, so when half 0 goes
+  // late it takes half 1's direct cycle.
+  assign a_free = !(|(slot_a & window));
+  assign b_free = !(|(slot_b & window));
+  assign write0_now = !(|(booked & write0));
+  assign write0_later = !(|(booked & (write0 << 1)));
+  assign write1_now = !(|(booked & write1)) && (write0_now || !(|((write0 << 1) & write1)));
+  assign write1_later = !(|(booked & (write1 << 1)));
+
+  assign pick_valid = issue_free && candidate_valid && (a_free || b_free) &&
+                      (write0_now || write0_later) && (write1_now || write1_later);
+  assign pick_warp = candidate_warp;
+  assign pick_nsrc = candidate_nsrc;
+  assign pick_live = candidate_live;
+
+  // Slot A is taken when both are free.
+  assign pick_slot = !a_free;
+
+  assign book0 = write0_now ? write0 : write0 << 1;
+  assign book1 = write1_now ? write1 : write1 << 1;
+
   // RESERVATIONS
   // Bit i stands for the cycle i cycles ahead, so each register shifts down
   // by one every cycle.
-  assign slot_a_next = slot_a >> 1;
-  assign slot_b_next = slot_b >> 1;
-  assign booked_next = booked >> 1;
-
   always_ff @(posedge clk) begin
     if (rst) begin
       slot_a <= '0;
       slot_b <= '0;
       booked <= '0;
     end else begin
-      slot_a <= (slot_a | (pick_valid && !pick_slot ? class_window[pick_class] : '0)) >> 1;
-      slot_b <= (slot_b | (pick_valid && pick_slot ? class_window[pick_class] : '0)) >> 1;
+      slot_a <= (slot_a | (pick_valid && !pick_slot ? window : '0)) >> 1;
+      slot_b <= (slot_b | (pick_valid && pick_slot ? window : '0)) >> 1;
       booked <= (booked | (pick_valid ? book0 | book1 : '0)) >> 1;
     end
   end
 
   // OPERAND READ AND ROB ROOM
   // Registered to keep the sequencer and ROB pointers out of the pick loop.
-  // A pick holds the sequencer for at least eight cycles, so it clears the
-  // flag.
+  // A pick clears the flag for the next cycle, in which the flag and the
+  // candidate are stale.
   always_ff @(posedge clk) begin
     if (rst)
       issue_free <= 1'b0;
@@ -210,30 +193,4 @@
       last_warp <= pick_warp;
   end
 
-  // STARVATION
-  // A ready collector passed over for a slot or write conflict in four picks
-  // holds every other collector back until it is picked.
-  always_ff @(posedge clk) begin
-    for (int w = 0; w < 16; w++) begin
-      if (rst || !col_ready[w] || pick_onehot[w])
-        passed[w] <= '0;
-      else if (pick_valid && conflict[w] && !starving[w])
-        passed[w] <= passed[w] + 3'd1;
-    end
-  end
-
-  always_comb begin
-    for (int w = 0; w < 16; w++)
-      starving[w] = passed[w][2];
-  end
-
-  // Counts only move with a pick, after which the sequencer is busy, so the
-  // registered summary is exact whenever a pick can be made.
-  always_ff @(posedge clk) begin
-    if (rst)
-      any_starving <= 1'b0;
-    else
-      any_starving <= |starving;
-  end
-
 endmodule
diff -ruN a/rtl/tulear_sfu_sequencer.sv b/rtl/tulear_sfu_sequencer.sv
--- a/rtl/tulear_sfu_sequencer.sv
+++ b/rtl/tulear_sfu_sequencer.sv
@@ -10,6 +10,7 @@
   input  logic [3:0]  pick_warp,
   input  logic        pick_slot,
   input  logic        pick_nsrc,
+  input  logic [7:0]  pick_live,          // beat has an active thread
   input  logic [4:0]  pick_rob_op,
   output logic        sequencer_free,     // free in the next cycle unless picked now
 
@@ -19,7 +20,6 @@
   output logic [4:0]  rob_op,
   input  logic [2:0]  op_func,
   input  logic        op_flush,
-  input  logic [31:0] op_mask,
 
   // COLLECTOR STORE READ
   output logic [7:0]  read_enable,        // one bit per macro
@@ -45,24 +45,64 @@
   logic       last_read;
   logic       next_last;
   logic       beat_read;
-  logic [1:0] live;
+  logic       beat_done;                  // last read of the current beat
+  logic [7:0] live;                       // beat has an active thread, from the pick
+  logic [7:0] pending;                    // live beats not yet read
+  logic [7:0] after;                      // live beats after the current one
+  logic [7:0] after_second;               // live beats after the next one
+  logic [2:0] current;                    // beat being read
+  logic       none;                       // operation without live threads
+  logic       more;
+  logic       one_more;
+
+  // LIVE BEATS
+  // Dead beats are skipped. The beat register holds the lowest beat not yet
+  // passed, so the current beat is the first live one at or above it.
+  always_comb begin
+    for (int b = 0; b < 8; b++)
+      pending[b] = live[b] && 3'(b) >= beat;
+  end
+
+  always_comb begin
+    for (int b = 0; b < 8; b++)
+      after[b] = pending[b] && |(pending & ((8'd1 << b) - 8'd1));
+  end
+
+  always_comb begin
+    for (int b = 0; b < 8; b++)
+      after_second[b] = after[b] && |(after & ((8'd1 << b) - 8'd1));
+  end
+
+  always_comb begin
+    current = '0;
+    for (int b = 7; b >= 0; b--) begin
+      if (pending[b])
+        current = 3'(b);
+    end
+  end
+
+  assign none = !(|pending);
+  assign more = |after;
+  assign one_more = more && !(|after_second);
 
   // READ CONTROL
   // A scaled beat reads src0 and then src1 in the next cycle. The beat only
-  // goes to the lanes after the src1 read.
-  assign last_read = active && beat == 3'd7 && (!nsrc || second);
-  assign beat_read = active && (!nsrc || second);
-  assign next_last = active && (nsrc ? beat == 3'd7 && !second : beat == 3'd6);
+  // goes to the lanes after the src1 read. An operation without live threads
+  // takes one cycle, which fills its ROB entries and frees its collector.
+  assign beat_done = !nsrc || second;
+  assign last_read = active && !more && (beat_done || none);
+  assign beat_read = active && !none && beat_done;
+  assign next_last = active && !none && (nsrc ? !more && !second : one_more);
   assign sequencer_free = !active || last_read || next_last;
   assign start = active && beat == 3'd0 && !second;
 
-  assign read_address = {warp, second, beat[2]};
+  assign read_address = {warp, second, current[2]};
 
   always_comb begin
     read_enable = '0;
-    if (active) begin
-      read_enable[2 * beat[1:0]] = 1'b1;
-      read_enable[2 * beat[1:0] + 1] = 1'b1;
+    if (active && !none) begin
+      read_enable[2 * current[1:0]] = 1'b1;
+      read_enable[2 * current[1:0] + 1] = 1'b1;
     end
   end
 
@@ -85,8 +125,8 @@
     end else if (active) begin
       active <= !last_read;
       second <= nsrc && !second;
-      if (!nsrc || second)
-        beat <= beat + 3'd1;
+      if (beat_done)
+        beat <= current + 3'd1;
     end
   end
 
@@ -96,15 +136,13 @@
       slot <= pick_slot;
       nsrc <= pick_nsrc;
       rob_op <= pick_rob_op;
+      live <= pick_live;
     end
   end
 
   // BEAT TAG
-  // A half with no live threads never signals last-of-half, so it never
-  // completes in its result slot and is never written.
-  assign live[0] = |op_mask[15:0];
-  assign live[1] = |op_mask[31:16];
-
+  // A half completes on its last live beat. A half with no live threads has
+  // no beat, so it is never written.
   always_ff @(posedge clk) begin
     if (rst) begin
       issue_valid <= 1'b0;
@@ -116,15 +154,15 @@
   end
 
   always_ff @(posedge clk) begin
-    read_position <= beat[1:0];
+    read_position <= current[1:0];
     issue_func <= op_func;
     issue_nsrc <= nsrc;
     issue_flush <= op_flush;
     issue_tag.rob_op <= rob_op;
     issue_tag.slot <= slot;
-    issue_tag.beat <= beat;
-    issue_tag.last_of_half <= beat[1:0] == 2'd3 && live[beat[2]];
-    issue_tag.last_of_op <= beat == 3'd7;
+    issue_tag.beat <= current;
+    issue_tag.last_of_half <= current[2] ? !more : !(|after[3:0]);
+    issue_tag.last_of_op <= !more;
   end
 
 endmodule
diff -ruN a/rtl/tulear_sfu_window.sv b/rtl/tulear_sfu_window.sv
--- a/rtl/tulear_sfu_window.sv
+++ b/rtl/tulear_sfu_window.sv
@@ -1,50 +1,63 @@
-// Result-slot window and first write cycles of one latency class, counted from the pick cycle.
+// Result-slot window and write cycles of one operation's live beats, counted from the pick cycle.
 module tulear_sfu_window
   import tulear_sfu_pkg::*;
 (
   input  logic                         lg2,
   input  logic                         nsrc,
+  input  logic [2:0]                   beats_half0,    // live beats of half 0, 0 to 4
+  input  logic [3:0]                   beats,          // live beats of the operation, 0 to 8
   output logic [SLOT_WINDOW_BITS-1:0]  slot_cycles,    // beats leave the lanes
   output logic [WRITE_BOOK_BITS-1:0]   write_half0,    // one-hot, half 0 complete
   output logic [WRITE_BOOK_BITS-1:0]   write_half1     // one-hot, half 1 complete
 );
 
-  localparam int LAT_SHORT = lane_latency(FUNC_RCP, 1'b0);
-  localparam int LAT_LG2 = lane_latency(FUNC_LG2, 1'b0);
-  localparam int LAT_SCALED = lane_latency(FUNC_RCP, 1'b1);
-  localparam int LAT_LG2_SCALED = lane_latency(FUNC_LG2, 1'b1);
-
-  int latency;
-  int first;
-  int spacing;
-
   // A scaled beat enters the lanes one cycle after its second read.
+  function automatic int first_cycle(input logic [1:0] class_index);
+    first_cycle = PICK_TO_LANE + lane_latency(class_index[1] ? FUNC_LG2 : FUNC_RCP, class_index[0]);
+    first_cycle = first_cycle + int'(class_index[0]);
+  endfunction
+
+  logic [3:0] class_select;
+  logic [7:0] beat_live;                  // beat j of the window is live
+  logic [3:0] half0_last;                 // beat j is the last live beat of half 0
+  int         first;
+  int         spacing;
+
+  // LIVE BEATS
+  // Live beats are read back to back, so the n live beats take the first n
+  // beat cycles of the class.
   always_comb begin
-    case ({lg2, nsrc})
-      2'b00:   latency = LAT_SHORT;
-      2'b01:   latency = LAT_SCALED;
-      2'b10:   latency = LAT_LG2;
-      default: latency = LAT_LG2_SCALED;
-    endcase
-    first = PICK_TO_LANE + latency + (nsrc ? 1 : 0);
-    spacing = nsrc ? 2 : 1;
+    for (int c = 0; c < 4; c++)
+      class_select[c] = {lg2, nsrc} == 2'(c);
+    for (int j = 0; j < 8; j++)
+      beat_live[j] = 4'(j) < beats;
+    for (int j = 0; j < 4; j++)
+      half0_last[j] = beats_half0 == 3'(j + 1);
   end
 
-  // BEATS
+  // BEATS AND HALF 0 WRITE
+  // The gaps between scaled beats are reserved as well, because a one-beat
+  // window would fit in them and put its beat into a half-row that is still
+  // being assembled. A half completes at the edge after its last live beat
+  // and is written in the following cycle. A half without live beats is not
+  // written.
   always_comb begin
     slot_cycles = '0;
-    for (int b = 0; b < 8; b++)
-      slot_cycles[first + spacing * b] = 1'b1;
-  end
-
-  // HALF-ROW WRITES
-  // A half completes at the edge after its fourth beat and is written in the
-  // following cycle.
-  always_comb begin
     write_half0 = '0;
-    write_half1 = '0;
-    write_half0[first + spacing * 3 + 1] = 1'b1;
-    write_half1[first + spacing * 7 + 1] = 1'b1;
+    for (int c = 0; c < 4; c++) begin
+      first = first_cycle(2'(c));
+      spacing = c[0] ? 2 : 1;
+      for (int k = 0; k < 7 * spacing + 1; k++)
+        slot_cycles[first + k] |= class_select[c] & beat_live[(k + spacing - 1) / spacing];
+      for (int j = 0; j < 4; j++)
+        write_half0[first + spacing * j + 1] |= class_select[c] & half0_last[j];
+    end
   end
 
+  // HALF 1 WRITE
+  // The window is one run of cycles, so half 1 is written in the cycle after
+  // its end. With no live beat in half 1 that is half 0's cycle, which books
+  // nothing more.
+  assign write_half1 = WRITE_BOOK_BITS'({slot_cycles & ~(slot_cycles >> 1), 1'b0});
+
 endmodule
