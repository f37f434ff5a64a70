// Special-function issue, operand-collect and writeback slice of one processing block.
module tulear_sfu
  import tulear_sfu_pkg::*;
(
  // CLOCK, RESET AND TEST
  input  logic           clk,
  input  logic           tclk,
  input  logic           rst_n,
  input  logic           test_mode,
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out,

  // DISPATCH
  input  logic           disp_valid,
  output logic           disp_ready,
  input  logic           disp_config,
  input  logic [3:0]     disp_warp,
  input  logic [2:0]     disp_func,
  input  logic           disp_nsrc,
  input  logic [7:0]     disp_src0,
  input  logic [7:0]     disp_src1,
  input  logic [7:0]     disp_dst,
  input  logic [31:0]    disp_mask,

  // SCOREBOARD RELEASE
  output logic           sbr_valid,
  output logic [3:0]     sbr_warp,
  output logic [7:0]     sbr_reg,
  output logic           sbr_free_valid,
  output logic [3:0]     sbr_free_warp,

  // BANK REQUESTS
  output logic [3:0]     rfreq_valid,          // bank b in bit b
  output logic [15:0]    rfreq_warp,           // bank b in bits 4b+3:4b
  output logic [23:0]    rfreq_reg,            // bank b in bits 6b+5:6b
  output logic [3:0]     rfreq_slot,
  output logic [3:0]     rfreq_half,

  // REGISTER-FILE RETURN
  input  logic           rfret_valid,
  input  logic [3:0]     rfret_warp,
  input  logic           rfret_slot,
  input  logic           rfret_half,
  input  logic [511:0]   rfret_data,

  // WRITE PORT
  output logic           wp_valid,
  output logic [3:0]     wp_warp,
  output logic [7:0]     wp_reg,
  output logic           wp_half,
  output logic [15:0]    wp_mask,
  output logic [511:0]   wp_data,

  // FMA RESULTS
  input  logic           fma_valid,
  input  logic [3:0]     fma_warp,
  input  logic [7:0]     fma_reg,
  input  logic           fma_half,
  input  logic [15:0]    fma_mask,
  input  logic [511:0]   fma_data
);

  logic              core_clk;
  logic              rst;
  logic              cram_wr_en;
  logic [5:0]        cram_wr_addr;
  logic [511:0]      cram_wr_data;
  logic [7:0]        cram_rd_en;
  logic [5:0]        cram_rd_addr;
  logic [511:0]      cram_rd_data;
  logic [15:0]       col_ready;
  logic [15:0][2:0]  col_func;
  logic [15:0]       col_nsrc;
  logic [15:0]       col_flush;
  logic [15:0][7:0]  col_dst;
  logic [15:0][31:0] col_mask;
  logic              pick_valid;
  logic [3:0]        pick_warp;
  logic              free_valid;
  logic [3:0]        free_warp;

  // CLOCK AND RESET
  tulear_sfu_clock_mux u_clock_mux (
    .clk       (clk),
    .tclk      (tclk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  tulear_sfu_reset u_reset (
    .clk   (core_clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // COLLECT
  tulear_sfu_collect u_collect (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .rst            (rst),
    .scan_en        (scan_en),
    .disp_valid     (disp_valid),
    .disp_ready     (disp_ready),
    .disp_config    (disp_config),
    .disp_warp      (disp_warp),
    .disp_func      (disp_func),
    .disp_nsrc      (disp_nsrc),
    .disp_src0      (disp_src0),
    .disp_src1      (disp_src1),
    .disp_dst       (disp_dst),
    .disp_mask      (disp_mask),
    .rfreq_valid    (rfreq_valid),
    .rfreq_warp     (rfreq_warp),
    .rfreq_reg      (rfreq_reg),
    .rfreq_slot     (rfreq_slot),
    .rfreq_half     (rfreq_half),
    .rfret_valid    (rfret_valid),
    .rfret_warp     (rfret_warp),
    .rfret_slot     (rfret_slot),
    .rfret_half     (rfret_half),
    .rfret_data     (rfret_data),
    .cram_wr_en     (cram_wr_en),
    .cram_wr_addr   (cram_wr_addr),
    .cram_wr_data   (cram_wr_data),
    .col_ready      (col_ready),
    .col_func       (col_func),
    .col_nsrc       (col_nsrc),
    .col_flush      (col_flush),
    .col_dst        (col_dst),
    .col_mask       (col_mask),
    .pick_valid     (pick_valid),
    .pick_warp      (pick_warp),
    .free_valid     (free_valid),
    .free_warp      (free_warp),
    .sbr_free_valid (sbr_free_valid),
    .sbr_free_warp  (sbr_free_warp)
  );

  // COLLECTOR STORE
  tulear_sfu_collector_ram u_collector_ram (
    .clk     (core_clk),
    .wr_en   (cram_wr_en),
    .wr_addr (cram_wr_addr),
    .wr_data (cram_wr_data),
    .rd_en   (cram_rd_en),
    .rd_addr (cram_rd_addr),
    .rd_data (cram_rd_data)
  );

  // EXECUTE
  tulear_sfu_execute u_execute (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .rst          (rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .col_ready    (col_ready),
    .col_func     (col_func),
    .col_nsrc     (col_nsrc),
    .col_flush    (col_flush),
    .col_dst      (col_dst),
    .col_mask     (col_mask),
    .pick_valid   (pick_valid),
    .pick_warp    (pick_warp),
    .free_valid   (free_valid),
    .free_warp    (free_warp),
    .cram_rd_en   (cram_rd_en),
    .cram_rd_addr (cram_rd_addr),
    .cram_rd_data (cram_rd_data),
    .wp_valid     (wp_valid),
    .wp_warp      (wp_warp),
    .wp_reg       (wp_reg),
    .wp_half      (wp_half),
    .wp_mask      (wp_mask),
    .wp_data      (wp_data),
    .fma_valid    (fma_valid),
    .fma_warp     (fma_warp),
    .fma_reg      (fma_reg),
    .fma_half     (fma_half),
    .fma_mask     (fma_mask),
    .fma_data     (fma_data),
    .sbr_valid    (sbr_valid),
    .sbr_warp     (sbr_warp),
    .sbr_reg      (sbr_reg)
  );

endmodule
