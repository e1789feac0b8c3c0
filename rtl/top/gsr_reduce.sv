// ============================================================================
// gsr_reduce.sv -- lane sum adder tree and gradient FIFO
// ============================================================================

module gsr_reduce
  import gsr_pkg::*;
#(
  parameter int GRAD_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       lane_sum_valid,
  input  logic [LANES-1:0][95:0] lane_sum_data,

  input  logic [3:0]             cmd,
  input  logic [15:0]            cmd_index,
  input  logic                   cmd_error,

  output logic [128:0]           grad_data,
  output logic                   grad_valid,
  input  logic                   grad_ready,
  output logic                   grad_credit
);

  // three independent 32-bit sums per beat
  function automatic logic [95:0] add3(input logic [95:0] left, input logic [95:0] right);
    add3[31:0]  = left[31:0] + right[31:0];
    add3[63:32] = left[63:32] + right[63:32];
    add3[95:64] = left[95:64] + right[95:64];
  endfunction

  // ==========================================================================
  // Sum registers at the tile boundary
  // ==========================================================================
  logic [LANES-1:0]       sum_valid;
  logic [LANES-1:0][95:0] sum_word;

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= '0;
    else
      sum_valid <= lane_sum_valid;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sum
    logic        sum_clk;
    logic [95:0] word_q;

    gsr_clock_gate u_sum_gate (
      .clk       (clk),
      .enable    (lane_sum_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      word_q <= lane_sum_data[lane];
    end

    assign sum_word[lane] = word_q;
  end

  // ==========================================================================
  // Adder tree
  // ==========================================================================
  // Level 1 adds the two lanes of one SRAM, level 2 the west and east pairs
  // of a tile row, levels 3 and 4 the rows.
  logic [7:0]       pair_valid;
  logic [7:0][95:0] pair_sum;
  logic [3:0]       row_valid;
  logic [3:0][95:0] row_sum;
  logic [1:0]       half_valid;
  logic [1:0][95:0] half_sum;
  logic             total_valid;
  logic [95:0]      total_sum;

  for (genvar pair = 0; pair < 8; pair++) begin : g_pair
    logic        pair_clk;
    logic [95:0] sum_q;

    always_ff @(posedge clk) begin
      if (rst)
        pair_valid[pair] <= 1'b0;
      else
        pair_valid[pair] <= sum_valid[2 * pair];
    end

    gsr_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (sum_valid[2 * pair]),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      sum_q <= add3(sum_word[2 * pair], sum_word[2 * pair + 1]);
    end

    assign pair_sum[pair] = sum_q;
  end

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic        row_clk;
    logic [95:0] sum_q;

    always_ff @(posedge clk) begin
      if (rst)
        row_valid[row] <= 1'b0;
      else
        row_valid[row] <= pair_valid[row];
    end

    gsr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (pair_valid[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      sum_q <= add3(pair_sum[row], pair_sum[row + 4]);
    end

    assign row_sum[row] = sum_q;
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic        half_clk;
    logic [95:0] sum_q;

    always_ff @(posedge clk) begin
      if (rst)
        half_valid[half] <= 1'b0;
      else
        half_valid[half] <= row_valid[2 * half];
    end

    gsr_clock_gate u_half_gate (
      .clk       (clk),
      .enable    (row_valid[2 * half]),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      sum_q <= add3(row_sum[2 * half], row_sum[2 * half + 1]);
    end

    assign half_sum[half] = sum_q;
  end

  logic total_clk;

  always_ff @(posedge clk) begin
    if (rst)
      total_valid <= 1'b0;
    else
      total_valid <= half_valid[0];
  end

  gsr_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (half_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_sum <= add3(half_sum[0], half_sum[1]);
  end

  // ==========================================================================
  // Gradient FIFO
  // ==========================================================================
  // An entry is claimed by its record's credit when the backward Gaussian is
  // issued, so its index and error flag are written then and its sums later.
  localparam int PTR_BITS = 4;

  logic [GRAD_DEPTH-1:0][2:0][95:0] entry_sum;
  logic [GRAD_DEPTH-1:0][15:0]      entry_index;
  logic [GRAD_DEPTH-1:0]            entry_error;
  logic [PTR_BITS-1:0]              tag_ptr;
  logic [PTR_BITS-1:0]              sum_ptr;
  logic [PTR_BITS-1:0]              read_ptr;
  logic [1:0]                       sum_beat;
  logic [1:0]                       out_beat;
  logic [PTR_BITS:0]                ready_records;
  logic                             tag_push;
  logic                             record_done;
  logic                             record_pop;

  assign tag_push    = cmd == CMD_BGAUSS;
  assign record_done = total_valid && sum_beat == 2'd2;
  assign record_pop  = grad_valid && grad_ready && out_beat == 2'd2;

  function automatic logic [PTR_BITS-1:0] advance(input logic [PTR_BITS-1:0] pointer);
    if (pointer == PTR_BITS'(GRAD_DEPTH - 1))
      return PTR_BITS'(0);
    return pointer + PTR_BITS'(1);
  endfunction

  for (genvar slot = 0; slot < GRAD_DEPTH; slot++) begin : g_entry
    for (genvar beat = 0; beat < 3; beat++) begin : g_beat
      logic        beat_clk;
      logic [95:0] beat_q;

      gsr_clock_gate u_beat_gate (
        .clk       (clk),
        .enable    (total_valid && sum_beat == 2'(beat) && sum_ptr == PTR_BITS'(slot)),
        .scan_en   (scan_en),
        .gated_clk (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= total_sum;
      end

      assign entry_sum[slot][beat] = beat_q;
    end

    always_ff @(posedge clk) begin
      if (tag_push && tag_ptr == PTR_BITS'(slot)) begin
        entry_index[slot] <= cmd_index;
        entry_error[slot] <= cmd_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_ptr       <= PTR_BITS'(0);
      sum_ptr       <= PTR_BITS'(0);
      read_ptr      <= PTR_BITS'(0);
      sum_beat      <= 2'd0;
      out_beat      <= 2'd0;
      ready_records <= '0;
      grad_credit   <= 1'b0;
    end else begin
      if (tag_push)
        tag_ptr <= advance(tag_ptr);

      if (total_valid)
        sum_beat <= (sum_beat == 2'd2) ? 2'd0 : sum_beat + 2'd1;
      if (record_done)
        sum_ptr <= advance(sum_ptr);

      if (grad_valid && grad_ready)
        out_beat <= (out_beat == 2'd2) ? 2'd0 : out_beat + 2'd1;
      if (record_pop)
        read_ptr <= advance(read_ptr);

      ready_records <= ready_records + (PTR_BITS + 1)'(record_done) - (PTR_BITS + 1)'(record_pop);
      grad_credit   <= record_pop;
    end
  end

  // ==========================================================================
  // Output beats
  // ==========================================================================
  logic [2:0][95:0] head_sum;
  logic [127:0]     head_beat;

  assign head_sum = entry_sum[read_ptr];

  always_comb begin
    case (out_beat)
      2'd0:    head_beat = {head_sum[1][31:0], head_sum[0]};
      2'd1:    head_beat = {head_sum[2][63:0], head_sum[1][95:32]};
      default: head_beat = {79'd0, entry_error[read_ptr], entry_index[read_ptr], head_sum[2][95:64]};
    endcase
  end

  assign grad_valid = ready_records != '0;
  assign grad_data  = {out_beat == 2'd2, head_beat};

  // ==========================================================================
  // Checks
  // ==========================================================================
  lanes_aligned : assert property (
    @(posedge clk) disable iff (rst)
    lane_sum_valid == '0 || lane_sum_valid == '1
  );

endmodule
