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
  parameter bit          SPLIT      = 1'b0,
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
  // Stage 1: product, whole or as two partial products
  // ==========================================================================
  // SPLIT halves the depth of the first stage, for operands that reach many
  // multipliers and arrive late.
  logic signed [A_WIDTH:0]         a_operand;
  logic signed [MANTISSA_WIDTH:0]  b_operand;
  logic signed [PRODUCT_WIDTH-1:0] full;
  logic [SCALE_WIDTH-1:0]          scale_first;
  logic [SCALE_WIDTH-1:0]          scale;

  assign a_operand = A_SIGNED ? {a[A_WIDTH-1], a} : {1'b0, a};
  assign b_operand = B_SIGNED ? {b[MANTISSA_WIDTH-1], b[MANTISSA_WIDTH-1:0]} : {1'b0, b[MANTISSA_WIDTH-1:0]};

  if (SCALE_BITS > 0) begin : g_scale
    always_ff @(posedge clk) begin
      scale_first <= b[B_WIDTH-1:MANTISSA_WIDTH];
    end
  end else begin : g_no_scale
    assign scale_first = '0;
  end

  if (SPLIT) begin : g_split
    localparam int CHUNK_WIDTH = (MANTISSA_WIDTH + 1) / 2;
    localparam int PART_WIDTH  = A_WIDTH + CHUNK_WIDTH + 2;

    logic [2*CHUNK_WIDTH-1:0]     b_padded;
    logic signed [CHUNK_WIDTH:0]  b_low;
    logic signed [CHUNK_WIDTH:0]  b_high;
    logic signed [PART_WIDTH-1:0] part_low;
    logic signed [PART_WIDTH-1:0] part_high;

    assign b_padded = (2*CHUNK_WIDTH)'(b_operand);
    assign b_low    = {1'b0, b_padded[CHUNK_WIDTH-1:0]};
    assign b_high   = {B_SIGNED & b_padded[2*CHUNK_WIDTH-1], b_padded[2*CHUNK_WIDTH-1:CHUNK_WIDTH]};

    always_ff @(posedge clk) begin
      part_low  <= a_operand * b_low;
      part_high <= a_operand * b_high;
    end

    // Three stages add the parts in the second and round in the third.
    if (STAGES > 2) begin : g_sum
      logic [PRODUCT_WIDTH-1:0] sum_inverse;

      always_ff @(posedge clk) begin
        sum_inverse <= ~(PRODUCT_WIDTH'(part_low) + (PRODUCT_WIDTH'(part_high) <<< CHUNK_WIDTH));
        scale       <= scale_first;
      end

      assign full = ~sum_inverse;
    end else begin : g_parts
      assign full  = PRODUCT_WIDTH'(part_low) + (PRODUCT_WIDTH'(part_high) <<< CHUNK_WIDTH);
      assign scale = scale_first;
    end
  end else if (SHIFT == 0 && OFFSET == '0 && !NEGATE && STAGES > 2) begin : g_plain_whole
    always_ff @(posedge clk) begin
      full <= PRODUCT_WIDTH'(a_operand * b_operand);
    end

    assign scale = scale_first;
  end else begin : g_whole
    // The register holds the complement, whose inverted output then gives
    // the product to the second stage without an inverter.
    logic [PRODUCT_WIDTH-1:0] full_inverse;

    always_ff @(posedge clk) begin
      full_inverse <= ~PRODUCT_WIDTH'(a_operand * b_operand);
    end

    assign full  = ~full_inverse;
    assign scale = scale_first;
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
  if (SPLIT && STAGES > 2) begin : g_three_split
    always_ff @(posedge clk) begin
      product <= rounded[OUT_WIDTH-1:0];
    end
  end else if (STAGES > 2) begin : g_three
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
