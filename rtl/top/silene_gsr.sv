// ============================================================================
// silene_gsr.sv -- top level with sixteen lane tiles
// ============================================================================

module silene_gsr
  import gsr_pkg::*;
(
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic [127:0] s_gauss_tdata,
  input  logic [2:0]   s_gauss_tuser,
  input  logic         s_gauss_tlast,
  input  logic         s_gauss_tvalid,
  output logic         s_gauss_tready,

  input  logic [63:0]  s_dloss_tdata,
  input  logic         s_dloss_tlast,
  input  logic         s_dloss_tvalid,
  output logic         s_dloss_tready,

  output logic [63:0]  m_color_tdata,
  output logic         m_color_tlast,
  output logic         m_color_tvalid,
  input  logic         m_color_tready,

  output logic [127:0] m_grad_tdata,
  output logic         m_grad_tlast,
  output logic         m_grad_tvalid,
  input  logic         m_grad_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // ==========================================================================
  // Pipeline sizes
  // ==========================================================================
  // root and tile row registers ahead of the lane's port register
  localparam int BCAST_LAT = 2;

  // The gradient FIFO holds the records in flight from issue to FIFO write
  // (broadcast, lane, three beats, sum registers, three adder stages) at one
  // record every 8 cycles, plus one.
  localparam int GRAD_FLIGHT = BCAST_LAT + LANE_SUM_LAT + 3 + 1 + 3;
  localparam int GRAD_DEPTH  = (GRAD_FLIGHT + 7) / 8 + 1;

  // two colour slots in flight
  localparam int COLOR_DEPTH = 2 * PIXELS;

  // A loss load starts only once the last command's lane sums are out, so
  // no loss write reaches a pixel that a backward Gaussian still reads.
  localparam int DRAIN_CYCLES = BCAST_LAT + LANE_SUM_LAT + 3;

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic core_rst;
  logic cfg_rst;
  logic cfg_core_rst;

  gsr_reset_sync u_reset_sync (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .rst_n        (rst_n),
    .cfg_rst_n    (cfg_rst_n),
    .core_rst     (core_rst),
    .cfg_rst      (cfg_rst),
    .cfg_core_rst (cfg_core_rst)
  );

  // ==========================================================================
  // Stream slices
  // ==========================================================================
  logic [127:0] gauss_data;
  logic [2:0]   gauss_kind;
  logic         gauss_last;
  logic         gauss_valid;
  logic         gauss_pop;

  gsr_axis_skid #(.WIDTH(132)) u_gauss_skid (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .enable  (1'b1),
    .s_data  ({s_gauss_tlast, s_gauss_tuser, s_gauss_tdata}),
    .s_valid (s_gauss_tvalid),
    .s_ready (s_gauss_tready),
    .m_data  ({gauss_last, gauss_kind, gauss_data}),
    .m_valid (gauss_valid),
    .m_ready (gauss_pop)
  );

  logic [63:0] dloss_data;
  logic        dloss_last;
  logic        dloss_valid;
  logic        dloss_pop;
  logic        dloss_enable;

  gsr_axis_skid #(.WIDTH(65)) u_dloss_skid (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .enable  (dloss_enable),
    .s_data  ({s_dloss_tlast, s_dloss_tdata}),
    .s_valid (s_dloss_tvalid),
    .s_ready (s_dloss_tready),
    .m_data  ({dloss_last, dloss_data}),
    .m_valid (dloss_valid),
    .m_ready (dloss_pop)
  );

  logic [64:0] color_data;
  logic        color_valid;
  logic        color_ready;

  gsr_axis_skid #(.WIDTH(65)) u_color_skid (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .enable  (1'b1),
    .s_data  (color_data),
    .s_valid (color_valid),
    .s_ready (color_ready),
    .m_data  ({m_color_tlast, m_color_tdata}),
    .m_valid (m_color_tvalid),
    .m_ready (m_color_tready)
  );

  logic [128:0] grad_data;
  logic         grad_valid;
  logic         grad_ready;

  gsr_axis_skid #(.WIDTH(129)) u_grad_skid (
    .clk     (clk),
    .rst     (core_rst),
    .scan_en (scan_en),
    .enable  (1'b1),
    .s_data  (grad_data),
    .s_valid (grad_valid),
    .s_ready (grad_ready),
    .m_data  ({m_grad_tlast, m_grad_tdata}),
    .m_valid (m_grad_tvalid),
    .m_ready (m_grad_tready)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic [3:0]   cmd;
  logic [15:0]  cmd_index;
  logic         cmd_group;
  logic [127:0] cmd_rec;
  logic         cmd_error;
  logic [15:0]  cache_id;
  logic         cache_free;
  logic [3:0]   cache_free_entry;
  logic         cache_hit;
  logic [3:0]   cache_hit_entry;
  logic         cache_clear;
  logic         cache_alloc;
  logic [3:0]   cache_entry;
  logic         load_start;
  logic         load_done;
  logic         dloss_error;
  logic         grad_credit;
  logic         color_credit;
  logic         pass_active;
  logic         backward;
  logic         load_phase;
  logic [5:0]   error_set;
  logic [15:0]  items;
  logic [15:0]  forward_passes;
  logic [15:0]  backward_passes;
  logic [15:0]  overflows;

  gsr_seq #(
    .GRAD_CREDITS  (GRAD_DEPTH),
    .COLOR_CREDITS (COLOR_DEPTH),
    .DRAIN_CYCLES  (DRAIN_CYCLES)
  ) u_seq (
    .clk              (clk),
    .rst              (core_rst),
    .rec_data         (gauss_data),
    .rec_kind         (gauss_kind),
    .rec_last         (gauss_last),
    .rec_valid        (gauss_valid),
    .rec_pop          (gauss_pop),
    .cmd              (cmd),
    .cmd_index        (cmd_index),
    .cmd_group        (cmd_group),
    .cmd_rec          (cmd_rec),
    .cmd_error        (cmd_error),
    .cache_id         (cache_id),
    .cache_free       (cache_free),
    .cache_free_entry (cache_free_entry),
    .cache_hit        (cache_hit),
    .cache_hit_entry  (cache_hit_entry),
    .cache_clear      (cache_clear),
    .cache_alloc      (cache_alloc),
    .cache_entry      (cache_entry),
    .load_start       (load_start),
    .load_done        (load_done),
    .dloss_error      (dloss_error),
    .grad_credit      (grad_credit),
    .color_credit     (color_credit),
    .pass_active      (pass_active),
    .backward         (backward),
    .load_phase       (load_phase),
    .error_set        (error_set),
    .items            (items),
    .forward_passes   (forward_passes),
    .backward_passes  (backward_passes),
    .overflows        (overflows)
  );

  // ==========================================================================
  // Command broadcast
  // ==========================================================================
  logic [3:0][3:0]   row_cmd;
  logic [3:0][15:0]  row_index;
  logic [3:0]        row_group;
  logic [3:0][127:0] row_rec;

  gsr_bcast u_bcast (
    .clk       (clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .cmd       (cmd),
    .cmd_index (cmd_index),
    .cmd_group (cmd_group),
    .cmd_rec   (cmd_rec),
    .row_cmd   (row_cmd),
    .row_index (row_index),
    .row_group (row_group),
    .row_rec   (row_rec)
  );

  // ==========================================================================
  // Pixel paths
  // ==========================================================================
  logic [LANES-1:0]       lane_dloss_we;
  logic [LANES-1:0][3:0]  lane_dloss_pixel;
  logic [LANES-1:0][47:0] lane_dloss_data;
  logic [LANES-1:0]       lane_pix_valid;
  logic [LANES-1:0][63:0] lane_pix_data;
  logic [LANES-1:0][63:0] pix_word;

  gsr_pixio #(
    .BCAST_LAT   (BCAST_LAT),
    .COLOR_DEPTH (COLOR_DEPTH)
  ) u_pixio (
    .clk              (clk),
    .rst              (core_rst),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .dloss_data       (dloss_data),
    .dloss_last       (dloss_last),
    .dloss_valid      (dloss_valid),
    .dloss_pop        (dloss_pop),
    .dloss_take       (s_dloss_tvalid && s_dloss_tready),
    .dloss_enable     (dloss_enable),
    .load_start       (load_start),
    .load_done        (load_done),
    .dloss_error      (dloss_error),
    .lane_dloss_we    (lane_dloss_we),
    .lane_dloss_pixel (lane_dloss_pixel),
    .lane_dloss_data  (lane_dloss_data),
    .lane_pix_valid   (lane_pix_valid),
    .lane_pix_data    (lane_pix_data),
    .pix_word         (pix_word),
    .cmd              (cmd),
    .cmd_index        (cmd_index),
    .color_data       (color_data),
    .color_valid      (color_valid),
    .color_ready      (color_ready),
    .color_credit     (color_credit)
  );

  // ==========================================================================
  // Group cache
  // ==========================================================================
  logic [LANES-1:0][63:0] lane_cache_rdata;

  gsr_cache #(
    .BCAST_LAT (BCAST_LAT)
  ) u_cache (
    .clk        (clk),
    .rst        (core_rst),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .lookup_id  (cache_id),
    .free       (cache_free),
    .free_entry (cache_free_entry),
    .hit        (cache_hit),
    .hit_entry  (cache_hit_entry),
    .clear      (cache_clear),
    .alloc      (cache_alloc),
    .cmd        (cmd),
    .entry      (cache_entry),
    .pix_word   (pix_word),
    .lane_rdata (lane_cache_rdata)
  );

  // ==========================================================================
  // Reduction tree
  // ==========================================================================
  logic [LANES-1:0]       lane_sum_valid;
  logic [LANES-1:0][95:0] lane_sum_data;

  gsr_reduce #(
    .GRAD_DEPTH (GRAD_DEPTH)
  ) u_reduce (
    .clk            (clk),
    .rst            (core_rst),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .lane_sum_valid (lane_sum_valid),
    .lane_sum_data  (lane_sum_data),
    .cmd            (cmd),
    .cmd_index      (cmd_index),
    .cmd_error      (cmd_error),
    .grad_data      (grad_data),
    .grad_valid     (grad_valid),
    .grad_ready     (grad_ready),
    .grad_credit    (grad_credit)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic        regs_access;
  logic        regs_write;
  logic [5:0]  regs_word;
  logic [31:0] regs_write_data;
  logic [31:0] regs_read_data;

  gsr_regport u_regport (
    .clk          (clk),
    .cfg_clk      (cfg_clk),
    .cfg_rst      (cfg_rst),
    .cfg_core_rst (cfg_core_rst),
    .core_rst     (core_rst),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .access       (regs_access),
    .write        (regs_write),
    .word         (regs_word),
    .write_data   (regs_write_data),
    .read_data    (regs_read_data)
  );

  gsr_regs u_regs (
    .clk             (clk),
    .rst             (core_rst),
    .access          (regs_access),
    .write           (regs_write),
    .word            (regs_word),
    .write_data      (regs_write_data),
    .read_data       (regs_read_data),
    .pass_active     (pass_active),
    .backward        (backward),
    .load_phase      (load_phase),
    .error_set       (error_set),
    .items           (items),
    .forward_passes  (forward_passes),
    .backward_passes (backward_passes),
    .overflows       (overflows)
  );

  // ==========================================================================
  // Lane tiles
  // ==========================================================================
  logic [LANES-1:0][1:0] tile_scan_in;
  logic [LANES-1:0][1:0] tile_scan_out;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    // tile row j holds lanes 2j, 2j+1, 2j+8 and 2j+9
    localparam int ROW = (lane % 8) / 2;

    gsr_lane u_lane (
      .clk         (clk),
      .rst         (core_rst),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (tile_scan_in[lane]),
      .scan_out    (tile_scan_out[lane]),
      .lane_row    (4'(lane)),
      .cmd         (row_cmd[ROW]),
      .cmd_index   (row_index[ROW]),
      .cmd_group   (row_group[ROW]),
      .cmd_rec     (row_rec[ROW]),
      .cache_rdata (lane_cache_rdata[lane]),
      .dloss_we    (lane_dloss_we[lane]),
      .dloss_pixel (lane_dloss_pixel[lane]),
      .dloss_data  (lane_dloss_data[lane]),
      .pix_valid   (lane_pix_valid[lane]),
      .pix_data    (lane_pix_data[lane]),
      .sum_valid   (lane_sum_valid[lane]),
      .sum_data    (lane_sum_data[lane])
    );
  end

  // ==========================================================================
  // Scan threading
  // ==========================================================================
  // Chain k runs through both chains of tile 2k and then of tile 2k+1. The
  // top's own flops are stitched in between the tiles and scan_out after
  // placement.
  for (genvar chain = 0; chain < 8; chain++) begin : g_chain
    assign tile_scan_in[2 * chain][0]     = scan_in[chain];
    assign tile_scan_in[2 * chain][1]     = tile_scan_out[2 * chain][0];
    assign tile_scan_in[2 * chain + 1][0] = tile_scan_out[2 * chain][1];
    assign tile_scan_in[2 * chain + 1][1] = tile_scan_out[2 * chain + 1][0];
    assign scan_out[chain]                = tile_scan_out[2 * chain + 1][1];
  end

  // chain 8 holds only cfg_clk flops of the top
  assign scan_out[8] = 1'b0;

endmodule
