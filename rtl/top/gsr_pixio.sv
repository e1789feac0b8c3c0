// ============================================================================
// gsr_pixio.sv -- loss gradient load and colour collection
// ============================================================================

module gsr_pixio
  import gsr_pkg::*;
#(
  parameter int BCAST_LAT   = 2,
  parameter int COLOR_DEPTH = 32
) (
  input  logic                   clk,
  input  logic                   rst,
  // raw reset pin, read only by the assertions below
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [63:0]            dloss_data,
  input  logic                   dloss_last,
  input  logic                   dloss_valid,
  output logic                   dloss_pop,
  input  logic                   dloss_take,
  output logic                   dloss_enable,

  input  logic                   load_start,
  output logic                   load_done,
  output logic                   dloss_error,

  output logic [LANES-1:0]       lane_dloss_we,
  output logic [LANES-1:0][3:0]  lane_dloss_pixel,
  output logic [LANES-1:0][47:0] lane_dloss_data,

  input  logic [LANES-1:0]       lane_pix_valid,
  input  logic [LANES-1:0][63:0] lane_pix_data,
  output logic [LANES-1:0][63:0] pix_word,

  input  logic [3:0]             cmd,
  input  logic [15:0]            cmd_index,

  output logic [64:0]            color_data,
  output logic                   color_valid,
  input  logic                   color_ready,
  output logic                   color_credit
);

  localparam int BEATS = LANES * PIXELS;

  // lanes 2j, 2j+1, 2j+8 and 2j+9 sit in tile row j
  function automatic int lane_of(input int row, input int column);
    return 2 * row + (column & 1) + 8 * (column >> 1);
  endfunction

  // ==========================================================================
  // Loss stream acceptance
  // ==========================================================================
  logic [8:0] port_left;
  logic [8:0] port_left_next;

  // the slice may only take the beats of this load phase
  assign port_left_next = port_left - 9'(dloss_take);
  assign dloss_enable   = port_left_next != 9'd0;

  always_ff @(posedge clk) begin
    if (rst)
      port_left <= 9'd0;
    else if (load_start)
      port_left <= 9'(BEATS);
    else
      port_left <= port_left_next;
  end

  // ==========================================================================
  // Loss beat counting
  // ==========================================================================
  logic       loading;
  logic [3:0] beat_lane;
  logic [3:0] beat_pixel;
  logic       beat_final;

  assign dloss_pop  = loading && dloss_valid;
  assign beat_final = beat_lane == 4'(LANES - 1) && beat_pixel == 4'(PIXELS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      loading     <= 1'b0;
      beat_lane   <= 4'd0;
      beat_pixel  <= 4'd0;
      load_done   <= 1'b0;
      dloss_error <= 1'b0;
    end else begin
      load_done   <= dloss_pop && beat_final;
      dloss_error <= dloss_pop && dloss_last != beat_final;
      if (load_start) begin
        loading    <= 1'b1;
        beat_lane  <= 4'd0;
        beat_pixel <= 4'd0;
      end else if (dloss_pop) begin
        if (beat_final)
          loading <= 1'b0;
        if (beat_pixel == 4'(PIXELS - 1)) begin
          beat_pixel <= 4'd0;
          beat_lane  <= beat_lane + 4'd1;
        end else begin
          beat_pixel <= beat_pixel + 4'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Loss distribution
  // ==========================================================================
  logic        load_we;
  logic [3:0]  load_lane;
  logic [3:0]  load_pixel;
  logic [47:0] load_data;

  always_ff @(posedge clk) begin
    if (rst)
      load_we <= 1'b0;
    else
      load_we <= dloss_pop;
  end

  always_ff @(posedge clk) begin
    if (dloss_pop) begin
      load_lane  <= beat_lane;
      load_pixel <= beat_pixel;
      load_data  <= dloss_data[47:0];
    end
  end

  for (genvar row = 0; row < 4; row++) begin : g_load_row
    logic [3:0]  row_we;
    logic [3:0]  row_pixel;
    logic [47:0] row_data;

    for (genvar column = 0; column < 4; column++) begin : g_column
      always_ff @(posedge clk) begin
        if (rst)
          row_we[column] <= 1'b0;
        else
          row_we[column] <= load_we && load_lane == 4'(lane_of(row, column));
      end

      assign lane_dloss_we[lane_of(row, column)]    = row_we[column];
      assign lane_dloss_pixel[lane_of(row, column)] = row_pixel;
      assign lane_dloss_data[lane_of(row, column)]  = row_data;
    end

    always_ff @(posedge clk) begin
      if (load_we) begin
        row_pixel <= load_pixel;
        row_data  <= load_data;
      end
    end
  end

  // ==========================================================================
  // Pixel registers at the tile boundary
  // ==========================================================================
  logic [LANES-1:0] pix_valid;

  always_ff @(posedge clk) begin
    if (rst)
      pix_valid <= '0;
    else
      pix_valid <= lane_pix_valid;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pix
    logic        pix_clk;
    logic [63:0] word_q;

    gsr_clock_gate u_pix_gate (
      .clk       (clk),
      .enable    (lane_pix_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (pix_clk)
    );

    always_ff @(posedge pix_clk) begin
      word_q <= lane_pix_data[lane];
    end

    assign pix_word[lane] = word_q;
  end

  // ==========================================================================
  // Colour merge
  // ==========================================================================
  // Only the selected row drives pix_valid in a colour slot, so the words
  // are merged by OR under their valid bits.
  logic [3:0]        row_valid;
  logic [3:0][63:0]  row_word;
  logic              merge_valid;
  logic [63:0]       merge_word;
  logic [63:0]       merge_next;

  for (genvar row = 0; row < 4; row++) begin : g_merge_row
    logic        row_any;
    logic [63:0] row_next;
    logic        row_clk;
    logic [63:0] word_q;

    always_comb begin
      row_any  = 1'b0;
      row_next = 64'd0;
      for (int column = 0; column < 4; column++) begin
        row_any  = row_any | pix_valid[lane_of(row, column)];
        row_next = row_next | (pix_word[lane_of(row, column)] & {64{pix_valid[lane_of(row, column)]}});
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        row_valid[row] <= 1'b0;
      else
        row_valid[row] <= row_any;
    end

    gsr_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (row_any),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word_q <= row_next;
    end

    assign row_word[row] = word_q;
  end

  always_comb begin
    merge_next = 64'd0;
    for (int row = 0; row < 4; row++) begin
      merge_next = merge_next | (row_word[row] & {64{row_valid[row]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      merge_valid <= 1'b0;
    else
      merge_valid <= |row_valid;
  end

  always_ff @(posedge clk) begin
    if (|row_valid)
      merge_word <= merge_next;
  end

  // ==========================================================================
  // Colour slot window
  // ==========================================================================
  // A colour slot issued at root edge s has pixel p in the merge register
  // after edge s + BCAST_LAT + LANE_PIX_LAT + 3 + p.
  localparam int COLOR_STAGES = BCAST_LAT + LANE_PIX_LAT + 3;

  logic [COLOR_STAGES-1:0] color_delay;
  logic [COLOR_STAGES-1:0] color_delay_last;
  logic                    window_active;
  logic                    window_last_row;
  logic [3:0]              window_pixel;
  logic                    window_end;

  always_ff @(posedge clk) begin
    if (rst)
      color_delay <= '0;
    else
      color_delay <= {color_delay[COLOR_STAGES-2:0], cmd == CMD_COLOR};
  end

  always_ff @(posedge clk) begin
    color_delay_last <= {color_delay_last[COLOR_STAGES-2:0], cmd_index[3:0] == 4'(LANES - 1)};
  end

  assign window_end = window_pixel == 4'(PIXELS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= 1'b0;
      window_pixel  <= 4'd0;
    end else if (color_delay[COLOR_STAGES-1]) begin
      window_active <= 1'b1;
      window_pixel  <= 4'd0;
    end else if (window_active) begin
      window_active <= !window_end;
      window_pixel  <= window_pixel + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (color_delay[COLOR_STAGES-1])
      window_last_row <= color_delay_last[COLOR_STAGES-1];
  end

  // ==========================================================================
  // Colour FIFO
  // ==========================================================================
  logic [COLOR_DEPTH-1:0][64:0] fifo_entry;
  logic [5:0]                   write_ptr;
  logic [5:0]                   read_ptr;
  logic [6:0]                   fill;
  logic                         push;
  logic                         pop;

  assign push = window_active;
  assign pop  = color_valid && color_ready;

  for (genvar slot = 0; slot < COLOR_DEPTH; slot++) begin : g_entry
    logic        entry_clk;
    logic [64:0] entry_q;

    gsr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push && write_ptr == 6'(slot)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {window_last_row && window_end, merge_word};
    end

    assign fifo_entry[slot] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr    <= 6'd0;
      read_ptr     <= 6'd0;
      fill         <= 7'd0;
      color_credit <= 1'b0;
    end else begin
      if (push)
        write_ptr <= (write_ptr == 6'(COLOR_DEPTH - 1)) ? 6'd0 : write_ptr + 6'd1;
      if (pop)
        read_ptr <= (read_ptr == 6'(COLOR_DEPTH - 1)) ? 6'd0 : read_ptr + 6'd1;
      fill         <= fill + 7'(push) - 7'(pop);
      color_credit <= pop;
    end
  end

  always_comb begin
    color_data = '0;
    for (int slot = 0; slot < COLOR_DEPTH; slot++) begin
      if (read_ptr == 6'(slot))
        color_data = color_data | fifo_entry[slot];
    end
  end

  assign color_valid = fill != 7'd0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  color_present : assert property (
    @(posedge clk) disable iff (!rst_n || rst !== 1'b0)
    window_active |-> merge_valid
  );

  color_room : assert property (
    @(posedge clk) disable iff (!rst_n || rst !== 1'b0)
    push |-> fill != 7'(COLOR_DEPTH)
  );

endmodule
