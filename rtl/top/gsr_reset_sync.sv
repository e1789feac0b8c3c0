// ============================================================================
// gsr_reset_sync.sv -- reset synchronizers and distribution registers
// ============================================================================

module gsr_reset_sync (
  input  logic clk,
  input  logic cfg_clk,
  input  logic rst_n,
  input  logic cfg_rst_n,

  output logic core_rst,
  output logic cfg_rst,
  output logic cfg_core_rst
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  // The synchronizers carry no reset of their own, so they come out of
  // power-up once the pin has been low for two edges of their clock.
  logic core_sync;
  logic cfg_sync;
  logic cfg_core_sync;

  gsr_sync #(.RESET_VALUE(1'b1)) u_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (~rst_n),
    .sync_out (core_sync)
  );

  gsr_sync #(.RESET_VALUE(1'b1)) u_cfg_sync (
    .clk      (cfg_clk),
    .rst      (1'b0),
    .async_in (~cfg_rst_n),
    .sync_out (cfg_sync)
  );

  gsr_sync #(.RESET_VALUE(1'b1)) u_cfg_core_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (~cfg_rst_n),
    .sync_out (cfg_core_sync)
  );

  // ==========================================================================
  // Distribution stage
  // ==========================================================================
  logic core_dist;
  logic cfg_dist;
  logic cfg_core_dist;

  always_ff @(posedge clk) begin
    core_dist     <= core_sync;
    cfg_core_dist <= cfg_core_sync;
  end

  always_ff @(posedge cfg_clk) begin
    cfg_dist <= cfg_sync;
  end

  // The resets stay synchronous in test mode as well: the synchronizer and
  // distribution registers are on the scan chains, so the tester sets them.
  assign core_rst     = core_dist;
  assign cfg_rst      = cfg_dist;
  assign cfg_core_rst = cfg_core_dist;

endmodule
