// ============================================================================
// gsr_axis_skid.sv -- registered AXI4-Stream slice
// ============================================================================

module gsr_axis_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             enable,

  input  logic [WIDTH-1:0] s_data,
  input  logic             s_valid,
  output logic             s_ready,

  output logic [WIDTH-1:0] m_data,
  output logic             m_valid,
  input  logic             m_ready
);

  // ==========================================================================
  // Control
  // ==========================================================================
  logic             main_valid;
  logic             spare_valid;
  logic             ready_q;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;

  logic             take_in;
  logic             take_out;
  logic             main_open;
  logic             main_load;
  logic             spare_load;
  logic             spare_valid_next;

  assign take_in   = s_valid & ready_q;
  assign take_out  = main_valid & m_ready;
  assign main_open = take_out | ~main_valid;

  // main takes the spare first, then the input
  assign main_load  = main_open & (spare_valid | take_in);
  assign spare_load = take_in & ~main_open;

  always_comb begin
    spare_valid_next = spare_valid;
    if (spare_load)
      spare_valid_next = 1'b1;
    else if (main_open)
      spare_valid_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      main_valid  <= main_load | (main_valid & ~m_ready);
      spare_valid <= spare_valid_next;
      ready_q     <= enable & ~spare_valid_next;
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================
  // The top bit carries tlast, which is reset so that it is never unknown.
  logic             main_clk;
  logic             spare_clk;
  logic [WIDTH-1:0] main_next;

  assign main_next = spare_valid ? spare_data : s_data;

  gsr_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load | rst),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  gsr_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge main_clk) begin
    if (rst)
      main_data[WIDTH-1] <= 1'b0;
    else
      main_data[WIDTH-1] <= main_next[WIDTH-1];
  end

  always_ff @(posedge main_clk) begin
    main_data[WIDTH-2:0] <= main_next[WIDTH-2:0];
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= s_data;
  end

  assign s_ready = ready_q;
  assign m_data  = main_data;
  assign m_valid = main_valid;

endmodule
