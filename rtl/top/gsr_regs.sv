// ============================================================================
// gsr_regs.sv -- register file in the core clock domain
// ============================================================================

module gsr_regs
  import gsr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        access,
  input  logic        write,
  input  logic [5:0]  word,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  input  logic        pass_active,
  input  logic        backward,
  input  logic        load_phase,
  input  logic [5:0]  error_set,
  input  logic [15:0] items,
  input  logic [15:0] forward_passes,
  input  logic [15:0] backward_passes,
  input  logic [15:0] overflows
);

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [5:0] WORD_ID       = 6'h00;
  localparam logic [5:0] WORD_CONFIG   = 6'h01;
  localparam logic [5:0] WORD_STATUS   = 6'h02;
  localparam logic [5:0] WORD_ERROR    = 6'h03;
  localparam logic [5:0] WORD_ITEMS    = 6'h04;
  localparam logic [5:0] WORD_PASSES   = 6'h05;
  localparam logic [5:0] WORD_OVERFLOW = 6'h06;
  localparam logic [5:0] WORD_SCRATCH  = 6'h07;

  localparam logic [31:0] ID_VALUE     = 32'h4753_5201;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(ENTRIES), 8'(LANES), 8'(PIXELS)};

  // ==========================================================================
  // Writable state
  // ==========================================================================
  logic [5:0]  error;
  logic [31:0] scratch;
  logic [5:0]  error_clear;

  // a new error wins over a clear in the same cycle
  assign error_clear = (access && write && word == WORD_ERROR) ? write_data[5:0] : 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      error   <= 6'd0;
      scratch <= 32'd0;
    end else begin
      error <= (error & ~error_clear) | error_set;
      if (access && write && word == WORD_SCRATCH)
        scratch <= write_data;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================
  always_comb begin
    case (word)
      WORD_ID:       read_data = ID_VALUE;
      WORD_CONFIG:   read_data = CONFIG_VALUE;
      WORD_STATUS:   read_data = {29'd0, load_phase, backward, pass_active};
      WORD_ERROR:    read_data = {26'd0, error};
      WORD_ITEMS:    read_data = {16'd0, items};
      WORD_PASSES:   read_data = {backward_passes, forward_passes};
      WORD_OVERFLOW: read_data = {16'd0, overflows};
      WORD_SCRATCH:  read_data = scratch;
      default:       read_data = 32'd0;
    endcase
  end

endmodule
