// ============================================================================
// lane_pixstate.sv -- per-pixel state registers of one lane
// ============================================================================

module lane_pixstate #(
  parameter int PIXELS = gsr_pkg::PIXELS
) (
  input  logic             clk,
  input  logic             scan_en,

  // early read
  input  logic [3:0]       early_column,
  output logic [24:0]      early_transmit,
  output logic [15:0]      early_last,
  output logic             early_open,

  // late read and write
  input  logic [3:0]       late_column,
  output logic [2:0][25:0] late_color,
  output logic [2:0][25:0] late_group_color,
  output logic [24:0]      late_group_transmit,
  output logic [2:0][25:0] late_behind,
  output logic [2:0][15:0] late_loss,

  input  logic             write_transmit,
  input  logic [24:0]      transmit_data,
  input  logic             write_forward,
  input  logic [2:0][25:0] color_data,
  input  logic [15:0]      last_data,
  input  logic             write_open,
  input  logic             open_data,
  input  logic             write_group,
  input  logic [24:0]      group_transmit_data,
  input  logic [2:0][25:0] group_color_data,
  input  logic             write_behind,
  input  logic [2:0][25:0] behind_data,

  // loss port
  input  logic             loss_write,
  input  logic [3:0]       loss_pixel,
  input  logic [2:0][15:0] loss_data
);

  // Read views of all sixteen columns; those past PIXELS read as zero, so
  // that every column number has a defined value.
  logic [24:0]      transmit       [16];
  logic [15:0]      last           [16];
  logic             open           [16];
  logic [2:0][25:0] color          [16];
  logic [24:0]      group_transmit [16];
  logic [2:0][25:0] group_color    [16];
  logic [2:0][25:0] behind         [16];
  logic [2:0][15:0] loss           [16];

  for (genvar pixel = PIXELS; pixel < 16; pixel++) begin : g_absent
    assign transmit[pixel]       = '0;
    assign last[pixel]           = '0;
    assign open[pixel]           = '0;
    assign color[pixel]          = '0;
    assign group_transmit[pixel] = '0;
    assign group_color[pixel]    = '0;
    assign behind[pixel]         = '0;
    assign loss[pixel]           = '0;
  end

  // ==========================================================================
  // Pixel registers
  // ==========================================================================
  for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
    logic selected;
    logic transmit_clk;
    logic forward_clk;
    logic open_clk;
    logic group_clk;
    logic behind_clk;
    logic loss_clk;

    assign selected = late_column == 4'(pixel);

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

    gsr_clock_gate u_group_gate (
      .clk       (clk),
      .enable    (write_group && selected),
      .scan_en   (scan_en),
      .gated_clk (group_clk)
    );

    gsr_clock_gate u_behind_gate (
      .clk       (clk),
      .enable    (write_behind && selected),
      .scan_en   (scan_en),
      .gated_clk (behind_clk)
    );

    gsr_clock_gate u_loss_gate (
      .clk       (clk),
      .enable    (loss_write && loss_pixel == 4'(pixel)),
      .scan_en   (scan_en),
      .gated_clk (loss_clk)
    );

    logic [24:0]      transmit_reg;
    logic [15:0]      last_reg;
    logic             open_reg;
    logic [2:0][25:0] color_reg;
    logic [24:0]      group_transmit_reg;
    logic [2:0][25:0] group_color_reg;
    logic [2:0][25:0] behind_reg;
    logic [2:0][15:0] loss_reg;

    always_ff @(posedge transmit_clk) begin
      transmit_reg <= transmit_data;
    end

    always_ff @(posedge forward_clk) begin
      color_reg <= color_data;
      last_reg  <= last_data;
    end

    always_ff @(posedge open_clk) begin
      open_reg <= open_data;
    end

    always_ff @(posedge group_clk) begin
      group_transmit_reg <= group_transmit_data;
      group_color_reg    <= group_color_data;
    end

    always_ff @(posedge behind_clk) begin
      behind_reg <= behind_data;
    end

    always_ff @(posedge loss_clk) begin
      loss_reg <= loss_data;
    end

    assign transmit[pixel]       = transmit_reg;
    assign last[pixel]           = last_reg;
    assign open[pixel]           = open_reg;
    assign color[pixel]          = color_reg;
    assign group_transmit[pixel] = group_transmit_reg;
    assign group_color[pixel]    = group_color_reg;
    assign behind[pixel]         = behind_reg;
    assign loss[pixel]           = loss_reg;
  end

  // ==========================================================================
  // Read ports
  // ==========================================================================
  assign early_transmit      = transmit[early_column];
  assign early_last          = last[early_column];
  assign early_open          = open[early_column];

  assign late_color          = color[late_column];
  assign late_group_color    = group_color[late_column];
  assign late_group_transmit = group_transmit[late_column];
  assign late_behind         = behind[late_column];
  assign late_loss           = loss[late_column];

endmodule
