// Execute side: picker, operand read, lanes, result assembly, ROB and write port.
module tulear_sfu_execute
  import tulear_sfu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst,
  input  logic              test_mode,
  input  logic              scan_en,

  // COLLECTORS
  input  logic [15:0]       col_ready,
  input  logic [15:0][2:0]  col_func,
  input  logic [15:0]       col_nsrc,
  input  logic [15:0]       col_flush,
  input  logic [15:0][7:0]  col_dst,
  input  logic [15:0][31:0] col_mask,
  output logic              pick_valid,
  output logic [3:0]        pick_warp,
  output logic              free_valid,
  output logic [3:0]        free_warp,

  // COLLECTOR STORE READ
  output logic [7:0]        cram_rd_en,
  output logic [5:0]        cram_rd_addr,
  input  logic [511:0]      cram_rd_data,

  // WRITE PORT
  output logic              wp_valid,
  output logic [3:0]        wp_warp,
  output logic [7:0]        wp_reg,
  output logic              wp_half,
  output logic [15:0]       wp_mask,
  output logic [511:0]      wp_data,

  // FMA RESULTS
  input  logic              fma_valid,
  input  logic [3:0]        fma_warp,
  input  logic [7:0]        fma_reg,
  input  logic              fma_half,
  input  logic [15:0]       fma_mask,
  input  logic [511:0]      fma_data,

  // SCOREBOARD RELEASE
  output logic              sbr_valid,
  output logic [3:0]        sbr_warp,
  output logic [7:0]        sbr_reg
);

  // Pick and sequencer
  logic              pick_slot;
  logic              pick_nsrc;
  logic              sequencer_free;
  logic              start;
  logic [3:0]        read_warp;
  logic [4:0]        read_rob_op;
  logic [1:0]        read_position;
  logic              hold_source0;

  // Lanes
  logic              issue_valid;
  logic [2:0]        issue_func;
  logic              issue_nsrc;
  logic              issue_flush;
  beat_tag_t         issue_tag;
  logic [127:0]      lane_source0;
  logic [127:0]      lane_source1;
  logic              out_valid_a;
  beat_tag_t         out_tag_a;
  logic [127:0]      out_data_a;
  logic              out_valid_b;
  beat_tag_t         out_tag_b;
  logic [127:0]      out_data_b;

  // Assembly and store
  logic              a_complete;
  logic [5:0]        a_entry;
  logic [511:0]      a_row;
  logic              b_complete;
  logic [5:0]        b_entry;
  logic [511:0]      b_row;
  logic              store_write;
  logic [5:0]        store_write_entry;
  logic [511:0]      store_write_data;
  logic              store_read;
  logic [5:0]        store_read_entry;
  logic [511:0]      store_data;

  // ROB and output queue
  logic [4:0]        alloc_op;
  logic              rob_full;
  logic              advance;
  logic [5:0]        head_entry;
  logic              head_complete;
  logic              head_live;
  logic              head_last;
  logic [3:0]        head_warp;
  logic [7:0]        head_dst;
  logic [15:0]       head_mask;
  logic              fma_now;
  logic              fma_next;
  logic              send;
  logic              send_prefetched;
  logic [3:0]        send_warp;
  logic [7:0]        send_dst;
  logic              send_half;
  logic [15:0]       send_mask;
  logic              send_last;
  logic [511:0]      prefetch_row;
  logic              release_valid;
  logic [3:0]        release_warp;
  logic [7:0]        release_dst;

  // PICKER
  tulear_sfu_picker u_picker (
    .clk            (clk),
    .rst            (rst),
    .col_ready      (col_ready),
    .col_func       (col_func),
    .col_nsrc       (col_nsrc),
    .col_mask       (col_mask),
    .sequencer_free (sequencer_free),
    .rob_full       (rob_full),
    .pick_valid     (pick_valid),
    .pick_warp      (pick_warp),
    .pick_slot      (pick_slot),
    .pick_nsrc      (pick_nsrc)
  );

  // BEAT SEQUENCER AND OPERAND READ
  // The collector keeps its fields until it is loaded again, which is after
  // its last read, so they are read by the sequencer's warp.
  tulear_sfu_sequencer u_sequencer (
    .clk            (clk),
    .rst            (rst),
    .pick_valid     (pick_valid),
    .pick_warp      (pick_warp),
    .pick_slot      (pick_slot),
    .pick_nsrc      (pick_nsrc),
    .pick_rob_op    (alloc_op),
    .sequencer_free (sequencer_free),
    .start          (start),
    .warp           (read_warp),
    .rob_op         (read_rob_op),
    .op_func        (col_func[read_warp]),
    .op_flush       (col_flush[read_warp]),
    .op_mask        (col_mask[read_warp]),
    .read_enable    (cram_rd_en),
    .read_address   (cram_rd_addr),
    .free_valid     (free_valid),
    .free_warp      (free_warp),
    .read_position  (read_position),
    .hold_source0   (hold_source0),
    .issue_valid    (issue_valid),
    .issue_func     (issue_func),
    .issue_nsrc     (issue_nsrc),
    .issue_flush    (issue_flush),
    .issue_tag      (issue_tag)
  );

  tulear_sfu_operand u_operand (
    .clk           (clk),
    .scan_en       (scan_en),
    .store_data    (cram_rd_data),
    .read_position (read_position),
    .hold_source0  (hold_source0),
    .issue_nsrc    (issue_nsrc),
    .lane_source0  (lane_source0),
    .lane_source1  (lane_source1)
  );

  // LANES
  tulear_sfu_lanes u_lanes (
    .clk         (clk),
    .rst         (rst),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .in_valid    (issue_valid),
    .in_func     (issue_func),
    .in_nsrc     (issue_nsrc),
    .in_flush    (issue_flush),
    .in_tag      (issue_tag),
    .in_src0     (lane_source0),
    .in_src1     (lane_source1),
    .out_valid_a (out_valid_a),
    .out_tag_a   (out_tag_a),
    .out_data_a  (out_data_a),
    .out_valid_b (out_valid_b),
    .out_tag_b   (out_tag_b),
    .out_data_b  (out_data_b)
  );

  // RESULT SLOTS
  tulear_sfu_assembly u_slot_a (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (out_valid_a),
    .beat_tag       (out_tag_a),
    .beat_data      (out_data_a),
    .complete       (a_complete),
    .complete_entry (a_entry),
    .row            (a_row)
  );

  tulear_sfu_assembly u_slot_b (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (out_valid_b),
    .beat_tag       (out_tag_b),
    .beat_data      (out_data_b),
    .complete       (b_complete),
    .complete_entry (b_entry),
    .row            (b_row)
  );

  tulear_sfu_staging u_staging (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .a_complete  (a_complete),
    .a_entry     (a_entry),
    .a_row       (a_row),
    .b_complete  (b_complete),
    .b_entry     (b_entry),
    .b_row       (b_row),
    .write_valid (store_write),
    .write_entry (store_write_entry),
    .write_data  (store_write_data)
  );

  // RESULT STORE
  tulear_sfu_result_ram u_result_ram (
    .clk     (clk),
    .ce      (store_write || store_read),
    .we      (store_write),
    .addr    (store_write ? store_write_entry : store_read_entry),
    .wr_data (store_write_data),
    .rd_data (store_data)
  );

  // ROB
  tulear_sfu_rob u_rob (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pick_valid    (pick_valid),
    .alloc_op      (alloc_op),
    .full          (rob_full),
    .fill_valid    (start),
    .fill_op       (read_rob_op),
    .fill_warp     (read_warp),
    .fill_dst      (col_dst[read_warp]),
    .fill_mask     (col_mask[read_warp]),
    .write_valid   (store_write),
    .write_entry   (store_write_entry),
    .advance       (advance),
    .head_entry    (head_entry),
    .head_complete (head_complete),
    .head_live     (head_live),
    .head_last     (head_last),
    .head_warp     (head_warp),
    .head_dst      (head_dst),
    .head_mask     (head_mask)
  );

  // OUTPUT QUEUE
  tulear_sfu_output_queue u_output_queue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .head_entry      (head_entry),
    .head_complete   (head_complete),
    .head_live       (head_live),
    .head_last       (head_last),
    .head_warp       (head_warp),
    .head_dst        (head_dst),
    .head_mask       (head_mask),
    .advance         (advance),
    .store_write     (store_write),
    .read_valid      (store_read),
    .read_entry      (store_read_entry),
    .fma_now         (fma_now),
    .fma_next        (fma_next),
    .send            (send),
    .send_prefetched (send_prefetched),
    .send_warp       (send_warp),
    .send_dst        (send_dst),
    .send_half       (send_half),
    .send_mask       (send_mask),
    .send_last       (send_last),
    .store_data      (store_data),
    .prefetch_row    (prefetch_row),
    .release_valid   (release_valid),
    .release_warp    (release_warp),
    .release_dst     (release_dst)
  );

  // WRITE PORT
  tulear_sfu_write_port u_write_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .fma_valid       (fma_valid),
    .fma_warp        (fma_warp),
    .fma_reg         (fma_reg),
    .fma_half        (fma_half),
    .fma_mask        (fma_mask),
    .fma_data        (fma_data),
    .fma_now         (fma_now),
    .fma_next        (fma_next),
    .send            (send),
    .send_prefetched (send_prefetched),
    .send_warp       (send_warp),
    .send_dst        (send_dst),
    .send_half       (send_half),
    .send_mask       (send_mask),
    .send_last       (send_last),
    .store_data      (store_data),
    .prefetch_row    (prefetch_row),
    .release_valid   (release_valid),
    .release_warp    (release_warp),
    .release_dst     (release_dst),
    .wp_valid        (wp_valid),
    .wp_warp         (wp_warp),
    .wp_reg          (wp_reg),
    .wp_half         (wp_half),
    .wp_mask         (wp_mask),
    .wp_data         (wp_data),
    .sbr_valid       (sbr_valid),
    .sbr_warp        (sbr_warp),
    .sbr_reg         (sbr_reg)
  );

endmodule
