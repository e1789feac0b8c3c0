// ============================================================================
// lane_exp.sv -- table exponent of minus half the quadratic form
// ============================================================================

module lane_exp (
  input  logic        clk,
  input  logic [14:0] quad,
  output logic [16:0] gauss
);

  `include "lane_exp_table.svh"

  logic [28:0] entry;
  logic [16:0] base;
  logic [18:0] slope;
  logic [18:0] biased;
  logic [11:0] drop;

  assign entry = exp_entry(quad[14:7]);

  always_ff @(posedge clk) begin
    base  <= entry[28:12];
    slope <= entry[11:0] * quad[6:0];
  end

  // rne(slope, 7) by the tie rule of lane_mult
  assign biased = slope + 19'd64;
  assign drop   = {biased[18:8], biased[7] & (|biased[6:0])};

  always_ff @(posedge clk) begin
    gauss <= base - 17'(drop);
  end

endmodule
