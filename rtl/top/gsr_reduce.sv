// ============================================================================
// gsr_reduce.sv -- lane sum adder tree and gradient FIFO
// ============================================================================

module gsr_reduce
  import gsr_pkg::*;
#(
  parameter int GRAD_DEPTH = 11
) (
  input  logic                   clk,
  input  logic                   rst,
  // raw reset pin, read only by the assertions below
  input  logic                   rst_n,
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

  // Each beat holds three independent 32-bit sums, so carries stop at the
  // field boundaries.
  function automatic logic [95:0] add3(input logic [95:0] left, input logic [95:0] right);
    add3[31:0]  = left[31:0] + right[31:0];
    add3[63:32] = left[63:32] + right[63:32];
    add3[95:64] = left[95:64] + right[95:64];
  endfunction

  typedef struct packed {
    logic [95:0] sum;
    logic [95:0] carry;
  } redundant_t;

  function automatic redundant_t compress(input logic [95:0] first, input logic [95:0] second,
                                          input logic [95:0] third);
    logic [95:0] majority;
    majority       = (first & second) | (first & third) | (second & third);
    compress.sum   = first ^ second ^ third;
    compress.carry = {majority[94:64], 1'b0, majority[62:32], 1'b0, majority[30:0], 1'b0};
  endfunction

  // ==========================================================================
  // Sum registers at the tile boundary
  // ==========================================================================
  // one valid bit per tile row, from the row's first lane
  logic [3:0]             sum_valid;
  logic [LANES-1:0][95:0] sum_word;

  always_ff @(posedge clk) begin
    if (rst)
      sum_valid <= '0;
    else
      sum_valid <= {lane_sum_valid[6], lane_sum_valid[4], lane_sum_valid[2], lane_sum_valid[0]};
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
  // The sums stay in carry-save form until the last stage. Stage 1 takes the
  // four lanes of a tile row, stage 2 the four rows, stage 3 adds the pair.
  logic             row_valid;
  redundant_t [3:0] row_part;
  logic             column_valid;
  redundant_t       column_part;
  logic             total_valid;
  logic [95:0]      total_sum;

  for (genvar row = 0; row < 4; row++) begin : g_row
    logic       row_clk;
    redundant_t first;
    redundant_t second;
    redundant_t part_q;

    gsr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (sum_valid[row]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    assign first  = compress(sum_word[2 * row], sum_word[2 * row + 1], sum_word[2 * row + 8]);
    assign second = compress(first.sum, first.carry, sum_word[2 * row + 9]);

    always_ff @(posedge row_clk) begin
      part_q <= second;
    end

    assign row_part[row] = part_q;
  end

  redundant_t column_first;
  redundant_t column_second;
  redundant_t column_third;
  redundant_t column_fourth;
  redundant_t column_fifth;
  redundant_t column_out;
  logic       column_clk;
  logic       total_clk;

  // eight vectors to two in four levels
  assign column_first  = compress(row_part[0].sum, row_part[0].carry, row_part[1].sum);
  assign column_second = compress(row_part[1].carry, row_part[2].sum, row_part[2].carry);
  assign column_third  = compress(column_first.sum, column_first.carry, column_second.sum);
  assign column_fourth = compress(column_second.carry, row_part[3].sum, row_part[3].carry);
  assign column_fifth  = compress(column_third.sum, column_third.carry, column_fourth.sum);
  assign column_out    = compress(column_fifth.sum, column_fifth.carry, column_fourth.carry);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid    <= 1'b0;
      column_valid <= 1'b0;
      total_valid  <= 1'b0;
    end else begin
      row_valid    <= sum_valid[0];
      column_valid <= row_valid;
      total_valid  <= column_valid;
    end
  end

  gsr_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (row_valid),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  always_ff @(posedge column_clk) begin
    column_part <= column_out;
  end

  gsr_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (column_valid),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_sum <= add3(column_part.sum, column_part.carry);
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
  logic [15:0]      head_index;
  logic             head_error;
  logic [127:0]     head_beat;

  always_comb begin
    head_sum   = '0;
    head_index = 16'd0;
    head_error = 1'b0;
    for (int slot = 0; slot < GRAD_DEPTH; slot++) begin
      if (read_ptr == PTR_BITS'(slot)) begin
        head_sum   = head_sum | entry_sum[slot];
        head_index = head_index | entry_index[slot];
        head_error = head_error | entry_error[slot];
      end
    end
  end

  always_comb begin
    case (out_beat)
      2'd0:    head_beat = {head_sum[1][31:0], head_sum[0]};
      2'd1:    head_beat = {head_sum[2][63:0], head_sum[1][95:32]};
      default: head_beat = {79'd0, head_error, head_index, head_sum[2][95:64]};
    endcase
  end

  assign grad_valid = ready_records != '0;
  assign grad_data  = {out_beat == 2'd2, head_beat};

  // ==========================================================================
  // Checks
  // ==========================================================================
  lanes_aligned : assert property (
    @(posedge clk) disable iff (!rst_n || rst !== 1'b0)
    lane_sum_valid == '0 || lane_sum_valid == '1
  );

endmodule
