// ============================================================================
// lane_recip.sv -- table-seeded reciprocal of one minus alpha
// ============================================================================

module lane_recip (
  input  logic        clk,
  input  logic        backward_clk,
  input  logic [15:0] alpha,
  output logic [15:0] alpha_late,
  output logic [19:0] recip,
  output logic [22:0] gain
);

  `include "lane_seed_table.svh"

  // ==========================================================================
  // Normalize
  // ==========================================================================
  logic [15:0] remainder_next;
  logic [3:0]  lead_next;
  logic [15:0] remainder;
  logic [3:0]  lead;

  assign remainder_next = 16'd0 - alpha;

  always_comb begin
    lead_next = 4'd0;
    for (int index = 0; index < 16; index++) begin
      if (remainder_next[index]) begin
        lead_next = 4'(15 - index);
      end
    end
  end

  always_ff @(posedge backward_clk) begin
    remainder <= remainder_next;
    lead      <= lead_next;
  end

  // ==========================================================================
  // Seed and Newton step
  // ==========================================================================
  logic [15:0] normal;
  logic [16:0] seed;
  logic [16:0] seed_late [2];
  logic [16:0] error;
  logic [16:0] refined;
  logic [3:0]  lead_pipe [5];

  always_ff @(posedge backward_clk) begin
    normal <= remainder << lead;
    seed   <= seed_entry(7'((remainder << lead) >> 8));
  end

  // 131072 - rne(normal * seed, 16), folded into one rounding
  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (17), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
    .SHIFT (16), .NEGATE (1'b1), .OFFSET (64'd1 << 33), .OUT_WIDTH (17), .STAGES (2)
  ) u_error (
    .clk     (backward_clk),
    .a       (normal),
    .b       (seed),
    .product (error)
  );

  // Delay lines hold the complement in every other stage, so that each flop
  // drives the next without an inverter between them.
  always_ff @(posedge backward_clk) begin
    seed_late[0] <= ~seed;
    seed_late[1] <= ~seed_late[0];
  end

  lane_mult #(
    .A_WIDTH (17), .B_WIDTH (17), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
    .SHIFT (16), .OUT_WIDTH (17), .STAGES (2)
  ) u_refined (
    .clk     (backward_clk),
    .a       (seed_late[1]),
    .b       (error),
    .product (refined)
  );

  always_ff @(posedge backward_clk) begin
    lead_pipe[0] <= ~lead;
    for (int index = 1; index < 5; index++) begin
      lead_pipe[index] <= ~lead_pipe[index-1];
    end
  end

  // ==========================================================================
  // Reciprocal and gain
  // ==========================================================================
  logic [19:0] recip_early;
  logic [19:0] recip_pipe [2];
  logic [15:0] alpha_pipe [9];

  // R is y1 << s; it is passed on as s above y1, which the products take as
  // a mantissa and a power of two. recip_early holds the complement as well.
  always_ff @(posedge backward_clk) begin
    recip_early <= ~{~lead_pipe[4][2:0], refined};
  end

  always_ff @(posedge clk) begin
    alpha_pipe[0] <= ~alpha;
    for (int index = 1; index < 9; index++) begin
      alpha_pipe[index] <= ~alpha_pipe[index-1];
    end
  end

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (20), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
    .SHIFT (16), .OUT_WIDTH (23), .STAGES (3), .SCALE_BITS (3)
  ) u_gain (
    .clk     (backward_clk),
    .a       (~alpha_pipe[6]),
    .b       (~recip_early),
    .product (gain)
  );

  always_ff @(posedge backward_clk) begin
    recip_pipe[0] <= ~recip_early;
    recip_pipe[1] <= ~recip_pipe[0];
    recip         <= ~recip_pipe[1];
  end

  always_ff @(posedge clk) begin
    alpha_late <= ~alpha_pipe[8];
  end

endmodule
