// ============================================================================
// gsr_cache.sv -- group cache tags, SRAMs and access pipelines
// ============================================================================

module gsr_cache
  import gsr_pkg::*;
#(
  parameter int BCAST_LAT = 2
) (
  input  logic                   clk,
  input  logic                   rst,
  // raw reset pin, read only by the assertions below
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic [15:0]            lookup_id,
  output logic                   free,
  output logic [3:0]             free_entry,
  output logic                   hit,
  output logic [3:0]             hit_entry,
  input  logic                   clear,
  input  logic                   alloc,

  input  logic [3:0]             cmd,
  input  logic [3:0]             entry,

  input  logic [LANES-1:0][63:0] pix_word,
  output logic [LANES-1:0][63:0] lane_rdata
);

  // ==========================================================================
  // Access timing
  // ==========================================================================
  // Commands are counted from the root register edge s, and the lanes take
  // them at s + BCAST_LAT. A write sweep starts when pixel 0's cache word
  // reaches the pixel registers, a read sweep so that the word of pixel p
  // reaches the lane's input register at its LANE_CACHE_LAT + p edge.
  localparam int WRITE_STAGES = BCAST_LAT + LANE_PIX_LAT;
  localparam int READ_STAGES  = BCAST_LAT + LANE_CACHE_LAT - 4;

  // ==========================================================================
  // Tags
  // ==========================================================================
  logic [ENTRIES-1:0][13:0] tag_id;
  logic [ENTRIES-1:0]       tag_alloc;
  logic [ENTRIES-1:0]       tag_valid;
  logic [1:0]               set;
  logic [WAYS-1:0]          way_alloc;
  logic [ENTRIES-1:0]       entry_match;
  logic [1:0]               free_way;
  logic [1:0]               hit_way;
  logic                     any_match;
  logic                     any_hit;
  logic                     fill_done;
  logic [3:0]               fill_entry;

  assign set = lookup_id[1:0];

  // every tag is compared at once, so the set only selects results
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      entry_match[index] = tag_alloc[index] && tag_id[index] == lookup_id[15:2];
    end
  end

  always_comb begin
    way_alloc = tag_alloc[set * WAYS +: WAYS];
    any_match = |entry_match[set * WAYS +: WAYS];
    any_hit   = |(entry_match[set * WAYS +: WAYS] & tag_valid[set * WAYS +: WAYS]);
  end

  // ways fill in arrival order, so the next free way is the count of used ones
  always_comb begin
    free_way = 2'd0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_alloc[way])
        free_way = 2'(way);
    end
  end

  always_comb begin
    hit_way = 2'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (entry_match[set * WAYS + way] && tag_valid[set * WAYS + way])
        hit_way = 2'(way);
    end
  end

  // The answer is registered and belongs to the ID of the previous cycle.
  always_ff @(posedge clk) begin
    free       <= !any_match && !(&way_alloc);
    free_entry <= {set, free_way};
    hit        <= any_hit;
    hit_entry  <= {set, hit_way};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_alloc <= '0;
      tag_valid <= '0;
    end else if (clear) begin
      tag_alloc <= '0;
      tag_valid <= '0;
    end else begin
      if (alloc)
        tag_alloc[free_entry] <= 1'b1;
      if (fill_done)
        tag_valid[fill_entry] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc)
      tag_id[free_entry] <= lookup_id[15:2];
  end

  // ==========================================================================
  // Sweep starts
  // ==========================================================================
  // Group ends and group records belong to different passes, so their
  // sweeps share one line for the entry.
  localparam int SWEEP_STAGES = WRITE_STAGES > READ_STAGES ? WRITE_STAGES : READ_STAGES;

  logic [SWEEP_STAGES-1:0]      write_delay;
  logic [SWEEP_STAGES-1:0]      read_delay;
  logic [SWEEP_STAGES-1:0][3:0] delay_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay <= '0;
      read_delay  <= '0;
    end else begin
      write_delay <= {write_delay[SWEEP_STAGES-2:0], cmd == CMD_FEND};
      read_delay  <= {read_delay[SWEEP_STAGES-2:0], cmd == CMD_BGROUP};
    end
  end

  always_ff @(posedge clk) begin
    delay_entry <= {delay_entry[SWEEP_STAGES-2:0], entry};
  end

  // ==========================================================================
  // Address generator
  // ==========================================================================
  logic       write_start;
  logic       read_start;
  logic       sweep_active;
  logic       sweep_write;
  logic [3:0] sweep_entry;
  logic [3:0] sweep_pixel;
  logic       sweep_last;

  assign write_start = write_delay[WRITE_STAGES-1];
  assign read_start  = read_delay[READ_STAGES-1];
  assign sweep_last  = sweep_pixel == 4'(PIXELS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_write  <= 1'b0;
      sweep_pixel  <= 4'd0;
      fill_done    <= 1'b0;
    end else begin
      if (write_start || read_start) begin
        sweep_active <= 1'b1;
        sweep_write  <= write_start;
        sweep_pixel  <= 4'd0;
      end else if (sweep_active) begin
        sweep_active <= !sweep_last;
        sweep_pixel  <= sweep_pixel + 4'd1;
      end
      fill_done <= sweep_active && sweep_write && sweep_last;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start)
      sweep_entry <= delay_entry[WRITE_STAGES-1];
    else if (read_start)
      sweep_entry <= delay_entry[READ_STAGES-1];
    fill_entry <= sweep_entry;
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================
  logic [SRAMS-1:0]        sram_enable;
  logic [SRAMS-1:0]        sram_write;
  logic [SRAMS-1:0][7:0]   sram_address;
  logic [SRAMS-1:0]        sram_return;
  logic [SRAMS-1:0][127:0] sram_rdata;
  logic [SRAMS-1:0][127:0] sram_data;

  for (genvar k = 0; k < SRAMS; k++) begin : g_sram
    logic         data_clk;
    logic [127:0] data_q;

    // address register beside the SRAM
    always_ff @(posedge clk) begin
      if (rst) begin
        sram_enable[k] <= 1'b0;
        sram_write[k]  <= 1'b0;
        sram_return[k] <= 1'b0;
          end else begin
        sram_enable[k] <= sweep_active;
        sram_write[k]  <= sweep_active && sweep_write;
        sram_return[k] <= sram_enable[k] && !sram_write[k];
      end
    end

    always_ff @(posedge clk) begin
      sram_address[k] <= {sweep_entry, sweep_pixel};
    end

    gsr_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (sram_enable[k]),
      .write      (sram_write[k]),
      .address    (sram_address[k]),
      .write_data ({pix_word[2 * k + 1], pix_word[2 * k]}),
      .read_data  (sram_rdata[k])
    );

    // data register beside the SRAM
    gsr_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (sram_return[k]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= sram_rdata[k];
    end

    assign sram_data[k] = data_q;

    assign lane_rdata[2 * k]     = sram_data[k][63:0];
    assign lane_rdata[2 * k + 1] = sram_data[k][127:64];
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // A read that leaves the address register at edge 0 must reach the lane's
  // input register by edge READ_LIMIT. It is due in the data register one
  // edge earlier, so no read may be due before the SRAM has returned it.
  localparam int READ_LIMIT = 4;

  logic [READ_LIMIT-3:0] read_due;
  logic signed [4:0]     read_owed;
  logic signed [4:0]     read_owed_next;

  assign read_owed_next = read_owed + 5'(read_due[READ_LIMIT-3]) - 5'(sram_return[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_due  <= '0;
      read_owed <= 5'sd0;
    end else begin
      read_due  <= {read_due[READ_LIMIT-4:0], sram_enable[0] && !sram_write[0]};
      read_owed <= read_owed_next;
    end
  end

  read_latency : assert property (
    @(posedge clk) disable iff (!rst_n || rst !== 1'b0)
    read_owed_next <= 5'sd0
  );

  sweep_overlap : assert property (
    @(posedge clk) disable iff (!rst_n || rst !== 1'b0)
    write_start || read_start |-> !sweep_active || sweep_last
  );

endmodule
