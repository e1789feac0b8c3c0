// ============================================================================
// silene_gsr_tb.sv -- self-checking testbench of the Silene-GSR top
// ============================================================================

`timescale 1ns/1ps

module silene_gsr_tb;

  import gsr_pkg::*;

  // ==========================================================================
  // Program codes, as model/gen_cases.py writes them
  // ==========================================================================
  localparam int ACT_SEND       = 0;
  localparam int ACT_CHECK      = 1;
  localparam int ACT_CLEAR      = 2;
  localparam int ACT_CORE_RESET = 3;
  localparam int ACT_CFG_RESET  = 4;
  localparam int ACT_MARK_START = 5;
  localparam int ACT_MARK_END   = 6;
  localparam int ACT_SWEEP      = 7;
  localparam int ACT_BOTH_RESET = 8;
  localparam int ACT_POLL       = 9;
  localparam int ACT_REGISTERS  = 10;

  localparam int SWEEP_CORE_READ  = 0;
  localparam int SWEEP_CORE_WRITE = 1;
  localparam int SWEEP_CFG_READ   = 2;
  localparam int SWEEP_CFG_WRITE  = 3;

  localparam int REG_BASIC     = 0;
  localparam int REG_SCRATCH   = 1;
  localparam int REG_READ_ONLY = 2;

  localparam int CHECK_ERROR    = 1;
  localparam int CHECK_ITEMS    = 2;
  localparam int CHECK_PASSES   = 4;
  localparam int CHECK_OVERFLOW = 8;
  localparam int CHECK_STATUS   = 16;
  localparam int CHECK_FIXED    = 32;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CONFIG   = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_ERROR    = 8'h0C;
  localparam logic [7:0] ADDR_ITEMS    = 8'h10;
  localparam logic [7:0] ADDR_PASSES   = 8'h14;
  localparam logic [7:0] ADDR_OVERFLOW = 8'h18;
  localparam logic [7:0] ADDR_SCRATCH  = 8'h1C;

  localparam logic [31:0] ID_VALUE     = 32'h4753_5201;
  localparam logic [31:0] CONFIG_VALUE = {8'd0, 8'(ENTRIES), 8'(LANES), 8'(PIXELS)};

  // ==========================================================================
  // Limits
  // ==========================================================================
  localparam int PROGRAM_DEPTH  = 2048;
  localparam int LOSS_DEPTH     = 8192;
  localparam int COLOR_DEPTH    = 8192;
  localparam int GRAD_DEPTH     = 4096;
  localparam int MAX_ERRORS     = 20;
  localparam int STALL_CYCLES   = 40000;
  localparam int IDLE_CYCLES    = 100;
  localparam int ACK_CFG_CYCLES = 400;
  localparam int ABANDON_CYCLES = 12;
  localparam longint WATCHDOG_CYCLES = 600000;

  // Outputs are quiet from the fifth clock sample of a reset to the third
  // sample after it, which follows from two synchronizer stages and one
  // distribution register ahead of the reset's first effect.
  localparam int QUIET_FROM  = 5;
  localparam int QUIET_AFTER = 3;

  localparam int CORE_RESET_MIN = 8;
  localparam int CFG_RESET_MIN  = 4;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_period_ns = 1.111;
  real cfg_period_ns = 10.04;

  logic clk     = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.111;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // cfg_clk is not a multiple of clk, so its phase drifts through every
  // position of the core cycle during a run.
  initial begin : config_clock
    #3.7;
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         rst_n          = 1'b0;
  logic         cfg_rst_n      = 1'b0;
  logic         scan_en        = 1'b0;
  logic         test_mode      = 1'b0;
  logic [8:0]   scan_in        = '0;
  logic [8:0]   scan_out;

  logic [127:0] s_gauss_tdata  = '0;
  logic [2:0]   s_gauss_tuser  = '0;
  logic         s_gauss_tlast  = 1'b0;
  logic         s_gauss_tvalid = 1'b0;
  logic         s_gauss_tready;

  logic [63:0]  s_dloss_tdata  = '0;
  logic         s_dloss_tlast  = 1'b0;
  logic         s_dloss_tvalid = 1'b0;
  logic         s_dloss_tready;

  logic [63:0]  m_color_tdata;
  logic         m_color_tlast;
  logic         m_color_tvalid;
  logic         m_color_tready = 1'b1;

  logic [127:0] m_grad_tdata;
  logic         m_grad_tlast;
  logic         m_grad_tvalid;
  logic         m_grad_tready  = 1'b1;

  logic         reg_req        = 1'b0;
  logic         reg_we         = 1'b0;
  logic [7:0]   reg_addr       = '0;
  logic [31:0]  reg_wdata      = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  silene_gsr dut (
    .clk            (clk),
    .cfg_clk        (cfg_clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_gauss_tdata  (s_gauss_tdata),
    .s_gauss_tuser  (s_gauss_tuser),
    .s_gauss_tlast  (s_gauss_tlast),
    .s_gauss_tvalid (s_gauss_tvalid),
    .s_gauss_tready (s_gauss_tready),
    .s_dloss_tdata  (s_dloss_tdata),
    .s_dloss_tlast  (s_dloss_tlast),
    .s_dloss_tvalid (s_dloss_tvalid),
    .s_dloss_tready (s_dloss_tready),
    .m_color_tdata  (m_color_tdata),
    .m_color_tlast  (m_color_tlast),
    .m_color_tvalid (m_color_tvalid),
    .m_color_tready (m_color_tready),
    .m_grad_tdata   (m_grad_tdata),
    .m_grad_tlast   (m_grad_tlast),
    .m_grad_tvalid  (m_grad_tvalid),
    .m_grad_tready  (m_grad_tready),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [255:0] program_words [PROGRAM_DEPTH];
  logic [95:0]  loss_words    [LOSS_DEPTH];
  logic [79:0]  color_words   [COLOR_DEPTH];
  logic [143:0] grad_words    [GRAD_DEPTH];

  int program_total = 0;
  int loss_total    = 0;
  int color_total   = 0;
  int grad_total    = 0;

  string test_name = "workload";
  string case_path = "";

  // ==========================================================================
  // Run settings
  // ==========================================================================
  bit random_ready  = 1'b0;
  bit unknown_data_noted = 1'b0;
  int unknown_beats = 0;
  bit input_gaps    = 1'b0;
  bit minimum_reset = 1'b0;
  bit skip_reset    = 1'b0;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // ==========================================================================
  // Verdict
  // ==========================================================================
  int  errors   = 0;
  bit  finished = 1'b0;

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors in test %s", errors, test_name);
        $display("BENCH FAIL");
      end
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0t ps: %s", $time, message);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  // ==========================================================================
  // Shared state
  // ==========================================================================
  int     segment        = 0;
  int     program_done   = 0;
  longint cycle          = 0;
  int     gauss_accepted = 0;
  longint gauss_cycle    = 0;
  int     loss_accepted  = 0;
  int     color_done     = 0;
  int     grad_done      = 0;
  int     color_limit    = 0;
  int     grad_limit     = 0;
  int     color_segment  = 0;
  int     grad_segment   = 0;
  int     loss_next      = 0;

  logic [31:0] scratch_value = '0;

  int core_low_samples  = 0;
  int core_high_samples = 0;
  bit core_pin_before   = 1'b1;
  bit core_started      = 1'b0;
  int cfg_low_samples   = 0;
  int cfg_high_samples  = 0;
  bit cfg_pin_before    = 1'b1;
  int cfg_reset_count   = 0;
  bit x_armed           = 1'b0;

  function automatic int seg_of_color(int index);
    return int'(color_words[index][79:72]);
  endfunction

  function automatic int seg_of_grad(int index);
    return int'(grad_words[index][143:136]);
  endfunction

  function automatic int seg_of_loss(int index);
    return int'(loss_words[index][79:72]);
  endfunction

  function automatic bit core_quiet();
    return core_low_samples >= QUIET_FROM && (!rst_n || core_high_samples <= QUIET_AFTER);
  endfunction

  function automatic bit core_recent();
    return !rst_n || core_high_samples <= QUIET_AFTER + 1;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================
  bit           color_stalled = 1'b0;
  logic [64:0]  color_held    = '0;
  bit           grad_stalled  = 1'b0;
  logic [128:0] grad_held     = '0;

  function automatic string grad_field(int beat, int field);
    case (beat * 4 + field)
      0:       return "colour red";
      1:       return "colour green";
      2:       return "colour blue";
      3:       return "opacity";
      4:       return "conic a";
      5:       return "conic b";
      6:       return "conic c";
      7:       return "mean x";
      8:       return "mean y";
      default: return "?";
    endcase
  endfunction

  task automatic check_color_beat();
    int          index;
    int          position;
    logic [63:0] expected;
    index = color_done + 1;
    if (color_done >= color_limit || index > color_total || seg_of_color(index) != color_segment) begin
      fail($sformatf("unexpected colour beat %h (after %0d expected beats)", m_color_tdata, color_done));
      return;
    end
    expected = color_words[index][63:0];
    position = (index - 1) % (LANES * PIXELS);
    if (unknown_data_noted && (^m_color_tdata) === 1'bx)
      unknown_beats++;
    else if (m_color_tdata !== expected)
      fail($sformatf("colour beat %0d, row %0d pixel %0d: expected %h, got %h",
                     index, position / PIXELS, position % PIXELS, expected, m_color_tdata));
    if (m_color_tlast !== color_words[index][64])
      fail($sformatf("colour beat %0d, row %0d pixel %0d: tlast %b, expected %b",
                     index, position / PIXELS, position % PIXELS, m_color_tlast, color_words[index][64]));
    color_done++;
  endtask

  task automatic check_grad_beat();
    int           index;
    int           beat;
    int           record;
    logic [127:0] expected;
    logic [15:0]  item;
    index = grad_done + 1;
    if (grad_done >= grad_limit || index > grad_total || seg_of_grad(index) != grad_segment) begin
      fail($sformatf("unexpected gradient beat %h (after %0d expected beats)", m_grad_tdata, grad_done));
      return;
    end
    expected = grad_words[index][127:0];
    beat = (index - 1) % 3;
    record = (index - 1) / 3;
    item = grad_words[record * 3 + 3][47:32];
    if (unknown_data_noted && (^m_grad_tdata) === 1'bx)
      unknown_beats++;
    else if (m_grad_tdata !== expected) begin
      for (int field = 0; field < (beat == 2 ? 1 : 4); field++) begin
        if (m_grad_tdata[field * 32 +: 32] !== expected[field * 32 +: 32])
          fail($sformatf("gradient record %0d (item %0d) %s: expected %h, got %h", record, item,
                         grad_field(beat, field), expected[field * 32 +: 32], m_grad_tdata[field * 32 +: 32]));
      end
      if (beat == 2) begin
        if (m_grad_tdata[47:32] !== expected[47:32])
          fail($sformatf("gradient record %0d item index: expected %0d, got %0d", record,
                         expected[47:32], m_grad_tdata[47:32]));
        if (m_grad_tdata[48] !== expected[48])
          fail($sformatf("gradient record %0d (item %0d) error flag: expected %b, got %b", record, item,
                         expected[48], m_grad_tdata[48]));
        if (m_grad_tdata[127:49] !== expected[127:49])
          fail($sformatf("gradient record %0d (item %0d) bits [127:49] not zero: %h", record, item,
                         m_grad_tdata[127:49]));
      end
    end
    if (m_grad_tlast !== grad_words[index][128])
      fail($sformatf("gradient record %0d (item %0d) beat %0d: tlast %b, expected %b", record, item, beat,
                     m_grad_tlast, grad_words[index][128]));
    grad_done++;
  endtask

  task automatic follow_segment();
    while (color_done < color_total && seg_of_color(color_done + 1) < segment)
      color_done++;
    while (grad_done < grad_total && seg_of_grad(grad_done + 1) < segment)
      grad_done++;
    color_segment = segment;
    grad_segment = segment;
  endtask

  always @(posedge clk) begin : core_monitor
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog: the run did not end");
      finish_run();
    end

    // reset pin history
    if (!rst_n) begin
      if (core_pin_before)
        core_low_samples = 0;
      core_low_samples++;
      core_high_samples = 0;
    end else if (core_high_samples < 1000000) begin
      core_high_samples++;
    end
    core_pin_before = rst_n;

    // outputs mean nothing until the first reset has acted
    if (core_quiet())
      core_started = 1'b1;

    // unknown control outputs
    if (x_armed) begin
      if ((^{m_color_tvalid, m_color_tlast, m_grad_tvalid, m_grad_tlast, s_gauss_tready, s_dloss_tready}) === 1'bx)
        fail($sformatf("control output unknown: color valid %b last %b, grad valid %b last %b, ready %b %b",
                       m_color_tvalid, m_color_tlast, m_grad_tvalid, m_grad_tlast, s_gauss_tready, s_dloss_tready));
    end

    // streams held during and right after a core reset
    if (core_quiet()) begin
      if (m_color_tvalid !== 1'b0)
        fail("m_color_tvalid not low during core reset");
      if (m_grad_tvalid !== 1'b0)
        fail("m_grad_tvalid not low during core reset");
      if (s_gauss_tready !== 1'b0)
        fail("s_gauss_tready not low during core reset");
      if (s_dloss_tready !== 1'b0)
        fail("s_dloss_tready not low during core reset");
    end

    if (rst_n && color_segment != segment)
      follow_segment();

    // held beats
    if (core_started && !core_recent()) begin
      if (color_stalled && (m_color_tvalid !== 1'b1 || {m_color_tlast, m_color_tdata} !== color_held))
        fail($sformatf("colour beat %h withdrawn or changed before it was taken", color_held[63:0]));
      if (grad_stalled && (m_grad_tvalid !== 1'b1 || {m_grad_tlast, m_grad_tdata} !== grad_held))
        fail($sformatf("gradient beat %h withdrawn or changed before it was taken", grad_held[127:0]));
    end
    color_stalled = m_color_tvalid === 1'b1 && m_color_tready === 1'b0;
    color_held = {m_color_tlast, m_color_tdata};
    grad_stalled = m_grad_tvalid === 1'b1 && m_grad_tready === 1'b0;
    grad_held = {m_grad_tlast, m_grad_tdata};

    // transfers
    if (core_started && m_color_tvalid === 1'b1 && m_color_tready)
      check_color_beat();
    if (core_started && m_grad_tvalid === 1'b1 && m_grad_tready)
      check_grad_beat();
    if (s_gauss_tvalid && s_gauss_tready === 1'b1) begin
      gauss_accepted++;
      gauss_cycle = cycle;
    end
    if (s_dloss_tvalid && s_dloss_tready === 1'b1)
      loss_accepted++;
  end

  // ==========================================================================
  // Output ready
  // ==========================================================================
  int color_hold_off  = 0;
  int grad_hold_off   = 0;
  int color_next_stop = 100;
  int grad_next_stop  = 45;
  int long_stalls     = 0;

  always @(negedge clk) begin : ready_driver
    if (!random_ready) begin
      m_color_tready = 1'b1;
      m_grad_tready = 1'b1;
    end else begin
      if (color_done >= color_next_stop) begin
        color_next_stop = color_done + 100;
        color_hold_off = 100 + int'(next_random() % 64);
      end
      if (grad_done >= grad_next_stop) begin
        grad_next_stop = grad_done + 45;
        grad_hold_off = 100 + int'(next_random() % 100);
        long_stalls++;
      end
      if (color_hold_off > 0) begin
        color_hold_off--;
        m_color_tready = 1'b0;
      end else begin
        m_color_tready = next_random() % 8 < 5;
      end
      if (grad_hold_off > 0) begin
        grad_hold_off--;
        m_grad_tready = 1'b0;
      end else begin
        m_grad_tready = next_random() % 8 < 5;
      end
    end
  end

  // ==========================================================================
  // Loss stream
  // ==========================================================================
  int loss_seen = 0;
  int loss_gap  = 0;

  task automatic loss_junk();
    if (input_gaps) begin
      s_dloss_tdata = {next_random(), next_random()};
      s_dloss_tlast = next_random() % 2 == 1;
    end
  endtask

  always @(negedge clk) begin : loss_driver
    if (loss_accepted != loss_seen) begin
      loss_seen = loss_accepted;
      loss_next++;
      s_dloss_tvalid = 1'b0;
      loss_junk();
      if (input_gaps && next_random() % 4 == 0)
        loss_gap = 1 + int'(next_random() % 4);
    end
    if (!rst_n) begin
      s_dloss_tvalid = 1'b0;
    end else begin
      while (loss_next < loss_total && seg_of_loss(loss_next + 1) < segment) begin
        loss_next++;
        s_dloss_tvalid = 1'b0;
      end
      if (!s_dloss_tvalid && loss_next < loss_total && seg_of_loss(loss_next + 1) == segment
          && program_done >= int'(loss_words[loss_next + 1][95:80])) begin
        if (loss_gap > 0) begin
          loss_gap--;
          loss_junk();
        end else begin
          s_dloss_tdata = loss_words[loss_next + 1][63:0];
          s_dloss_tlast = loss_words[loss_next + 1][64];
          s_dloss_tvalid = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================
  bit          ack_before   = 1'b0;
  bit          req_before   = 1'b0;
  logic [31:0] rdata_before = '0;
  logic        ack_sample   = 1'b0;
  logic [31:0] rdata_sample = '0;

  function automatic bit cfg_quiet();
    return cfg_low_samples >= QUIET_FROM && (!cfg_rst_n || cfg_high_samples <= QUIET_AFTER);
  endfunction

  always @(posedge cfg_clk) begin : cfg_monitor
    if (!cfg_rst_n) begin
      if (cfg_pin_before)
        cfg_low_samples = 0;
      cfg_low_samples++;
      cfg_high_samples = 0;
    end else if (cfg_high_samples < 1000000) begin
      cfg_high_samples++;
    end
    cfg_pin_before = cfg_rst_n;

    if (x_armed && (^{reg_ack}) === 1'bx)
      fail("reg_ack unknown");
    if (cfg_quiet() && reg_ack !== 1'b0)
      fail("reg_ack not low during cfg reset");
    if (cfg_rst_n && cfg_high_samples > QUIET_AFTER + 1) begin
      if (reg_ack === 1'b1 && !ack_before && !req_before)
        fail("reg_ack raised without reg_req");
      if (reg_ack === 1'b0 && ack_before && req_before)
        fail("reg_ack dropped while reg_req was high");
      if (reg_ack === 1'b1 && ack_before && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    end
    ack_before = reg_ack === 1'b1;
    req_before = reg_req;
    rdata_before = reg_rdata;
    ack_sample = reg_ack;
    rdata_sample = reg_rdata;
  end

  // ==========================================================================
  // Register host
  // ==========================================================================
  bit host_busy    = 1'b0;
  bit hold_request = 1'b0;
  bit hold_in_reset = 1'b0;
  bit abandon_in_reset = 1'b0;

  // done is set once reg_ack was seen; a cfg reset abandons the access.
  // immediate starts at once, for a caller that stands on a cfg_clk falling edge.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                            output logic [31:0] data, output bit done, input bit immediate = 1'b0);
    int waited;
    int resets;
    data = '0;
    done = 1'b0;
    while (host_busy)
      @(negedge cfg_clk);
    if (host_busy)
      immediate = 1'b0;
    while (host_busy)
      @(negedge cfg_clk);
    host_busy = 1'b1;
    if (!immediate)
      @(negedge cfg_clk);
    while (!cfg_rst_n)
      @(negedge cfg_clk);
    resets = cfg_reset_count;
    waited = 0;
    while (ack_sample !== 1'b0 && waited < ACK_CFG_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (ack_sample !== 1'b0)
      fail("reg_ack high before a request");
    reg_we = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    do begin
      @(negedge cfg_clk);
      waited++;

      // a request held through a cfg reset is a new access once it ends
      if (hold_in_reset && cfg_reset_count != resets) begin
        while (!cfg_rst_n)
          @(negedge cfg_clk);
        resets = cfg_reset_count;
      end

      // one held through it and lowered a cycle after it ends is abandoned
      if (abandon_in_reset && cfg_reset_count != resets) begin
        while (!cfg_rst_n)
          @(negedge cfg_clk);
        @(negedge cfg_clk);
      end
    end while (ack_sample !== 1'b1 && cfg_reset_count == resets && waited < ACK_CFG_CYCLES);
    if (cfg_reset_count == resets) begin
      if (ack_sample !== 1'b1) begin
        fail($sformatf("no reg_ack for %s of address %h", write ? "write" : "read", address));
      end else begin
        data = rdata_sample;
        done = 1'b1;
        while (hold_request && cfg_reset_count == resets)
          @(negedge cfg_clk);
        reg_req = 1'b0;
        waited = 0;
        while (ack_sample !== 1'b0 && cfg_reset_count == resets && waited < ACK_CFG_CYCLES) begin
          @(negedge cfg_clk);
          waited++;
        end
        if (ack_sample !== 1'b0 && cfg_reset_count == resets)
          fail($sformatf("reg_ack stayed high after reg_req fell, address %h", address));
      end
    end
    reg_req = 1'b0;
    host_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, '0, data, done);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit          done;
    reg_access(1'b1, address, value, data, done);
    if (done && address[7:2] == ADDR_SCRATCH[7:2])
      scratch_value = value;
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string name,
                             input bit immediate = 1'b0);
    logic [31:0] data;
    bit          done;
    reg_access(1'b0, address, '0, data, done, immediate);
    if (done && data !== expected)
      fail($sformatf("%s (address %h): expected %h, got %h", name, address, expected, data));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_pulse(input int length);
    @(negedge clk);
    rst_n = 1'b0;
    scratch_value = '0;
    repeat (length)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(input int length);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    if (!hold_in_reset && !abandon_in_reset)
      reg_req = 1'b0;
    cfg_reset_count++;
    repeat (length)
      @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;

  endtask

  task automatic read_after_reset(input logic [7:0] address, input logic [31:0] expected, input string name,
                                  input bit immediate);
    fork
      expect_read(address, expected, name, immediate);
    join_none
  endtask

  task automatic both_reset_pulse(input int length, input int cfg_length, input int new_segment);
    @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    reg_req = 1'b0;
    cfg_reset_count++;
    segment = new_segment;
    scratch_value = '0;
    fork
      begin
        repeat (length)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (cfg_length)
          @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  task automatic initial_reset();
    int core_length;
    int cfg_length;
    core_length = minimum_reset ? CORE_RESET_MIN : 24;
    cfg_length = minimum_reset ? CFG_RESET_MIN : 5;
    if (skip_reset) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      repeat (40)
        @(negedge clk);
    end else begin
      fork
        begin
          repeat (core_length)
            @(posedge clk);
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          repeat (cfg_length)
            @(posedge cfg_clk);
          @(negedge cfg_clk);
          cfg_rst_n = 1'b1;
        end
      join
    end
    fork
      begin
        repeat (QUIET_AFTER + 1)
          @(posedge cfg_clk);
        x_armed = 1'b1;
      end
    join_none
    if (minimum_reset)
      read_after_reset(ADDR_ID, ID_VALUE, "ID in the first access after reset", 1'b1);
  endtask

  // ==========================================================================
  // Program steps
  // ==========================================================================
  bit     mark_pending = 1'b0;
  longint mark_cycle   = 0;
  int     mark_count   = 0;
  bit     poll_enable  = 1'b0;
  bit     poll_running = 1'b0;

  task automatic send_record(input logic [255:0] word);
    int start;
    int waited;
    if (input_gaps && next_random() % 4 == 0) begin
      repeat (1 + next_random() % 5) begin
        s_gauss_tdata = {next_random(), next_random(), next_random(), next_random()};
        s_gauss_tuser = next_random() % 8;
        s_gauss_tlast = next_random() % 2 == 1;
        @(negedge clk);
      end
    end
    s_gauss_tuser = word[210:208];
    s_gauss_tlast = word[204];
    s_gauss_tdata = word[127:0];
    s_gauss_tvalid = 1'b1;
    start = gauss_accepted;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited == STALL_CYCLES)
        fail($sformatf("Gaussian stream record %0d not accepted", program_done + 1));
    end while (gauss_accepted == start && waited < STALL_CYCLES);
    s_gauss_tvalid = 1'b0;
    if (mark_pending) begin
      mark_pending = 1'b0;
      mark_cycle = gauss_cycle;
      mark_count = gauss_accepted;
    end
  endtask

  task automatic wait_drain(input int loss_limit);
    int waited;
    int progress;
    waited = 0;
    progress = -1;
    while (color_done < color_limit || grad_done < grad_limit || loss_next < loss_limit) begin
      @(negedge clk);
      if (color_done + grad_done + loss_next != progress) begin
        progress = color_done + grad_done + loss_next;
        waited = 0;
      end else begin
        waited++;
      end
      if (waited > STALL_CYCLES) begin
        fail($sformatf("stalled: colour %0d of %0d, gradient %0d of %0d, loss %0d of %0d beats taken",
                       color_done, color_limit, grad_done, grad_limit, loss_next, loss_limit));
        finish_run();
      end
    end
  endtask

  task automatic check_registers(input logic [255:0] word);
    logic [7:0]  mask;
    logic [31:0] data;
    mask = word[199:192];
    color_limit = int'(word[255:240]);
    grad_limit = int'(word[239:224]);
    wait_drain(int'(word[183:160]));
    repeat (IDLE_CYCLES)
      @(negedge clk);
    if (mask & CHECK_STATUS)
      expect_read(ADDR_STATUS, {24'd0, word[191:184]}, "STATUS");
    if (mask & CHECK_ERROR)
      expect_read(ADDR_ERROR, word[31:0], "ERROR");
    if (mask & CHECK_ITEMS)
      expect_read(ADDR_ITEMS, word[63:32], "ITEMS");
    if (mask & CHECK_PASSES)
      expect_read(ADDR_PASSES, word[95:64], "PASSES");
    if (mask & CHECK_OVERFLOW)
      expect_read(ADDR_OVERFLOW, word[127:96], "OVERFLOW");
    if (mask & CHECK_FIXED) begin
      expect_read(ADDR_ID, ID_VALUE, "ID");
      expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG");
      expect_read(ADDR_SCRATCH, scratch_value, "SCRATCH");
    end
    if (color_done != color_limit || grad_done != grad_limit)
      fail($sformatf("checkpoint %0d: %0d colour and %0d gradient beats, expected %0d and %0d",
                     program_done + 1, color_done, grad_done, color_limit, grad_limit));
    if (loss_next != int'(word[183:160]))
      fail($sformatf("checkpoint %0d: %0d loss beats taken, expected %0d outside a load phase",
                     program_done + 1, loss_next, int'(word[183:160])));
    color_limit = color_total;
    grad_limit = grad_total;
  endtask

  task automatic poller();
    logic [31:0] data;
    bit          done;
    poll_running = 1'b1;
    while (poll_enable) begin
      reg_access(1'b0, ADDR_ID, '0, data, done);
      if (done && data !== ID_VALUE)
        fail($sformatf("ID read during traffic: got %h", data));
      reg_access(1'b0, ADDR_SCRATCH, '0, data, done);
      if (done && data !== scratch_value)
        fail($sformatf("SCRATCH read during traffic: expected %h, got %h", scratch_value, data));
      repeat (next_random() % 3)
        @(negedge cfg_clk);
    end
    poll_running = 1'b0;
  endtask

  task automatic core_reset_action(input logic [255:0] word);
    int delay;
    int length;
    delay = int'(word[143:128]);
    length = int'(word[159:144]);
    repeat (delay)
      @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    segment = int'(word[223:216]);
    scratch_value = '0;
    repeat (length)
      @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    if (word[0])
      read_after_reset(ADDR_SCRATCH, '0, "SCRATCH in the first access after core reset", 1'b0);
  endtask

  task automatic cfg_reset_action(input int delay, input int length);
    repeat (delay)
      @(negedge cfg_clk);
    cfg_reset_pulse(length);
    read_after_reset(ADDR_ID, ID_VALUE, "ID in the first access after cfg reset", 1'b1);
  endtask

  // ==========================================================================
  // Register tests
  // ==========================================================================
  task automatic register_basic();
    logic [31:0] pattern;
    for (int low = 0; low < 4; low++) begin
      expect_read(ADDR_ID | low, ID_VALUE, "ID");
      expect_read(ADDR_CONFIG | low, CONFIG_VALUE, "CONFIG");
    end
    for (int bit_index = -4; bit_index < 32; bit_index++) begin
      case (bit_index)
        -4:      pattern = 32'h0000_0000;
        -3:      pattern = 32'hFFFF_FFFF;
        -2:      pattern = 32'hA5A5_A5A5;
        -1:      pattern = 32'h5A5A_5A5A;
        default: pattern = 32'h1 << bit_index;
      endcase
      reg_write(ADDR_SCRATCH | (bit_index & 3), pattern);
      expect_read(ADDR_SCRATCH | ((bit_index + 1) & 3), pattern, "SCRATCH");
    end
    reg_write(ADDR_SCRATCH, 32'h600D_5C47);
    for (int address = 8'h20; address < 256; address += 4) begin
      reg_write(8'(address | (address >> 2 & 3)), 32'hFFFF_FFFF);
      expect_read(8'(address), '0, "unmapped address");
    end
    expect_read(ADDR_SCRATCH, scratch_value, "SCRATCH after unmapped writes");
  endtask

  task automatic register_read_only();
    reg_write(ADDR_ID, ~ID_VALUE);
    reg_write(ADDR_CONFIG, ~CONFIG_VALUE);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_ITEMS, 32'hFFFF_FFFF);
    reg_write(ADDR_PASSES, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERFLOW, 32'hFFFF_FFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_CONFIG, CONFIG_VALUE, "CONFIG after a write");
  endtask

  // ==========================================================================
  // Register accesses cut by resets
  // ==========================================================================
  logic [31:0] sweep_data = '0;
  bit          sweep_done = 1'b0;

  task automatic after_cut_access(input int offset);
    expect_read(ADDR_SCRATCH, scratch_value, $sformatf("SCRATCH after the access cut at %0d", offset));
    reg_write(ADDR_SCRATCH, ~scratch_value ^ offset);
    expect_read(ADDR_SCRATCH, scratch_value, $sformatf("SCRATCH written after the cut at %0d", offset));
    expect_read(ADDR_ID, ID_VALUE, $sformatf("ID after the access cut at %0d", offset));
  endtask

  task automatic sweep_core(input bit write, input int count);
    logic [31:0] value;
    logic [31:0] data;
    for (int offset = 0; offset < count; offset++) begin
      value = 32'hC0DE_0000 | offset | (write << 15);
      if (!write)
        reg_write(ADDR_SCRATCH, value);
      hold_request = 1'b1;
      fork
        reg_access(write, ADDR_SCRATCH, value, sweep_data, sweep_done);
        begin
          wait (reg_req === 1'b1);
          repeat (offset)
            @(negedge clk);
          core_reset_pulse(CORE_RESET_MIN);
          repeat (30)
            @(negedge clk);
          hold_request = 1'b0;
        end
      join
      if (!sweep_done) begin
        fail($sformatf("register access cut by a core reset at %0d was not acknowledged", offset));
      end else if (!write && sweep_data !== value && sweep_data !== '0) begin
        fail($sformatf("SCRATCH read cut by a core reset at %0d: expected %h or 0, got %h", offset, value, sweep_data));
      end
      if (write) begin
        reg_read(ADDR_SCRATCH, data);
        if (data !== value && data !== '0)
          fail($sformatf("SCRATCH written with a core reset at %0d: expected %h or 0, got %h", offset, value, data));
        scratch_value = data;
      end
      after_cut_access(offset);
    end
  endtask

  task automatic sweep_cfg(input bit write, input int count);
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] data;
    bit          held;
    bit          abandoned;
    for (int step = 0; step < count * 3; step++) begin
      value = 32'h5EE0_0000 | step | (write << 15);
      old = scratch_value;
      held = step >= count && step < count * 2;
      abandoned = step >= count * 2;
      hold_in_reset = held;
      abandon_in_reset = abandoned;
      fork
        reg_access(write, ADDR_SCRATCH, value, sweep_data, sweep_done);
        begin
          wait (reg_req === 1'b1);
          repeat (step % count)
            @(negedge cfg_clk);
          cfg_reset_pulse(CFG_RESET_MIN);
        end
      join
      if (held && !sweep_done)
        fail($sformatf("access held through a cfg reset at %0d was not acknowledged", step % count));
      if (!write && sweep_done && sweep_data !== old)
        fail($sformatf("SCRATCH read with a cfg reset at %0d: expected %h, got %h", step % count, old, sweep_data));
      hold_in_reset = 1'b0;
      abandon_in_reset = 1'b0;

      // the core half waits for reg_req to fall, so an abandoned request gets no reg_ack
      if (abandoned && !sweep_done) begin
        repeat (ABANDON_CYCLES) begin
          @(negedge cfg_clk);
          if (ack_sample !== 1'b0)
            fail($sformatf("reg_ack raised for a request abandoned after a cfg reset at %0d", step % count));
        end
      end

      reg_read(ADDR_SCRATCH, data);
      if (write) begin
        if (data !== value && (data !== old || held))
          fail($sformatf("SCRATCH written with a cfg reset at %0d: expected %h or %h, got %h",
                         step % count, value, old, data));
        scratch_value = data;
      end else if (data !== old) begin
        fail($sformatf("SCRATCH after a cfg reset at %0d: expected %h, got %h", step % count, old, data));
      end
      after_cut_access(step);
    end
  endtask

  // ==========================================================================
  // Program
  // ==========================================================================
  task automatic load_cases();
    case_path = $sformatf("tests/cases/p%0d/%s", PIXELS, test_name);
    $readmemh({case_path, ".program.hex"}, program_words);
    $readmemh({case_path, ".loss.hex"}, loss_words);
    $readmemh({case_path, ".color.hex"}, color_words);
    $readmemh({case_path, ".grad.hex"}, grad_words);
    program_total = int'(program_words[0]);
    loss_total = int'(loss_words[0]);
    color_total = int'(color_words[0]);
    grad_total = int'(grad_words[0]);
    if (program_total < 1 || program_total >= PROGRAM_DEPTH || loss_total >= LOSS_DEPTH
        || color_total >= COLOR_DEPTH || grad_total >= GRAD_DEPTH) begin
      fail($sformatf("case files %s.* unreadable or too long", case_path));
      finish_run();
    end
    color_limit = color_total;
    grad_limit = grad_total;
  endtask

  task automatic run_program();
    logic [255:0] word;
    int           action;
    @(negedge clk);
    for (int index = 1; index <= program_total; index++) begin
      word = program_words[index];
      action = int'(word[215:212]);
      if (action != ACT_CORE_RESET && action != ACT_BOTH_RESET)
        segment = int'(word[223:216]);
      case (action)
        ACT_SEND:
          send_record(word);
        ACT_CHECK:
          check_registers(word);
        ACT_CLEAR:
          reg_write(ADDR_ERROR, word[31:0]);
        ACT_CORE_RESET:
          core_reset_action(word);
        ACT_CFG_RESET:
          fork
            cfg_reset_action(int'(word[143:128]), int'(word[159:144]));
          join_none
        ACT_MARK_START:
          mark_pending = 1'b1;
        ACT_MARK_END: begin
          $display("FIGURE item_cycles %0.3f", real'(gauss_cycle - mark_cycle) / real'(gauss_accepted - mark_count));
          $display("FIGURE lane_pixels %0d", PIXELS);
        end
        ACT_SWEEP:
          case (int'(word[143:128]))
            SWEEP_CORE_READ:  sweep_core(1'b0, int'(word[159:144]));
            SWEEP_CORE_WRITE: sweep_core(1'b1, int'(word[159:144]));
            SWEEP_CFG_READ:   sweep_cfg(1'b0, int'(word[159:144]));
            default:          sweep_cfg(1'b1, int'(word[159:144]));
          endcase
        ACT_BOTH_RESET: begin
          repeat (int'(word[143:128]))
            @(negedge clk);
          both_reset_pulse(int'(word[159:144]), int'(word[31:0]), int'(word[223:216]));
          read_after_reset(ADDR_ID, ID_VALUE, "ID in the first access after both resets", 1'b1);
        end
        ACT_POLL:
          if (word[128]) begin
            poll_enable = 1'b1;
            fork
              poller();
            join_none
          end else begin
            poll_enable = 1'b0;
            wait (!poll_running);
          end
        ACT_REGISTERS:
          case (int'(word[143:128]))
            REG_BASIC:     register_basic();
            REG_SCRATCH:   reg_write(ADDR_SCRATCH, word[31:0]);
            default:       register_read_only();
          endcase
        default:
          fail($sformatf("program word %0d has unknown action %0d", index, action));
      endcase
      program_done = index;

      // keep every record on a clk falling edge
      if (!(action inside {ACT_SEND, ACT_CORE_RESET, ACT_CFG_RESET, ACT_MARK_START, ACT_MARK_END}))
        @(negedge clk);
    end
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", random_state))
      random_state = random_state * 32'h9E37_79B9 + 32'h7F4A_7C15;
    random_ready = test_name == "backpressure" || $test$plusargs("random_ready");
    input_gaps = test_name == "backpressure" || $test$plusargs("input_gaps");
    minimum_reset = test_name == "resets";
    skip_reset = $test$plusargs("skip_reset");

    // The four-state run judges control outputs. Unknown data there comes from
    // datapath registers that have no reset, so it is counted, not failed.
    unknown_data_noted = test_name == "xcheck";
    load_cases();
    initial_reset();
    run_program();
    repeat (IDLE_CYCLES * 2)
      @(negedge clk);
    if (color_done != color_total || grad_done != grad_total)
      fail($sformatf("run ended with %0d of %0d colour and %0d of %0d gradient beats",
                     color_done, color_total, grad_done, grad_total));
    if (loss_next != loss_total)
      fail($sformatf("run ended with %0d of %0d loss beats taken", loss_next, loss_total));
    wait (!host_busy);
    if (unknown_beats > 0)
      $display("note: %0d output beats carried unknown data", unknown_beats);
    $display("test %s, PIXELS %0d: %0d records, %0d loss beats, %0d colour beats, %0d gradient beats, %0d long gradient stalls, %0d cycles",
             test_name, PIXELS, gauss_accepted, loss_next, color_done, grad_done, long_stalls, cycle);
    finish_run();
  end

endmodule
