// ============================================================================
// lane_mult.sv -- pipelined product rounded half to even
// ============================================================================

module lane_mult #(
  parameter int          A_WIDTH    = 16,
  parameter int          B_WIDTH    = 16,
  parameter bit          A_SIGNED   = 1'b1,
  parameter bit          B_SIGNED   = 1'b1,
  parameter int          SHIFT      = 0,
  parameter bit          NEGATE     = 1'b0,
  parameter logic [63:0] OFFSET     = '0,
  parameter int          OUT_WIDTH  = 32,
  parameter int          STAGES     = 2,
  parameter int          SCALE_BITS = 0
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [OUT_WIDTH-1:0] product
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  // With SCALE_BITS, the top bits of b count a left shift of the product, so
  // b stands for its low bits times two to that power.
  localparam int MANTISSA_WIDTH = B_WIDTH - SCALE_BITS;
  localparam int PRODUCT_WIDTH  = A_WIDTH + MANTISSA_WIDTH;
  localparam int FULL_WIDTH     = PRODUCT_WIDTH + 3 + (1 << SCALE_BITS) - 1;
  localparam int SCALE_WIDTH    = (SCALE_BITS > 0) ? SCALE_BITS : 1;

  localparam logic [FULL_WIDTH-1:0] HALF = (SHIFT > 0) ? FULL_WIDTH'(1) << (SHIFT - 1) : '0;
  localparam logic [FULL_WIDTH-1:0] BIAS = FULL_WIDTH'(OFFSET) + HALF;

  // ==========================================================================
  // Stage 1: product
  // ==========================================================================
  logic signed [A_WIDTH:0]         a_operand;
  logic signed [MANTISSA_WIDTH:0]  b_operand;
  logic signed [PRODUCT_WIDTH-1:0] full;
  logic [SCALE_WIDTH-1:0]          scale;

  assign a_operand = A_SIGNED ? {a[A_WIDTH-1], a} : {1'b0, a};
  assign b_operand = B_SIGNED ? {b[MANTISSA_WIDTH-1], b[MANTISSA_WIDTH-1:0]} : {1'b0, b[MANTISSA_WIDTH-1:0]};

  if (SCALE_BITS > 0) begin : g_scale
    always_ff @(posedge clk) begin
      scale <= b[B_WIDTH-1:MANTISSA_WIDTH];
    end
  end else begin : g_no_scale
    assign scale = '0;
  end

  // A plain three-stage product keeps its true value here, because the
  // stages behind it then alternate as a delay line does.
  if (SHIFT == 0 && OFFSET == '0 && !NEGATE && STAGES > 2) begin : g_plain_whole
    always_ff @(posedge clk) begin
      full <= PRODUCT_WIDTH'(a_operand * b_operand);
    end
  end else begin : g_whole
    // The register holds the complement, whose inverted output then gives
    // the product to the second stage without an inverter.
    logic [PRODUCT_WIDTH-1:0] full_inverse;

    always_ff @(posedge clk) begin
      full_inverse <= ~PRODUCT_WIDTH'(a_operand * b_operand);
    end

    assign full = ~full_inverse;
  end

  // ==========================================================================
  // Scale, sign, offset and rounding
  // ==========================================================================
  logic signed [FULL_WIDTH-1:0] extended;
  logic signed [FULL_WIDTH-1:0] total;
  logic signed [FULL_WIDTH-1:0] biased;
  logic signed [FULL_WIDTH-1:0] shifted;
  logic [FULL_WIDTH-1:0]        rounded;

  // A product of two unsigned operands fills all its bits and is extended
  // with zeros.
  if (A_SIGNED || B_SIGNED) begin : g_signed
    assign extended = FULL_WIDTH'(full);
  end else begin : g_unsigned
    assign extended = FULL_WIDTH'(unsigned'(full));
  end

  assign total   = extended <<< scale;
  assign biased  = NEGATE ? $signed(BIAS) - total : $signed(BIAS) + total;
  assign shifted = biased >>> SHIFT;

  // A tie leaves the low bits of the biased sum at zero; clearing bit 0 of
  // the rounded-up quotient then gives the even neighbour.
  if (SHIFT > 0) begin : g_round
    assign rounded = {shifted[FULL_WIDTH-1:1], shifted[0] & (|biased[SHIFT-1:0])};
  end else begin : g_plain
    assign rounded = shifted;
  end

  // ==========================================================================
  // Output, one more stage for wide products
  // ==========================================================================
  // The extra stage holds the complement, so that each flop's inverted
  // output drives the next one without an inverter between them.
  if (STAGES > 2) begin : g_three
    logic [OUT_WIDTH-1:0] early;

    always_ff @(posedge clk) begin
      early   <= ~rounded[OUT_WIDTH-1:0];
      product <= ~early;
    end
  end else begin : g_two
    always_ff @(posedge clk) begin
      product <= rounded[OUT_WIDTH-1:0];
    end
  end

endmodule
