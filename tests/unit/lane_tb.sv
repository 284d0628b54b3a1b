// Directed lane test: constants, key blocks, two tiles (3 and 2 digit passes,
// each followed by a mod-down pass with lead reads and corrections), random
// gaps and result back-pressure. Expectations come from make_vectors.py.
`timescale 1ns/1ps

module lane_tb;

  import ksw_pkg::*;

  localparam int TILES = 2;
  localparam int PASSES = 5;

  int digits_in_tile [TILES] = '{3, 2};

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lead_lane = 1'b0;
  logic        cmd_valid = 1'b0;
  logic        cmd_down = 1'b0;
  logic        cmd_first = 1'b0;
  logic [7:0]  cmd_pair = '0;
  logic [31:0] cmd_digit = '0;
  logic        lead_valid = 1'b0;
  logic [6:0]  lead_coef = '0;
  logic        lead_out_valid;
  logic [55:0] lead_out_data;
  logic [95:0] corr_data = '0;
  logic        cfg_valid = 1'b0;
  logic [2:0]  cfg_addr = '0;
  logic [27:0] cfg_data = '0;
  logic        key_valid = 1'b0;
  logic [63:0] key_data = '0;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [63:0] result_data;
  logic [3:0]  scan_out;

  ksw_lane dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lead_lane(lead_lane),
    .cmd_valid(cmd_valid),
    .cmd_down(cmd_down),
    .cmd_first(cmd_first),
    .cmd_pair(cmd_pair),
    .cmd_digit(cmd_digit),
    .lead_valid(lead_valid),
    .lead_coef(lead_coef),
    .lead_out_valid(lead_out_valid),
    .lead_out_data(lead_out_data),
    .corr_data(corr_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .key_valid(key_valid),
    .key_data(key_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'b0),
    .scan_out(scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // vectors
  logic [27:0] config_words [6];
  logic [31:0] digits [PASSES * COEFS];
  logic [63:0] keys [PASSES * PAIRS];
  logic [95:0] deltas [TILES * COEFS];
  logic [55:0] leads [TILES * COEFS];
  logic [63:0] results [TILES * PAIRS];
  string       directory;
  int          errors = 0;
  int          strap;
  int          down_to_digit_gap = TILE_GAP;
  int          credits = RESULT_DEPTH;
  int          key_ahead = 1;
  int          lead_offset = 6;
  int          key_gaps = 15;
  int          down_wait = LANE_ACC_READ + 1;
  int          cycle = 0;
  bit          in_reset = 1'b1;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/rtl_lane/unit/verilator/vectors/";
    end
    if ($value$plusargs("lead_lane=%d", strap)) begin
      lead_lane = strap[0];
    end
    // fault injection: shorter gaps, more credits than FIFO words, early key blocks
    void'($value$plusargs("gap=%d", down_to_digit_gap));
    void'($value$plusargs("credits=%d", credits));
    void'($value$plusargs("key_ahead=%d", key_ahead));
    void'($value$plusargs("lead_offset=%d", lead_offset));
    void'($value$plusargs("key_gaps=%d", key_gaps));
    void'($value$plusargs("down_wait=%d", down_wait));
    $readmemh({directory, "lane_config.hex"}, config_words);
    $readmemh({directory, "lane_digits.hex"}, digits);
    $readmemh({directory, "lane_keys.hex"}, keys);
    $readmemh({directory, "lane_deltas.hex"}, deltas);
    $readmemh({directory, "lane_leads.hex"}, leads);
    $readmemh({directory, "lane_results.hex"}, results);
    if ($isunknown(results[TILES * PAIRS - 1]) || $isunknown(keys[PASSES * PAIRS - 1])) begin
      $display("UNIT FAIL lane: cannot read vectors in %s", directory);
      $finish;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > 400000) begin
      $display("UNIT FAIL lane: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // control outputs are known from the second cycle of reset on
  always @(posedge core_clk) begin
    if (cycle >= 3 && ($isunknown(result_valid) || $isunknown(lead_out_valid))) begin
      errors <= errors + 1;
      $display("lane error: unknown control output at cycle %0d", cycle);
    end
    if (in_reset && cycle >= 3 && (result_valid || lead_out_valid)) begin
      errors <= errors + 1;
      $display("lane error: valid output in reset at cycle %0d", cycle);
    end
  end

  // shared progress counters, each written by one process
  // Stimulus changes on the falling edge, so the lane samples it cleanly.
  int keys_written = 0;
  int passes_done = 0;
  int credits_reserved = 0;
  int credits_returned = 0;
  bit stimulus_done = 1'b0;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // reset, constants
  initial begin
    repeat (12) @(negedge core_clk);
    core_rst_n = 1'b1;
    in_reset = 1'b0;
    repeat (3) @(negedge core_clk);
    for (int index = 0; index < 6; index++) begin
      @(negedge core_clk);
      cfg_valid = 1'b1;
      cfg_addr = 3'((index / 3) * 4 + index % 3);
      cfg_data = config_words[index];
    end
    @(negedge core_clk);
    cfg_valid = 1'b0;
  end

  // key stream: block k fills bank k % 2 once pass k - 2 has issued its last pair
  initial begin
    repeat (24) @(negedge core_clk);
    for (int block = 0; block < PASSES; block++) begin
      while (passes_done < block - key_ahead) begin
        @(negedge core_clk);
      end
      for (int word = 0; word < PAIRS; word++) begin
        @(negedge core_clk);
        while (chance(key_gaps)) begin
          key_valid = 1'b0;
          @(negedge core_clk);
        end
        key_valid = 1'b1;
        key_data = keys[block * PAIRS + word];
      end
      @(negedge core_clk);
      key_valid = 1'b0;
      keys_written = block + 1;
    end
  end

  // commands, lead reads and corrections
  int slot_time [COEFS];

  initial begin
    int pass;
    int now;
    int next;
    int need;
    int last;
    pass = 0;
    repeat (24) @(negedge core_clk);
    for (int tile = 0; tile < TILES; tile++) begin

      // digit passes
      for (int digit = 0; digit < digits_in_tile[tile]; digit++) begin
        while (keys_written < pass + 1) begin
          @(negedge core_clk);
        end
        for (int pair = 0; pair < PAIRS; pair++) begin
          @(negedge core_clk);
          while (pair > 0 && chance(10)) begin
            cmd_valid = 1'b0;
            @(negedge core_clk);
          end
          cmd_valid = 1'b1;
          cmd_down = 1'b0;
          cmd_first = (digit == 0);
          cmd_pair = 8'(pair);
          cmd_digit = digits[pass * COEFS + pair / 2];
        end
        @(negedge core_clk);
        cmd_valid = 1'b0;
        cmd_digit = 32'hxxxxxxxx;
        passes_done = pass + 1;
        pass++;
      end

      // mod-down: the last digit read of the accumulators is at lane cycle 8
      repeat (down_wait) @(negedge core_clk);
      need = lead_lane ? 1 : 2;
      next = 0;
      now = 0;
      last = -2;
      while (next < COEFS || now <= last + lead_offset + 4) begin
        @(negedge core_clk);
        lead_valid = 1'b0;
        cmd_valid = 1'b0;
        corr_data = 96'hxxxxxxxxxxxxxxxxxxxxxxxx;
        if (next < COEFS && now >= last + 2 && credits_reserved + need - credits_returned <= credits && !chance(20)) begin
          slot_time[next] = now;
          last = now;
          credits_reserved = credits_reserved + need;
          lead_valid = 1'b1;
          lead_coef = 7'(next);
          next++;
        end
        for (int coef = next - 8; coef < next; coef++) begin
          if (coef >= 0) begin
            if (now == slot_time[coef] + lead_offset || now == slot_time[coef] + lead_offset + 1) begin
              cmd_valid = 1'b1;
              cmd_down = 1'b1;
              cmd_first = 1'b0;
              cmd_pair = 8'(2 * coef + now - slot_time[coef] - lead_offset);
              cmd_digit = 32'hxxxxxxxx;
            end
            if (now == slot_time[coef] + lead_offset + 3 || now == slot_time[coef] + lead_offset + 4) begin
              corr_data = deltas[tile * COEFS + coef];
            end
          end
        end
        now++;
      end

      // the loop above ends three cycles after the last mod-down command, so
      // the next digit pass starts down_to_digit_gap cycles after it (at least 4)
      repeat (down_to_digit_gap - 4) @(negedge core_clk);
      lead_valid = 1'b0;
      cmd_valid = 1'b0;
    end
    stimulus_done = 1'b1;
  end

  // lead stream check
  int leads_seen = 0;

  always @(posedge core_clk) begin
    if (lead_out_valid) begin
      if (!lead_lane) begin
        errors <= errors + 1;
        $display("lane error: lead output in a lane without the lead strap");
      end else if (lead_out_data !== leads[leads_seen]) begin
        errors <= errors + 1;
        $display("lane error: lead %0d got %h expected %h", leads_seen, lead_out_data, leads[leads_seen]);
      end
      leads_seen <= leads_seen + 1;
    end
  end

  // result stream check with random back-pressure
  int results_seen = 0;
  int expected_index = 0;
  int results_wanted;

  assign results_wanted = lead_lane ? TILES * COEFS : TILES * PAIRS;

  always @(posedge core_clk) begin
    int index;
    result_ready <= chance((cycle / 150) % 2 == 1 ? 5 : 80);
    if (result_valid && result_ready) begin
      index = lead_lane ? 2 * results_seen : results_seen;
      if (result_data !== results[index]) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("lane error: result %0d (tile %0d pair %0d) got %h expected %h", results_seen,
                   index / PAIRS, index % PAIRS, result_data, results[index]);
        end
      end
      results_seen <= results_seen + 1;
      credits_returned <= credits_returned + 1;
    end
  end

  // end of test
  always @(posedge core_clk) begin
    if (stimulus_done && results_seen == results_wanted) begin
      repeat (40) @(posedge core_clk);
      if (result_valid || results_seen != results_wanted) begin
        errors = errors + 1;
        $display("lane error: extra result words");
      end
      if (leads_seen != (lead_lane ? TILES * COEFS : 0)) begin
        errors = errors + 1;
        $display("lane error: %0d lead words", leads_seen);
      end
      if (errors == 0) begin
        $display("UNIT PASS lane: lead_lane %0d, %0d results, %0d lead words, %0d cycles",
                 lead_lane, results_seen, leads_seen, cycle);
      end else begin
        $display("UNIT FAIL lane: %0d errors", errors);
      end
      $finish;
    end
  end

endmodule
