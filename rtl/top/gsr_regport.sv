// ============================================================================
// gsr_regport.sv -- four-phase register port from cfg_clk to clk
// ============================================================================

module gsr_regport (
  input  logic        clk,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_core_rst,
  input  logic        core_rst,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        access,
  output logic        write,
  output logic [5:0]  word,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // ==========================================================================
  // Host side (cfg_clk)
  // ==========================================================================
  logic        host_req;
  logic        host_we;
  logic [5:0]  host_word;
  logic [31:0] host_wdata;
  logic        host_ack;
  logic [31:0] host_rdata;
  logic        ack_seen;
  logic        core_ack;
  logic [31:0] core_rdata;

  // request fields are held by the protocol, so capture them once
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      host_req <= 1'b0;
    else
      host_req <= reg_req;
  end

  always_ff @(posedge cfg_clk) begin
    if (reg_req && !host_req) begin
      host_we    <= reg_we;
      host_word  <= reg_addr[7:2];
      host_wdata <= reg_wdata;
    end
  end

  gsr_sync u_ack_sync (
    .clk      (cfg_clk),
    .rst      (cfg_rst),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  // read data is stable in the core while its acknowledge is raised
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst)
      host_ack <= 1'b0;
    else
      host_ack <= ack_seen;
  end

  always_ff @(posedge cfg_clk) begin
    if (ack_seen && !host_ack)
      host_rdata <= core_rdata;
  end

  assign reg_ack   = host_ack;
  assign reg_rdata = host_rdata;

  // ==========================================================================
  // Core side (clk)
  // ==========================================================================
  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_CAPTURE,
    CORE_ACCESS
  } core_state_t;

  core_state_t state;
  logic        req_seen;
  logic        core_we;
  logic [5:0]  core_word;
  logic [31:0] core_wdata;

  gsr_sync u_req_sync (
    .clk      (clk),
    .rst      (cfg_core_rst),
    .async_in (host_req),
    .sync_out (req_seen)
  );

  // After a reset the core waits for the request to fall, so an access
  // that was in progress is abandoned rather than repeated.
  always_ff @(posedge clk) begin
    if (cfg_core_rst) begin
      state    <= CORE_WAIT_LOW;
      core_ack <= 1'b0;
    end else begin
      case (state)
        CORE_WAIT_LOW: begin
          if (!req_seen) begin
            core_ack <= 1'b0;
            state    <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_seen && !core_rst)
            state <= CORE_CAPTURE;
        end
        CORE_CAPTURE: begin
          state <= CORE_ACCESS;
        end
        default: begin
          if (!core_rst) begin
            core_ack <= 1'b1;
            state    <= CORE_WAIT_LOW;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_CAPTURE) begin
      core_we    <= host_we;
      core_word  <= host_word;
      core_wdata <= host_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (state == CORE_ACCESS && !core_rst)
      core_rdata <= read_data;
  end

  assign access     = state == CORE_ACCESS && !core_rst;
  assign write      = core_we;
  assign word       = core_word;
  assign write_data = core_wdata;

endmodule
