// ============================================================================
// lane_mult.sv -- pipelined product rounded half to even
// ============================================================================

module lane_mult #(
  parameter int          A_WIDTH   = 16,
  parameter int          B_WIDTH   = 16,
  parameter bit          A_SIGNED  = 1'b1,
  parameter bit          B_SIGNED  = 1'b1,
  parameter int          SHIFT     = 0,
  parameter bit          NEGATE    = 1'b0,
  parameter logic [63:0] OFFSET    = '0,
  parameter int          OUT_WIDTH = 32,
  parameter int          STAGES    = 2
) (
  input  logic                 clk,
  input  logic [A_WIDTH-1:0]   a,
  input  logic [B_WIDTH-1:0]   b,
  output logic [OUT_WIDTH-1:0] product
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int CHUNKS      = (STAGES > 2) ? 4 : 2;
  localparam int CHUNK_WIDTH = (B_WIDTH + CHUNKS - 1) / CHUNKS;
  localparam int PAD_WIDTH   = CHUNKS * CHUNK_WIDTH - B_WIDTH;
  localparam int PART_WIDTH  = A_WIDTH + CHUNK_WIDTH + 2;
  localparam int PAIR_WIDTH  = PART_WIDTH + CHUNK_WIDTH + 1;
  localparam int FULL_WIDTH  = A_WIDTH + B_WIDTH + 3;

  localparam logic [FULL_WIDTH-1:0] HALF = (SHIFT > 0) ? FULL_WIDTH'(1) << (SHIFT - 1) : '0;
  localparam logic [FULL_WIDTH-1:0] BIAS = FULL_WIDTH'(OFFSET) + HALF;

  // ==========================================================================
  // Operands
  // ==========================================================================
  logic signed [A_WIDTH:0]             a_operand;
  logic [CHUNKS*CHUNK_WIDTH-1:0]       b_padded;

  assign a_operand = A_SIGNED ? {a[A_WIDTH-1], a} : {1'b0, a};

  if (PAD_WIDTH == 0) begin : g_exact
    assign b_padded = b;
  end else begin : g_padded
    assign b_padded = {{PAD_WIDTH{B_SIGNED & b[B_WIDTH-1]}}, b};
  end

  // ==========================================================================
  // Stage 1: partial products
  // ==========================================================================
  logic signed [PART_WIDTH-1:0] part [CHUNKS];

  for (genvar index = 0; index < CHUNKS; index++) begin : g_part
    logic signed [CHUNK_WIDTH:0] digit;

    if (B_SIGNED && index == CHUNKS - 1) begin : g_top
      assign digit = {b_padded[index*CHUNK_WIDTH+CHUNK_WIDTH-1], b_padded[index*CHUNK_WIDTH +: CHUNK_WIDTH]};
    end else begin : g_low
      assign digit = {1'b0, b_padded[index*CHUNK_WIDTH +: CHUNK_WIDTH]};
    end

    always_ff @(posedge clk) begin
      part[index] <= a_operand * digit;
    end
  end

  // ==========================================================================
  // Middle stage: pairs of partial products
  // ==========================================================================
  logic signed [FULL_WIDTH-1:0] total;

  if (STAGES > 2) begin : g_three
    logic signed [PAIR_WIDTH-1:0] pair [CHUNKS/2];

    for (genvar index = 0; index < CHUNKS / 2; index++) begin : g_pair
      always_ff @(posedge clk) begin
        pair[index] <= PAIR_WIDTH'(part[2*index]) + (PAIR_WIDTH'(part[2*index+1]) <<< CHUNK_WIDTH);
      end
    end

    assign total = FULL_WIDTH'(pair[0]) + (FULL_WIDTH'(pair[1]) <<< (2 * CHUNK_WIDTH));
  end else begin : g_two
    assign total = FULL_WIDTH'(part[0]) + (FULL_WIDTH'(part[1]) <<< CHUNK_WIDTH);
  end

  // ==========================================================================
  // Last stage: sign, offset and rounding
  // ==========================================================================
  logic signed [FULL_WIDTH-1:0] biased;
  logic signed [FULL_WIDTH-1:0] shifted;
  logic [FULL_WIDTH-1:0]        rounded;

  assign biased = NEGATE ? $signed(BIAS) - total : $signed(BIAS) + total;
  assign shifted = biased >>> SHIFT;

  // A tie leaves the low bits of the biased sum at zero; clearing bit 0 of
  // the rounded-up quotient then gives the even neighbour.
  if (SHIFT > 0) begin : g_round
    assign rounded = {shifted[FULL_WIDTH-1:1], shifted[0] & (|biased[SHIFT-1:0])};
  end else begin : g_plain
    assign rounded = shifted;
  end

  always_ff @(posedge clk) begin
    product <= rounded[OUT_WIDTH-1:0];
  end

endmodule
