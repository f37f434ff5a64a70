`timescale 1ns/1ps

module tulear_sfu_tb;

  // DUT PORTS
  logic           clk = 1'b1;
  logic           tclk = 1'b0;
  logic           rst_n;
  logic           test_mode;
  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;
  logic           disp_valid;
  logic           disp_ready;
  logic           disp_config;
  logic [3:0]     disp_warp;
  logic [2:0]     disp_func;
  logic           disp_nsrc;
  logic [7:0]     disp_src0;
  logic [7:0]     disp_src1;
  logic [7:0]     disp_dst;
  logic [31:0]    disp_mask;
  logic           sbr_valid;
  logic [3:0]     sbr_warp;
  logic [7:0]     sbr_reg;
  logic           sbr_free_valid;
  logic [3:0]     sbr_free_warp;
  logic [3:0]     rfreq_valid;
  logic [15:0]    rfreq_warp;
  logic [23:0]    rfreq_reg;
  logic [3:0]     rfreq_slot;
  logic [3:0]     rfreq_half;
  logic           rfret_valid;
  logic [3:0]     rfret_warp;
  logic           rfret_slot;
  logic           rfret_half;
  logic [511:0]   rfret_data;
  logic           wp_valid;
  logic [3:0]     wp_warp;
  logic [7:0]     wp_reg;
  logic           wp_half;
  logic [15:0]    wp_mask;
  logic [511:0]   wp_data;
  logic           fma_valid;
  logic [3:0]     fma_warp;
  logic [7:0]     fma_reg;
  logic           fma_half;
  logic [15:0]    fma_mask;
  logic [511:0]   fma_data;

  tulear_sfu dut (.*);

  // CLOCKS
  real period_ns = 1.25;
  bit  clk_running = 1;

  // The core clock stops low while the scan clock runs (scan_shift below).
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (clk_running || clk)
        clk = ~clk;
    end
  end

  // FMA PASS-THROUGH ASSERTION
  property fma_pass_through;
    @(posedge clk)
      ($past(fma_valid, 3) && $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)) |->
        (wp_valid && wp_warp == $past(fma_warp, 3) && wp_reg == $past(fma_reg, 3) &&
         wp_half == $past(fma_half, 3) && wp_mask == $past(fma_mask, 3) && wp_data == $past(fma_data, 3));
  endproperty

  assert property (fma_pass_through)
    else $error("FMA result not on the write port three edges after fma_valid");

  // FAILURE REPORTING
  int errors = 0;
  int edge_count = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL: edge %0d: %s", edge_count, message);
    if (errors >= 8) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  // LANE VECTORS
  localparam int VECTOR_DEPTH = 65536;

  logic [107:0] vectors [VECTOR_DEPTH];
  int           group_rows [32][$];
  int           group_next [32];
  int           vector_count = 0;

  function automatic int group_of(int func, int nsrc, int flush);
    return func * 4 + nsrc * 2 + flush;
  endfunction

  task automatic load_vectors();
    string path = "tests/cases/lane_vectors.hex";
    void'($value$plusargs("vectors=%s", path));
    for (int i = 0; i < VECTOR_DEPTH; i++)
      vectors[i] = '1;
    $readmemh(path, vectors);
    vector_count = 0;
    while (vector_count < VECTOR_DEPTH && vectors[vector_count][107:104] < 4'd8) begin
      logic [107:0] row = vectors[vector_count];
      if (row[103:100] > 4'd1 || row[99:96] > 4'd1)
        fail($sformatf("vector row %0d has nsrc %0d flush %0d", vector_count, row[103:100], row[99:96]));
      else
        group_rows[group_of(row[107:104], row[103:100], row[99:96])].push_back(vector_count);
      vector_count++;
    end
    for (int g = 0; g < 32; g++)
      group_next[g] = 0;
    for (int g = 0; g < 32; g++)
      if (group_rows[g].size() == 0)
        fail($sformatf("no lane vector for func %0d nsrc %0d flush %0d in %s", g / 4, (g / 2) % 2, g % 2, path));
  endtask

  // A CREDIT packet's limit applies to requests presented from this edge after its transfer,
  // unless an operation is held ahead of it in the dispatch queue, which this check does not model.
  localparam int CREDIT_EDGES = 4;

  // DIRECTED CASE FILES
  // The zero-mask and ordering case, with its expected write-port rows and releases, is written
  // by the transaction model (model/block.py). Its run is checked against both that file and
  // the scoreboard below.
  localparam int DIRECTED_DEPTH = 64;

  logic [71:0]  directed_ops [DIRECTED_DEPTH];       // {warp, func, nsrc, flush, src0, src1, dst, mask}
  logic [63:0]  directed_sources [DIRECTED_DEPTH * 32];  // {src0 value, src1 value} per thread
  logic [31:0]  directed_results [DIRECTED_DEPTH * 32];
  logic [547:0] directed_events [DIRECTED_DEPTH * 3];   // {kind, warp, reg, half, mask, data}
  int           directed_op_count = 0;
  int           directed_event_count = 0;
  int           directed_event_next = 0;

  // KNOBS
  int  seed = 1;
  bit  trace = 0;
  int  max_edges = 40000;
  bit  rst_drive = 0;
  bit  reset_noise = 0;
  int  lat_lo = 1;
  int  lat_hi = 8;
  bit  hold_warp [16];
  int  forced_tags [$];                // warp*4 + slot*2 + half
  int  fma_mode = 0;                       // 0 off, 1 random rate, 2 three of four, 3 every cycle
  int  fma_rate = 50;
  bit  fma_to_freed_sources = 0;
  bit  gen_on = 0;
  int  gen_total = 0;
  int  gen_count = 0;
  int  gen_rate = 100;
  bit  [15:0] gen_warps = 16'hFFFF;
  bit  [7:0]  gen_funcs = 8'h3F;
  int  gen_nsrc_percent = 0;
  int  gen_mask_mode = 0;                  // 0 full, 1 random, 2 mixed with dead halves
  bit  sequential_rows = 0;
  bit  expect_back_to_back = 0;

  // MODEL STATE
  bit  [31:0] rf [16][256][32];
  int         pending_fma [16][256];
  Operation   collector [16][$];
  int         free_from [16];
  Packet      test_packets [$];
  Packet      presenting;
  Expect      expected [$];
  Observed    observed [$];
  Request     outstanding [$];
  Request     returning;
  FmaResult   fma_expected [$];
  FmaResult   fma_targeted [$];
  QueueEntry  disp_queue [$];
  bit         mode_flush = 1;
  int         credit_limit = 8;
  int         credit_from [$];
  int         credit_value [$];
  int         grant_limit = 8;                 // limit, start bank and banks of the credit grant rule
  int         grant_limit_from [$];
  int         grant_limit_value [$];
  int         grant_start = 0;
  bit [3:0]   requesting_before = 0;
  bit         returned_before = 0;
  bit [3:0]   grants_expected = 0;
  string      grant_reason = "";
  int         grant_bound_edges = 0;
  int         reach_max = 0;
  bit         prev_low = 0;
  int         reset_end_edge = 0;
  bit         have_last_wp = 0;
  logic [3:0]   last_wp_warp;
  logic [7:0]   last_wp_reg;
  logic         last_wp_half;
  logic [15:0]  last_wp_mask;
  logic [511:0] last_wp_data;
  int         held_until = 0;
  int         next_op_id = 0;
  int         dispatched = 0;
  int         picked = 0;
  int         released = 0;
  int         rob_max = 0;
  int         last_progress = 0;
  int         free_count = 0;
  int         free_edges [$];
  int         last_free_edge = 0;
  bit         ready_waiting = 0;
  int         halves_checked = 0;
  int         fma_checked = 0;

  // SAMPLED OUTPUTS
  logic           s_disp_ready;
  logic           s_sbr_valid;
  logic [3:0]     s_sbr_warp;
  logic [7:0]     s_sbr_reg;
  logic           s_free_valid;
  logic [3:0]     s_free_warp;
  logic [3:0]     s_rfreq_valid;
  logic [15:0]    s_rfreq_warp;
  logic [23:0]    s_rfreq_reg;
  logic [3:0]     s_rfreq_slot;
  logic [3:0]     s_rfreq_half;
  logic           s_wp_valid;
  logic [3:0]     s_wp_warp;
  logic [7:0]     s_wp_reg;
  logic           s_wp_half;
  logic [15:0]    s_wp_mask;
  logic [511:0]   s_wp_data;

  function automatic logic [511:0] random_row();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // MODEL RESET
  function automatic void reset_models();
    for (int w = 0; w < 16; w++) begin
      collector[w].delete();
      free_from[w] = 0;
      hold_warp[w] = 0;
      for (int r = 0; r < 256; r++)
        pending_fma[w][r] = 0;
    end
    presenting = null;
    expected.delete();
    observed.delete();
    outstanding.delete();
    returning = null;
    forced_tags.delete();
    fma_expected.delete();
    fma_targeted.delete();
    disp_queue.delete();
    mode_flush = 1'b1;
    credit_limit = 8;
    credit_from.delete();
    credit_value.delete();
    grant_limit = 8;
    grant_limit_from.delete();
    grant_limit_value.delete();
    grant_start = 0;
    requesting_before = 0;
    returned_before = 0;
    grants_expected = 0;
    have_last_wp = 0;
    dispatched = 0;
    picked = 0;
    released = 0;
    last_free_edge = -1000;
    ready_waiting = 0;
  endfunction

  // SCHEDULER
  function automatic bit warp_free(int w, int edge_);
    if (collector[w].size() != 0 || free_from[w] > edge_)
      return 0;
    if (presenting == null)
      return 1;
    if (!presenting.is_config && presenting.warp == w)
      return 0;
    return 1;
  endfunction

  function automatic bit register_taken(int w, int r);
    if (pending_fma[w][r] != 0)
      return 1;
    foreach (collector[w][i])
      if (collector[w][i].src0 == r || (collector[w][i].nsrc && collector[w][i].src1 == r))
        return 1;
    return 0;
  endfunction

  // Registers are split into sources, SFU destinations and FMA targets by parity of address
  // bits, so every address bit still toggles within each class.
  function automatic int register_class(bit [7:0] r);
    if (r[3] ^ r[6])
      return 2;
    return int'(r[2] ^ r[5] ^ r[7]);
  endfunction

  function automatic bit [7:0] random_register(int class_);
    bit [7:0] r;
    do
      r = 8'($urandom());
    while (register_class(r) != class_);
    return r;
  endfunction

  function automatic bit [7:0] pick_source(int w, int other);
    bit [7:0] r;
    do
      r = random_register(0);
    while (r == other || register_taken(w, r));
    return r;
  endfunction

  function automatic bit [31:0] random_mask(int mode);
    int choice = $urandom_range(99, 0);
    if (mode == 0)
      return 32'hFFFF_FFFF;
    if (mode == 1)
      return $urandom();
    if (choice < 30)
      return $urandom();
    if (choice < 45)
      return 32'hFFFF_FFFF;
    if (choice < 57)
      return {16'h0000, 16'($urandom()) | 16'h0001};
    if (choice < 69)
      return {16'($urandom()) | 16'h8000, 16'h0000};
    if (choice < 81)
      return 32'h0000_0000;
    if (choice < 87)
      return 32'h0000_FFFF;
    if (choice < 93)
      return 32'hFFFF_0000;
    return 32'h1 << $urandom_range(31, 0);
  endfunction

  function automatic int random_free_warp(int edge_, bit [15:0] allowed);
    int choices [$];
    for (int w = 0; w < 16; w++)
      if (allowed[w] && warp_free(w, edge_))
        choices.push_back(w);
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  function automatic void choose_registers(Packet p);
    p.src0 = pick_source(p.warp, -1);
    p.src1 = p.nsrc ? pick_source(p.warp, p.src0) : 8'($urandom());
    p.dst = random_register(1);
  endfunction

  function automatic Packet generated_packet(int edge_);
    Packet p;
    int w;
    int funcs [$];
    if (!gen_on || gen_count >= gen_total || $urandom_range(99, 0) >= gen_rate)
      return null;
    w = random_free_warp(edge_, gen_warps);
    if (w < 0)
      return null;
    for (int f = 0; f < 8; f++)
      if (gen_funcs[f])
        funcs.push_back(f);
    p = new;
    p.warp = 4'(w);
    p.func = 3'(funcs[$urandom_range(funcs.size() - 1, 0)]);
    p.nsrc = $urandom_range(99, 0) < gen_nsrc_percent;
    p.mask = random_mask(gen_mask_mode);
    choose_registers(p);
    gen_count++;
    return p;
  endfunction

  function automatic void choose_packet(int edge_);
    Packet p;
    if (test_packets.size() != 0) begin
      p = test_packets[0];
      if (!p.is_config) begin
        if (p.auto_warp) begin
          int w = random_free_warp(edge_, 16'hFFFF);
          if (w < 0)
            return;
          p.warp = 4'(w);
        end else if (!p.busy_dispatch && !warp_free(p.warp, edge_)) begin
          return;
        end
        if (p.auto_regs)
          choose_registers(p);
      end
      void'(test_packets.pop_front());
      presenting = p;
      return;
    end
    presenting = generated_packet(edge_);
  endfunction

  // OPERATION VALUES
  function automatic int pick_row(int g);
    int index;
    if (sequential_rows) begin
      index = group_rows[g][group_next[g] % group_rows[g].size()];
      group_next[g]++;
    end else begin
      index = group_rows[g][$urandom_range(group_rows[g].size() - 1, 0)];
    end
    return index;
  endfunction

  function automatic Operation make_operation(Packet p, int edge_);
    Operation op = new;
    op.id = next_op_id++;
    op.warp = p.warp;
    op.func = p.func;
    op.nsrc = p.nsrc;
    op.flush = mode_flush;
    op.src0 = p.src0;
    op.src1 = p.src1;
    op.dst = p.dst;
    op.mask = p.mask;
    op.dispatch_edge = edge_;
    op.busy_dispatch = p.busy_dispatch;
    op.directed = p.directed;
    if (p.directed >= 0) begin
      logic [71:0] header = directed_ops[p.directed];
      if (header[59:56] != {3'b000, mode_flush})
        fail($sformatf("directed operation %0d expects flush %0d", p.directed, header[59:56]));
      for (int t = 0; t < 32; t++) begin
        logic [63:0] sources = directed_sources[p.directed * 32 + t];
        rf[p.warp][p.src0][t] = sources[63:32];
        if (p.nsrc)
          rf[p.warp][p.src1][t] = sources[31:0];
        op.result[t] = directed_results[p.directed * 32 + t];
      end
    end else begin
      int g = group_of(p.func, p.nsrc, mode_flush);
      for (int t = 0; t < 32; t++) begin
        logic [107:0] row = vectors[pick_row(g)];
        rf[p.warp][p.src0][t] = row[95:64];
        if (p.nsrc)
          rf[p.warp][p.src1][t] = row[63:32];
        op.result[t] = row[31:0];
      end
    end
    return op;
  endfunction

  // CREDIT LIMIT IN FORCE, TAKING THE LARGER OF OLD AND NEW WHILE A CHANGE SETTLES
  function automatic int credit_allowed(int edge_);
    int allowed;
    while (credit_from.size() != 0 && credit_from[0] <= edge_) begin
      credit_limit = credit_value[0];
      void'(credit_from.pop_front());
      void'(credit_value.pop_front());
    end
    allowed = credit_limit;
    foreach (credit_value[i])
      if (credit_value[i] > allowed)
        allowed = credit_value[i];
    return allowed;
  endfunction

  // DRIVE INPUTS FOR THIS EDGE
  function automatic void drive_noise();
    disp_valid = 1'b1;
    disp_config = 1'($urandom());
    disp_warp = 4'($urandom());
    disp_func = 3'($urandom());
    disp_nsrc = 1'($urandom());
    disp_src0 = 8'($urandom());
    disp_src1 = 8'($urandom());
    disp_dst = 8'($urandom());
    disp_mask = $urandom();
    rfret_valid = 1'b1;
    rfret_warp = 4'($urandom());
    rfret_slot = 1'($urandom());
    rfret_half = 1'($urandom());
    rfret_data = random_row();
    fma_valid = 1'b1;
    fma_warp = 4'($urandom());
    fma_reg = 8'($urandom());
    fma_half = 1'($urandom());
    fma_mask = 16'($urandom());
    fma_data = random_row();
  endfunction

  function automatic void drive_return(int edge_);
    Request r = null;
    int choices [$];
    returning = null;
    if (forced_tags.size() != 0) begin
      foreach (outstanding[i]) begin
        Request q = outstanding[i];
        if (q.warp * 4 + q.slot * 2 + q.half == forced_tags[0] && q.request_edge < edge_)
          r = q;
      end
      if (r != null)
        void'(forced_tags.pop_front());
    end else begin
      foreach (outstanding[i])
        if (outstanding[i].ready_edge <= edge_ && !hold_warp[outstanding[i].warp])
          choices.push_back(i);
      if (choices.size() != 0)
        r = outstanding[choices[$urandom_range(choices.size() - 1, 0)]];
    end
    if (r == null) begin
      rfret_valid = 1'b0;
      rfret_warp = 4'($urandom());
      rfret_slot = 1'($urandom());
      rfret_half = 1'($urandom());
      return;
    end
    returning = r;
    rfret_valid = 1'b1;
    rfret_warp = r.warp;
    rfret_slot = r.slot;
    rfret_half = r.half;
    for (int i = 0; i < 16; i++)
      rfret_data[32 * i +: 32] = rf[r.warp][r.register][r.half * 16 + i];
  endfunction

  function automatic bit fma_target_free(FmaResult f);
    foreach (collector[f.warp][i])
      if (collector[f.warp][i].src0 == f.register || (collector[f.warp][i].nsrc && collector[f.warp][i].src1 == f.register))
        return 0;
    if (presenting == null)
      return 1;
    if (!presenting.is_config && presenting.warp == f.warp &&
        (presenting.src0 == f.register || (presenting.nsrc && presenting.src1 == f.register)))
      return 0;
    return 1;
  endfunction

  function automatic void drive_fma(int edge_);
    FmaResult f = null;
    bit send;
    while (fma_targeted.size() != 0 && f == null) begin
      f = fma_targeted.pop_front();
      if (!fma_target_free(f))
        f = null;
    end
    if (f == null) begin
      case (fma_mode)
        1: send = $urandom_range(99, 0) < fma_rate;
        2: send = (edge_ % 4) != 3;
        3: send = 1'b1;
        default: send = 1'b0;
      endcase
      if (send) begin
        f = new;
        f.warp = 4'($urandom());
        f.register = random_register(2);
        f.half = 1'($urandom());
        f.mask = 16'($urandom());
        f.data = random_row();
      end
    end
    if (f == null) begin
      fma_valid = 1'b0;
      fma_warp = 4'($urandom());
      fma_reg = 8'($urandom());
      fma_half = 1'($urandom());
      fma_mask = 16'($urandom());
      return;
    end
    f.edge_ = edge_ + 3;
    fma_valid = 1'b1;
    fma_warp = f.warp;
    fma_reg = f.register;
    fma_half = f.half;
    fma_mask = f.mask;
    fma_data = f.data;
    pending_fma[f.warp][f.register]++;
    fma_expected.push_back(f);
  endfunction

  function automatic void drive_inputs(int edge_);
    rst_n = rst_drive;
    if (!rst_drive) begin
      if (reset_noise) begin
        drive_noise();
      end else begin
        disp_valid = 1'b0;
        rfret_valid = 1'b0;
        fma_valid = 1'b0;
      end
      return;
    end
    if (presenting == null)
      choose_packet(edge_);
    if (presenting != null) begin
      disp_valid = 1'b1;
      disp_config = presenting.is_config;
      disp_warp = presenting.is_config ? 4'($urandom()) : presenting.warp;
      disp_func = presenting.is_config ? 3'($urandom()) : presenting.func;
      disp_nsrc = presenting.is_config ? 1'($urandom()) : presenting.nsrc;
      disp_src0 = presenting.is_config ? 8'($urandom()) : presenting.src0;
      disp_src1 = presenting.is_config ? 8'($urandom()) : presenting.src1;
      disp_dst = presenting.is_config ? presenting.address : presenting.dst;
      disp_mask = presenting.is_config ? presenting.data : presenting.mask;
    end else begin
      disp_valid = 1'b0;
      disp_config = 1'($urandom());
      disp_warp = 4'($urandom());
      disp_func = 3'($urandom());
      disp_nsrc = 1'($urandom());
      disp_src0 = 8'($urandom());
      disp_src1 = 8'($urandom());
      disp_dst = 8'($urandom());
      disp_mask = $urandom();
    end
    drive_return(edge_);
    drive_fma(edge_);
  endfunction

  // RESULT MATCHING IN PICK ORDER
  function automatic string op_name(Operation op);
    return $sformatf("op %0d (warp %0d func %0d nsrc %0d flush %0d dst %0d mask %08h)",
                     op.id, op.warp, op.func, op.nsrc, op.flush, op.dst, op.mask);
  endfunction

  function automatic void check_directed_event(bit kind, Observed o, bit [3:0] warp, bit [7:0] register);
    logic [547:0] event_;
    if (directed_event_count == 0)
      return;
    if (directed_event_next >= directed_event_count) begin
      fail("more SFU events than the directed case file holds");
      return;
    end
    event_ = directed_events[directed_event_next++];
    if (event_[547:544] != {3'b000, kind} || event_[543:540] != warp || event_[539:532] != register ||
        (!kind && (event_[531:528] != {3'b000, o.half} || event_[527:512] != o.mask || event_[511:0] != o.data)))
      fail($sformatf("event %0d differs from the directed case file (kind %0d warp %0d reg %0d)",
                     directed_event_next - 1, kind, warp, register));
  endfunction

  function automatic void release_op(Operation op, Observed o);
    if (o.release_warp != op.warp || o.release_register != op.dst)
      fail($sformatf("sbr_valid warp %0d reg %0d, expected release of %s",
                     o.release_warp, o.release_register, op_name(op)));
    o.release_done = 1;
    released++;
    check_directed_event(1'b1, o, o.release_warp, o.release_register);
  endfunction

  function automatic void match_results();
    while (observed.size() != 0 && expected.size() != 0) begin
      Observed o = observed[0];
      Expect x = expected[0];
      if (o.has_release && !o.release_done && x.dead) begin
        void'(expected.pop_front());
        release_op(x.op, o);
      end else if (o.has_wp && !o.wp_done) begin
        void'(expected.pop_front());
        o.wp_done = 1;
        if (x.dead) begin
          fail($sformatf("write-port transfer warp %0d reg %0d where the release of %s was due",
                         o.warp, o.register, op_name(x.op)));
        end else begin
          bit bad = o.warp != x.op.warp || o.register != x.op.dst || o.half != x.half ||
                    o.mask != x.op.mask[16 * x.half +: 16];
          for (int i = 0; i < 16; i++)
            if (o.data[32 * i +: 32] != x.op.result[16 * x.half + i]) begin
              if (!bad)
                $display("  thread %0d: got %08h expected %08h", 16 * x.half + i,
                         o.data[32 * i +: 32], x.op.result[16 * x.half + i]);
              bad = 1;
            end
          if (bad)
            fail($sformatf("transfer at edge %0d warp %0d reg %0d half %0d mask %04h, expected half %0d of %s",
                           o.edge_, o.warp, o.register, o.half, o.mask, x.half, op_name(x.op)));
          check_directed_event(1'b0, o, o.warp, o.register);
          halves_checked++;
          if (x.last) begin
            if (!o.has_release || o.release_done)
              fail($sformatf("no sbr_valid with the last transfer of %s", op_name(x.op)));
            else
              release_op(x.op, o);
          end
        end
      end else if (o.has_release && !o.release_done) begin
        fail($sformatf("sbr_valid warp %0d reg %0d while half %0d of %s is still due",
                       o.release_warp, o.release_register, x.half, op_name(x.op)));
        o.release_done = 1;
      end
      if ((!o.has_wp || o.wp_done) && (!o.has_release || o.release_done))
        void'(observed.pop_front());
    end
  endfunction

  // PICK SEEN ON SBR_FREE
  function automatic void take_pick(int edge_, int w);
    Operation op;
    Expect x;
    bit live0;
    bit live1;
    int spacing;
    if (collector[w].size() == 0) begin
      fail($sformatf("sbr_free for warp %0d without an operation in its collector", w));
      return;
    end
    op = collector[w].pop_front();
    if (trace)
      $display("edge %0d: sbr_free for %s", edge_, op_name(op));
    if (op.returned != (op.nsrc ? 4'hF : 4'h3))
      fail($sformatf("sbr_free for %s before every source half returned (%b)", op_name(op), op.returned));
    if (collector[w].size() == 0)
      free_from[w] = edge_ + 1;

    live0 = op.mask[15:0] != 0;
    live1 = op.mask[31:16] != 0;
    if (!live0 && !live1) begin
      x = new;
      x.dead = 1;
      x.op = op;
      expected.push_back(x);
    end
    if (live0) begin
      x = new;
      x.half = 0;
      x.last = !live1;
      x.op = op;
      expected.push_back(x);
    end
    if (live1) begin
      x = new;
      x.half = 1;
      x.last = 1;
      x.op = op;
      expected.push_back(x);
    end

    // Picks are 8 or 16 cycles apart after a single-source or scaled pick, and sbr_free follows
    // the pick by 9 or 17, so pulses are at least 16 apart before a scaled operation and 8
    // before a single-source one.
    spacing = edge_ - last_free_edge;
    if (spacing < (op.nsrc ? 16 : 8))
      fail($sformatf("sbr_free pulses %0d edges apart, before nsrc %0d", spacing, op.nsrc));
    if (expect_back_to_back && ready_waiting && spacing != 8)
      fail($sformatf("pick of %s came %0d edges after the previous one with a collector ready",
                     op_name(op), spacing));
    ready_waiting = 0;
    for (int v = 0; v < 16; v++)
      if (collector[v].size() != 0)
        if (collector[v][0].returned == 4'h3 && !collector[v][0].nsrc && collector[v][0].returned_edge < edge_ - 16)
          ready_waiting = 1;
    last_free_edge = edge_;
    picked++;
    free_count++;
    free_edges.push_back(edge_);

    if (fma_to_freed_sources)
      for (int h = 0; h < 2; h++)
        for (int s = 0; s <= op.nsrc; s++) begin
          FmaResult f = new;
          f.warp = op.warp;
          f.register = s ? op.src1 : op.src0;
          f.half = 1'(h);
          f.mask = 16'hFFFF;
          f.data = random_row();
          fma_targeted.push_back(f);
        end
  endfunction

  // EDGE PROCESSING
  function automatic void check_idle_outputs(string when);
    if (s_disp_ready !== 1'b0 || s_sbr_valid !== 1'b0 || s_free_valid !== 1'b0 || s_wp_valid !== 1'b0 ||
        s_rfreq_valid !== 4'b0000)
      fail($sformatf("%s: disp_ready %b sbr_valid %b sbr_free_valid %b wp_valid %b rfreq_valid %b",
                     when, s_disp_ready, s_sbr_valid, s_free_valid, s_wp_valid, s_rfreq_valid));
  endfunction

  // BANK FAIRNESS
  // A bank with an unrequested half may be passed over while other banks are
  // granted, but the rotating grant order must reach it. The bound leaves room
  // for the collector load that follows a dispatch.
  localparam int BANK_SKIP_LIMIT = 6;
  int bank_skips [4];

  function automatic bit [3:0] banks_waiting();
    bit [3:0] banks = 0;
    for (int w = 0; w < 16; w++)
      foreach (collector[w][i]) begin
        Operation op = collector[w][i];
        for (int k = 0; k < (op.nsrc ? 4 : 2); k++)
          if (!op.requested[k])
            banks[k < 2 ? op.src0[1:0] : op.src1[1:0]] = 1;
      end
    return banks;
  endfunction

  function automatic void check_bank_fairness(bit [3:0] waiting);
    if (s_rfreq_valid == 4'b0000)
      return;
    for (int b = 0; b < 4; b++) begin
      if (s_rfreq_valid[b] || !waiting[b])
        bank_skips[b] = 0;
      else
        bank_skips[b]++;
      if (bank_skips[b] > BANK_SKIP_LIMIT)
        fail($sformatf("bank %0d passed over on %0d request edges while it had a half to request", b, bank_skips[b]));
    end
  endfunction

  // CREDIT GRANT RULE
  // The banks allowed to present at the next edge are worked out at each edge from
  // the banks that requested one edge earlier, the room and the start bank. The
  // requests seen must be exactly the allowed banks that still request. Bench edge
  // e reads the outputs that the pins sample at edge e+1.

  // Banks with an unrequested half of an operation in its collector
  function automatic bit [3:0] banks_requesting(int edge_);
    bit [3:0] banks = 0;
    for (int w = 0; w < 16; w++)
      foreach (collector[w][i]) begin
        Operation op = collector[w][i];
        if (op.load_edge >= 0 && op.load_edge < edge_)
          for (int k = 0; k < (op.nsrc ? 4 : 2); k++)
            if (!op.requested[k])
              banks[k < 2 ? op.src0[1:0] : op.src1[1:0]] = 1;
      end
    return banks;
  endfunction

  // count holds the requests presented up to this edge less the returns sampled before it.
  function automatic void check_credit_grants(int edge_, int count);
    bit [3:0] requesting;
    bit [3:0] allowed = 0;
    int room;
    int left;
    int last = -1;
    if (s_rfreq_valid != grants_expected)
      fail($sformatf("bank requests %b, where the credit grant rule allows %b (%s)",
                     s_rfreq_valid, grants_expected, grant_reason));

    while (grant_limit_from.size() != 0 && grant_limit_from[0] <= edge_) begin
      grant_limit = grant_limit_value.pop_front();
      void'(grant_limit_from.pop_front());
    end
    requesting = banks_requesting(edge_);
    room = grant_limit - count - returned_before;

    // Allowed banks for the next edge
    left = room;
    if (room >= 4) begin
      allowed = 4'hF;
    end else begin
      for (int i = 0; i < 4; i++) begin
        int b = (grant_start + i) % 4;
        if (requesting_before[b] && left > 0) begin
          allowed[b] = 1;
          left--;
          last = b;
        end
      end
      if (requesting_before != 0)
        grant_bound_edges++;
    end
    grant_reason = $sformatf("room %0d, start bank %0d, banks requesting %b then %b",
                             room, grant_start, requesting_before, requesting);
    if (last >= 0)
      grant_start = (last + 1) % 4;
    grants_expected = allowed & requesting;
    requesting_before = requesting;
    returned_before = returning != null;
  endfunction

  function automatic void process_requests(int edge_);
    int count = outstanding.size();
    int allowed = credit_allowed(edge_);
    bit presented = s_rfreq_valid != 4'b0000;
    check_bank_fairness(banks_waiting());
    for (int b = 0; b < 4; b++)
      if (s_rfreq_valid[b]) begin
        Request r = new;
        Operation op;
        int bit_;
        r.warp = s_rfreq_warp[4 * b +: 4];
        r.register = {s_rfreq_reg[6 * b +: 6], 2'(b)};
        r.slot = s_rfreq_slot[b];
        r.half = s_rfreq_half[b];
        r.request_edge = edge_;
        r.ready_edge = edge_ + $urandom_range(lat_hi, lat_lo);
        count++;
        if (collector[r.warp].size() == 0) begin
          fail($sformatf("bank %0d request for warp %0d, which has no operation", b, r.warp));
          continue;
        end
        op = collector[r.warp][0];
        bit_ = 2 * r.slot + r.half;
        if (r.slot && !op.nsrc)
          fail($sformatf("bank %0d request for slot 1 of single-source %s", b, op_name(op)));
        else if (r.register != (r.slot ? op.src1 : op.src0))
          fail($sformatf("bank %0d request for reg %0d slot %0d of %s", b, r.register, r.slot, op_name(op)));
        else if (op.requested[bit_])
          fail($sformatf("bank %0d repeats the request for slot %0d half %0d of %s", b, r.slot, r.half, op_name(op)));
        op.requested[bit_] = 1;
        r.op = op;
        outstanding.push_back(r);
        last_progress = edge_;
      end
    // A lowered limit may sit below the count, but then no request may be presented.
    if (trace && (presented || returning != null))
      $display("edge %0d: requests %b, %0d outstanding with them, allowed %0d, return %0d", edge_,
               s_rfreq_valid, count, allowed, returning != null);
    if (presented && count > allowed)
      fail($sformatf("%0d bank requests outstanding against a CREDIT limit of %0d", count, allowed));
    if (count > reach_max)
      reach_max = count;
    check_credit_grants(edge_, count);
    if (returning != null) begin
      foreach (outstanding[i])
        if (outstanding[i] == returning) begin
          outstanding.delete(i);
          break;
        end
      returning.op.returned[2 * returning.slot + returning.half] = 1;
      returning.op.returned_edge = edge_;
      returning = null;
    end
  endfunction

  function automatic void process_dispatch(int edge_);
    bit transfer = disp_valid && s_disp_ready;
    bit head_leaves = 0;
    int occupancy = disp_queue.size();

    // Queue model: the head leaves at the earliest in the cycle after it transfers.
    if (disp_queue.size() != 0) begin
      QueueEntry head = disp_queue[0];
      if (head.transfer_edge < edge_) begin
        if (head.is_config)
          head_leaves = 1;
        else if (collector[head.op.warp].size() != 0)
          head_leaves = collector[head.op.warp][0] == head.op;
      end
    end
    if (edge_ >= reset_end_edge + 3 && occupancy <= 1 && edge_ > held_until && s_disp_ready !== 1'b1)
      fail($sformatf("disp_ready low with %0d packets queued", occupancy));
    if (transfer && occupancy >= 2 && !head_leaves)
      fail("dispatch accepted into a full queue");
    if (head_leaves) begin
      if (!disp_queue[0].is_config) begin
        disp_queue[0].op.load_edge = edge_;
        if (disp_queue[0].op.busy_dispatch)
          held_until = edge_ + 4;
      end
      // The room takes a new limit two edges after its packet leaves.
      if (disp_queue[0].credit >= 0) begin
        grant_limit_from.push_back(edge_ + 2);
        grant_limit_value.push_back(disp_queue[0].credit);
      end
      void'(disp_queue.pop_front());
    end
    if (!transfer)
      return;

    begin
      QueueEntry entry = new;
      Packet p = presenting;
      presenting = null;
      entry.transfer_edge = edge_;
      entry.is_config = p.is_config;
      p.transfer_edge = edge_;
      last_progress = edge_;
      if (trace)
        $display("edge %0d: %s transfers, address or warp %0d, data or mask %08h", edge_,
                 p.is_config ? "configuration" : "operation", p.is_config ? p.address : p.warp,
                 p.is_config ? p.data : p.mask);
      if (p.is_config) begin
        if (p.address == 8'h00)
          mode_flush = p.data[0];
        if (p.address == 8'h01) begin
          entry.credit = p.data[3:0] == 0 ? 1 : p.data[3:0] > 8 ? 8 : int'(p.data[3:0]);
          credit_from.push_back(edge_ + CREDIT_EDGES);
          credit_value.push_back(entry.credit);
        end
      end else begin
        Operation op = make_operation(p, edge_);
        if (collector[p.warp].size() != 0 || free_from[p.warp] > edge_) begin
          if (!p.busy_dispatch)
            fail("bench scheduler dispatched to a busy collector");
          held_until = 1 << 30;
        end
        collector[p.warp].push_back(op);
        entry.op = op;
        dispatched++;
      end
      disp_queue.push_back(entry);
    end
  endfunction

  function automatic void process_write_port(int edge_);
    Observed o = null;
    bit fma_due = 0;
    if (fma_expected.size() != 0)
      fma_due = fma_expected[0].edge_ == edge_;
    if (fma_due) begin
      FmaResult f = fma_expected.pop_front();
      if (s_wp_valid !== 1'b1 || s_wp_warp !== f.warp || s_wp_reg !== f.register || s_wp_half !== f.half ||
          s_wp_mask !== f.mask || s_wp_data !== f.data)
        fail($sformatf("FMA result of edge %0d (warp %0d reg %0d half %0d) not on the write port: valid %b warp %0d reg %0d half %0d",
                       edge_ - 3, f.warp, f.register, f.half, s_wp_valid, s_wp_warp, s_wp_reg, s_wp_half));
      pending_fma[f.warp][f.register]--;
      fma_checked++;
      for (int i = 0; i < 16; i++)
        if (f.mask[i])
          rf[f.warp][f.register][16 * f.half + i] = f.data[32 * i +: 32];
    end else if (s_wp_valid === 1'b1) begin
      o = new;
      o.has_wp = 1;
      o.warp = s_wp_warp;
      o.register = s_wp_reg;
      o.half = s_wp_half;
      o.mask = s_wp_mask;
      o.data = s_wp_data;
      for (int i = 0; i < 16; i++)
        if (s_wp_mask[i])
          rf[s_wp_warp][s_wp_reg][16 * s_wp_half + i] = s_wp_data[32 * i +: 32];
      last_progress = edge_;
    end else if (s_wp_valid !== 1'b0) begin
      fail("wp_valid unknown");
    end
    if (s_wp_valid === 1'b1) begin
      have_last_wp = 1;
      last_wp_warp = s_wp_warp;
      last_wp_reg = s_wp_reg;
      last_wp_half = s_wp_half;
      last_wp_mask = s_wp_mask;
      last_wp_data = s_wp_data;
    end else if (have_last_wp && (s_wp_warp !== last_wp_warp || s_wp_reg !== last_wp_reg ||
                                  s_wp_half !== last_wp_half || s_wp_mask !== last_wp_mask ||
                                  s_wp_data !== last_wp_data)) begin
      fail("write-port fields changed while wp_valid is 0");
    end

    if (s_sbr_valid === 1'b1) begin
      if (o == null) begin
        o = new;
      end
      o.has_release = 1;
      o.release_warp = s_sbr_warp;
      o.release_register = s_sbr_reg;
      last_progress = edge_;
    end else if (s_sbr_valid !== 1'b0) begin
      fail("sbr_valid unknown");
    end
    if (o != null) begin
      if (trace)
        $display("edge %0d: SFU event, transfer %b warp %0d reg %0d half %0d, release %b warp %0d reg %0d", edge_,
                 o.has_wp, o.warp, o.register, o.half, o.has_release, o.release_warp, o.release_register);
      o.edge_ = edge_;
      observed.push_back(o);
    end
  endfunction

  function automatic void process_edge(int edge_);
    if (!rst_n) begin
      if (prev_low)
        check_idle_outputs("after an edge in reset");
      reset_models();
      bank_skips = '{default: 0};
      prev_low = 1;
      return;
    end
    if (prev_low) begin
      check_idle_outputs("after the last edge in reset");
      reset_end_edge = edge_;
      held_until = -1;
      prev_low = 0;
    end
    if ((edge_ == reset_end_edge + 1 || edge_ == reset_end_edge + 2) && s_disp_ready !== 1'b0)
      fail("disp_ready high before edge 3 after reset");
    if (edge_ == reset_end_edge + 3 && s_disp_ready !== 1'b1)
      fail("disp_ready not high for edge 3 after reset");

    process_write_port(edge_);
    if (s_free_valid === 1'b1) begin
      take_pick(edge_, s_free_warp);
      last_progress = edge_;
    end else if (s_free_valid !== 1'b0) begin
      fail("sbr_free_valid unknown");
    end
    match_results();
    // The ROB holds 32 operations, and one more can wait in the output queue's prefetch row
    // after its entries were read out.
    if (s_free_valid === 1'b1) begin
      if (picked - released > 33)
        fail($sformatf("%0d operations picked and not released, more than the ROB and prefetch row hold", picked - released));
      if (picked - released > rob_max)
        rob_max = picked - released;
    end
    process_requests(edge_);
    process_dispatch(edge_);
    if (dispatched != released && edge_ - last_progress > 3000)
      fail("no progress for 3000 edges");
  endfunction

  // The whole edge step runs in one process, and tests wait on its event, so the step is
  // compiled once rather than at every call site.
  event stepped;
  bit   stepping = 0;

  always @(negedge clk)
    if (stepping) begin
      edge_count++;
      s_disp_ready = disp_ready;
      s_sbr_valid = sbr_valid;
      s_sbr_warp = sbr_warp;
      s_sbr_reg = sbr_reg;
      s_free_valid = sbr_free_valid;
      s_free_warp = sbr_free_warp;
      s_rfreq_valid = rfreq_valid;
      s_rfreq_warp = rfreq_warp;
      s_rfreq_reg = rfreq_reg;
      s_rfreq_slot = rfreq_slot;
      s_rfreq_half = rfreq_half;
      s_wp_valid = wp_valid;
      s_wp_warp = wp_warp;
      s_wp_reg = wp_reg;
      s_wp_half = wp_half;
      s_wp_mask = wp_mask;
      s_wp_data = wp_data;
      drive_inputs(edge_count);
      process_edge(edge_count);
      if (edge_count > max_edges) begin
        fail($sformatf("watchdog: %0d edges", edge_count));
        $finish;
      end
      -> stepped;
    end

  task automatic tick();
    @(stepped);
  endtask

  task automatic ticks(int n);
    repeat (n) tick();
  endtask

  // TEST HELPERS
  function automatic bit drained(bit with_fma = 1);
    if (test_packets.size() != 0 || presenting != null || (gen_on && gen_count < gen_total))
      return 0;
    if (dispatched != released || expected.size() != 0 || observed.size() != 0 || outstanding.size() != 0)
      return 0;
    if (with_fma && (fma_expected.size() != 0 || fma_targeted.size() != 0))
      return 0;
    for (int w = 0; w < 16; w++)
      if (collector[w].size() != 0)
        return 0;
    return 1;
  endfunction

  // FMA traffic goes on while operations drain, unless the test has stopped it.
  task automatic drain(int limit);
    int start = edge_count;
    while (!drained(fma_mode == 0) && edge_count - start < limit)
      tick();
    if (!drained(fma_mode == 0)) begin
      fail($sformatf("not drained after %0d edges: %0d dispatched, %0d picked, %0d released, %0d expected, %0d observed, %0d requests",
                     limit, dispatched, picked, released, expected.size(), observed.size(), outstanding.size()));
      foreach (expected[i])
        if (i < 4)
          $display("  waiting for %s %s", expected[i].dead ? "release of" : $sformatf("half %0d of", expected[i].half),
                    op_name(expected[i].op));
      foreach (observed[i])
        if (i < 4)
          $display("  unmatched at edge %0d: wp %b warp %0d reg %0d half %0d, sbr %b warp %0d reg %0d",
                    observed[i].edge_, observed[i].has_wp, observed[i].warp, observed[i].register,
                    observed[i].half, observed[i].has_release, observed[i].release_warp, observed[i].release_register);
    end
  endtask

  task automatic wait_until_free_count(int n, int limit);
    int start = edge_count;
    while (free_count < n && edge_count - start < limit)
      tick();
    if (free_count < n)
      fail($sformatf("only %0d sbr_free pulses after %0d edges", free_count, limit));
  endtask

  function automatic Packet config_packet(bit [7:0] address, bit [31:0] data);
    Packet p = new;
    p.is_config = 1;
    p.address = address;
    p.data = data;
    return p;
  endfunction

  function automatic Packet op_packet(int warp, int func, bit nsrc, bit [31:0] mask);
    Packet p = new;
    p.auto_warp = warp < 0;
    p.auto_regs = 1;
    p.warp = 4'(warp);
    p.func = 3'(func);
    p.nsrc = nsrc;
    p.mask = mask;
    return p;
  endfunction

  task automatic send(Packet p);
    test_packets.push_back(p);
  endtask

  task automatic wait_sent(int limit);
    int start = edge_count;
    while ((test_packets.size() != 0 || presenting != null) && edge_count - start < limit)
      tick();
    if (test_packets.size() != 0 || presenting != null)
      fail("test packets not dispatched");
  endtask

  task automatic wait_picked(Packet p, int limit);
    int start = edge_count;
    while (edge_count - start < limit) begin
      bit waiting = p.transfer_edge < 0;
      for (int w = 0; w < 16; w++)
        foreach (collector[w][i])
          if (collector[w][i].dispatch_edge == p.transfer_edge && collector[w][i].warp == p.warp)
            waiting = 1;
      if (!waiting)
        return;
      tick();
    end
    fail("directed operation not picked");
  endtask

  task automatic wait_requests(int n, int limit);
    int start = edge_count;
    while (outstanding.size() < n && edge_count - start < limit)
      tick();
    if (outstanding.size() < n)
      fail($sformatf("only %0d of %0d bank requests outstanding", outstanding.size(), n));
  endtask

  task automatic reset_block(int width);
    rst_drive = 0;
    ticks(width);
    rst_drive = 1;
  endtask

  // SCAN SHIFT
  // In shift every clock gate is open and every register takes tclk, so the block holds
  // nothing valid afterwards. Nothing at the ports is checked until the reset that ends it.
  localparam int  SHIFT_PERIODS = 900;
  localparam real TCLK_HALF_NS = 5.0;

  task automatic scan_shift();
    Packet lg2 = op_packet(-1, 3, 1, 32'hFFFF_FFFF);
    int fma_before = fma_mode;
    int start;

    // The core clock stops while a scaled LG2 operation is read out of its collector.
    // Collector fields that reload under open gates then change its latency class in
    // mid-operation, which is where two beats can meet in one result slot. With the block
    // idle it is picked two edges after its last return and read out until p+16, so a stop
    // six edges after that return falls mid-read.
    gen_on = 0;
    drain(3000);

    // FMA results stay off from here, because the pass-through assertion looks three
    // edges back across the stop.
    fma_mode = 0;
    send(lg2);
    wait_sent(100);
    start = edge_count;
    while (collector[lg2.warp].size() != 0 && collector[lg2.warp][0].returned != 4'hF && edge_count - start < 200)
      tick();
    if (collector[lg2.warp].size() == 0 || collector[lg2.warp][0].returned != 4'hF)
      fail("scaled LG2 operation ahead of the scan shift did not collect its sources");
    ticks(6);
    clk_running = 0;
    #(period_ns);
    shift_chains(SHIFT_PERIODS);

    // Reset is low before the first functional edge, so that no edge sees scan state out of reset.
    rst_drive = 0;
    rst_n = 1'b0;
    #(TCLK_HALF_NS);
    test_mode = 1'b0;
    #(TCLK_HALF_NS);
    clk_running = 1;
    fma_mode = fma_before;
  endtask

  // Functional inputs go to 0, then test_mode and scan_en rise, tclk runs for the given
  // periods with random scan_in, and scan_en falls. The core clock must already be stopped low.
  task automatic shift_chains(int periods);
    disp_valid = 1'b0;
    disp_config = 1'b0;
    disp_warp = '0;
    disp_func = '0;
    disp_nsrc = 1'b0;
    disp_src0 = '0;
    disp_src1 = '0;
    disp_dst = '0;
    disp_mask = '0;
    rfret_valid = 1'b0;
    rfret_warp = '0;
    rfret_slot = 1'b0;
    rfret_half = 1'b0;
    rfret_data = '0;
    fma_valid = 1'b0;
    fma_warp = '0;
    fma_reg = '0;
    fma_half = 1'b0;
    fma_mask = '0;
    fma_data = '0;
    test_mode = 1'b1;
    #(TCLK_HALF_NS);
    scan_en = 1'b1;
    #(TCLK_HALF_NS);
    $display("edge %0d: %0d tclk periods of scan shift", edge_count, periods);

    repeat (periods) begin
      scan_in = 16'($urandom());
      #(TCLK_HALF_NS) tclk = 1'b1;
      #(TCLK_HALF_NS) tclk = 1'b0;
    end

    scan_en = 1'b0;
    scan_in = '0;
    #(TCLK_HALF_NS);
  endtask

  // SHORT SCAN SHIFTS
  // A shift of a few tclk periods leaves operations in the lanes, which the long one above
  // does not. The reset after it holds rst_n low for 2 or 3 edges, and the internal rst is
  // still 0 at the first two while the lanes hold what the shift left. From the clock stop to
  // the end of the reset the ports are checked only for idle outputs after each edge in reset,
  // as in scan_shift. The scoreboard restarts with the reset and checks the traffic after it.
  localparam int SHORT_SHIFTS = 120;

  task automatic short_scan_shifts();
    lat_lo = 1;
    lat_hi = 6;
    fma_rate = 33;
    gen_nsrc_percent = 50;
    gen_on = 1;
    for (int episode = 0; episode < SHORT_SHIFTS; episode++) begin
      int periods = $urandom_range(24, 1);
      int width = $urandom_range(3, 2);
      fma_mode = 1;
      ticks($urandom_range(400, 60));

      // The pass-through assertion looks three edges back across the stop.
      fma_mode = 0;
      ticks(4);
      clk_running = 0;
      #(period_ns);
      shift_chains(periods);
      test_mode = 1'b0;
      #(TCLK_HALF_NS);

      // rst_n is low from the first edge after the stop, which the edge step takes as the
      // edge before the reset, so the outputs after that edge are checked here.
      reset_noise = 1'($urandom());
      rst_drive = 0;
      rst_n = 1'b0;
      clk_running = 1;
      tick();
      check_idle_outputs("after the first edge in reset after a scan shift");
      ticks(width - 2);
      rst_drive = 1;
      reset_noise = 0;
    end
    fma_mode = 1;
  endtask

  function automatic void quiet_traffic();
    gen_on = 0;
    fma_mode = 0;
    fma_to_freed_sources = 0;
    expect_back_to_back = 0;
  endfunction

  // TESTS
  task automatic test_functions();
    lat_lo = 1;
    lat_hi = 6;
    fma_mode = 1;
    fma_rate = 20;
    sequential_rows = 1;
    send(config_packet(8'h05, 32'h0000_0000));
    for (int round = 0; round < 2; round++)
      for (int func = 0; func < 8; func++)
        for (int nsrc = 0; nsrc < 2; nsrc++) begin
          int flush = (func + nsrc + round) % 2;
          send(config_packet(8'h00, flush ? 32'h0000_0001 : 32'hFFFF_FFFE));
          if (flush)
            send(config_packet(8'h80 | 8'(func), 32'h0000_0000));
          // Every lane vector of the group, 32 to an operation
          for (int i = 0; i < (group_rows[group_of(func, nsrc, flush)].size() + 31) / 32; i++)
            send(op_packet(-1, func, nsrc, random_mask(2) | 32'h0001_0001));
          while (test_packets.size() > 2)
            tick();
        end
    send(config_packet(8'h80, 32'h0000_0000));
    send(config_packet(8'h00, 32'h0000_0001));
    wait_sent(20000);
  endtask

  task automatic test_mixed();
    lat_lo = 1;
    lat_hi = 3;
    gen_nsrc_percent = 0;
    for (int phase = 0; phase < 4; phase++) begin
      fma_mode = phase < 2 ? 0 : 1;
      fma_rate = 25;
      for (int i = 0; i < 80; i++) begin
        int w = i % 16;
        bit odd = i % 2;
        int func;
        bit nsrc;
        // Long and short latencies alternate in round-robin pick order.
        case (phase)
          0: begin func = odd ? 0 : 3; nsrc = !odd; end
          1: begin func = odd ? 4 + (i / 2) % 2 : 3; nsrc = 0; end
          2: begin func = odd ? 1 + (i / 2) % 2 : (i / 2) % 6; nsrc = !odd; end
          default: begin func = $urandom_range(7, 0); nsrc = odd; end
        endcase
        send(op_packet(w, func, nsrc, phase == 3 ? random_mask(1) : 32'hFFFF_FFFF));
      end
      wait_sent(20000);
    end
  endtask

  task automatic hold_and_release(int warps [$], bit nsrc, int func);
    Packet packets [$];
    int tags [$];
    foreach (warps[i]) begin
      Packet p = op_packet(warps[i], func, nsrc, 32'hFFFF_FFFF);
      hold_warp[warps[i]] = 1;
      packets.push_back(p);
      send(p);
    end
    wait_sent(200);
    wait_requests(warps.size() * (nsrc ? 4 : 2), 400);
    // Interleave the returns so that the collectors complete on consecutive edges.
    for (int s = 0; s <= nsrc; s++)
      foreach (warps[i])
        tags.push_back(warps[i] * 4 + s * 2);
    for (int s = 0; s <= nsrc; s++)
      foreach (warps[i])
        tags.push_back(warps[i] * 4 + s * 2 + 1);
    forced_tags = tags;
    foreach (warps[i])
      hold_warp[warps[i]] = 0;
    begin
      int first = free_count;
      int start = edge_count;
      int previous = -1;
      int order [$];
      while (free_count < first + warps.size() && edge_count - start < 400) begin
        tick();
        if (s_free_valid === 1'b1) begin
          if (previous >= 0 && edge_count - previous != (nsrc ? 16 : 8))
            fail($sformatf("picks of ready collectors %0d edges apart", edge_count - previous));
          previous = edge_count;
          order.push_back(s_free_warp);
        end
      end
      // The first collector to complete is picked alone; the rest are all ready by the next
      // pick and go round-robin from the warp after it.
      for (int i = 2; i < order.size(); i++)
        if (((order[i] - order[0] + 15) % 16) < ((order[i - 1] - order[0] + 15) % 16))
          fail($sformatf("pick of warp %0d after warp %0d breaks round-robin from warp %0d", order[i], order[i - 1], order[0]));
      if (free_count < first + warps.size())
        fail("held collectors were not all picked");
    end
    drain(2000);
  endtask

  task automatic test_backtoback();
    int pair [$] = '{3, 7};
    int quad [$] = '{10, 0, 15, 5};
    int duo [$] = '{2, 9};
    lat_lo = 1;
    lat_hi = 3;
    hold_and_release(pair, 0, 0);
    hold_and_release(quad, 0, 4);
    hold_and_release(duo, 1, 3);
    for (int func = 0; func < 6; func++) begin
      gen_funcs = 8'(1 << func);
      gen_nsrc_percent = 0;
      gen_mask_mode = 1;
      gen_total = gen_count + 40;
      gen_on = 1;
      expect_back_to_back = 1;
      while (gen_count < gen_total)
        tick();
      gen_on = 0;
      drain(3000);
      expect_back_to_back = 0;
    end
    gen_funcs = 8'h3F;
    gen_total = gen_count + 80;
    gen_on = 1;
    fma_mode = 1;
    fma_rate = 30;
  endtask

  task automatic test_fma_hazard();
    lat_lo = 2;
    lat_hi = 12;
    fma_mode = 1;
    fma_rate = 30;
    fma_to_freed_sources = 1;
    gen_funcs = 8'hFF;
    gen_nsrc_percent = 40;
    gen_mask_mode = 2;
    gen_total = 220;
    gen_on = 1;
  endtask

  task automatic test_workload(bit fma75);
    lat_lo = 1;
    lat_hi = 24;
    fma_mode = fma75 ? 2 : 1;
    fma_rate = 50;
    gen_funcs = 8'h3F;
    gen_nsrc_percent = 0;
    gen_mask_mode = 1;
    gen_total = 1140;
    gen_on = 1;
    free_count = 0;
    free_edges.delete();
    wait_until_free_count(1100, 20000);
    if (free_edges.size() >= 1100) begin
      real cpi = real'(free_edges[1099] - free_edges[99]) / 1000.0;
      if (fma75)
        $display("FIGURE cycles_per_instruction_fma75 %.3f", cpi);
      else
        $display("FIGURE cycles_per_instruction %.3f", cpi);
      if (cpi > 8.0)
        fail($sformatf("cycles per instruction %.3f above 8.0", cpi));
    end
  endtask

  task automatic load_directed();
    for (int i = 0; i < DIRECTED_DEPTH; i++)
      directed_ops[i] = '1;
    for (int i = 0; i < DIRECTED_DEPTH * 3; i++)
      directed_events[i] = '1;
    $readmemh("tests/cases/zero_masks_ops.hex", directed_ops);
    $readmemh("tests/cases/zero_masks_sources.hex", directed_sources);
    $readmemh("tests/cases/zero_masks_results.hex", directed_results);
    $readmemh("tests/cases/zero_masks_events.hex", directed_events);
    directed_op_count = 0;
    while (directed_op_count < DIRECTED_DEPTH && directed_ops[directed_op_count] !== '1)
      directed_op_count++;
    directed_event_count = 0;
    while (directed_event_count < DIRECTED_DEPTH * 3 && directed_events[directed_event_count][547:544] < 4'd2)
      directed_event_count++;
    directed_event_next = 0;
    if (directed_op_count == 0 || directed_event_count == 0)
      fail("directed zero-mask case files are empty");
  endtask

  task automatic test_zero_masks();
    load_directed();
    lat_lo = 1;
    lat_hi = 4;
    // Each directed operation is dispatched once the previous one is picked, so pick order is
    // file order. Header bit 67 starts FMA results on every edge once its operation is picked,
    // and bit 63 stops them 20 edges after its operation is picked.
    for (int i = 0; i < directed_op_count; i++) begin
      logic [71:0] header = directed_ops[i];
      Packet p = new;
      p.warp = header[71:68];
      p.func = header[66:64];
      p.nsrc = header[60];
      p.src0 = header[55:48];
      p.src1 = header[47:40];
      p.dst = header[39:32];
      p.mask = header[31:0];
      p.directed = i;
      send(p);
      wait_sent(400);
      wait_picked(p, 400);
      if (header[67])
        fma_mode = 3;
      if (header[63]) begin
        ticks(20);
        fma_mode = 0;
      end
    end
    drain(3000);
    if (directed_event_next != directed_event_count)
      fail($sformatf("%0d of %0d directed events seen", directed_event_next, directed_event_count));
    directed_event_count = 0;
    fma_mode = 1;
    fma_rate = 50;
    gen_funcs = 8'hFF;
    gen_nsrc_percent = 25;
    gen_mask_mode = 2;
    gen_total = gen_count + 200;
    gen_on = 1;
  endtask

  task automatic test_reset();
    Packet first;
    lat_lo = 1;
    lat_hi = 16;
    fma_mode = 1;
    fma_rate = 50;
    gen_funcs = 8'hFF;
    gen_nsrc_percent = 25;
    gen_mask_mode = 2;
    gen_total = 1 << 30;
    gen_on = 1;
    // The last round shifts the scan chains before its reset.
    for (int round = 0; round < 4; round++) begin
      send(config_packet(8'h00, 32'h0));
      send(config_packet(8'h01, 32'h2));
      ticks(250);
      if (round == 3)
        scan_shift();
      reset_noise = round != 1;
      gen_on = 0;
      rst_drive = 0;
      ticks(round == 1 ? 2 : 5);
      test_packets.delete();
      begin
        FmaResult f = new;
        f.warp = 4'($urandom());
        f.register = random_register(2);
        f.half = 1'($urandom());
        f.mask = 16'hFFFF;
        f.data = random_row();
        fma_targeted.push_back(f);
      end
      first = op_packet(round, round * 2, 0, 32'hFFFF_FFFF);
      send(first);
      rst_drive = 1;
      reset_noise = 0;
      ticks(4);
      if (first.transfer_edge != reset_end_edge + 3)
        fail($sformatf("first dispatch after reset transferred at edge %0d, not edge 3", first.transfer_edge - reset_end_edge));
      gen_on = 1;
      // CREDIT is back at 8 after reset, so long returns must let eight requests out.
      lat_lo = 30;
      lat_hi = 40;
      reach_max = 0;
      ticks(120);
      if (reach_max != 8)
        fail($sformatf("at most %0d requests outstanding after reset, expected the reset limit of 8", reach_max));
      lat_lo = 1;
      lat_hi = 16;
    end
    short_scan_shifts();
    gen_total = gen_count + 60;
  endtask

  function automatic bit all_banks_waiting();
    bit [3:0] banks = 0;
    for (int w = 0; w < 16; w++)
      foreach (collector[w][i]) begin
        Operation op = collector[w][i];
        for (int k = 0; k < (op.nsrc ? 4 : 2); k++)
          if (!op.requested[k])
            banks[k < 2 ? op.src0[1:0] : op.src1[1:0]] = 1;
      end
    return banks == 4'hF;
  endfunction

  // With every return held and the count at 8, one return frees a credit, and the delay to the
  // request that takes it is measured. The limit is then lowered to 7 so that it applies from
  // exactly the edge at which that request would come again.
  task automatic credit_at_limit_edge();
    int returned_at;
    int delay;
    int start = edge_count;
    for (int w = 0; w < 16; w++)
      hold_warp[w] = 1;
    for (int attempt = 0; attempt < 2; attempt++) begin
      while (!(outstanding.size() == 8 && all_banks_waiting()) && edge_count - start < 600)
        tick();
      if (outstanding.size() != 8) begin
        fail("credit timing case could not fill the limit");
        break;
      end
      if (attempt == 0) begin
        forced_tags.push_back(outstanding[0].warp * 4 + outstanding[0].slot * 2 + outstanding[0].half);
        tick();
        returned_at = edge_count;
        while (s_rfreq_valid == 4'b0000 && edge_count - returned_at < 40)
          tick();
        delay = edge_count - returned_at;
      end else begin
        Packet p = config_packet(8'h01, 32'h7);
        int tag = outstanding[0].warp * 4 + outstanding[0].slot * 2 + outstanding[0].half;
        if (delay >= CREDIT_EDGES) begin
          forced_tags.push_back(tag);
          ticks(delay - CREDIT_EDGES);
          send(p);
        end else begin
          send(p);
          ticks(CREDIT_EDGES - delay);
          forced_tags.push_back(tag);
        end
        ticks(8);
        if (p.transfer_edge < 0)
          fail("credit timing case: CREDIT packet not dispatched");
      end
    end
    send(config_packet(8'h01, 32'h8));
    wait_sent(100);
    for (int w = 0; w < 16; w++)
      hold_warp[w] = 0;
  endtask

  task automatic credit_phase(int value, int effective, int edges);
    Packet p = config_packet(8'h01, 32'(value));
    send(p);
    wait_sent(100);
    ticks(CREDIT_EDGES);
    while (outstanding.size() > effective)
      tick();
    reach_max = 0;
    ticks(edges);
    if (reach_max != effective)
      fail($sformatf("CREDIT %0d: at most %0d requests outstanding, expected %0d", value, reach_max, effective));
  endtask

  task automatic test_credits();
    lat_lo = 20;
    lat_hi = 30;
    fma_mode = 1;
    fma_rate = 30;
    gen_funcs = 8'h3F;
    gen_nsrc_percent = 30;
    gen_mask_mode = 1;
    gen_total = 1 << 30;
    gen_on = 1;
    reach_max = 0;
    ticks(150);
    if (reach_max != 8)
      fail($sformatf("at most %0d requests outstanding under the reset limit of 8", reach_max));
    credit_at_limit_edge();
    // Lower the limit while eight are out and collectors wait on every bank: no request until
    // the count is below the new limit.
    begin
      int start = edge_count;
      while (!(outstanding.size() == 8 && all_banks_waiting()) && edge_count - start < 2000)
        tick();
      if (edge_count - start >= 2000)
        fail($sformatf("no edge with eight requests out and every bank waited on (%0d out)", outstanding.size()));
    end
    send(config_packet(8'h01, 32'h2));
    wait_sent(100);
    ticks(150);
    credit_phase(1, 1, 100);
    credit_phase(0, 1, 100);
    credit_phase(15, 8, 120);
    credit_phase(5, 5, 120);
    // Writes to other addresses leave CREDIT alone.
    send(config_packet(8'h21, 32'h1));
    send(config_packet(8'h41, 32'h1));
    send(config_packet(8'h03, 32'h1));
    wait_sent(100);
    reach_max = 0;
    ticks(120);
    if (reach_max != 5)
      fail($sformatf("at most %0d requests outstanding after writes to other addresses, expected 5", reach_max));
    credit_phase(3, 3, 120);
    credit_phase(9, 8, 120);
    gen_total = gen_count;
  endtask

  task automatic test_rob_full();
    lat_lo = 1;
    lat_hi = 4;
    gen_funcs = 8'h3F;
    gen_nsrc_percent = 0;
    gen_mask_mode = 0;
    gen_total = 1 << 30;
    gen_on = 1;
    ticks(100);
    fma_mode = 3;
    rob_max = 0;
    ticks(500);
    begin
      int free_before = free_count;
      ticks(40);
      if (free_count != free_before)
        fail($sformatf("%0d picks with the write port taken on every edge and the ROB full", free_count - free_before));
    end
    if (rob_max < 32)
      fail($sformatf("ROB held at most %0d operations, expected it to fill", rob_max));
    fma_mode = 0;
    gen_total = gen_count + 40;
    drain(4000);
    gen_total = 1 << 30;
    fma_mode = 3;
    ticks(80);
    fma_mode = 1;
    fma_rate = 60;
    ticks(200);
    gen_total = gen_count;
  endtask

  task automatic test_scaled();
    lat_lo = 1;
    lat_hi = 12;
    fma_mode = 1;
    fma_rate = 50;
    gen_funcs = 8'hFF;
    gen_nsrc_percent = 70;
    gen_mask_mode = 2;
    gen_total = 1 << 30;
    gen_on = 1;
    for (int i = 0; i < 6; i++) begin
      ticks(200);
      send(config_packet(8'h00, 32'(i % 2)));
    end
    gen_total = gen_count;
  endtask

  task automatic test_busy_head();
    bit saw_ready_low;
    lat_lo = 8;
    lat_hi = 16;
    for (int round = 0; round < 4; round++) begin
      Packet a = op_packet(round, 0, round % 2, 32'hFFFF_FFFF);
      Packet b = op_packet(round, 3, 0, 32'h0F0F_0F0F);
      Packet c = op_packet(round + 8, 4, 0, 32'hFFFF_FFFF);
      Packet d = config_packet(8'h00, 32'(round % 2));
      Packet e = op_packet(round + 12, 5, 0, 32'hFFFF_FFFF);
      b.busy_dispatch = 1;
      send(a);
      wait_sent(100);
      send(b);
      send(c);
      send(d);
      send(e);
      // The operation for the busy collector holds c, d and e until the collector frees, and
      // the queue fills, so disp_ready must fall.
      saw_ready_low = 0;
      while (b.transfer_edge < 0)
        tick();
      while (collector[round].size() == 2) begin
        tick();
        if (s_disp_ready === 1'b0)
          saw_ready_low = 1;
        if (collector[round + 8].size() != 0)
          if (collector[round + 8][0].requested != 0)
            fail("operation behind a held head was requested before the head entered");
      end
      if (!saw_ready_low)
        fail("disp_ready stayed high with a held operation and a full queue");
      drain(3000);
    end
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rst_drive = 0;
    disp_valid = 1'b0;
    rfret_valid = 1'b0;
    fma_valid = 1'b0;
    disp_config = 1'b0;
    disp_warp = '0;
    disp_func = '0;
    disp_nsrc = 1'b0;
    disp_src0 = '0;
    disp_src1 = '0;
    disp_dst = '0;
    disp_mask = '0;
    rfret_warp = '0;
    rfret_slot = 1'b0;
    rfret_half = 1'b0;
    rfret_data = '0;
    fma_warp = '0;
    fma_reg = '0;
    fma_half = 1'b0;
    fma_mask = '0;
    fma_data = '0;
    for (int w = 0; w < 16; w++)
      for (int r = 0; r < 256; r++)
        for (int t = 0; t < 32; t++)
          rf[w][r][t] = 32'h0;
    reset_end_edge = 1 << 30;
    held_until = -1;
    reset_models();
    load_vectors();
    stepping = 1;
    $display("test %s seed %0d period %.3f ns, %0d lane vectors", test_name, seed, period_ns, vector_count);

    ticks(4);
    rst_drive = 1;
    ticks(6);

    case (test_name)
      "functions":  test_functions();
      "mixed":      test_mixed();
      "backtoback": test_backtoback();
      "fma_hazard": test_fma_hazard();
      "workload":   test_workload(0);
      "fma75":      test_workload(1);
      "zero_masks": test_zero_masks();
      "reset":      test_reset();
      "credits":    test_credits();
      "rob_full":   test_rob_full();
      "scaled":     test_scaled();
      "busy_head":  test_busy_head();
      default:      fail({"unknown test ", test_name});
    endcase

    gen_total = gen_count < gen_total ? gen_total : gen_count;
    drain(20000);
    quiet_traffic();
    drain(200);
    ticks(8);
    if (s_wp_valid !== 1'b0 || s_sbr_valid !== 1'b0 || s_free_valid !== 1'b0 || s_rfreq_valid !== 4'b0)
      fail("outputs active after the drain");
    $display("%0d operations released since the last reset, %0d SFU halves and %0d FMA results checked, ROB peak %0d, %0d edges",
             released, halves_checked, fma_checked, rob_max, edge_count);
    $display("%0d edges with fewer than four credits free and a bank requesting", grant_bound_edges);
    if (errors != 0)
      $display("BENCH FAIL: %0d errors", errors);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
