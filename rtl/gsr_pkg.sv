// ============================================================================
// gsr_pkg.sv -- shared sizes, codes and latencies
// ============================================================================

`ifndef GSR_PIXELS
`define GSR_PIXELS 8
`endif

package gsr_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES   = 16;
  localparam int PIXELS  = `GSR_PIXELS;
  localparam int ENTRIES = 16;
  localparam int WAYS    = 4;
  localparam int SRAMS   = 8;

  // ==========================================================================
  // Gaussian stream record kinds (s_gauss_tuser)
  // ==========================================================================
  localparam logic [2:0] KIND_HEADER = 3'd0;
  localparam logic [2:0] KIND_GAUSS  = 3'd1;
  localparam logic [2:0] KIND_BEGIN  = 3'd2;
  localparam logic [2:0] KIND_END    = 3'd3;
  localparam logic [2:0] KIND_GROUP  = 3'd4;

  // ==========================================================================
  // Lane commands
  // ==========================================================================
  localparam logic [3:0] CMD_NONE   = 4'd0;
  localparam logic [3:0] CMD_FINIT  = 4'd1;
  localparam logic [3:0] CMD_FGAUSS = 4'd2;
  localparam logic [3:0] CMD_FBEGIN = 4'd3;
  localparam logic [3:0] CMD_FEND   = 4'd4;
  localparam logic [3:0] CMD_COLOR  = 4'd5;
  localparam logic [3:0] CMD_BINIT  = 4'd6;
  localparam logic [3:0] CMD_BGAUSS = 4'd7;
  localparam logic [3:0] CMD_BGROUP = 4'd8;

  // ==========================================================================
  // Error bits
  // ==========================================================================
  localparam int ERR_NOBEGIN = 0;
  localparam int ERR_NESTED  = 1;
  localparam int ERR_OPEN    = 2;
  localparam int ERR_MISS    = 3;
  localparam int ERR_KIND    = 4;
  localparam int ERR_DLOSS   = 5;

  // ==========================================================================
  // Lane latencies, in cycles after the command edge t0
  // ==========================================================================
  // pixel p's word on pix_data at LANE_PIX_LAT + p
  localparam int LANE_PIX_LAT   = 34;
  // first of the three sum beats on sum_data
  localparam int LANE_SUM_LAT   = PIXELS + 50;
  // pixel p's cache word must be at cache_rdata before edge LANE_CACHE_LAT + p
  localparam int LANE_CACHE_LAT = 32;

endpackage
