// ============================================================================
// lane_grad.sv -- backward gradients and lane sums
// ============================================================================

module lane_grad
  import gsr_pkg::*;
(
  input  logic             clk,
  input  logic             data_clk,
  input  logic             rst,
  input  logic [3:0]       lane_row,

  // control and item, one stage after the state write
  input  logic             valid,
  input  logic             first,
  input  logic             last,
  input  logic [3:0]       command,
  input  logic [15:0]      mean_x,
  input  logic [15:0]      mean_y,
  input  logic [15:0]      conic_a,
  input  logic [15:0]      conic_b,
  input  logic [15:0]      conic_c,
  input  logic [11:0]      opacity,
  input  logic [2:0][11:0] shade,

  // state read in the write cycle
  input  logic [2:0][25:0] late_behind,
  input  logic [2:0][15:0] late_loss,

  // pixel terms, one stage after the state write
  input  logic [24:0]      weight,
  input  logic [19:0]      recip,
  input  logic [24:0]      transmit_ahead,
  input  logic             active,
  input  logic             clamped,
  input  logic [16:0]      gauss,

  output logic             busy,
  output logic             sum_valid,
  output logic [95:0]      sum_data
);

  // ==========================================================================
  // Control pipeline, index 0 one stage after the inputs
  // ==========================================================================
  localparam int DEPTH = 19;

  logic [DEPTH-1:0] valid_pipe;
  logic [DEPTH-1:0] first_pipe;
  logic [DEPTH-1:0] done_pipe;
  logic [DEPTH-1:0] backward_pipe;
  logic [DEPTH-1:0] active_pipe;
  logic [DEPTH-1:0] clamped_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe    <= '0;
      first_pipe    <= '0;
      done_pipe     <= '0;
      backward_pipe <= '0;
    end else begin
      valid_pipe    <= {valid_pipe[DEPTH-2:0], valid};
      first_pipe    <= {first_pipe[DEPTH-2:0], valid && first};
      done_pipe     <= {done_pipe[DEPTH-2:0], valid && last && command == CMD_BGAUSS};
      backward_pipe <= {backward_pipe[DEPTH-2:0], valid && command == CMD_BGAUSS};
    end
  end

  // Every register below runs on data_clk, which runs while busy or while
  // the lane's earlier stages hold a backward Gaussian.
  assign busy = |backward_pipe;

  // Delay lines here hold the complement in every other stage, so that each
  // flop drives the next without an inverter between them.
  always_ff @(posedge data_clk) begin
    active_pipe  <= ~{active_pipe[DEPTH-2:0], active};
    clamped_pipe <= ~{clamped_pipe[DEPTH-2:0], clamped};
  end

  // ==========================================================================
  // Item fields
  // ==========================================================================
  logic [2:0][11:0] shade_late;
  logic [11:0]      opacity_late;
  logic [15:0]      offset_y_late;
  logic [15:0]      conic_a_late;
  logic [15:0]      conic_b_late;
  logic [15:0]      offset_y_row;
  logic [15:0]      conic_a_row;
  logic [15:0]      conic_b_row;

  always_ff @(posedge data_clk) begin
    shade_late <= shade;
  end

  // loaded with pixel 0, at most eight stages apart
  always_ff @(posedge data_clk) begin
    if (first_pipe[6]) begin
      opacity_late  <= opacity;
      offset_y_late <= 16'({lane_row, 8'h80} - mean_y);
      conic_a_late  <= conic_a;
      conic_b_late  <= conic_b;
    end
    if (first_pipe[8]) begin
      offset_y_row <= ~offset_y_late;
      conic_a_row  <= ~conic_a_late;
      conic_b_row  <= ~conic_b_late;
    end
  end

  // ==========================================================================
  // Colour gradients and background behind
  // ==========================================================================
  logic [2:0][18:0] behind;
  logic [2:0][15:0] loss;
  logic [2:0][15:0] loss_pipe [4];
  logic [24:0]      transmit;
  logic [2:0][24:0] behind_ahead;
  logic [2:0][20:0] color_gradient;
  logic [2:0][15:0] own;

  // rne(B, 8) as the state is read
  for (genvar channel = 0; channel < 3; channel++) begin : g_behind
    logic [26:0] biased;

    assign biased = 27'(late_behind[channel]) + 27'd128;

    always_ff @(posedge data_clk) begin
      behind[channel] <= {biased[26:9], biased[8] & (|biased[7:0])};
    end
  end

  always_ff @(posedge data_clk) begin
    loss     <= late_loss;
    transmit <= transmit_ahead;
  end

  always_ff @(posedge data_clk) begin
    loss_pipe[0] <= ~loss;
    for (int stage = 1; stage < 4; stage++) begin
      loss_pipe[stage] <= ~loss_pipe[stage-1];
    end
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    lane_mult #(
      .A_WIDTH (19), .B_WIDTH (20), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
      .SHIFT (16), .OUT_WIDTH (25), .STAGES (3), .SCALE_BITS (3)
    ) u_behind_ahead (
      .clk     (data_clk),
      .a       (behind[channel]),
      .b       (recip),
      .product (behind_ahead[channel])
    );

    lane_mult #(
      .A_WIDTH (25), .B_WIDTH (16), .A_SIGNED (1'b0),
      .SHIFT (20), .OUT_WIDTH (21), .STAGES (3)
    ) u_color_gradient (
      .clk     (data_clk),
      .a       (weight),
      .b       (loss[channel]),
      .product (color_gradient[channel])
    );

    lane_mult #(
      .A_WIDTH (25), .B_WIDTH (12), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
      .SHIFT (20), .OUT_WIDTH (16), .STAGES (2)
    ) u_own (
      .clk     (data_clk),
      .a       (transmit),
      .b       (shade_late[channel]),
      .product (own[channel])
    );
  end

  // ==========================================================================
  // Alpha gradient
  // ==========================================================================
  logic [2:0][25:0] difference;
  logic [2:0][29:0] alpha_term;
  logic [31:0]      alpha_sum;
  logic [23:0]      alpha_gradient;

  always_ff @(posedge data_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      difference[channel] <= ~(26'(own[channel]) - 26'(behind_ahead[channel]));
    end
  end

  for (genvar channel = 0; channel < 3; channel++) begin : g_alpha_term
    lane_mult #(
      .A_WIDTH (26), .B_WIDTH (16),
      .SHIFT (12), .OUT_WIDTH (30), .STAGES (3)
    ) u_alpha_term (
      .clk     (data_clk),
      .a       (~difference[channel]),
      .b       (loss_pipe[3][channel]),
      .product (alpha_term[channel])
    );
  end

  assign alpha_sum = 32'(signed'(alpha_term[0])) + 32'(signed'(alpha_term[1])) + 32'(signed'(alpha_term[2]));

  always_ff @(posedge data_clk) begin
    if (active_pipe[6] || !clamped_pipe[6]) begin
      alpha_gradient <= '0;
    end else if ($signed(alpha_sum) > 32'sd8388607) begin
      alpha_gradient <= 24'h7FFFFF;
    end else if ($signed(alpha_sum) < -32'sd8388608) begin
      alpha_gradient <= 24'h800000;
    end else begin
      alpha_gradient <= alpha_sum[23:0];
    end
  end

  // ==========================================================================
  // Opacity and quadratic-form gradients
  // ==========================================================================
  logic [16:0] gauss_pipe [2];
  logic [23:0] gauss_gradient;
  logic [24:0] opacity_gradient;

  always_ff @(posedge data_clk) begin
    gauss_pipe[0] <= ~gauss;
    gauss_pipe[1] <= ~gauss_pipe[0];
  end

  lane_mult #(
    .A_WIDTH (24), .B_WIDTH (12), .B_SIGNED (1'b0),
    .SHIFT (12), .OUT_WIDTH (24), .STAGES (2)
  ) u_gauss_gradient (
    .clk     (data_clk),
    .a       (alpha_gradient),
    .b       (opacity_late),
    .product (gauss_gradient)
  );

  lane_mult #(
    .A_WIDTH (24), .B_WIDTH (17), .B_SIGNED (1'b0),
    .SHIFT (16), .OUT_WIDTH (25), .STAGES (3)
  ) u_opacity_gradient (
    .clk     (data_clk),
    .a       (alpha_gradient),
    .b       (gauss),
    .product (opacity_gradient)
  );

  // minus the quadratic-form gradient, below 2^22 in magnitude
  logic [22:0]      quad_product;
  logic [4:0][22:0] quad_copy;

  lane_mult #(
    .A_WIDTH (24), .B_WIDTH (17), .B_SIGNED (1'b0),
    .SHIFT (17), .OUT_WIDTH (23), .STAGES (2)
  ) u_quad_gradient (
    .clk     (data_clk),
    .a       (gauss_gradient),
    .b       (gauss_pipe[1]),
    .product (quad_product)
  );

  // One copy for each of the five products below, to spare the fan-out. The
  // copies and the difference hold the complement, which the products take
  // from the flops' inverted outputs.
  always_ff @(posedge data_clk) begin
    for (int term = 0; term < 5; term++) begin
      quad_copy[term] <= ~quad_product;
    end
  end

  // ==========================================================================
  // Item products for pixel 0, one multiplier over seven cycles
  // ==========================================================================
  logic signed [16:0] start_x;
  logic signed [16:0] start_y;
  logic [16:0]        factor_a;
  logic [16:0]        factor_b;
  logic [33:0]        item_product;
  logic [33:0]        item_biased;
  logic [27:0]        item_rounded;

  assign start_x = 17'sd128 - 17'(signed'(mean_x));
  assign start_y = $signed({5'd0, lane_row, 8'h80}) - 17'(signed'(mean_y));

  always_comb begin
    case (1'b1)
      first_pipe[1] : begin factor_a = start_x;                 factor_b = start_y; end
      first_pipe[2] : begin factor_a = start_y;                 factor_b = start_y; end
      first_pipe[3] : begin factor_a = 17'(signed'(conic_a));   factor_b = start_x; end
      first_pipe[4] : begin factor_a = 17'(signed'(conic_b));   factor_b = start_y; end
      first_pipe[5] : begin factor_a = 17'(signed'(conic_b));   factor_b = start_x; end
      first_pipe[6] : begin factor_a = 17'(signed'(conic_c));   factor_b = start_y; end
      default       : begin factor_a = start_x;                 factor_b = start_x; end
    endcase
  end

  lane_mult #(
    .A_WIDTH (17), .B_WIDTH (17), .OUT_WIDTH (34), .STAGES (2)
  ) u_item (
    .clk     (data_clk),
    .a       (factor_a),
    .b       (factor_b),
    .product (item_product)
  );

  // rne(item_product, 6) for the squares and the mixed term
  assign item_biased  = item_product + 34'd32;
  assign item_rounded = {item_biased[33:7], item_biased[6] & (|item_biased[5:0])};

  logic signed [16:0] start_x_held;
  logic signed [25:0] square_x_start;
  logic signed [25:0] mixed_start;
  logic [23:0]        square_y_start;
  logic signed [32:0] slope_x_start;
  logic signed [32:0] slope_y_start;

  always_ff @(posedge data_clk) begin
    if (first_pipe[2]) begin
      start_x_held   <= start_x;
      square_x_start <= item_rounded[25:0];
    end
    if (first_pipe[3]) begin
      mixed_start <= item_rounded[25:0];
    end
    if (first_pipe[4]) begin
      square_y_start <= ~item_rounded[23:0];
    end
    if (first_pipe[5]) begin
      slope_x_start <= item_product[32:0];
    end
    if (first_pipe[6]) begin
      slope_x_start <= slope_x_start + item_product[32:0];
    end
    if (first_pipe[7]) begin
      slope_y_start <= item_product[32:0];
    end
    if (first_pipe[8]) begin
      slope_y_start <= slope_y_start + item_product[32:0];
    end
  end

  // ==========================================================================
  // Pixel offsets along the row
  // ==========================================================================
  // Each step adds a multiple of 64 with an even quotient to the unrounded
  // square and mixed term, so their rounded values step exactly as well.
  logic signed [16:0] offset_x;
  logic signed [25:0] square_x;
  logic signed [25:0] mixed;
  logic signed [32:0] slope_x_sum;
  logic signed [32:0] slope_y_sum;

  always_ff @(posedge data_clk) begin
    if (first_pipe[9]) begin
      offset_x    <= start_x_held;
      square_x    <= square_x_start;
      mixed       <= mixed_start;
      slope_x_sum <= slope_x_start;
      slope_y_sum <= slope_y_start;
    end else if (valid_pipe[9]) begin
      offset_x    <= offset_x + 17'sd256;
      square_x    <= square_x + (26'(offset_x) <<< 3) + 26'sd1024;
      mixed       <= mixed + (26'(signed'(~offset_y_row)) <<< 2);
      slope_x_sum <= slope_x_sum + (33'(signed'(~conic_a_row)) <<< 8);
      slope_y_sum <= slope_y_sum + (33'(signed'(~conic_b_row)) <<< 8);
    end
  end

  logic signed [32:0] slope_x_biased;
  logic signed [32:0] slope_y_biased;
  logic [20:0]        slope_x_early;
  logic [20:0]        slope_y_early;
  logic [20:0]        slope_x;
  logic [20:0]        slope_y;
  logic [23:0]        square_x_early;
  logic [24:0]        mixed_early;
  logic [23:0]        square_x_late;
  logic [24:0]        mixed_late;
  logic [23:0]        square_y_late;

  assign slope_x_biased = slope_x_sum + 33'sd2048;
  assign slope_y_biased = slope_y_sum + 33'sd2048;

  always_ff @(posedge data_clk) begin
    slope_x_early  <= ~{slope_x_biased[32:13], slope_x_biased[12] & (|slope_x_biased[11:0])};
    slope_y_early  <= ~{slope_y_biased[32:13], slope_y_biased[12] & (|slope_y_biased[11:0])};
    square_x_early <= ~square_x[23:0];
    mixed_early    <= ~mixed[24:0];
  end

  always_ff @(posedge data_clk) begin
    slope_x       <= ~slope_x_early;
    slope_y       <= ~slope_y_early;
    square_x_late <= ~square_x_early;
    mixed_late    <= ~mixed_early;
  end

  always_ff @(posedge data_clk) begin
    if (first_pipe[11]) begin
      square_y_late <= ~square_y_start;
    end
  end

  // ==========================================================================
  // Conic and mean gradients
  // ==========================================================================
  logic [4:0][39:0] shape_gradient;

  lane_mult #(
    .A_WIDTH (23), .B_WIDTH (24), .B_SIGNED (1'b0),
    .SHIFT (10), .NEGATE (1'b1), .OUT_WIDTH (40), .STAGES (3)
  ) u_conic_a (
    .clk     (data_clk),
    .a       (~quad_copy[0]),
    .b       (square_x_late),
    .product (shape_gradient[0])
  );

  lane_mult #(
    .A_WIDTH (23), .B_WIDTH (25),
    .SHIFT (9), .NEGATE (1'b1), .OUT_WIDTH (40), .STAGES (3)
  ) u_conic_b (
    .clk     (data_clk),
    .a       (~quad_copy[1]),
    .b       (mixed_late),
    .product (shape_gradient[1])
  );

  lane_mult #(
    .A_WIDTH (23), .B_WIDTH (24), .B_SIGNED (1'b0),
    .SHIFT (10), .NEGATE (1'b1), .OUT_WIDTH (40), .STAGES (3)
  ) u_conic_c (
    .clk     (data_clk),
    .a       (~quad_copy[2]),
    .b       (square_y_late),
    .product (shape_gradient[2])
  );

  lane_mult #(
    .A_WIDTH (23), .B_WIDTH (21),
    .SHIFT (7), .OUT_WIDTH (40), .STAGES (3)
  ) u_mean_x (
    .clk     (data_clk),
    .a       (~quad_copy[3]),
    .b       (slope_x),
    .product (shape_gradient[3])
  );

  lane_mult #(
    .A_WIDTH (23), .B_WIDTH (21),
    .SHIFT (7), .OUT_WIDTH (40), .STAGES (3)
  ) u_mean_y (
    .clk     (data_clk),
    .a       (~quad_copy[4]),
    .b       (slope_y),
    .product (shape_gradient[4])
  );

  // ==========================================================================
  // Lane sums
  // ==========================================================================
  logic [2:0][31:0] color_total;
  logic [31:0]      opacity_total;
  logic [4:0][31:0] shape_total;
  logic [4:0][31:0] shape_clipped;

  for (genvar term = 0; term < 5; term++) begin : g_clip
    logic signed [39:0] wide;

    assign wide = shape_gradient[term];

    always_comb begin
      if (wide > 40'sd2147483647) begin
        shape_clipped[term] = 32'h7FFFFFFF;
      end else if (wide < -40'sd2147483648) begin
        shape_clipped[term] = 32'h80000000;
      end else begin
        shape_clipped[term] = wide[31:0];
      end
    end
  end

  always_ff @(posedge data_clk) begin
    if (valid_pipe[2]) begin
      for (int channel = 0; channel < 3; channel++) begin
        color_total[channel] <= (first_pipe[2] ? 32'd0 : color_total[channel])
                              + (!active_pipe[2] ? 32'(signed'(color_gradient[channel])) : 32'd0);
      end
    end
    if (valid_pipe[10]) begin
      opacity_total <= ~((first_pipe[10] ? 32'd0 : ~opacity_total) + 32'(signed'(opacity_gradient)));
    end
    if (valid_pipe[15]) begin
      for (int term = 0; term < 5; term++) begin
        shape_total[term] <= ~((first_pipe[15] ? 32'd0 : ~shape_total[term]) + shape_clipped[term]);
      end
    end
  end

  // ==========================================================================
  // Sum beats
  // ==========================================================================
  // The opacity and shape totals hold the complement of their sums, as do
  // color_held and sum_inverse, so that no inverter sits between two of these
  // flops or between the last of them and the pins.
  logic [2:0][31:0] color_held;
  logic [2:0][31:0] color_late;
  logic [31:0]      opacity_held;
  logic [4:0][31:0] shape_held;

  logic [95:0]      sum_inverse;

  always_ff @(posedge data_clk) begin
    if (done_pipe[3]) begin
      color_held <= ~color_total;
    end
    if (done_pipe[11]) begin
      color_late   <= ~color_held;
      opacity_held <= ~opacity_total;
    end
    if (done_pipe[16]) begin
      shape_held <= ~shape_total;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= done_pipe[16] || done_pipe[17] || done_pipe[18];
    end
  end

  always_ff @(posedge data_clk) begin
    if (done_pipe[16]) begin
      sum_inverse <= ~color_late;
    end else if (done_pipe[17]) begin
      sum_inverse <= ~{shape_held[1], shape_held[0], opacity_held};
    end else begin
      sum_inverse <= ~{shape_held[4], shape_held[3], shape_held[2]};
    end
  end

  assign sum_data = ~sum_inverse;

endmodule
