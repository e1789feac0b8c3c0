// ============================================================================
// lane_tb.sv -- gsr_lane against words from the reference model
// ============================================================================

`timescale 1ns/1ps

module lane_tb;

  import gsr_pkg::*;

  localparam int MAX_LINES  = 16384;
  localparam int MAX_WORDS  = 32768;
  localparam int SHOW_LIMIT = 8;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst;
  logic [1:0]   scan_out;
  logic [3:0]   lane_row;
  logic [3:0]   cmd;
  logic [15:0]  cmd_index;
  logic         cmd_group;
  logic [127:0] cmd_rec;
  logic [63:0]  cache_rdata;
  logic         dloss_we;
  logic [3:0]   dloss_pixel;
  logic [47:0]  dloss_data;
  logic         pix_valid;
  logic [63:0]  pix_data;
  logic         sum_valid;
  logic [95:0]  sum_data;

  always #5 clk = ~clk;

  gsr_lane dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (2'b00),
    .scan_out    (scan_out),
    .lane_row    (lane_row),
    .cmd         (cmd),
    .cmd_index   (cmd_index),
    .cmd_group   (cmd_group),
    .cmd_rec     (cmd_rec),
    .cache_rdata (cache_rdata),
    .dloss_we    (dloss_we),
    .dloss_pixel (dloss_pixel),
    .dloss_data  (dloss_data),
    .pix_valid   (pix_valid),
    .pix_data    (pix_data),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================
  string        case_name;
  logic [31:0]  info  [6];
  logic [255:0] stim  [MAX_LINES];
  logic [63:0]  cache [MAX_WORDS];
  logic [127:0] pix   [MAX_WORDS];
  logic [127:0] sums  [MAX_WORDS];

  int stim_count;
  int pix_count;
  int sum_count;
  int cache_count;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("lane_tb: FAIL no +case=PREFIX given");
      $finish;
    end
    $readmemh({case_name, "_info.hex"}, info);
    $readmemh({case_name, "_stim.hex"}, stim);
    $readmemh({case_name, "_cache.hex"}, cache);
    $readmemh({case_name, "_pix.hex"}, pix);
    $readmemh({case_name, "_sum.hex"}, sums);
    stim_count  = int'(info[1]);
    pix_count   = int'(info[2]);
    sum_count   = int'(info[3]);
    cache_count = int'(info[4]);
  end

  // ==========================================================================
  // Clock count and expectations
  // ==========================================================================
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int           pix_due   [$];
  int           sum_due   [$];
  logic [63:0]  cache_due [int];
  int           pix_seen;
  int           sum_seen;
  int           cache_used;
  int           errors;
  int           shown;

  task automatic report(input string what, input int line, input logic [127:0] expected,
                        input logic [127:0] actual);
    errors++;
    if (shown < SHOW_LIMIT) begin
      shown++;
      $display("lane_tb: mismatch at edge %0d: %s", cycle, what);
      if (line >= 0) begin
        $display("  stimulus line %0d: cmd %0d index %0d group %0d record %h", line,
                 stim[line][147:144], stim[line][143:128], stim[line][148], stim[line][127:0]);
      end
      $display("  expected %h", expected);
      $display("  got      %h", actual);
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int  line;
  int  next_cycle;
  bit  running;
  bit  finished;

  initial begin
    rst         = 1'b1;
    lane_row    = '0;
    cmd         = CMD_NONE;
    cmd_index   = '0;
    cmd_group   = 1'b0;
    cmd_rec     = '0;
    cache_rdata = '0;
    dloss_we    = 1'b0;
    dloss_pixel = '0;
    dloss_data  = '0;
    errors      = 0;
    shown       = 0;
    pix_seen    = 0;
    sum_seen    = 0;
    cache_used  = 0;
    line        = 0;
    running     = 1'b0;
    finished    = 1'b0;

    #1;
    if (int'(info[5]) != PIXELS) begin
      $display("lane_tb: FAIL case %s is for %0d pixels, the lane has %0d", case_name, info[5], PIXELS);
      $finish;
    end
    lane_row = info[0][3:0];

    repeat (12) @(posedge clk);
    @(negedge clk);
    rst        = 1'b0;
    next_cycle = cycle + 4 + int'(stim[0][239:224]);
    running    = 1'b1;
  end

  always @(negedge clk) begin
    if (running) begin
      int t0;
      cmd      = CMD_NONE;
      dloss_we = 1'b0;

      if (line < stim_count && cycle == next_cycle) begin
        t0          = cycle + 1;
        cmd         = stim[line][147:144];
        cmd_index   = stim[line][143:128];
        cmd_group   = stim[line][148];
        cmd_rec     = stim[line][127:0];
        dloss_we    = stim[line][149];
        dloss_pixel = stim[line][153:150];
        dloss_data  = stim[line][201:154];

        if (cmd == CMD_FEND || (cmd == CMD_COLOR && cmd_index[3:0] == lane_row)) begin
          for (int pixel = 0; pixel < PIXELS; pixel++) begin
            pix_due.push_back(t0 + LANE_PIX_LAT + pixel);
          end
        end
        if (cmd == CMD_BGAUSS) begin
          for (int beat = 0; beat < 3; beat++) begin
            sum_due.push_back(t0 + LANE_SUM_LAT + beat);
          end
        end
        if (cmd == CMD_BGROUP) begin
          for (int pixel = 0; pixel < PIXELS; pixel++) begin
            cache_due[t0 + LANE_CACHE_LAT + pixel] = cache[cache_used];
            cache_used++;
          end
        end

        line++;
        if (line < stim_count) begin
          next_cycle = cycle + int'(stim[line][239:224]);
        end
      end

      // garbage on the cache pins outside the cycles that count
      if (cache_due.exists(cycle + 1)) begin
        cache_rdata = cache_due[cycle + 1];
        cache_due.delete(cycle + 1);
      end else begin
        cache_rdata = {$urandom, $urandom};
      end

      if (line >= stim_count && pix_due.size() == 0 && sum_due.size() == 0 && !finished) begin
        finished = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always @(negedge clk) begin
    if (running) begin
      if ($isunknown(pix_valid) || $isunknown(sum_valid)) begin
        report("unknown valid", -1, '0, {pix_valid, sum_valid});
      end

      if (pix_valid === 1'b1) begin
        if (pix_due.size() == 0 || pix_due[0] != cycle) begin
          report("pix_valid without a pixel word due", -1, '0, pix_data);
        end else if (pix_seen >= pix_count) begin
          report("more pixel words than expected", -1, '0, pix_data);
          void'(pix_due.pop_front());
        end else begin
          if (pix_data !== pix[pix_seen][63:0]) begin
            report($sformatf("pixel %0d word", pix[pix_seen][99:96]), int'(pix[pix_seen][95:64]),
                   pix[pix_seen][63:0], pix_data);
          end
          pix_seen++;
          void'(pix_due.pop_front());
        end
      end else if (pix_due.size() != 0 && pix_due[0] == cycle) begin
        report("pixel word missing", int'(pix[pix_seen][95:64]), pix[pix_seen][63:0], '0);
        pix_seen++;
        void'(pix_due.pop_front());
      end

      if (sum_valid === 1'b1) begin
        if (sum_due.size() == 0 || sum_due[0] != cycle) begin
          report("sum_valid without a beat due", -1, '0, sum_data);
        end else if (sum_seen >= sum_count) begin
          report("more sum beats than expected", -1, '0, sum_data);
          void'(sum_due.pop_front());
        end else begin
          if (sum_data !== sums[sum_seen][95:0]) begin
            report($sformatf("sum beat %0d", sum_seen % 3), int'(sums[sum_seen][127:96]),
                   sums[sum_seen][95:0], sum_data);
          end
          sum_seen++;
          void'(sum_due.pop_front());
        end
      end else if (sum_due.size() != 0 && sum_due[0] == cycle) begin
        report("sum beat missing", int'(sums[sum_seen][127:96]), sums[sum_seen][95:0], '0);
        sum_seen++;
        void'(sum_due.pop_front());
      end
    end
  end

  // ==========================================================================
  // End of test
  // ==========================================================================
  initial begin
    wait (finished);
    repeat (64) @(posedge clk);
    if (pix_seen != pix_count || sum_seen != sum_count || cache_used != cache_count) begin
      $display("lane_tb: counts differ: pixel words %0d of %0d, sum beats %0d of %0d, cache words %0d of %0d",
               pix_seen, pix_count, sum_seen, sum_count, cache_used, cache_count);
      errors++;
    end
    if (errors == 0) begin
      $display("lane_tb: PASS %s, %0d pixels, %0d lines, %0d pixel words, %0d sum beats",
               case_name, PIXELS, stim_count, pix_seen, sum_seen);
    end else begin
      $display("lane_tb: FAIL %s, %0d errors", case_name, errors);
    end
    $finish;
  end

  initial begin
    #1;
    wait (running);
    while (!finished) begin
      @(posedge clk);
      if (cycle > 50_000_000) begin
        $display("lane_tb: FAIL watchdog at edge %0d, line %0d of %0d", cycle, line, stim_count);
        $finish;
      end
    end
  end

endmodule
