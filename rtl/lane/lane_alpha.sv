// ============================================================================
// lane_alpha.sv -- Gaussian alpha of one pixel per cycle
// ============================================================================

module lane_alpha (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [3:0]  lane_row,
  input  logic [3:0]  column,

  // item at the command edge
  input  logic [15:0] mean_x,
  input  logic [15:0] mean_y,
  input  logic [15:0] conic_a,
  input  logic [15:0] conic_b,
  input  logic [15:0] conic_c,

  // item when pixel 0 reaches the form and the opacity
  input  logic [15:0] conic_a_late,
  input  logic [11:0] opacity,

  output logic [16:0] gauss,
  output logic [15:0] alpha,
  output logic        clamped,
  output logic        skip
);

  localparam logic [15:0] ALPHA_MAX  = 16'd64881;
  localparam logic [15:0] ALPHA_SKIP = 16'd257;

  // ==========================================================================
  // Window
  // ==========================================================================
  logic signed [16:0] offset_y;
  logic               window_y;
  logic [15:0]        mean_x_held;
  logic signed [16:0] offset_x;
  logic               window;
  logic [7:0]         window_pipe;

  assign offset_y = $signed({5'd0, lane_row, 8'h80}) - $signed({mean_y[15], mean_y});
  assign offset_x = $signed({5'd0, column, 8'h80}) - $signed({mean_x_held[15], mean_x_held});

  always_ff @(posedge clk) begin
    window_y    <= (offset_y >= -17'sd32767) && (offset_y <= 17'sd32767);
    mean_x_held <= mean_x;
  end

  always_ff @(posedge clk) begin
    window      <= window_y && (offset_x >= -17'sd32767) && (offset_x <= 17'sd32767);
    window_pipe <= {window_pipe[6:0], window};
  end

  // ==========================================================================
  // Item products for pixel 0
  // ==========================================================================
  // Two multipliers take turns in the cycles after the command edge: the
  // first forms the squared offsets and the slope of the form, the second
  // weights the squares by the conic. The next command comes eight cycles on
  // at the earliest, after the last of these turns.
  logic [8:0]         start_pipe;
  logic signed [16:0] start_x;
  logic [16:0]        offset_a;
  logic [16:0]        offset_b;
  logic [33:0]        offset_product;
  logic [33:0]        offset_biased;
  logic [27:0]        offset_rounded;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pipe <= '0;
    end else begin
      start_pipe <= {start_pipe[7:0], start};
    end
  end

  assign start_x = 17'sd128 - $signed({mean_x[15], mean_x});

  always_comb begin
    case (1'b1)
      start_pipe[0] : begin offset_a = start_x;                   offset_b = offset_y; end
      start_pipe[1] : begin offset_a = offset_y;                  offset_b = offset_y; end
      start_pipe[2] : begin offset_a = {conic_a[15], conic_a};    offset_b = start_x;  end
      start_pipe[3] : begin offset_a = {conic_b[15], conic_b};    offset_b = offset_y; end
      default       : begin offset_a = start_x;                   offset_b = start_x;  end
    endcase
  end

  lane_mult #(
    .A_WIDTH (17), .B_WIDTH (17), .OUT_WIDTH (34), .STAGES (2)
  ) u_offset (
    .clk     (clk),
    .a       (offset_a),
    .b       (offset_b),
    .product (offset_product)
  );

  // rne(offset_product, 6) for the squares and the mixed term
  assign offset_biased  = offset_product + 34'd32;
  assign offset_rounded = {offset_biased[33:7], offset_biased[6] & (|offset_biased[5:0])};

  logic signed [25:0] square_x_start;
  logic signed [25:0] mixed_start;
  logic signed [25:0] square_y_start;
  logic signed [33:0] slope_start;

  always_ff @(posedge clk) begin
    if (start_pipe[1]) begin
      square_x_start <= offset_rounded[25:0];
    end
    if (start_pipe[2]) begin
      mixed_start <= offset_rounded[25:0];
    end
    if (start_pipe[3]) begin
      square_y_start <= offset_rounded[25:0];
    end
    if (start_pipe[4]) begin
      slope_start <= offset_product + (34'(signed'(conic_a)) <<< 7);
    end
    if (start_pipe[5]) begin
      slope_start <= slope_start + offset_product;
    end
  end

  logic [15:0] weight_a;
  logic [25:0] weight_b;
  logic [41:0] weight_product;

  always_comb begin
    case (1'b1)
      start_pipe[3] : begin weight_a = conic_b; weight_b = mixed_start;    end
      start_pipe[4] : begin weight_a = conic_c; weight_b = square_y_start; end
      default       : begin weight_a = conic_a; weight_b = square_x_start; end
    endcase
  end

  lane_mult #(
    .A_WIDTH (16), .B_WIDTH (26), .OUT_WIDTH (42), .STAGES (3)
  ) u_weight (
    .clk     (clk),
    .a       (weight_a),
    .b       (weight_b),
    .product (weight_product)
  );

  logic signed [43:0] quad_start;

  always_ff @(posedge clk) begin
    if (start_pipe[5]) begin
      quad_start <= 44'(signed'(weight_product));
    end
    if (start_pipe[6]) begin
      quad_start <= quad_start + (44'(signed'(weight_product)) <<< 1);
    end
    if (start_pipe[7]) begin
      quad_start <= quad_start + 44'(signed'(weight_product));
    end
  end

  // ==========================================================================
  // Quadratic form along the row
  // ==========================================================================
  // Unrounded, the form is a quadratic in the column and steps exactly by
  // second differences; each step adds a multiple of 64 with an even quotient
  // to the squares, so their rounding moves with it.
  logic signed [43:0] quad_sum;
  logic signed [43:0] quad_step;

  always_ff @(posedge clk) begin
    if (start_pipe[8]) begin
      quad_sum  <= quad_start;
      quad_step <= 44'(slope_start) <<< 3;
    end else begin
      quad_sum  <= quad_sum + quad_step;
      quad_step <= quad_step + (44'(signed'(conic_a_late)) <<< 11);
    end
  end

  logic signed [43:0] quad_biased;
  logic signed [31:0] quad_shifted;
  logic [31:0]        quad_rounded;
  logic [14:0]        quad;
  logic               quad_skip;

  assign quad_biased  = quad_sum + 44'sd2048;
  assign quad_shifted = 32'(quad_biased >>> 12);
  assign quad_rounded = {quad_shifted[31:1], quad_shifted[0] & (|quad_biased[11:0])};

  always_ff @(posedge clk) begin
    quad      <= quad_rounded[31] ? 15'd0 : quad_rounded[14:0];
    quad_skip <= !window_pipe[7] || (!quad_rounded[31] && (|quad_rounded[30:15]));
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
