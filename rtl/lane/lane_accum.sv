// ============================================================================
// lane_accum.sv -- colour sums, state writes and pixel words
// ============================================================================

module lane_accum
  import gsr_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // weight stage
  input  logic [24:0]      weight,
  input  logic [2:0][11:0] shade,

  // write stage
  input  logic             valid,
  input  logic [3:0]       command,
  input  logic             in_group,
  input  logic             row_match,
  input  logic [24:0]      transmit_next,
  input  logic             blended,
  input  logic             closed,
  input  logic             active,
  input  logic             below,
  input  logic [15:0]      last_next,
  input  logic [63:0]      cache_word,

  input  logic [2:0][25:0] late_color,
  input  logic [2:0][25:0] late_shared,
  input  logic [24:0]      late_group_transmit,

  output logic             write_transmit,
  output logic [24:0]      transmit_data,
  output logic             write_forward,
  output logic [2:0][25:0] color_data,
  output logic [15:0]      last_data,
  output logic             write_open,
  output logic             open_data,
  output logic             write_group,
  output logic [24:0]      group_transmit_data,
  output logic             write_shared,
  output logic [2:0][25:0] shared_data,

  // pixel words
  output logic             pix_valid,
  output logic [63:0]      pix_data
);

  localparam logic [24:0] T_ONE = 25'd16777216;

  // ==========================================================================
  // Weighted colour
  // ==========================================================================
  logic [2:0][25:0] addend;
  logic [24:0]      transmit_pipe [2];

  for (genvar channel = 0; channel < 3; channel++) begin : g_addend
    lane_mult #(
      .A_WIDTH (25), .B_WIDTH (12), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
      .SHIFT (12), .OUT_WIDTH (26), .STAGES (2)
    ) u_addend (
      .clk     (clk),
      .a       (weight),
      .b       (shade[channel]),
      .product (addend[channel])
    );
  end

  // transmit_pipe[0] and transmit_out hold the complement, so that no
  // inverter sits between them and the flop before
  always_ff @(posedge clk) begin
    transmit_pipe[0] <= ~weight;
    transmit_pipe[1] <= ~transmit_pipe[0];
  end

  // ==========================================================================
  // State writes
  // ==========================================================================
  logic is_finit;
  logic is_fgauss;
  logic is_fbegin;
  logic is_binit;
  logic is_bgauss;
  logic is_bgroup;

  assign is_finit  = valid && command == CMD_FINIT;
  assign is_fgauss = valid && command == CMD_FGAUSS;
  assign is_fbegin = valid && command == CMD_FBEGIN;
  assign is_binit  = valid && command == CMD_BINIT;
  assign is_bgauss = valid && command == CMD_BGAUSS;
  assign is_bgroup = valid && command == CMD_BGROUP;

  assign write_transmit = is_finit || (is_fgauss && blended) || (is_bgauss && active) || (is_bgroup && below);
  assign write_forward  = is_finit || (is_fgauss && blended);
  assign write_open     = is_finit || (is_fgauss && closed);
  assign write_group    = is_finit || is_fbegin;
  assign write_shared   = is_finit || is_fbegin || (is_fgauss && blended && in_group)
                       || is_binit || (is_bgauss && active) || (is_bgroup && below);

  always_comb begin
    if (is_finit) begin
      transmit_data = T_ONE;
    end else if (is_bgroup) begin
      transmit_data = cache_word[24] ? T_ONE : cache_word[24:0];
    end else begin
      transmit_data = transmit_next;
    end
  end

  assign last_data = is_finit ? 16'd0 : last_next;
  assign open_data = is_finit;

  assign group_transmit_data = is_fbegin ? transmit_pipe[1] : '0;

  // The shared field holds the group colour in a forward pass and the
  // background behind in a backward one.
  // The colour sum serves both the state write and the rendered colour.
  logic [2:0][26:0] color_sum;

  for (genvar channel = 0; channel < 3; channel++) begin : g_channel
    logic [25:0] restored;
    logic [25:0] shared_base;
    logic [25:0] shared_step;

    assign restored = {1'b0, cache_word[25+13*channel +: 13], 12'd0};

    assign color_sum[channel]  = 27'(late_color[channel]) + 27'(addend[channel]);
    assign color_data[channel] = is_finit ? '0 : color_sum[channel][25:0];

    assign shared_base = (is_finit || is_fbegin || is_binit) ? '0 : late_shared[channel];
    assign shared_step = is_bgroup ? restored : addend[channel];

    assign shared_data[channel] = (is_finit || is_fbegin) ? '0 : shared_base + shared_step;
  end

  // ==========================================================================
  // Pixel words
  // ==========================================================================
  logic [2:0][26:0] total;
  logic [2:0][12:0] group_rounded;
  logic [24:0]      transmit_out;
  logic [24:0]      group_transmit_out;
  logic             color_out;
  logic             cache_out;

  for (genvar channel = 0; channel < 3; channel++) begin : g_word
    logic [25:0] biased;

    assign biased = late_shared[channel] + 26'd2048;

    always_ff @(posedge clk) begin
      total[channel]         <= color_sum[channel];
      group_rounded[channel] <= {biased[24:13], biased[12] & (|biased[11:0])};
    end
  end

  always_ff @(posedge clk) begin
    transmit_out       <= ~transmit_pipe[1];
    group_transmit_out <= late_group_transmit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      color_out <= 1'b0;
      cache_out <= 1'b0;
    end else begin
      color_out <= valid && command == CMD_COLOR && row_match;
      cache_out <= valid && command == CMD_FEND;
    end
  end

  logic [3:0][15:0] color_word;
  logic [24:0]      transmit_word;

  assign transmit_word = ~transmit_out;

  for (genvar channel = 0; channel < 4; channel++) begin : g_color
    logic [26:0] source;
    logic [26:0] biased;

    assign source = (channel == 3) ? 27'(transmit_word) : total[channel % 3];
    assign biased = source + 27'd128;
    assign color_word[channel] = (|biased[26:24]) ? 16'hFFFF : {biased[23:9], biased[8] & (|biased[7:0])};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= color_out || cache_out;
    end
  end

  // The output register holds the complement, so that the flops' inverted
  // outputs drive the pins directly.
  logic [63:0] pix_data_inverse;

  always_ff @(posedge clk) begin
    if (cache_out) begin
      pix_data_inverse <= ~{group_rounded[2], group_rounded[1], group_rounded[0], group_transmit_out};
    end else begin
      pix_data_inverse <= ~color_word;
    end
  end

  assign pix_data = ~pix_data_inverse;

endmodule
