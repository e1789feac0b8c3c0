// ============================================================================
// gsr_lane.sv -- one pixel row of the rasterizer
// ============================================================================

module gsr_lane
  import gsr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [3:0]   lane_row,
  input  logic [3:0]   cmd,
  input  logic [15:0]  cmd_index,
  input  logic         cmd_group,
  input  logic [127:0] cmd_rec,
  input  logic [63:0]  cache_rdata,
  input  logic         dloss_we,
  input  logic [3:0]   dloss_pixel,
  input  logic [47:0]  dloss_data,
  output logic         pix_valid,
  output logic [63:0]  pix_data,
  output logic         sum_valid,
  output logic [95:0]  sum_data
);

  // ==========================================================================
  // Reset distribution
  // ==========================================================================
  logic rst_held;
  logic reset;

  always_ff @(posedge clk) begin
    rst_held <= rst;
  end

  assign reset    = test_mode ? rst : rst_held;
  assign scan_out = 2'b00;

  // ==========================================================================
  // Port registers
  // ==========================================================================
  logic         command_start;
  logic [3:0]   command_held;
  logic [15:0]  index_held;
  logic         group_held;
  logic [127:0] record;
  logic [3:0]   row;
  logic [63:0]  cache_word;
  logic         loss_write;
  logic [3:0]   loss_pixel;
  logic [47:0]  loss_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_start <= 1'b0;
      loss_write    <= 1'b0;
    end else begin
      command_start <= cmd != CMD_NONE;
      loss_write    <= dloss_we;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd != CMD_NONE) begin
      command_held <= cmd;
      index_held   <= cmd_index;
      group_held   <= cmd_group;
      record       <= cmd_rec;
    end
  end

  always_ff @(posedge clk) begin
    row         <= lane_row;
    cache_word  <= cache_rdata;
    loss_pixel  <= dloss_pixel;
    loss_data   <= dloss_data;
  end

  // ==========================================================================
  // Pipeline stages, counted in cycles after the command edge for pixel 0
  // ==========================================================================
  localparam int GAUSS_DONE  = 13;
  localparam int ALPHA_DONE  = 16;
  localparam int RECIP_DONE  = ALPHA_DONE + 10;
  localparam int WEIGHT_DONE = RECIP_DONE + 4;
  localparam int UPDATE      = RECIP_DONE + 6;
  localparam int GRAD_START  = UPDATE + 1;
  localparam int GRAD_GAUSS  = GRAD_START + 8;

  // ==========================================================================
  // Pixel sweep and control pipeline
  // ==========================================================================
  localparam int CONTROL_DEPTH = GRAD_START;

  logic [CONTROL_DEPTH:1] valid_pipe;
  logic [CONTROL_DEPTH:1] first_pipe;
  logic [CONTROL_DEPTH:1] last_pipe;
  logic [CONTROL_DEPTH:1] backward_pipe;
  logic [3:0]             column;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe    <= '0;
      first_pipe    <= '0;
      last_pipe     <= '0;
      backward_pipe <= '0;
      column        <= '0;
    end else begin
      if (command_start) begin
        valid_pipe[1]    <= 1'b1;
        first_pipe[1]    <= 1'b1;
        last_pipe[1]     <= 1'b0;
        backward_pipe[1] <= command_held == CMD_BGAUSS;
        column           <= '0;
      end else if (valid_pipe[1] && !last_pipe[1]) begin
        first_pipe[1] <= 1'b0;
        last_pipe[1]  <= 32'(column) == PIXELS - 2;
        column        <= column + 4'd1;
      end else begin
        valid_pipe[1]    <= 1'b0;
        first_pipe[1]    <= 1'b0;
        last_pipe[1]     <= 1'b0;
        backward_pipe[1] <= 1'b0;
      end
      valid_pipe[CONTROL_DEPTH:2]    <= valid_pipe[CONTROL_DEPTH-1:1];
      first_pipe[CONTROL_DEPTH:2]    <= first_pipe[CONTROL_DEPTH-1:1];
      last_pipe[CONTROL_DEPTH:2]     <= last_pipe[CONTROL_DEPTH-1:1];
      backward_pipe[CONTROL_DEPTH:2] <= backward_pipe[CONTROL_DEPTH-1:1];
    end
  end

  // ==========================================================================
  // Clock of the backward-only stages
  // ==========================================================================
  // The reciprocal, the gradient stage and the delay lines that feed it
  // serve backward Gaussians alone. Their clock runs while a backward
  // Gaussian's pixel is anywhere from stage 1 to the lane sums.
  logic grad_busy;
  logic backward_enable;
  logic backward_clk;

  assign backward_enable = (|backward_pipe) || grad_busy;

  gsr_clock_gate u_backward_gate (
    .clk       (clk),
    .enable    (backward_enable),
    .scan_en   (scan_en),
    .gated_clk (backward_clk)
  );

  logic [PIXELS-1:0] early_select;
  logic [PIXELS-1:0] late_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      early_select <= '0;
      late_select  <= '0;
    end else begin
      if (valid_pipe[RECIP_DONE-1]) begin
        early_select <= first_pipe[RECIP_DONE-1] ? PIXELS'(1) : early_select << 1;
      end
      if (valid_pipe[UPDATE-1]) begin
        late_select <= first_pipe[UPDATE-1] ? PIXELS'(1) : late_select << 1;
      end
    end
  end

  // ==========================================================================
  // Item fields, each copy loaded with the command's pixel 0
  // ==========================================================================
  // A copy may be loaded at most PIXELS stages after the one it is taken
  // from, because the next command can overwrite that one a slot later. The
  // relay copies carry the fields to stage 24, from where the copies for the
  // units are loaded.
  localparam int RELAYS = (32 + PIXELS - 1) / PIXELS - 1;

  function automatic int relay_stage(int relay);
    return ((relay + 1) * PIXELS - 1 < 24) ? (relay + 1) * PIXELS - 1 : 24;
  endfunction

  typedef struct packed {
    logic [3:0]       command;
    logic [15:0]      mean_x;
    logic [15:0]      mean_y;
    logic [15:0]      conic_a;
    logic [15:0]      conic_b;
    logic [15:0]      conic_c;
    logic [11:0]      opacity;
    logic [2:0][11:0] shade;
    logic [15:0]      index;
    logic             group;
    logic             row_match;
  } item_t;

  item_t item_port;

  always_comb begin
    item_port.command   = command_held;
    item_port.mean_x    = record[15:0];
    item_port.mean_y    = record[31:16];
    item_port.conic_a   = record[47:32];
    item_port.conic_b   = record[63:48];
    item_port.conic_c   = record[79:64];
    item_port.opacity   = record[91:80];
    item_port.index     = index_held;
    item_port.group     = group_held;
    item_port.row_match = index_held[3:0] == row;
    if (command_held == CMD_COLOR || command_held == CMD_BINIT) begin
      item_port.shade = {record[59:48], record[43:32], record[27:16]};
    end else begin
      item_port.shade = record[127:92];
    end
  end

  // Each relay holds the complement of the copy before it, as the delay
  // lines below do, so that no inverter sits between two copies; the first
  // holds the complement of the port fields. The unit copies hold the
  // complement of the last relay, so item_recip holds the true fields when
  // that relay is inverted, and item_grad the opposite of item_recip.
  localparam bit LAST_INVERTED = (RELAYS - 1) % 2 == 0;

  item_t relay [RELAYS];

  for (genvar index = 0; index < RELAYS; index++) begin : g_relay
    always_ff @(posedge clk) begin
      if (first_pipe[relay_stage(index)]) begin
        relay[index] <= (index == 0) ? ~item_port : ~relay[index-1];
      end
    end
  end

  item_t            item_recip;
  item_t            item_grad;
  item_t            fields_recip;
  item_t            fields_grad;
  logic [15:0]      conic_a_10;
  logic [11:0]      opacity_13;
  logic [2:0][11:0] shade_weight;
  logic             group_update;
  logic             row_update;

  // conic_a_10 and opacity_13 hold the complement when taken from the port
  always_ff @(posedge clk) begin
    if (first_pipe[9]) begin
      conic_a_10 <= (9 < PIXELS) ? ~item_port.conic_a : ~relay[0].conic_a;
    end
    if (first_pipe[GAUSS_DONE-1]) begin
      opacity_13 <= (GAUSS_DONE - 1 < PIXELS) ? ~item_port.opacity : ~relay[0].opacity;
    end
    if (first_pipe[RECIP_DONE-1]) begin
      item_recip <= ~relay[RELAYS-1];
    end
    if (first_pipe[WEIGHT_DONE-1]) begin
      shade_weight <= LAST_INVERTED ? ~relay[RELAYS-1].shade : relay[RELAYS-1].shade;
    end
    if (first_pipe[UPDATE-1]) begin
      group_update <= LAST_INVERTED ? ~relay[RELAYS-1].group : relay[RELAYS-1].group;
      row_update   <= LAST_INVERTED ? ~relay[RELAYS-1].row_match : relay[RELAYS-1].row_match;
    end
    if (first_pipe[GRAD_START-1]) begin
      item_grad <= ~item_recip;
    end
  end

  assign fields_recip = LAST_INVERTED ? item_recip : ~item_recip;
  assign fields_grad  = LAST_INVERTED ? ~item_grad : item_grad;

  // command codes, copied along with the fields with a reset of their own
  logic [3:0] command_recip;
  logic [3:0] command_update;
  logic [3:0] command_grad;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_recip  <= CMD_NONE;
      command_update <= CMD_NONE;
      command_grad   <= CMD_NONE;
    end else begin
      if (first_pipe[RECIP_DONE-1]) begin
        command_recip <= LAST_INVERTED ? ~relay[RELAYS-1].command : relay[RELAYS-1].command;
      end
      if (first_pipe[UPDATE-1]) begin
        command_update <= LAST_INVERTED ? ~relay[RELAYS-1].command : relay[RELAYS-1].command;
      end
      if (first_pipe[GRAD_START-1]) begin
        command_grad <= command_recip;
      end
    end
  end

  // ==========================================================================
  // Alpha and reciprocal
  // ==========================================================================
  logic [16:0] gauss;
  logic [15:0] alpha;
  logic        clamped;
  logic        skip;
  logic [15:0] alpha_late;
  logic [19:0] recip;
  logic [22:0] gain;

  lane_alpha u_alpha (
    .clk          (clk),
    .rst          (reset),
    .start        (command_start),
    .lane_row     (row),
    .column       (column),
    .mean_x       (record[15:0]),
    .mean_y       (record[31:16]),
    .conic_a      (record[47:32]),
    .conic_b      (record[63:48]),
    .conic_c      (record[79:64]),
    .conic_a_late ((9 < PIXELS) ? ~conic_a_10 : conic_a_10),
    .opacity      ((GAUSS_DONE - 1 < PIXELS) ? ~opacity_13 : opacity_13),
    .gauss        (gauss),
    .alpha        (alpha),
    .clamped      (clamped),
    .skip         (skip)
  );

  lane_recip u_recip (
    .clk          (clk),
    .backward_clk (backward_clk),
    .alpha        (alpha),
    .alpha_late   (alpha_late),
    .recip        (recip),
    .gain         (gain)
  );

  // ==========================================================================
  // Pixel-term delays
  // ==========================================================================
  localparam int GAUSS_DELAY   = GRAD_GAUSS - GAUSS_DONE;
  localparam int SKIP_DELAY    = RECIP_DONE - ALPHA_DONE;
  localparam int CLAMPED_DELAY = GRAD_START - ALPHA_DONE;
  localparam int RECIP_DELAY   = GRAD_START - RECIP_DONE;

  // The delay lines hold the complement in every other stage. The flops
  // have an inverted output only, so each then drives the next without an
  // inverter between them.
  logic [16:0]              gauss_pipe   [GAUSS_DELAY];
  logic [SKIP_DELAY-1:0]    skip_pipe;
  logic [CLAMPED_DELAY-1:0] clamped_pipe;
  logic [19:0]              recip_pipe   [RECIP_DELAY];
  logic [16:0]              gauss_grad;
  logic                     skip_recip;
  logic                     clamped_grad;
  logic [19:0]              recip_grad;

  always_ff @(posedge clk) begin
    skip_pipe <= ~{skip_pipe[SKIP_DELAY-2:0], skip};
  end

  always_ff @(posedge backward_clk) begin
    gauss_pipe[0] <= ~gauss;
    for (int stage = 1; stage < GAUSS_DELAY; stage++) begin
      gauss_pipe[stage] <= ~gauss_pipe[stage-1];
    end
    clamped_pipe  <= ~{clamped_pipe[CLAMPED_DELAY-2:0], clamped};
    recip_pipe[0] <= ~recip;
    for (int stage = 1; stage < RECIP_DELAY; stage++) begin
      recip_pipe[stage] <= ~recip_pipe[stage-1];
    end
  end

  assign gauss_grad   = (GAUSS_DELAY % 2 == 1) ? ~gauss_pipe[GAUSS_DELAY-1] : gauss_pipe[GAUSS_DELAY-1];
  assign skip_recip   = (SKIP_DELAY % 2 == 1) ? ~skip_pipe[SKIP_DELAY-1] : skip_pipe[SKIP_DELAY-1];
  assign clamped_grad = (CLAMPED_DELAY % 2 == 1) ? ~clamped_pipe[CLAMPED_DELAY-1] : clamped_pipe[CLAMPED_DELAY-1];
  assign recip_grad   = (RECIP_DELAY % 2 == 1) ? ~recip_pipe[RECIP_DELAY-1] : recip_pipe[RECIP_DELAY-1];

  // ==========================================================================
  // Per-pixel state
  // ==========================================================================
  logic [24:0]      early_transmit;
  logic [15:0]      early_last;
  logic             early_open;
  logic [2:0][25:0] late_color;
  logic [2:0][15:0] late_loss;
  logic [2:0][25:0] late_shared;
  logic [24:0]      late_group_transmit;

  logic             write_transmit;
  logic [24:0]      transmit_data;
  logic             write_forward;
  logic [2:0][25:0] color_data;
  logic [15:0]      last_data;
  logic             write_open;
  logic             open_data;
  logic             write_group;
  logic [24:0]      group_transmit_data;
  logic             write_shared;
  logic [2:0][25:0] shared_data;

  lane_pixstate u_pixstate (
    .clk                 (clk),
    .scan_en             (scan_en),
    .early_select        (early_select),
    .early_transmit      (early_transmit),
    .early_last          (early_last),
    .early_open          (early_open),
    .late_select         (late_select),
    .late_color          (late_color),
    .late_shared         (late_shared),
    .late_group_transmit (late_group_transmit),
    .write_transmit      (write_transmit),
    .transmit_data       (transmit_data),
    .write_forward       (write_forward),
    .color_data          (color_data),
    .last_data           (last_data),
    .write_open          (write_open),
    .open_data           (open_data),
    .write_group         (write_group),
    .group_transmit_data (group_transmit_data),
    .write_shared        (write_shared),
    .shared_data         (shared_data),
    .loss_write          (loss_write),
    .loss_pixel          (loss_pixel),
    .loss_data           (loss_data)
  );

  // backward passes keep the loss gradients in the colour registers
  assign late_loss = 48'(late_color);

  // ==========================================================================
  // Blend and state update
  // ==========================================================================
  logic [24:0] weight;
  logic [24:0] transmit_next;
  logic        blended;
  logic        closed;
  logic        active;
  logic        below;
  logic [15:0] last_next;

  lane_blend u_blend (
    .clk            (clk),
    .command        (command_recip),
    .index          (fields_recip.index),
    .alpha          (alpha_late),
    .gain           (gain),
    .recip          (recip),
    .skip           (skip_recip),
    .early_transmit (early_transmit),
    .early_last     (early_last),
    .early_open     (early_open),
    .weight         (weight),
    .transmit_next  (transmit_next),
    .blended        (blended),
    .closed         (closed),
    .active         (active),
    .below          (below),
    .last_next      (last_next)
  );

  lane_accum u_accum (
    .clk                 (clk),
    .rst                 (reset),
    .weight              (weight),
    .shade               (shade_weight),
    .valid               (valid_pipe[UPDATE]),
    .command             (command_update),
    .in_group            (group_update),
    .row_match           (row_update),
    .transmit_next       (transmit_next),
    .blended             (blended),
    .closed              (closed),
    .active              (active),
    .below               (below),
    .last_next           (last_next),
    .cache_word          (cache_word),
    .late_color          (late_color),
    .late_shared         (late_shared),
    .late_group_transmit (late_group_transmit),
    .write_transmit      (write_transmit),
    .transmit_data       (transmit_data),
    .write_forward       (write_forward),
    .color_data          (color_data),
    .last_data           (last_data),
    .write_open          (write_open),
    .open_data           (open_data),
    .write_group         (write_group),
    .group_transmit_data (group_transmit_data),
    .write_shared        (write_shared),
    .shared_data         (shared_data),
    .pix_valid           (pix_valid),
    .pix_data            (pix_data)
  );

  // ==========================================================================
  // Gradients
  // ==========================================================================
  logic [24:0] weight_pipe [3];
  logic [24:0] transmit_grad;
  logic        active_grad;

  always_ff @(posedge backward_clk) begin
    weight_pipe[0] <= ~weight;
    weight_pipe[1] <= ~weight_pipe[0];
    weight_pipe[2] <= ~weight_pipe[1];
    transmit_grad  <= ~transmit_next;
    active_grad    <= ~active;
  end

  lane_grad u_grad (
    .clk            (clk),
    .data_clk       (backward_clk),
    .rst            (reset),
    .lane_row       (row),
    .valid          (valid_pipe[GRAD_START]),
    .first          (first_pipe[GRAD_START]),
    .last           (last_pipe[GRAD_START]),
    .command        (command_grad),
    .mean_x         (fields_grad.mean_x),
    .mean_y         (fields_grad.mean_y),
    .conic_a        (fields_grad.conic_a),
    .conic_b        (fields_grad.conic_b),
    .conic_c        (fields_grad.conic_c),
    .opacity        (fields_grad.opacity),
    .shade          (fields_grad.shade),
    .late_behind    (late_shared),
    .late_loss      (late_loss),
    .weight         (~weight_pipe[2]),
    .recip          (recip_grad),
    .transmit_ahead (~transmit_grad),
    .active         (~active_grad),
    .clamped        (clamped_grad),
    .gauss          (gauss_grad),
    .busy           (grad_busy),
    .sum_valid      (sum_valid),
    .sum_data       (sum_data)
  );

endmodule
