// ============================================================================
// skid_equiv.sv -- stream slice against its frozen version
// ============================================================================

module skid_equiv #(
  parameter int WIDTH = 4
) (
  input logic             rst,
  input logic             enable,
  input logic [WIDTH-1:0] s_data,
  input logic             s_valid,
  input logic             m_ready
);

  // ==========================================================================
  // Clock
  // ==========================================================================
  // One solver step per clock phase. Inputs change only while clk is low,
  // so every rising edge of clk and of a gated clock sees settled inputs.
  (* gclk *) logic step_clk;

  logic clk = 1'b0;

  always_ff @(posedge step_clk) begin
    clk <= ~clk;
  end

  logic             rst_last;
  logic             enable_last;
  logic [WIDTH-1:0] s_data_last;
  logic             s_valid_last;
  logic             m_ready_last;

  always_ff @(posedge step_clk) begin
    rst_last     <= rst;
    enable_last  <= enable;
    s_data_last  <= s_data;
    s_valid_last <= s_valid;
    m_ready_last <= m_ready;
  end

  always_comb begin
    if (clk) begin
      assume (rst == rst_last);
      assume (enable == enable_last);
      assume (s_data == s_data_last);
      assume (s_valid == s_valid_last);
      assume (m_ready == m_ready_last);
    end
  end

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Each reset is held for at least two clocks (the specification asks for
  // eight). Both slices start from any state and are compared once the
  // first reset has taken two edges.
  logic [1:0] reset_edges = 2'd0;
  logic       compare = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst)
      reset_edges <= 2'd0;
    else if (reset_edges != 2'd2)
      reset_edges <= reset_edges + 2'd1;

    if (rst && reset_edges != 2'd0)
      compare <= 1'b1;
  end

  always_comb begin
    if (reset_edges == 2'd1)
      assume (rst);
  end

  // ==========================================================================
  // Slices
  // ==========================================================================
  logic             frozen_s_ready;
  logic [WIDTH-1:0] frozen_m_data;
  logic             frozen_m_valid;
  logic             s_ready;
  logic [WIDTH-1:0] m_data;
  logic             m_valid;

  gsr_axis_skid_frozen #(.WIDTH(WIDTH)) u_frozen (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .enable  (enable),
    .s_data  (s_data),
    .s_valid (s_valid),
    .s_ready (frozen_s_ready),
    .m_data  (frozen_m_data),
    .m_valid (frozen_m_valid),
    .m_ready (m_ready)
  );

  gsr_axis_skid #(.WIDTH(WIDTH)) u_skid (
    .clk     (clk),
    .rst     (rst),
    .scan_en (1'b0),
    .enable  (enable),
    .s_data  (s_data),
    .s_valid (s_valid),
    .s_ready (s_ready),
    .m_data  (m_data),
    .m_valid (m_valid),
    .m_ready (m_ready)
  );

  // ==========================================================================
  // Ports
  // ==========================================================================
  // After the first edge of a reset the frozen slice shows its spare entry
  // on m_data if that was full, with m_valid low, while the new one shows
  // s_data. The low data bits are therefore compared again from the second
  // edge of a reset on.
  always_comb begin
    if (compare) begin
      assert (s_ready == frozen_s_ready);
      assert (m_valid == frozen_m_valid);
      assert (m_data[WIDTH-1] == frozen_m_data[WIDTH-1]);
      if (reset_edges != 2'd1)
        assert (m_data == frozen_m_data);
    end
  end

endmodule
