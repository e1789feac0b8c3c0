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
  logic main_valid;
  logic spare_valid;
  logic ready_q;
  logic read_ptr;

  logic take_in;
  logic take_out;
  logic main_open;
  logic main_load;
  logic spare_load;
  logic spare_valid_next;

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

  // A main load turns the read pointer to the other entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
      read_ptr    <= 1'b0;
    end else begin
      main_valid  <= main_load | (main_valid & ~m_ready);
      spare_valid <= spare_valid_next;
      ready_q     <= enable & ~spare_valid_next;
      read_ptr    <= read_ptr ^ main_load;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The entry that read_ptr does not select is free while ready_q is high,
  // because ready_q is high only with the spare empty. It loads s_data in
  // every such cycle, taken or not, so its clock gate sees registered state
  // alone and not the 450 ps input delay of the stream ports. Both entries
  // load in reset, which clears their top bit (tlast).
  logic             entry_a_clk;
  logic             entry_b_clk;
  logic             entry_a_load;
  logic             entry_b_load;
  logic [WIDTH-1:0] entry_a_data;
  logic [WIDTH-1:0] entry_b_data;

  assign entry_a_load = rst | (ready_q & read_ptr);
  assign entry_b_load = rst | (ready_q & ~read_ptr);

  gsr_clock_gate u_entry_a_gate (
    .clk       (clk),
    .enable    (entry_a_load),
    .scan_en   (scan_en),
    .gated_clk (entry_a_clk)
  );

  gsr_clock_gate u_entry_b_gate (
    .clk       (clk),
    .enable    (entry_b_load),
    .scan_en   (scan_en),
    .gated_clk (entry_b_clk)
  );

  always_ff @(posedge entry_a_clk) begin
    if (rst)
      entry_a_data[WIDTH-1] <= 1'b0;
    else
      entry_a_data[WIDTH-1] <= s_data[WIDTH-1];
  end

  always_ff @(posedge entry_a_clk) begin
    entry_a_data[WIDTH-2:0] <= s_data[WIDTH-2:0];
  end

  always_ff @(posedge entry_b_clk) begin
    if (rst)
      entry_b_data[WIDTH-1] <= 1'b0;
    else
      entry_b_data[WIDTH-1] <= s_data[WIDTH-1];
  end

  always_ff @(posedge entry_b_clk) begin
    entry_b_data[WIDTH-2:0] <= s_data[WIDTH-2:0];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign s_ready = ready_q;
  assign m_data  = read_ptr ? entry_b_data : entry_a_data;
  assign m_valid = main_valid;

endmodule
