// ============================================================================
// gsr_bcast.sv -- pipelined lane command fan-out
// ============================================================================

module gsr_bcast (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  input  logic [3:0]         cmd,
  input  logic [15:0]        cmd_index,
  input  logic               cmd_group,
  input  logic [127:0]       cmd_rec,

  output logic [3:0][3:0]    row_cmd,
  output logic [3:0][15:0]   row_index,
  output logic [3:0]         row_group,
  output logic [3:0][127:0]  row_rec
);

  // ==========================================================================
  // Root register
  // ==========================================================================
  logic [3:0]   root_cmd;
  logic [15:0]  root_index;
  logic         root_group;
  logic [127:0] root_rec;
  logic         root_clk;

  always_ff @(posedge clk) begin
    if (rst)
      root_cmd <= 4'd0;
    else
      root_cmd <= cmd;
  end

  // the payload only moves with a command
  gsr_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (cmd != 4'd0),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  always_ff @(posedge root_clk) begin
    root_index <= cmd_index;
    root_group <= cmd_group;
    root_rec   <= cmd_rec;
  end

  // ==========================================================================
  // Tile row registers
  // ==========================================================================
  for (genvar row = 0; row < 4; row++) begin : g_row
    logic         row_clk;
    logic [15:0]  index_q;
    logic         group_q;
    logic [127:0] rec_q;

    always_ff @(posedge clk) begin
      if (rst)
        row_cmd[row] <= 4'd0;
      else
        row_cmd[row] <= root_cmd;
    end

    gsr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (root_cmd != 4'd0),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      index_q <= root_index;
      group_q <= root_group;
      rec_q   <= root_rec;
    end

    assign row_index[row] = index_q;
    assign row_group[row] = group_q;
    assign row_rec[row]   = rec_q;
  end

endmodule
