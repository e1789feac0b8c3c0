// ============================================================================
// lane_pixstate.sv -- per-pixel state registers of one lane
// ============================================================================

module lane_pixstate #(
  parameter int PIXELS = gsr_pkg::PIXELS
) (
  input  logic              clk,
  input  logic              scan_en,

  // early read
  input  logic [PIXELS-1:0] early_select,
  output logic [24:0]       early_transmit,
  output logic [15:0]       early_last,
  output logic              early_open,

  // late read and write
  input  logic [PIXELS-1:0] late_select,
  output logic [2:0][25:0]  late_color,
  output logic [2:0][25:0]  late_shared,
  output logic [24:0]       late_group_transmit,

  input  logic              write_transmit,
  input  logic [24:0]       transmit_data,
  input  logic              write_forward,
  input  logic [2:0][25:0]  color_data,
  input  logic [15:0]       last_data,
  input  logic              write_open,
  input  logic              open_data,
  input  logic              write_group,
  input  logic [24:0]       group_transmit_data,
  input  logic              write_shared,
  input  logic [2:0][25:0]  shared_data,

  // loss port
  input  logic              loss_write,
  input  logic [3:0]        loss_pixel,
  input  logic [2:0][15:0]  loss_data
);

  // The colour sums share their registers with the loss gradients, and the
  // group colour with the background behind. The sequencer writes the loss
  // gradients only in the load phase of a backward pass, after the colour
  // of the forward pass has been read out, and it issues FINIT, FBEGIN or
  // BINIT before each field is used again.
  logic [2:0][25:0] color_input;

  assign color_input = loss_write ? {30'd0, loss_data} : color_data;

  // ==========================================================================
  // Pixel registers
  // ==========================================================================
  logic [24:0]      transmit       [PIXELS];
  logic [15:0]      last           [PIXELS];
  logic             open           [PIXELS];
  logic [2:0][25:0] color          [PIXELS];
  logic [24:0]      group_transmit [PIXELS];
  logic [2:0][25:0] shared         [PIXELS];

  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    logic selected;
    logic loss_selected;
    logic transmit_clk;
    logic forward_clk;
    logic open_clk;
    logic color_clk;
    logic group_clk;
    logic shared_clk;

    assign selected      = late_select[pixel];
    assign loss_selected = loss_write && loss_pixel == 4'(pixel);

    gsr_clock_gate u_transmit_gate (
      .clk       (clk),
      .enable    (write_transmit && selected),
      .scan_en   (scan_en),
      .gated_clk (transmit_clk)
    );

    gsr_clock_gate u_forward_gate (
      .clk       (clk),
      .enable    (write_forward && selected),
      .scan_en   (scan_en),
      .gated_clk (forward_clk)
    );

    gsr_clock_gate u_open_gate (
      .clk       (clk),
      .enable    (write_open && selected),
      .scan_en   (scan_en),
      .gated_clk (open_clk)
    );

    gsr_clock_gate u_color_gate (
      .clk       (clk),
      .enable    ((write_forward && selected) || loss_selected),
      .scan_en   (scan_en),
      .gated_clk (color_clk)
    );

    gsr_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (write_group && selected),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    gsr_clock_gate u_shared_gate (
      .clk       (clk),
      .enable    (write_shared && selected),
      .scan_en   (scan_en),
      .gated_clk (shared_clk)
    );

    logic [24:0]      transmit_reg;
    logic [15:0]      last_reg;
    logic             open_reg;
    logic [2:0][25:0] color_reg;
    logic [24:0]      group_transmit_reg;
    logic [2:0][25:0] shared_reg;

    always_ff @(posedge transmit_clk) begin
      transmit_reg <= transmit_data;
    end

    always_ff @(posedge forward_clk) begin
      last_reg <= last_data;
    end

    always_ff @(posedge open_clk) begin
      open_reg <= open_data;
    end

    always_ff @(posedge color_clk) begin
      color_reg <= color_input;
    end

    always_ff @(posedge group_clk) begin
      group_transmit_reg <= group_transmit_data;
    end

    always_ff @(posedge shared_clk) begin
      shared_reg <= shared_data;
    end

    assign transmit[pixel]       = transmit_reg;
    assign last[pixel]           = last_reg;
    assign open[pixel]           = open_reg;
    assign color[pixel]          = color_reg;
    assign group_transmit[pixel] = group_transmit_reg;
    assign shared[pixel]         = shared_reg;
  end

  // ==========================================================================
  // Read ports, one-hot selected
  // ==========================================================================
  always_comb begin
    early_transmit      = '0;
    early_last          = '0;
    early_open          = 1'b0;
    late_color          = '0;
    late_shared         = '0;
    late_group_transmit = '0;
    for (int pixel = 0; pixel < PIXELS; pixel++) begin
      early_transmit      |= transmit[pixel] & {25{early_select[pixel]}};
      early_last          |= last[pixel] & {16{early_select[pixel]}};
      early_open          |= open[pixel] & early_select[pixel];
      late_color          |= color[pixel] & {78{late_select[pixel]}};
      late_shared         |= shared[pixel] & {78{late_select[pixel]}};
      late_group_transmit |= group_transmit[pixel] & {25{late_select[pixel]}};
    end
  end

endmodule
