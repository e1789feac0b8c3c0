// ============================================================================
// lane_blend.sv -- transmittance update and blend weight
// ============================================================================

module lane_blend
  import gsr_pkg::*;
(
  input  logic        clk,
  input  logic [3:0]  command,
  input  logic [15:0] index,
  input  logic [15:0] alpha,
  input  logic [22:0] gain,
  input  logic [19:0] recip,
  input  logic        skip,

  input  logic [24:0] early_transmit,
  input  logic [15:0] early_last,
  input  logic        early_open,

  output logic [24:0] weight,
  output logic [24:0] transmit_next,
  output logic        blended,
  output logic        closed,
  output logic        active,
  output logic        below,
  output logic [15:0] last_next
);

  localparam logic [24:0] T_ONE = 25'd16777216;
  localparam logic [24:0] T_MIN = 25'd1678;

  // ==========================================================================
  // State read
  // ==========================================================================
  logic [24:0] transmit;
  logic [24:0] transmit_copy;
  logic [22:0] factor;
  logic [19:0] recip_held;
  logic        forward;
  logic        open_item;
  logic        below_item;
  logic        active_item;
  logic [15:0] last_item;

  // T is held twice, once for each product, to halve the fan-out, and
  // recip_held holds the complement, to spare an inverter behind the flop
  // that drives it
  always_ff @(posedge clk) begin
    transmit      <= early_transmit;
    transmit_copy <= early_transmit;
    recip_held    <= ~recip;
    forward       <= command == CMD_FGAUSS;
    open_item     <= !skip && early_open;
    below_item    <= !(index < early_last);
    active_item   <= !(!skip && (index < early_last));
    last_item     <= ~(index + 16'd1);
    // Other commands weight by one, so the weight passes T on to the
    // accumulator for the colour, the group start and the background.
    case (command)
      CMD_FGAUSS : factor <= 23'(alpha);
      CMD_BGAUSS : factor <= gain;
      default    : factor <= 23'd65536;
    endcase
  end

  // ==========================================================================
  // Weight and recovered transmittance
  // ==========================================================================
  logic [31:0] product;
  logic [31:0] ahead;

  lane_mult #(
    .A_WIDTH (25), .B_WIDTH (23), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
    .SHIFT (16), .OUT_WIDTH (32), .STAGES (2)
  ) u_weight (
    .clk     (clk),
    .a       (transmit),
    .b       (factor),
    .product (product)
  );

  // only the backward weight can pass one
  always_ff @(posedge clk) begin
    weight <= (product > 32'(T_ONE)) ? T_ONE : product[24:0];
  end

  lane_mult #(
    .A_WIDTH (25), .B_WIDTH (20), .A_SIGNED (1'b0), .B_SIGNED (1'b0),
    .SHIFT (16), .OUT_WIDTH (32), .STAGES (3), .SCALE_BITS (3)
  ) u_ahead (
    .clk     (clk),
    .a       (transmit_copy),
    .b       (~recip_held),
    .product (ahead)
  );

  // ==========================================================================
  // Update
  // ==========================================================================
  logic [24:0] transmit_pipe [3];
  logic [2:0]  forward_pipe;
  logic [2:0]  open_pipe;
  logic [3:0]  active_pipe;
  logic [3:0]  below_pipe;
  logic [15:0] last_pipe [4];
  logic [24:0] remaining;
  logic        ends;
  logic [24:0] transmit_early;
  logic        blended_early;
  logic        closed_early;

  // The delay lines hold the complement in every other stage, as do
  // below_item, active_item, last_item and transmit_early, so that each
  // flop drives the next without an inverter between them.
  always_ff @(posedge clk) begin
    transmit_pipe[0] <= ~transmit;
    transmit_pipe[1] <= ~transmit_pipe[0];
    transmit_pipe[2] <= ~transmit_pipe[1];
    forward_pipe     <= {forward_pipe[1:0], forward};
    open_pipe        <= {open_pipe[1:0], open_item};
    active_pipe      <= ~{active_pipe[2:0], active_item};
    below_pipe       <= ~{below_pipe[2:0], below_item};
    last_pipe[0]     <= ~last_item;
    for (int stage = 1; stage < 4; stage++) begin
      last_pipe[stage] <= ~last_pipe[stage-1];
    end
  end

  assign remaining = ~transmit_pipe[2] - weight;
  assign ends      = remaining < T_MIN;

  always_ff @(posedge clk) begin
    if (forward_pipe[2]) begin
      transmit_early <= ~remaining;
    end else begin
      transmit_early <= ~((ahead > 32'(T_ONE)) ? T_ONE : ahead[24:0]);
    end
    blended_early <= open_pipe[2] && !ends;
    closed_early  <= open_pipe[2] && ends;
  end

  always_ff @(posedge clk) begin
    transmit_next <= ~transmit_early;
    blended       <= blended_early;
    closed        <= closed_early;
    active        <= ~active_pipe[3];
    below         <= ~below_pipe[3];
    last_next     <= ~last_pipe[3];
  end

endmodule
