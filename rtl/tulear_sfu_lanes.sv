// Four FP32 lanes with their shared beat control pipeline and result taps.
module tulear_sfu_lanes
  import tulear_sfu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,   // assertions only
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [2:0]   in_func,
  input  logic         in_nsrc,
  input  logic         in_flush,
  input  beat_tag_t    in_tag,
  input  logic [127:0] in_src0,
  input  logic [127:0] in_src1,
  output logic         out_valid_a,
  output beat_tag_t    out_tag_a,
  output logic [127:0] out_data_a,
  output logic         out_valid_b,
  output beat_tag_t    out_tag_b,
  output logic [127:0] out_data_b
);

  // Positions 0 to BASE_LAST hold every beat. LG2 and scaled beats go on to
  // HELD and SCALED, and scaled LG2 beats through two more delay positions.
  localparam int POSITIONS = LANE_LATENCY_MAX - 1;
  localparam int BASE_LAST = LANE_LATENCY - 2;
  localparam int HELD = BASE_LAST + 1;
  localparam int SCALED = BASE_LAST + 2;
  localparam int LATE_FIRST = BASE_LAST + 3;
  localparam int LATE_LAST = BASE_LAST + 4;

  // CONTROL PIPELINE
  logic [POSITIONS-1:0]      valid_q;
  logic [POSITIONS-1:0][2:0] func_q;
  logic [POSITIONS-1:0]      nsrc_q;
  logic [POSITIONS-1:0]      flush_q;
  beat_tag_t [POSITIONS-1:0] tag_q;
  logic [POSITIONS-1:0]      load;
  logic [POSITIONS-1:0]      extended;         // LG2 or scaled
  logic [POSITIONS-1:0]      doubly_extended;  // LG2 and scaled

  for (genvar p = 0; p < POSITIONS; p++) begin : g_class
    assign extended[p] = (func_q[p] == FUNC_LG2) | nsrc_q[p];
    assign doubly_extended[p] = (func_q[p] == FUNC_LG2) & nsrc_q[p];
  end

  always_comb begin
    load[0] = in_valid;
    for (int p = 1; p <= BASE_LAST; p++)
      load[p] = valid_q[p-1];
    load[HELD] = valid_q[BASE_LAST] & extended[BASE_LAST];
    load[SCALED] = valid_q[HELD];
    load[LATE_FIRST] = valid_q[SCALED] & doubly_extended[SCALED];
    load[LATE_LAST] = valid_q[LATE_FIRST];
  end

  always_ff @(posedge clk) begin
    if (rst)
      valid_q <= '0;
    else
      valid_q <= load;
  end

  always_ff @(posedge clk) begin
    func_q[0] <= in_func;
    nsrc_q[0] <= in_nsrc;
    flush_q[0] <= in_flush;
    tag_q[0] <= in_tag;
    for (int p = 1; p < POSITIONS; p++) begin
      func_q[p] <= func_q[p-1];
      nsrc_q[p] <= nsrc_q[p-1];
      flush_q[p] <= flush_q[p-1];
      tag_q[p] <= tag_q[p-1];
    end
  end

  // LANES
  logic [3:0][31:0] result_base;
  logic [3:0][31:0] result_scaled;
  logic [3:0][31:0] result_late;

  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    tulear_sfu_lane u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (load),
      .front_func    (func_q[3:1]),
      .lg2_tail      (func_q[7] == FUNC_LG2),
      .front_nsrc    (nsrc_q[0]),
      .stage_flush   ({flush_q[SCALED], flush_q[9], flush_q[1]}),
      .in_src0       (in_src0[32*i+:32]),
      .in_src1       (in_src1[32*i+:32]),
      .result_base   (result_base[i]),
      .result_scaled (result_scaled[i]),
      .result_late   (result_late[i])
    );
  end

  // RESULT TAPS
  logic       take_base;
  logic       take_scaled;
  logic       take_late;
  logic       next_valid_a;
  logic       next_valid_b;
  beat_tag_t  next_tag_a;
  beat_tag_t  next_tag_b;
  logic [127:0] next_data_a;
  logic [127:0] next_data_b;

  assign take_base = valid_q[BASE_LAST] & ~extended[BASE_LAST];
  assign take_scaled = valid_q[SCALED] & ~doubly_extended[SCALED];
  assign take_late = valid_q[LATE_LAST];

  always_comb begin
    next_valid_a = 1'b0;
    next_valid_b = 1'b0;
    next_tag_a = tag_q[BASE_LAST];
    next_tag_b = tag_q[BASE_LAST];
    next_data_a = result_base;
    next_data_b = result_base;
    if (take_late) begin
      if (tag_q[LATE_LAST].slot) begin
        next_valid_b = 1'b1;
        next_tag_b = tag_q[LATE_LAST];
        next_data_b = result_late;
      end else begin
        next_valid_a = 1'b1;
        next_tag_a = tag_q[LATE_LAST];
        next_data_a = result_late;
      end
    end
    if (take_scaled) begin
      if (tag_q[SCALED].slot) begin
        next_valid_b = 1'b1;
        next_tag_b = tag_q[SCALED];
        next_data_b = result_scaled;
      end else begin
        next_valid_a = 1'b1;
        next_tag_a = tag_q[SCALED];
        next_data_a = result_scaled;
      end
    end
    if (take_base) begin
      if (tag_q[BASE_LAST].slot)
        next_valid_b = 1'b1;
      else
        next_valid_a = 1'b1;
    end
  end

  // OUTPUT REGISTERS
  logic gclk_a;
  logic gclk_b;

  tulear_sfu_clock_gate u_gate_a (
    .clk     (clk),
    .enable  (next_valid_a),
    .scan_en (scan_en),
    .gclk    (gclk_a)
  );

  tulear_sfu_clock_gate u_gate_b (
    .clk     (clk),
    .enable  (next_valid_b),
    .scan_en (scan_en),
    .gclk    (gclk_b)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_a <= 1'b0;
      out_valid_b <= 1'b0;
    end else begin
      out_valid_a <= next_valid_a;
      out_valid_b <= next_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    out_tag_a <= next_tag_a;
    out_tag_b <= next_tag_b;
  end

  always_ff @(posedge gclk_a) begin
    out_data_a <= next_data_a;
  end

  always_ff @(posedge gclk_b) begin
    out_data_b <= next_data_b;
  end

  // The issuer never lets two leaving beats share a slot. In test mode the
  // registers load scan data, and they keep it after test_mode falls until
  // the internal reset is asserted, two clk edges after rst_n. The check
  // holds from the first reset onwards and not on state that test mode
  // left: scan_left is set on a clock edge in test mode and cleared on one
  // in reset. It is for simulation only and is no part of the netlist.
`ifndef SYNTHESIS
  logic scan_left = 1'b1;
  always_ff @(posedge clk) begin
    if (rst)
      scan_left <= 1'b0;
    else if (test_mode)
      scan_left <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && !test_mode && !scan_left) begin
      assert (!(take_base && take_scaled && tag_q[BASE_LAST].slot == tag_q[SCALED].slot));
      assert (!(take_base && take_late && tag_q[BASE_LAST].slot == tag_q[LATE_LAST].slot));
      assert (!(take_scaled && take_late && tag_q[SCALED].slot == tag_q[LATE_LAST].slot));
    end
  end
`endif

endmodule
