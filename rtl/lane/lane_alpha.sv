// ============================================================================
// lane_alpha.sv -- Gaussian alpha of one pixel per cycle
// ============================================================================

module lane_alpha (
  input  logic        clk,
  input  logic [3:0]  lane_row,
  input  logic [3:0]  column,
  input  logic [15:0] mean_x,
  input  logic [15:0] mean_y,
  input  logic [15:0] conic_a,
  input  logic [15:0] conic_b,
  input  logic [15:0] conic_c,
  input  logic [11:0] opacity,
  output logic [16:0] gauss,
  output logic [15:0] alpha,
  output logic        clamped,
  output logic        skip
);

  localparam logic [15:0] ALPHA_MAX  = 16'd64881;
  localparam logic [15:0] ALPHA_SKIP = 16'd257;

  // ==========================================================================
  // Offsets and window
  // ==========================================================================
  logic signed [16:0] offset_y;
  logic               window_y;
  logic [15:0]        mean_x_held;
  logic signed [16:0] offset_x;
  logic signed [16:0] offset_x_next;
  logic signed [16:0] offset_y_next;
  logic signed [15:0] offset_y_late;
  logic               window;

  assign offset_y_next = $signed({5'd0, lane_row, 8'h80}) - $signed({mean_y[15], mean_y});
  assign offset_x_next = $signed({5'd0, column, 8'h80}) - $signed({mean_x_held[15], mean_x_held});

  always_ff @(posedge clk) begin
    offset_y    <= offset_y_next;
    window_y    <= (offset_y_next >= -17'sd32767) && (offset_y_next <= 17'sd32767);
    mean_x_held <= mean_x;
  end

  always_ff @(posedge clk) begin
    offset_x      <= offset_x_next;
    window        <= window_y && (offset_x_next >= -17'sd32767) && (offset_x_next <= 17'sd32767);
    offset_y_late <= offset_y[15:0];
  end

  // ==========================================================================
  // Squared offsets
  // ==========================================================================
  logic [23:0] square_x;
  logic [24:0] mixed;
  logic [23:0] square_y;
  logic [23:0] square_y_late;

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (16), .SHIFT (6), .OUT_WIDTH (24), .STAGES (2)
  ) u_square_x (
    .clk     (clk),
    .a       (offset_x[15:0]),
    .b       (offset_x[15:0]),
    .product (square_x)
  );

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (16), .SHIFT (6), .OUT_WIDTH (25), .STAGES (2)
  ) u_mixed (
    .clk     (clk),
    .a       (offset_x[15:0]),
    .b       (offset_y_late),
    .product (mixed)
  );

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (16), .SHIFT (6), .OUT_WIDTH (24), .STAGES (2)
  ) u_square_y (
    .clk     (clk),
    .a       (offset_y[15:0]),
    .b       (offset_y[15:0]),
    .product (square_y)
  );

  always_ff @(posedge clk) begin
    square_y_late <= square_y;
  end

  // ==========================================================================
  // Quadratic form
  // ==========================================================================
  logic [39:0] term_a;
  logic [40:0] term_b;
  logic [39:0] term_c;

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (24), .B_SIGNED (1'b0), .OUT_WIDTH (40), .STAGES (3)
  ) u_term_a (
    .clk     (clk),
    .a       (conic_a),
    .b       (square_x),
    .product (term_a)
  );

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (25), .OUT_WIDTH (41), .STAGES (3)
  ) u_term_b (
    .clk     (clk),
    .a       (conic_b),
    .b       (mixed),
    .product (term_b)
  );

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (24), .B_SIGNED (1'b0), .OUT_WIDTH (40), .STAGES (3)
  ) u_term_c (
    .clk     (clk),
    .a       (conic_c),
    .b       (square_y_late),
    .product (term_c)
  );

  logic [4:0]         window_pipe;
  logic signed [42:0] quad_sum;
  logic signed [42:0] quad_biased;
  logic signed [30:0] quad_shifted;
  logic [30:0]        quad_rounded;
  logic [14:0]        quad;
  logic               quad_skip;

  always_ff @(posedge clk) begin
    window_pipe <= {window_pipe[3:0], window};
  end

  assign quad_sum     = 43'(signed'(term_a)) + (43'(signed'(term_b)) <<< 1) + 43'(signed'(term_c));
  assign quad_biased  = quad_sum + 43'sd2048;
  assign quad_shifted = 31'(quad_biased >>> 12);
  assign quad_rounded = {quad_shifted[30:1], quad_shifted[0] & (|quad_biased[11:0])};

  always_ff @(posedge clk) begin
    quad      <= quad_rounded[30] ? 15'd0 : quad_rounded[14:0];
    quad_skip <= !window_pipe[4] || (!quad_rounded[30] && (|quad_rounded[29:15]));
  end

  // ==========================================================================
  // Exponent and opacity
  // ==========================================================================
  logic [15:0] raw_alpha;
  logic [3:0]  skip_pipe;

  lane_exp u_exp (
    .clk   (clk),
    .quad  (quad),
    .gauss (gauss)
  );

  lane_mult #(
    .A_WIDTH (12), .B_WIDTH (17), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
    .SHIFT (12), .OUT_WIDTH (16), .STAGES (2)
  ) u_raw_alpha (
    .clk     (clk),
    .a       (opacity),
    .b       (gauss),
    .product (raw_alpha)
  );

  always_ff @(posedge clk) begin
    skip_pipe <= {skip_pipe[2:0], quad_skip};
  end

  always_ff @(posedge clk) begin
    alpha   <= (raw_alpha > ALPHA_MAX) ? ALPHA_MAX : raw_alpha;
    clamped <= raw_alpha > ALPHA_MAX;
    skip    <= skip_pipe[3] || (raw_alpha <= ALPHA_SKIP);
  end

endmodule
