// ============================================================================
// gsr_seq.sv -- record decode, pass control and item slots
// ============================================================================

module gsr_seq
  import gsr_pkg::*;
#(
  parameter int GRAD_CREDITS  = 11,
  parameter int COLOR_CREDITS = 32,
  parameter int DRAIN_CYCLES  = 71
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [127:0] rec_data,
  input  logic [2:0]   rec_kind,
  input  logic         rec_last,
  input  logic         rec_valid,
  output logic         rec_pop,

  output logic [3:0]   cmd,
  output logic [15:0]  cmd_index,
  output logic         cmd_group,
  output logic [127:0] cmd_rec,
  output logic         cmd_error,

  output logic [15:0]  cache_id,
  input  logic         cache_free,
  input  logic [3:0]   cache_free_entry,
  input  logic         cache_hit,
  input  logic [3:0]   cache_hit_entry,
  output logic         cache_clear,
  output logic         cache_alloc,
  output logic [3:0]   cache_entry,

  output logic         load_start,
  input  logic         load_done,
  input  logic         dloss_error,

  input  logic         grad_credit,
  input  logic         color_credit,

  output logic         pass_active,
  output logic         backward,
  output logic         load_phase,
  output logic [5:0]   error_set,
  output logic [15:0]  items,
  output logic [15:0]  forward_passes,
  output logic [15:0]  backward_passes,
  output logic [15:0]  overflows
);

  // counter widths cover credits and drain times below 256
  localparam int GRAD_BITS  = 8;
  localparam int COLOR_BITS = 8;
  localparam int DRAIN_BITS = 8;

  typedef enum logic [2:0] {
    S_IDLE,
    S_FORWARD,
    S_DRAIN,
    S_LOAD,
    S_BINIT,
    S_BACKWARD,
    S_COLOR
  } state_t;

  // ==========================================================================
  // State
  // ==========================================================================
  state_t                state;
  logic [3:0]            slot_timer;
  logic [DRAIN_BITS-1:0] idle_timer;
  logic [GRAD_BITS-1:0]  grad_credits;
  logic [COLOR_BITS-1:0] color_credits;
  logic [11:0]           bg_red;
  logic [11:0]           bg_green;
  logic [11:0]           bg_blue;
  logic                  end_after_load;
  logic                  group_open;
  logic                  group_cached;
  logic [3:0]            group_entry;
  logic [15:0]           index;
  logic                  tile_error;
  logic                  pass_error;
  logic [3:0]            color_row;
  logic [5:0]            errors_q;
  logic                  lookup_ready;
  logic [15:0]           start_index;

  state_t                state_next;
  logic                  end_after_next;
  logic                  group_open_next;
  logic                  group_cached_next;
  logic [3:0]            group_entry_next;
  logic [15:0]           index_next;
  logic                  tile_error_next;
  logic                  pass_error_next;
  logic [3:0]            color_row_next;
  logic [15:0]           items_next;
  logic [15:0]           start_next;
  logic                  step_up;
  logic [15:0]           overflows_next;
  logic                  take_header;
  logic                  end_forward;
  logic                  end_backward;
  logic                  raise;
  logic [5:0]            errors;
  logic                  slot_free;
  logic                  color_ready;
  logic [127:0]          bg_rec;
  logic [15:0]           index_up;
  logic [15:0]           index_down;

  assign slot_free   = slot_timer == 4'd0;
  assign color_ready = color_credits >= COLOR_BITS'(PIXELS);
  assign bg_rec      = {68'd0, bg_blue, 4'd0, bg_green, 4'd0, bg_red, 16'd0};
  assign cache_id    = rec_data[15:0];
  assign index_up    = index + 16'd1;
  assign index_down  = index - 16'd1;

  // ==========================================================================
  // Record decode and issue
  // ==========================================================================
  always_comb begin
    state_next        = state;
    end_after_next    = end_after_load;
    group_open_next   = group_open;
    group_cached_next = group_cached;
    group_entry_next  = group_entry;
    index_next        = index;
    tile_error_next   = tile_error;
    pass_error_next   = pass_error;
    color_row_next    = color_row;
    items_next        = items;
    start_next        = start_index;
    step_up           = 1'b0;
    overflows_next    = overflows;
    take_header       = 1'b0;
    end_forward       = 1'b0;
    end_backward      = 1'b0;
    raise             = 1'b0;
    errors            = 6'd0;
    rec_pop           = 1'b0;
    cmd               = CMD_NONE;
    cmd_index         = index;
    cmd_group         = 1'b0;
    cmd_rec           = rec_data;
    cache_clear       = 1'b0;
    cache_alloc       = 1'b0;
    cache_entry       = group_entry;
    load_start        = 1'b0;

    case (state)
      S_IDLE: begin
        if (rec_valid && rec_kind != KIND_HEADER) begin
          rec_pop          = 1'b1;
          errors[ERR_KIND] = 1'b1;
        end else if (rec_valid && rec_data[0]) begin
          rec_pop         = 1'b1;
          take_header     = 1'b1;
          pass_error_next = tile_error;
          index_next      = start_index;
          end_after_next  = rec_last;
          state_next      = S_DRAIN;
        end else if (rec_valid && slot_free) begin
          rec_pop           = 1'b1;
          take_header       = 1'b1;
          cmd               = CMD_FINIT;
          cmd_rec           = {68'd0, rec_data[59:48], 4'd0, rec_data[43:32], 4'd0, rec_data[27:16], 16'd0};
          cache_clear       = 1'b1;
          tile_error_next   = 1'b0;
          pass_error_next   = 1'b0;
          index_next        = 16'd0;
          overflows_next    = 16'd0;
          group_open_next   = 1'b0;
          group_cached_next = 1'b0;
          end_forward       = rec_last;
          state_next        = S_FORWARD;
        end
      end

      S_FORWARD: begin
        if (rec_valid) begin
          case (rec_kind)
            KIND_GAUSS: begin
              if (slot_free) begin
                rec_pop   = 1'b1;
                cmd       = CMD_FGAUSS;
                cmd_group = group_cached;
                if (!group_cached) begin
                  index_next = index_up;
                  step_up    = 1'b1;
                end
              end
            end
            KIND_BEGIN: begin
              if (group_open) begin
                rec_pop            = 1'b1;
                raise              = 1'b1;
                errors[ERR_NESTED] = 1'b1;
              end else if (!lookup_ready) begin
                rec_pop = 1'b0;
              end else if (!cache_free) begin
                rec_pop         = 1'b1;
                group_open_next = 1'b1;
                overflows_next  = overflows + 16'd1;
              end else if (slot_free) begin
                rec_pop           = 1'b1;
                cmd               = CMD_FBEGIN;
                cache_alloc       = 1'b1;
                group_open_next   = 1'b1;
                group_cached_next = 1'b1;
                group_entry_next  = cache_free_entry;
              end
            end
            KIND_END: begin
              if (!group_open) begin
                rec_pop             = 1'b1;
                raise               = 1'b1;
                errors[ERR_NOBEGIN] = 1'b1;
              end else if (!group_cached) begin
                rec_pop         = 1'b1;
                group_open_next = 1'b0;
              end else if (slot_free) begin
                rec_pop           = 1'b1;
                cmd               = CMD_FEND;
                index_next        = index_up;
                step_up           = 1'b1;
                group_open_next   = 1'b0;
                group_cached_next = 1'b0;
              end
            end
            default: begin
              rec_pop          = 1'b1;
              raise            = 1'b1;
              errors[ERR_KIND] = 1'b1;
            end
          endcase
          end_forward = rec_pop & rec_last;
        end
      end

      S_BACKWARD: begin
        if (rec_valid) begin
          case (rec_kind)
            KIND_GAUSS: begin
              if (slot_free && grad_credits != GRAD_BITS'(0)) begin
                rec_pop    = 1'b1;
                cmd        = CMD_BGAUSS;
                index_next = index_down;
              end
            end
            KIND_GROUP: begin
              if (!lookup_ready) begin
                rec_pop = 1'b0;
              end else if (!cache_hit) begin
                rec_pop          = 1'b1;
                raise            = 1'b1;
                errors[ERR_MISS] = 1'b1;
                index_next       = index_down;
              end else if (slot_free) begin
                rec_pop     = 1'b1;
                cmd         = CMD_BGROUP;
                cache_entry = cache_hit_entry;
                index_next  = index_down;
              end
            end
            default: begin
              rec_pop          = 1'b1;
              raise            = 1'b1;
              errors[ERR_KIND] = 1'b1;
            end
          endcase
          end_backward = rec_pop & rec_last;
        end
      end

      S_DRAIN: begin
        if (idle_timer == DRAIN_BITS'(DRAIN_CYCLES)) begin
          load_start = 1'b1;
          state_next = S_LOAD;
        end
      end

      S_LOAD: begin
        if (load_done)
          state_next = S_BINIT;
      end

      S_BINIT: begin
        if (slot_free) begin
          cmd          = CMD_BINIT;
          cmd_rec      = bg_rec;
          end_backward = end_after_load;
          state_next   = S_BACKWARD;
        end
      end

      default: begin
        if (slot_free && color_ready) begin
          cmd            = CMD_COLOR;
          cmd_index      = {12'd0, color_row};
          cmd_rec        = bg_rec;
          color_row_next = color_row + 4'd1;
          if (color_row == 4'd15)
            state_next = S_IDLE;
        end
      end
    endcase

    // loss stream errors belong to the backward pass being loaded
    if (dloss_error) begin
      errors[ERR_DLOSS] = 1'b1;
      pass_error_next   = 1'b1;
    end

    if (raise) begin
      pass_error_next = 1'b1;
      if (state == S_FORWARD)
        tile_error_next = 1'b1;
    end

    // A group still open at the end of a forward pass is closed as an item.
    // The record itself never counts an item then, so one step is enough.
    if (end_forward) begin
      if (group_open_next) begin
        errors[ERR_OPEN] = 1'b1;
        pass_error_next  = 1'b1;
        tile_error_next  = 1'b1;
        if (group_cached_next) begin
          index_next = index_up;
          step_up    = 1'b1;
        end
      end
      group_open_next   = 1'b0;
      group_cached_next = 1'b0;
      if (state == S_IDLE) begin
        items_next = 16'd0;
        start_next = 16'hFFFF;
      end else begin
        items_next = step_up ? index_up : index;
        start_next = step_up ? index : index_down;
      end
      color_row_next    = 4'd0;
      state_next        = S_COLOR;
    end

    if (end_backward)
      state_next = S_IDLE;
  end

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= S_IDLE;
      slot_timer      <= 4'd0;
      idle_timer      <= DRAIN_BITS'(0);
      grad_credits    <= GRAD_BITS'(GRAD_CREDITS);
      color_credits   <= COLOR_BITS'(COLOR_CREDITS);
      end_after_load  <= 1'b0;
      group_open      <= 1'b0;
      group_cached    <= 1'b0;
      group_entry     <= 4'd0;
      index           <= 16'd0;
      tile_error      <= 1'b0;
      pass_error      <= 1'b0;
      color_row       <= 4'd0;
      errors_q        <= 6'd0;
      lookup_ready    <= 1'b0;
      items           <= 16'd0;
      start_index     <= 16'hFFFF;
      overflows       <= 16'd0;
      forward_passes  <= 16'd0;
      backward_passes <= 16'd0;
    end else begin
      state          <= state_next;
      end_after_load <= end_after_next;
      group_open     <= group_open_next;
      group_cached   <= group_cached_next;
      group_entry    <= group_entry_next;
      index          <= index_next;
      tile_error     <= tile_error_next;
      pass_error     <= pass_error_next;
      color_row      <= color_row_next;
      errors_q       <= errors;
      // the cache answers for the waiting record one cycle later
      lookup_ready   <= rec_valid && !rec_pop;
      items          <= items_next;
      start_index    <= start_next;
      overflows      <= overflows_next;

      if (cmd != CMD_NONE)
        slot_timer <= 4'(PIXELS - 1);
      else if (!slot_free)
        slot_timer <= slot_timer - 4'd1;

      if (cmd != CMD_NONE)
        idle_timer <= DRAIN_BITS'(0);
      else if (idle_timer != DRAIN_BITS'(DRAIN_CYCLES))
        idle_timer <= idle_timer + DRAIN_BITS'(1);

      // credit sums are formed ahead of the issue decision
      case ({cmd == CMD_BGAUSS, grad_credit})
        2'b10:   grad_credits <= grad_credits - GRAD_BITS'(1);
        2'b01:   grad_credits <= grad_credits + GRAD_BITS'(1);
        default: grad_credits <= grad_credits;
      endcase

      case ({cmd == CMD_COLOR, color_credit})
        2'b10:   color_credits <= color_credits - COLOR_BITS'(PIXELS);
        2'b11:   color_credits <= color_credits - COLOR_BITS'(PIXELS - 1);
        2'b01:   color_credits <= color_credits + COLOR_BITS'(1);
        default: color_credits <= color_credits;
      endcase

      if (end_forward)
        forward_passes <= forward_passes + 16'd1;
      if (end_backward)
        backward_passes <= backward_passes + 16'd1;
    end
  end

  // background colour of the pass
  always_ff @(posedge clk) begin
    if (take_header) begin
      bg_red   <= rec_data[27:16];
      bg_green <= rec_data[43:32];
      bg_blue  <= rec_data[59:48];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign cmd_error   = pass_error;
  assign error_set   = errors_q;
  assign pass_active = state != S_IDLE;
  assign backward    = state == S_DRAIN || state == S_LOAD || state == S_BINIT || state == S_BACKWARD;
  assign load_phase  = state == S_DRAIN || state == S_LOAD;

endmodule
