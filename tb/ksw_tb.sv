// Self-checking top-level testbench of the key-switch unit
`timescale 1ns / 1ps

module ksw_tb;

  // The eight-lane derivative is a module of its own, ksw_top8, so the define
  // picks the DUT, its lane count and its cases, and no parameter is overridden.
`ifdef KSW_TOP8
  localparam int LANES = 8;
  localparam string CASES = "tests/cases/top8/";
`else
  localparam int LANES = 6;
  localparam string CASES = "tests/cases/";
`endif
  localparam int MODULI = 2 * LANES;
  localparam int CHAINS = 4 * LANES + 5;
  localparam int COEFS = 128;
  localparam int PAIRS = 256;
  localparam int KEY_STRIDE = 7680;
  localparam int RESULT_STRIDE = 1024;
  localparam int DIGIT_WORDS = 3840;
  localparam int CONFIG_WORDS = 4 + 3 * MODULI;
  localparam int MAX_PASSES = DIGIT_WORDS / COEFS;
  localparam int MAX_TILES = RESULT_STRIDE / PAIRS;
  localparam int RESET_CYCLES = 12;
  localparam int PORT_RESET_EDGE = 5;
  localparam int RELEASE_EDGES = 7;
  localparam real RESET_NS = 40.0;
  localparam real APB_PERIOD = 10.0;
  localparam int APB_TIMEOUT = 200;
  localparam int APB_RECOVERY = 8;
  localparam real APB_DRIVE = 1.0;
  localparam int STATUS_POLLS = 100;
  localparam real SLOW_CORE_PERIOD = 17.0;
  localparam int RESULT_DEPTH = 40;
  localparam int MODDOWN_MARGIN = 300;
  localparam int STALL_CYCLES = 2000;
  localparam int ALTERNATE_LANE = 4;
  localparam int SWEEP_FIRST_NS = 16;
  localparam int SWEEP_LAST_NS = 75;
  localparam int STATUS_FIRST_NS = 22;
  localparam int STATUS_LAST_NS = 46;
  localparam int STATUS_COARSE_NS = 4;
  localparam int STATUS_UNTRIED = -2;
  localparam int DOWN_RESET_WORDS = 40;
  localparam int DOWN_RESET_STEPS = 8;
  localparam int DOWN_RESET_WATCH = 200;
  localparam logic [31:0] ID_VALUE = {16'h4B53, 8'h01, 8'(LANES)};

  localparam logic [11:0] ID_ADDR = 12'h000;
  localparam logic [11:0] CTRL_ADDR = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] DIGITS_ADDR = 12'h00C;
  localparam logic [11:0] TILES_ADDR = 12'h010;
  localparam logic [11:0] T_ADDR = 12'h014;
  localparam logic [11:0] TINV_ADDR = 12'h018;

  // ports
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic digit_valid = 1'b0;
  wire digit_ready;
  logic [31:0] digit_data = '0;
  logic [LANES-1:0] key_valid = '0;
  wire [LANES-1:0] key_ready;
  logic [64*LANES-1:0] key_data = '0;
  wire [LANES-1:0] result_valid;
  logic [LANES-1:0] result_ready = '0;
  wire [64*LANES-1:0] result_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

`ifdef KSW_TOP8
  ksw_top8 dut (
`else
  ksw_top dut (
`endif
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .digit_valid(digit_valid),
    .digit_ready(digit_ready),
    .digit_data(digit_data),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_data(key_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // test selection
  string test_name = "workload";
  int seed = 1;
  real core_period = 1.0;
  real run_period = 1.0;
  real config_period = 0.0;
  real core_offset = 0.0;
  real apb_offset = 0.0;
  real reset_length = RESET_NS;
  int errors = 0;

  // case data
  logic [31:0] config_mem [0:CONFIG_WORDS-1];
  logic [31:0] digit_mem [0:DIGIT_WORDS-1];
  logic [63:0] key_mem [0:LANES*KEY_STRIDE-1];
  logic [63:0] result_mem [0:LANES*RESULT_STRIDE-1];
  logic [31:0] shadow [0:CONFIG_WORDS-1];
  int case_digits = 1;
  int case_tiles = 1;
  int run_digits = 1;

  // run state
  longint cycle = 0;
  longint apb_cycle = 0;
  int reset_cycles = 0;
  int release_edges = 0;
  int core_reset_events = 0;
  real core_release_time = 0.0;
  real core_reset_time = 0.0;
  real apb_release_time = 0.0;
  logic run_load = 1'b0;
  int pending_digits = 0;
  int pending_keys = 0;
  int pending_results = 0;
  int digit_total = 0;
  int key_total = 0;
  int result_total [LANES];
  int digit_count = 0;
  int key_count [LANES];
  int result_count [LANES];
  bit run_started = 1'b0;

  // stream policy, set by the test sequence
  bit streams_on = 1'b0;
  bit idle_offer = 1'b0;
  int digit_gap = 0;
  int key_gap [LANES];
  int ready_gap [LANES];
  bit ready_hold [LANES];
  int tail_lane = -1;
  int tail_words = 0;
  bit digit_alternate = 1'b0;
  logic [LANES-1:0] key_alternate = '0;
  bit alternate_phase = 1'b0;
  bit stall_watch = 1'b0;
  int still_cycles = 0;
  bit apb_background_on = 1'b0;
  bit apb_background_busy = 1'b0;
  bit apb_lock = 1'b0;
  real apb_free_time = -1.0;
  real apb_setup_time = 0.0;
  int apb_waits = 0;

  // measurements
  longint pass_first [0:MAX_PASSES-1];
  bit pass_seen [0:MAX_PASSES-1];
  longint tile_first [0:MAX_TILES-1];
  bit tile_seen [0:MAX_TILES-1];

  // random sources
  logic [31:0] digit_random = 32'h1234_5679;
  logic [31:0] key_random [LANES];
  logic [31:0] ready_random [LANES];
  logic [31:0] apb_random = 32'h0BAD_5EED;
  logic [31:0] test_random = 32'h2545_F491;
  int digit_gap_left = 0;
  int key_gap_left [LANES];
  int ready_gap_left [LANES];

  // stream hold checks
  logic [LANES-1:0] last_valid = '0;
  logic [LANES-1:0] last_ready = '0;
  logic [64*LANES-1:0] last_data = '0;
  logic last_core_rst_n = 1'b0;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      result_total[n] = 0;
      key_count[n] = 0;
      result_count[n] = 0;
      key_gap[n] = 0;
      ready_gap[n] = 0;
      ready_hold[n] = 1'b0;
      key_random[n] = 32'h9E37_79B9 * (n + 1) + 1;
      ready_random[n] = 32'h85EB_CA6B * (n + 3) + 7;
      key_gap_left[n] = 0;
      ready_gap_left[n] = 0;
    end
    for (int p = 0; p < MAX_PASSES; p++) begin
      pass_first[p] = 0;
      pass_seen[p] = 1'b0;
    end
    for (int t = 0; t < MAX_TILES; t++) begin
      tile_first[t] = 0;
      tile_seen[t] = 1'b0;
    end
  end

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic int random_below(input int limit);
    test_random = next_random(test_random);
    return int'(test_random % limit);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, core cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic string reset_phase();
    if (!core_rst_n) return $sformatf("at core_clk edge %0d of a core reset", reset_cycles + 1);
    return $sformatf("at core_clk edge %0d after a core reset, with logic behind the port in reset", release_edges + 1);
  endfunction

  function automatic logic [3:0] pick_strobe(input bit write);
    return write ? 4'b1111 : 4'b0000;
  endfunction

  function automatic string pick(input bit condition, input string chosen, input string other);
    return condition ? chosen : other;
  endfunction

  function automatic int lane_tile_words(input int lane);
    return lane == 0 ? COEFS : PAIRS;
  endfunction

  function automatic bit run_complete();
    bit complete;
    complete = digit_count == digit_total;
    for (int n = 0; n < LANES; n++) begin
      complete = complete && key_count[n] == key_total && result_count[n] == result_total[n];
    end
    return complete;
  endfunction

  function automatic bit results_complete();
    bit complete;
    complete = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      complete = complete && result_count[n] == result_total[n];
    end
    return complete;
  endfunction

  // clocks
  task automatic run_core_clock();
    #(core_offset);
    forever begin
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  endtask

  task automatic run_apb_clock();
    #(apb_offset);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  endtask

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge apb_clk) apb_cycle <= apb_cycle + 1;

  // core reset monitor: edge k after core_rst_n falls sees reset_cycles == k - 1
  // A reset held from power-up has no falling edge for the synchronizer to
  // see, so the ports are judged only from the minimum reset length there.
  bit core_rst_n_seen_high = 1'b0;
  int port_reset_edge;

  assign port_reset_edge = core_rst_n_seen_high ? PORT_RESET_EDGE : RESET_CYCLES;

  always @(posedge core_clk) begin
    if (core_rst_n) core_rst_n_seen_high <= 1'b1;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_cycles <= reset_cycles + 1;
      release_edges <= 0;
    end else begin
      reset_cycles <= 0;
      if (release_edges < RELEASE_EDGES) release_edges <= release_edges + 1;
    end
    if ((!core_rst_n && reset_cycles >= port_reset_edge - 1) || (core_rst_n && release_edges < RELEASE_EDGES)) begin
      if (digit_ready) fail($sformatf("digit_ready high %s", reset_phase()));
      if (key_ready != '0) fail($sformatf("key_ready %b %s", key_ready, reset_phase()));
      if (result_valid != '0) fail($sformatf("result_valid %b %s", result_valid, reset_phase()));
    end
  end

  wire reset_drop = !core_rst_n && reset_cycles == port_reset_edge - 1;

  // stream totals are judged from the edge at which the ports must be low
  wire judged = core_rst_n || reset_cycles >= port_reset_edge - 1;

  // run totals
  always @(posedge core_clk) begin
    if (reset_drop) begin
      digit_total <= 0;
      key_total <= 0;
      for (int n = 0; n < LANES; n++) result_total[n] <= 0;
    end else if (run_load) begin
      digit_total <= pending_digits;
      key_total <= pending_keys;
      for (int n = 0; n < LANES; n++) begin
        result_total[n] <= n == 0 ? pending_results / 2 : pending_results;
      end
    end
  end

  // digit stream
  always @(posedge core_clk) begin : digit_stream
    int index;
    int pass;
    bit gap;
    index = digit_count;
    if (reset_drop || run_load) begin
      index = 0;
    end else if (digit_valid && digit_ready) begin
      if (index >= digit_total) begin
        fail($sformatf("digit word taken beyond the run's %0d", digit_total));
      end else begin
        pass = index / COEFS;
        for (int n = 0; n < LANES; n++) begin
          if (key_count[n] < PAIRS * pass) begin
            fail($sformatf("digit %0d of pass %0d taken before pass %0d had its keys in lane %0d",
                           index % COEFS, pass, pass - 1, n));
          end
        end
        if (index % COEFS == 0 && pass < MAX_PASSES) begin
          pass_first[pass] <= cycle;
          pass_seen[pass] <= 1'b1;
        end
      end
      index++;
    end
    if (judged && digit_ready && digit_count >= digit_total) begin
      fail($sformatf("digit_ready high with %0d of %0d digit words taken", digit_count, digit_total));
    end
    digit_count <= index;

    digit_random <= next_random(digit_random);
    gap = 1'b0;
    if (digit_gap_left > 0) begin
      gap = 1'b1;
      digit_gap_left <= digit_gap_left - 1;
    end else if (digit_gap > 0) begin
      if (digit_random[31:22] < 4) digit_gap_left <= 10 + int'(digit_random[5:0]);
      gap = int'(digit_random[15:8]) % 100 < digit_gap;
    end
    if (digit_alternate && alternate_phase) gap = 1'b1;
    if (idle_offer) begin
      digit_valid <= 1'b1;
      digit_data <= digit_random;
    end else if (streams_on && !reset_drop && !run_load && index < digit_total && !gap) begin
      digit_valid <= 1'b1;
      digit_data <= digit_mem[index];
    end else begin
      digit_valid <= 1'b0;
      digit_data <= digit_random;
    end
  end

  // key streams
  always @(posedge core_clk) begin : key_stream
    int index;
    bit gap;
    logic [31:0] random_value;
    for (int n = 0; n < LANES; n++) begin
      index = key_count[n];
      if (reset_drop || run_load) begin
        index = 0;
      end else if (key_valid[n] && key_ready[n]) begin
        if (index >= key_total) begin
          fail($sformatf("key word taken on lane %0d beyond the run's %0d", n, key_total));
        end else if (index >= 2 * PAIRS && digit_count < COEFS * (index / PAIRS - 1)) begin
          fail($sformatf("key word %0d of lane %0d taken while pass %0d still holds its bank",
                         index, n, index / PAIRS - 2));
        end
        index++;
      end
      if (judged && key_ready[n] && key_count[n] >= key_total) begin
        fail($sformatf("key_ready[%0d] high with %0d of %0d key words taken", n, key_count[n], key_total));
      end
      key_count[n] <= index;

      random_value = next_random(key_random[n]);
      key_random[n] <= random_value;
      gap = 1'b0;
      if (key_gap_left[n] > 0) begin
        gap = 1'b1;
        key_gap_left[n] <= key_gap_left[n] - 1;
      end else if (key_gap[n] > 0) begin
        if (random_value[31:22] < 4) key_gap_left[n] <= 10 + int'(random_value[5:0]);
        gap = int'(random_value[15:8]) % 100 < key_gap[n];
      end
      if (key_alternate[n] && alternate_phase) gap = 1'b1;
      if (idle_offer) begin
        key_valid[n] <= 1'b1;
        key_data[64*n +: 64] <= {random_value, ~random_value};
      end else if (streams_on && !reset_drop && !run_load && index < key_total && !gap) begin
        key_valid[n] <= 1'b1;
        key_data[64*n +: 64] <= key_mem[n * KEY_STRIDE + index];
      end else begin
        key_valid[n] <= 1'b0;
        key_data[64*n +: 64] <= {~random_value, random_value};
      end
    end
  end

  // result streams
  always @(posedge core_clk) begin : result_stream
    int index;
    int tile;
    bit gap;
    logic [63:0] word;
    logic [63:0] expected;
    logic [31:0] random_value;
    for (int n = 0; n < LANES; n++) begin
      index = result_count[n];
      word = result_data[64*n +: 64];
      if (reset_drop || run_load) begin
        index = 0;
      end else if (result_valid[n] && result_ready[n]) begin
        if (index >= result_total[n]) begin
          fail($sformatf("result word on lane %0d beyond the run's %0d", n, result_total[n]));
        end else begin
          expected = result_mem[n * RESULT_STRIDE + index];
          tile = index / lane_tile_words(n);
          if (word !== expected) begin
            fail($sformatf("lane %0d result word %0d (tile %0d, c %0d, modulus %0d): got %016h, expected %016h",
                           n, index, tile, (index % lane_tile_words(n)) / (n == 0 ? 1 : 2),
                           n == 0 ? 0 : 2 * n + index % 2, word, expected));
          end
          if (digit_count < COEFS * run_digits * (tile + 1)) begin
            fail($sformatf("lane %0d gave a result of tile %0d before its digits were taken", n, tile));
          end
          if (n == 1 && index % PAIRS == 0 && tile < MAX_TILES) begin
            tile_first[tile] <= cycle;
            tile_seen[tile] <= 1'b1;
          end
        end
        index++;
      end
      if (judged && result_valid[n] && result_count[n] >= result_total[n]) begin
        fail($sformatf("result_valid[%0d] high with %0d of %0d words taken", n, result_count[n], result_total[n]));
      end
      result_count[n] <= index;

      // a valid word must stay, unchanged, until taken
      if (core_rst_n && last_core_rst_n && last_valid[n] && !last_ready[n]) begin
        if (!result_valid[n]) begin
          fail($sformatf("result_valid[%0d] dropped before the word was taken", n));
        end else if (word !== last_data[64*n +: 64]) begin
          fail($sformatf("result_data of lane %0d changed while waiting", n));
        end
      end
      last_valid[n] <= result_valid[n];
      last_ready[n] <= result_ready[n];
      last_data[64*n +: 64] <= word;

      random_value = next_random(ready_random[n]);
      ready_random[n] <= random_value;
      gap = 1'b0;
      if (ready_gap_left[n] > 0) begin
        gap = 1'b1;
        ready_gap_left[n] <= ready_gap_left[n] - 1;
      end else if (ready_gap[n] > 0) begin
        if (random_value[31:22] < 4) ready_gap_left[n] <= 10 + int'(random_value[6:0]);
        gap = int'(random_value[15:8]) % 100 < ready_gap[n];
      end
      if (n == tail_lane && index >= tail_words) gap = 1'b1;
      result_ready[n] <= idle_offer || (streams_on && !ready_hold[n] && !gap);
    end
    last_core_rst_n <= core_rst_n;
  end

  // sources with valid in every second cycle
  always @(posedge core_clk) alternate_phase <= !alternate_phase;

  // stream progress
  function automatic string key_counts();
    string text;
    text = "";
    for (int n = 0; n < LANES; n++) text = {text, $sformatf(" %0d", key_count[n])};
    return text;
  endfunction

  always @(posedge core_clk) begin
    if (!stall_watch || run_complete() || (digit_valid && digit_ready) || (key_valid & key_ready) != '0
        || (result_valid & result_ready) != '0) begin
      still_cycles <= 0;
    end else begin
      still_cycles <= still_cycles + 1;
    end
    if (still_cycles == STALL_CYCLES) begin
      fail($sformatf("no word moved on any stream for %0d cycles: digit words %0d of %0d, key words%s of %0d, digit_ready %b, key_ready %b",
                     STALL_CYCLES, digit_count, digit_total, key_counts(), key_total, digit_ready, key_ready));
      $display("BENCH FAIL: streams stopped");
      $finish;
    end
  end

  // APB master, driving its outputs APB_DRIVE after the apb_clk edge as a registered master does
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data,
                              output bit error, output bit aborted);
    int waits;
    int resets;
    bit reset_seen;
    real setup;
    string kind;
    kind = pick(write, "write", "read");
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    while (apb_lock) @(posedge apb_clk);
    apb_lock = 1'b1;

    // a transfer that follows one ending at the last edge starts its setup phase there
    if ($realtime != apb_free_time) begin
      @(posedge apb_clk);
      #(APB_DRIVE);
    end
    setup = $realtime - APB_DRIVE;
    if (!apb_rst_n) begin
      aborted = 1'b1;
      apb_lock = 1'b0;
      return;
    end
    apb_setup_time = setup;
    resets = core_reset_events;
    reset_seen = !core_rst_n;
    apb_random = next_random(apb_random);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : apb_random;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = apb_random[2:0];
    @(posedge apb_clk);
    if (!apb_rst_n) begin
      aborted = 1'b1;
    end else begin
      #(APB_DRIVE);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_clk);
        reset_seen = reset_seen || !core_rst_n;
        if (!apb_rst_n) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready) break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %03h had no PREADY in %0d cycles", kind, address, waits));
          $display("BENCH FAIL: APB hangs");
          $finish;
        end
      end
    end
    if (!aborted) begin
      read_data = apb_prdata;
      error = apb_pslverr;
      apb_waits = waits;

      // one wait state is allowed only for a PSLVERR that a core reset explains
      reset_seen = reset_seen || resets != core_reset_events
                   || setup - core_release_time <= APB_RECOVERY * APB_PERIOD;
      if (waits < 1 || (waits < 2 && !(error && reset_seen))) begin
        fail($sformatf("APB %s of %03h ended %s after %0d wait %s", kind, address,
                       pick(error, "with PSLVERR", "normally"), waits, pick(waits == 1, "state", "states")));
      end
      if (!error && !core_rst_n && $realtime - core_reset_time >= reset_length) begin
        fail($sformatf("APB %s of %03h ended without PSLVERR %0.1f ns into a core reset",
                       kind, address, $realtime - core_reset_time));
      end
      if (error && !write && read_data != '0) begin
        fail($sformatf("APB read of %03h ended with PSLVERR and data %08h", address, read_data));
      end
    end
    #(APB_DRIVE);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!aborted) apb_free_time = $realtime;
    apb_lock = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit aborted;
    apb_transfer(1'b1, address, data, 4'b1111, unused, error, aborted);
    if (aborted) fail($sformatf("APB write of %03h aborted", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, 4'b0000, data, error, aborted);
    if (aborted) fail($sformatf("APB read of %03h aborted", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("APB write of %08h to %03h ended with PSLVERR", data, address));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, strobe, unused, error, aborted);
    if (!error) fail($sformatf("APB write of %08h to %03h (PSTRB %b) gave no PSLVERR", data, address, strobe));
    note_reset_answer(address);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %03h ended with PSLVERR", address));
    end else if (data !== value) begin
      fail($sformatf("APB read of %03h gave %08h, expected %08h", address, data, value));
    end
  endtask

  task automatic read_error(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error) fail($sformatf("APB read of %03h gave no PSLVERR", address));
    note_reset_answer(address);
  endtask

  // wait states of PSLVERR answers well inside a core reset, for the log
  function automatic void note_reset_answer(input logic [11:0] address);
    if (!core_rst_n && apb_setup_time - core_reset_time > 4 * APB_PERIOD) begin
      $display("APB access to %03h in a core reset: PSLVERR after %0d wait states", address, apb_waits);
    end
  endfunction

  // STATUS read; BUSY may not fall while result words of the run are still due
  task automatic read_status(output logic [31:0] value, output bit error);
    int resets;
    bit aborted;
    resets = core_reset_events;
    apb_transfer(1'b0, STATUS_ADDR, '0, 4'b0000, value, error, aborted);
    if (aborted) error = 1'b1;
    if (!error && value[31:2] != '0) fail($sformatf("STATUS reads %08h", value));
    if (!error && run_started && resets == core_reset_events && !value[0] && !results_complete()) begin
      fail("STATUS shows BUSY low before the run's last result word was taken");
    end
  endtask

  // register map
  function automatic logic [11:0] config_address(input int index);
    case (index)
      0: return DIGITS_ADDR;
      1: return TILES_ADDR;
      2: return T_ADDR;
      3: return TINV_ADDR;
      default: return 12'h100 + 12'(16 * ((index - 4) / 3) + 4 * ((index - 4) % 3));
    endcase
  endfunction

  function automatic logic [31:0] config_mask(input int index);
    case (index)
      0: return 32'h0000_000F;
      1: return 32'h0000_FFFF;
      2: return 32'h000F_FFFF;
      default: return 32'h0FFF_FFFF;
    endcase
  endfunction

  function automatic int modulus_index(input int k, input int field);
    return 4 + 3 * k + field;
  endfunction

  function automatic void reset_shadow();
    for (int i = 0; i < CONFIG_WORDS; i++) shadow[i] = '0;
    shadow[0] = 32'd1;
    shadow[1] = 32'd1;
  endfunction

  task automatic check_registers(input logic [31:0] status);
    config_clock(1'b1);
    expect_read(ID_ADDR, ID_VALUE);
    expect_read(CTRL_ADDR, 32'h0);
    expect_read(STATUS_ADDR, status);
    for (int i = 0; i < CONFIG_WORDS; i++) expect_read(config_address(i), shadow[i]);
    config_clock(1'b0);
  endtask

  // With +config_period_ns=N core_clk runs at N ns while all the constants are
  // written or read back. An idle core cycle costs as much simulation time as
  // a busy one, and at eight lanes the writes alone take about 3,400 cycles at 1 ns.
  task automatic config_clock(input bit on);
    if (config_period <= 0.0) return;
    core_period = on ? config_period : run_period;
    wait_cycles(2);
  endtask

  task automatic check_some_registers(input logic [31:0] status);
    expect_read(ID_ADDR, ID_VALUE);
    expect_read(STATUS_ADDR, status);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (i < 4 || i % 11 == 0 || i == CONFIG_WORDS - 1) expect_read(config_address(i), shadow[i]);
    end
  endtask

  // case loading and runs
  task automatic load_case(input string name);
    $readmemh({CASES, name, "_config.hex"}, config_mem);
    $readmemh({CASES, name, "_digit.hex"}, digit_mem);
    $readmemh({CASES, name, "_key.hex"}, key_mem);
    $readmemh({CASES, name, "_result.hex"}, result_mem);
    case_digits = int'(config_mem[0]);
    case_tiles = int'(config_mem[1]);
    if (case_digits < 1 || case_digits > MODULI - 1 || case_tiles < 1 || case_tiles > MAX_TILES) begin
      fail($sformatf("case %s has DIGITS %0d and TILES %0d", name, case_digits, case_tiles));
      $finish;
    end
    $display("case %s: DIGITS %0d, TILES %0d, P %0d, t %0d", name, case_digits, case_tiles,
             config_mem[modulus_index(1, 0)], config_mem[2]);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    reset_shadow();
    #(reset_length + 3.3);
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    apb_release_time = $realtime;
  endtask

  // PINV of modulus 1 (P) is unused and keeps its reset value, as does a register already at the case's value
  task automatic configure();
    config_clock(1'b1);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (i == modulus_index(1, 2) || (config_mem[i] & config_mask(i)) == shadow[i]) continue;
      write_ok(config_address(i), config_mem[i]);
      shadow[i] = config_mem[i] & config_mask(i);
    end
    config_clock(1'b0);
  endtask

  task automatic load_run(input int tiles);
    for (int p = 0; p < MAX_PASSES; p++) pass_seen[p] = 1'b0;
    for (int t = 0; t < MAX_TILES; t++) tile_seen[t] = 1'b0;
    run_digits = case_digits;
    pending_digits = tiles * case_digits * COEFS;
    pending_keys = tiles * case_digits * PAIRS;
    pending_results = tiles * PAIRS;
    @(posedge core_clk);
    run_load <= 1'b1;
    @(posedge core_clk);
    run_load <= 1'b0;
    @(posedge core_clk);
  endtask

  task automatic start_run(input int tiles);
    if (tiles != int'(shadow[1])) write_ok(TILES_ADDR, tiles);
    shadow[1] = tiles;
    load_run(tiles);
    streams_on <= 1'b1;
    write_ok(CTRL_ADDR, 32'h1);
    run_started = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_run_done();
    logic [31:0] status;
    bit error;
    int polls;
    while (!run_complete()) @(posedge core_clk);
    stop_background();
    polls = 0;
    forever begin
      read_status(status, error);
      if (!error && !status[0] && status[1]) break;
      polls++;
      if (polls > STATUS_POLLS) begin
        fail($sformatf("STATUS is %08h long after the last result word", status));
        break;
      end
    end
    run_started = 1'b0;
    wait_cycles(20);
  endtask

  // core reset at the given length; the run is dropped
  task automatic core_reset(input real length);
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_events++;
    streams_on = 1'b0;
    run_started = 1'b0;
    #(length);
    reset_shadow();
    core_rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic offer_when_idle();
    idle_offer = 1'b1;
    digit_valid = 1'b1;
    key_valid = '1;
    result_ready = '1;
    repeat (16) @(posedge core_clk);
    idle_offer <= 1'b0;
  endtask

  // after a core reset an access may end with PSLVERR only within APB_RECOVERY cycles, and never
  // after one that followed the reset was served
  function automatic void judge_recovery(input bit error, input bit served, input string what);
    if (!error) return;
    if (served) begin
      fail($sformatf("%s ended with PSLVERR after an access was served following the core reset", what));
    end else if (apb_setup_time - core_release_time > APB_RECOVERY * APB_PERIOD) begin
      fail($sformatf("%s starting %0.1f ns after the core reset ended gave PSLVERR", what,
                     apb_setup_time - core_release_time));
    end
  endfunction

  task automatic recover_apb();
    logic [31:0] data;
    bit error;
    bit served;
    served = 1'b0;
    for (int attempt = 0; attempt < 2 * APB_RECOVERY; attempt++) begin
      apb_read(ID_ADDR, data, error);
      judge_recovery(error, served, "APB read of ID");
      if (!error) begin
        if (data !== ID_VALUE) fail($sformatf("ID reads %08h after reset", data));
        if (served) return;
        served = 1'b1;
      end
    end
    fail("APB reads still end with PSLVERR long after the core reset");
  endtask

  // alternate writes of new values and reads of one constant from the first apb_clk cycle
  // after a core reset; a write that ends with PSLVERR has no effect
  task automatic recover_with_writes(input int target, input logic [31:0] base);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit write;
    bit error;
    bit aborted;
    bit served;
    bit written;
    int errors_seen;
    address = config_address(target);
    served = 1'b0;
    written = 1'b0;
    errors_seen = 0;
    for (int attempt = 0; attempt < 4 * APB_RECOVERY; attempt++) begin
      write = attempt % 2 == 1;
      value = (base + 32'h0001_0203 * attempt) & config_mask(target);
      apb_transfer(write, address, value, pick_strobe(write), data, error, aborted);
      if (aborted) fail("APB access aborted without an APB reset");
      judge_recovery(error, served, $sformatf("APB %s of %03h", pick(write, "write", "read"), address));
      if (error) errors_seen++;
      if (!error && !served) begin
        $display("after the core reset: %0d PSLVERR answers, then an access starting %0.1f ns after it served",
                 errors_seen, apb_setup_time - core_release_time);
      end
      if (!error) begin
        if (write) begin
          shadow[target] = value;
        end else if (data !== shadow[target]) begin
          fail($sformatf("%03h reads %08h after the core reset, expected %08h", address, data, shadow[target]));
        end
        if (written && !write) return;
        served = 1'b1;
        written = written || write;
      end
    end
    fail("APB accesses still end with PSLVERR long after the core reset");
  endtask

  // first access in the first apb_clk cycle after a core reset: a write of Q(index)
  task automatic first_write_after_reset(input int k, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    bit aborted;
    apb_transfer(1'b1, config_address(modulus_index(k, 0)), value, 4'b1111, unused, error, aborted);
    if (aborted) fail("first APB write after reset aborted");
    if (!error) shadow[modulus_index(k, 0)] = value;
    $display("first APB write after the core reset %s", pick(error, "ended with PSLVERR", "completed"));
  endtask

  task automatic apb_background();
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_background_busy = 1'b1;
    while (apb_background_on) begin
      if (random_below(3) == 0) begin
        apb_transfer(1'b0, ID_ADDR, '0, 4'b0000, data, error, aborted);
        if (!error && !aborted && data !== ID_VALUE) fail($sformatf("ID reads %08h", data));
      end else begin
        read_status(data, error);
      end
      repeat (random_below(4)) @(posedge apb_clk);
    end
    apb_background_busy = 1'b0;
  endtask

  task automatic start_background();
    apb_background_on = 1'b1;
    fork
      apb_background();
    join_none
  endtask

  task automatic stop_background();
    apb_background_on = 1'b0;
    while (apb_background_busy) @(posedge apb_clk);
  endtask

  task automatic random_gaps();
    digit_gap = 20 + random_below(30);
    key_gap[random_below(LANES)] = 20 + random_below(40);
    ready_gap[random_below(LANES)] = 20 + random_below(40);
  endtask

  // digit pass spacing within each tile, at the digit port
  task automatic check_pass_spacing(input bit figure);
    int low;
    int high;
    int pairs;
    int spacing;
    int pass;
    low = 0;
    high = 0;
    pairs = 0;
    for (int t = 0; t < case_tiles; t++) begin
      for (int j = 1; j < case_digits; j++) begin
        pass = t * case_digits + j;
        if (!pass_seen[pass] || !pass_seen[pass - 1]) begin
          fail($sformatf("no first digit seen for pass %0d or %0d", pass - 1, pass));
          continue;
        end
        spacing = int'(pass_first[pass] - pass_first[pass - 1]);
        if (spacing != PAIRS) $display("tile %0d, digit passes %0d and %0d: %0d cycles apart", t, j - 1, j, spacing);
        if (pairs == 0 || spacing < low) low = spacing;
        if (pairs == 0 || spacing > high) high = spacing;
        pairs++;
      end
    end
    $display("digit pass spacing over %0d pairs: %0d to %0d cycles", pairs, low, high);
    if (pairs == 0) begin
      if (figure) fail("no digit pass pair to measure");
      return;
    end
    if (low != high) fail($sformatf("digit pass spacing varies from %0d to %0d cycles", low, high));
    if (low != PAIRS) fail($sformatf("digit pass spacing is %0d cycles, not %0d", low, PAIRS));
    if (figure && low == high) $display("FIGURE digit_tile_cycles %0d", low);
  endtask

  // tile period at the result port of lane 1
  task automatic check_tile_period(input bit figure);
    int low;
    int high;
    int period;
    if (case_tiles < 2) return;
    low = 0;
    high = 0;
    for (int t = 1; t < case_tiles; t++) begin
      if (!tile_seen[t] || !tile_seen[t - 1]) begin
        fail($sformatf("no first result word seen for tile %0d or %0d", t - 1, t));
        return;
      end
      period = int'(tile_first[t] - tile_first[t - 1]);
      if (t == 1 || period < low) low = period;
      if (t == 1 || period > high) high = period;
    end
    $display("tile period: %0d to %0d cycles, %0d digits", low, high, case_digits);
    if (low != high) fail($sformatf("tile period varies from %0d to %0d cycles", low, high));
    if (low < PAIRS * (case_digits + 1)) fail($sformatf("tile period %0d is below %0d", low, PAIRS * (case_digits + 1)));
    if (figure) $display("FIGURE tile_cycles %0d", high);
  endtask

  task automatic gapless_run(input string name, input bit figure);
    load_case(name);
    power_up();
    configure();
    start_run(case_tiles);
    wait_run_done();
    check_pass_spacing(figure);
    check_tile_period(figure);
  endtask

  // tests
  task automatic test_gaps();
    logic [31:0] data;
    bit error;
    bit aborted;
    load_case("small");
    power_up();
    configure();
    random_gaps();
    start_run(case_tiles);
    start_background();

    // an APB reset alone, in a STATUS read, leaves the run going
    while (result_count[1] < 10) @(posedge core_clk);
    stop_background();
    fork
      apb_transfer(1'b0, STATUS_ADDR, '0, 4'b0000, data, error, aborted);
      begin
        repeat (2) @(posedge apb_clk);
        #3.1;
        apb_rst_n = 1'b0;
        #(reset_length);
        apb_rst_n = 1'b1;
        apb_release_time = $realtime;
      end
    join
    read_status(data, error);
    check_first_after_apb_reset(error, "STATUS read");
    if (!data[0]) fail("APB reset stopped the run");
    start_background();
    wait_run_done();
  endtask

  task automatic test_backpressure();
    int held;
    logic [31:0] status;
    bit error;
    load_case("small");
    power_up();
    configure();
    held = 3;
    ready_hold[held] = 1'b1;
    start_run(case_tiles);
    while (result_count[1] == 0) @(posedge core_clk);
    wait_cycles(250);
    $display("lane 3 held: words on lanes 0, 1 and %0d: %0d, %0d, %0d", LANES - 1, result_count[0], result_count[1],
             result_count[LANES - 1]);
    ready_hold[held] <= 1'b0;
    while (result_count[1] < PAIRS + 10) @(posedge core_clk);
    ready_hold[0] <= 1'b1;
    wait_cycles(250);
    $display("lane 0 held: words on lanes 0, 1 and 3: %0d, %0d, %0d", result_count[0], result_count[1], result_count[3]);
    ready_hold[0] <= 1'b0;

    // the run is not done while the last words wait at one port
    tail_lane = LANES - 1;
    tail_words = result_total[tail_lane] - 2;
    for (int n = 0; n < LANES; n++) begin
      if (n != tail_lane) while (result_count[n] < result_total[n]) @(posedge core_clk);
    end
    while (result_count[tail_lane] < tail_words) @(posedge core_clk);
    wait_cycles(40);
    for (int poll = 0; poll < 3; poll++) begin
      read_status(status, error);
      if (error || status !== 32'h1) fail($sformatf("STATUS reads %08h with two result words still due", status));
    end
    tail_lane = -1;
    wait_run_done();
  endtask

  // Streams first_lane and up are held from the tile's last digit coefficient
  // until a whole mod-down pass after the last digit pass could have ended.
  task automatic hold_through_moddown(input int tile, input int first_lane);
    longint last_pass_end;
    while (digit_count < COEFS * case_digits * (tile + 1)) @(posedge core_clk);
    for (int n = first_lane; n < LANES; n++) ready_hold[n] <= 1'b1;
    last_pass_end = cycle + PAIRS;
    wait_cycles(2 * PAIRS + MODDOWN_MARGIN);
    $display("tile %0d: lanes %0d to %0d held for %0d cycles past the last digit pass, words taken per lane:%s",
             tile, first_lane, LANES - 1, cycle - last_pass_end, result_counts());
    if (tile + 1 < case_tiles && digit_count != COEFS * case_digits * (tile + 1)) begin
      fail($sformatf("tile %0d's digits taken while tile %0d's mod-down pass had no result room", tile + 1, tile));
    end
  endtask

  function automatic string result_counts();
    string text;
    text = "";
    for (int n = 0; n < LANES; n++) text = {text, $sformatf(" %0d", result_count[n])};
    return text;
  endfunction

  // words taken back to back on each stream from its release
  task automatic count_bursts(output int burst [LANES]);
    bit started [LANES];
    bit ended [LANES];
    for (int n = 0; n < LANES; n++) begin
      burst[n] = 0;
      started[n] = 1'b0;
      ended[n] = 1'b0;
    end
    repeat (4 * RESULT_DEPTH) begin
      @(posedge core_clk);
      for (int n = 0; n < LANES; n++) begin
        if (ended[n]) continue;
        if (result_valid[n] && result_ready[n]) begin
          burst[n]++;
          started[n] = 1'b1;
        end else if (started[n]) begin
          ended[n] = 1'b1;
        end
      end
    end
  endtask

  // Every result stream is held through tile 0's whole mod-down pass, then
  // lane LANES-1 alone through tile 1's. The FIFOs fill, the lead stream must
  // wait for credits, and the lanes' no_overflow assertions watch every push.
  task automatic test_result_hold();
    int burst [LANES];
    load_case("small");
    power_up();
    configure();
    start_run(case_tiles);
    hold_through_moddown(0, 0);
    for (int n = 0; n < LANES; n++) begin
      if (result_count[n] != 0) fail($sformatf("lane %0d gave %0d words with result_ready low", n, result_count[n]));
      if (!result_valid[n]) fail($sformatf("result_valid[%0d] low after a held mod-down pass", n));
    end
    for (int n = 0; n < LANES; n++) ready_hold[n] <= 1'b0;
    count_bursts(burst);
    for (int n = 0; n < LANES; n++) begin
      $display("lane %0d: %0d words back to back after the release", n, burst[n]);
      if (burst[n] < (n == 0 ? RESULT_DEPTH / 2 : RESULT_DEPTH)) begin
        fail($sformatf("lane %0d gave only %0d words back to back after a held mod-down pass", n, burst[n]));
      end
    end

    hold_through_moddown(1, LANES - 1);
    ready_hold[LANES - 1] <= 1'b0;
    wait_run_done();
  endtask

  task automatic test_core_reset();
    load_case("digits1");
    power_up();
    configure();
    start_run(case_tiles);
    while (result_count[1] < 20) @(posedge core_clk);
    for (int n = 0; n < LANES; n++) ready_hold[n] <= 1'b1;
    wait_cycles(30);
    #(0.37 * core_period);
    core_reset(reset_length);
    for (int n = 0; n < LANES; n++) ready_hold[n] = 1'b0;
    fork
      offer_when_idle();
      first_write_after_reset(4, 32'h0AB_CDEF);
    join
    recover_apb();
    check_registers(32'h0);
    configure();
    start_run(1);
    wait_run_done();
    expect_read(STATUS_ADDR, 32'h2);
  endtask

  // an access that starts in the first apb_clk cycle after apb_rst_n rises is served normally
  function automatic void check_first_after_apb_reset(input bit error, input string what);
    if (apb_setup_time < apb_release_time || apb_setup_time - apb_release_time >= APB_PERIOD) begin
      fail($sformatf("%s after the APB reset started %0.1f ns after it, not in the first cycle", what,
                     apb_setup_time - apb_release_time));
    end
    if (error) fail($sformatf("%s in the first apb_clk cycle after an APB reset gave PSLVERR", what));
  endfunction

  task automatic test_apb_reset();
    int target;
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] read_value;
    logic [31:0] value;
    logic [31:0] unused;
    bit error;
    bit aborted;
    bit write_failed;
    int length;
    load_case("small");
    power_up();
    target = modulus_index(6, 0);
    address = config_address(target);

    // length of a write that is not the first after reset, setup phase included
    write_ok(address, shadow[target]);
    write_ok(address, shadow[target]);
    length = apb_waits + 2;
    $display("APB write takes %0d apb_clk cycles", length);

    // APB reset in each cycle of a write, from its setup phase to the cycle after it
    for (int i = 0; i <= length; i++) begin
      old_value = shadow[target];
      value = (old_value ^ 32'h05A5_A5A5 ^ (32'h0111_1111 * (i + 1))) & 32'h0FFF_FFFF;
      if (value == old_value) value = old_value ^ 32'h1;
      @(posedge apb_clk);
      fork
        apb_transfer(1'b1, address, value, 4'b1111, unused, error, aborted);
        begin
          repeat (i + 1) @(posedge apb_clk);
          #(1.3 + 0.7 * (i % 11));
          apb_rst_n = 1'b0;
          #(reset_length);
          apb_rst_n = 1'b1;
          apb_release_time = $realtime;
        end
      join
      write_failed = error;
      apb_read(address, read_value, error);
      check_first_after_apb_reset(error, "read");
      if (read_value !== old_value && read_value !== value) begin
        fail($sformatf("APB reset in cycle %0d of a write left %08h, neither %08h nor %08h", i, read_value, old_value, value));
      end
      if (!aborted && read_value !== (write_failed ? old_value : value)) begin
        fail($sformatf("write %s before APB reset %0d but reads %08h", pick(write_failed, "failed", "completed"),
                       i, read_value));
      end
      $display("APB reset in write cycle %0d: %s, register %s", i, pick(aborted, "aborted", "completed"),
               pick(read_value === value, "new", "old"));
      shadow[target] = read_value;
    end
    for (int i = target - 3; i <= target + 3; i++) expect_read(config_address(i), shadow[i]);
    check_some_registers(32'h0);
  endtask

  task automatic test_core_reset_apb();
    int target;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit aborted;
    int length;
    load_case("small");
    power_up();
    target = modulus_index(5, 0);
    address = config_address(target);

    write_ok(address, shadow[target]);
    write_ok(address, shadow[target]);
    length = apb_waits + 2;
    $display("APB write takes %0d apb_clk cycles", length);

    // core reset in each cycle of a write, from its setup phase to the cycle after it
    for (int i = 0; i <= length; i++) begin
      value = (32'h0C3C_3C3C ^ (32'h0101_0101 * (i + 1))) & 32'h0FFF_FFFF;
      @(posedge apb_clk);
      fork
        apb_transfer(1'b1, address, value, 4'b1111, unused, error, aborted);
        begin
          repeat (i + 1) @(posedge apb_clk);
          #(2.1 + 0.7 * (i % 11));
          core_reset(reset_length);
        end
      join
      if (aborted) fail("write aborted without an APB reset");
      $display("core reset in write cycle %0d: write %s", i, pick(error, "ended with PSLVERR", "completed"));

      // never performed after the reset, which cleared the constants
      recover_with_writes(target, 32'h0A50_0000 + 32'(i));
      wait_cycles(20);
      expect_read(address, shadow[target]);
    end

    // accesses during a long core reset
    fork
      core_reset(400.0);
      begin
        #60;
        read_error(ID_ADDR);
        read_error(address);
        read_error(STATUS_ADDR);
        write_error(address, 32'h0123_4567, 4'b1111);
        write_error(T_ADDR, 32'h0001_2345, 4'b1111);
      end
    join
    recover_apb();
    expect_read(address, 32'h0);
    check_some_registers(32'h0);

    test_reset_bypass();
  endtask

  // DFT reset bypass: with test_mode = 1 (scan_en 0) each reset pin acts without its synchronizer.
  // The core's port registers clear two core_clk edges sooner than the functional edge numbers, and
  // the APB bridge leaves reset as apb_rst_n rises, so the first access after it is as short as any.
  task automatic test_reset_bypass();
    logic [31:0] data;
    bit error;
    int reference;

    // core side, in a started run with key_ready high
    load_run(1);
    write_ok(CTRL_ADDR, 32'h1);
    while (key_ready != '1) @(posedge core_clk);
    wait_cycles(3);
    #(0.41 * core_period);
    test_mode = 1'b1;
    fork
      core_reset(reset_length);
      begin
        repeat (2) @(posedge core_clk);
        if (key_ready != '1) fail($sformatf("key_ready %b at edge 2 of a test-mode reset", key_ready));
        @(posedge core_clk);
        if (key_ready != '0) fail($sformatf("key_ready %b at edge 3 of a test-mode reset", key_ready));
        #(0.5 * core_period);
        test_mode = 1'b0;
      end
    join
    recover_apb();
    write_ok(T_ADDR, 32'h0004_5678);
    shadow[2] = 32'h0004_5678;
    expect_read(T_ADDR, shadow[2]);
    reference = apb_waits;

    // APB side
    #(0.5 * APB_PERIOD);
    test_mode = 1'b1;
    apb_rst_n = 1'b0;
    #(reset_length);
    apb_rst_n = 1'b1;
    apb_release_time = $realtime;
    apb_read(T_ADDR, data, error);
    check_first_after_apb_reset(error, "read of T");
    if (!error && data !== shadow[2]) fail($sformatf("T reads %08h after a test-mode APB reset", data));
    if (apb_waits != reference) begin
      fail($sformatf("first read after a test-mode APB reset had %0d wait states, others %0d", apb_waits, reference));
    end
    #(0.5 * APB_PERIOD);
    test_mode = 1'b0;
    expect_read(STATUS_ADDR, 32'h0);
  endtask

  task automatic both_resets();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_events++;
    streams_on = 1'b0;
    run_started = 1'b0;
    apb_background_on = 1'b0;
    #(reset_length);
    reset_shadow();
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    core_release_time = $realtime;
    apb_release_time = $realtime;
  endtask

  task automatic test_both_resets();
    int delay;
    load_case("small");
    power_up();
    configure();
    random_gaps();
    start_run(case_tiles);
    start_background();
    delay = 100 + random_below(1400);
    $display("both resets after %0d cycles", delay);
    wait_cycles(delay);
    #(0.29 * core_period + 0.1 * random_below(9));
    both_resets();
    fork
      offer_when_idle();
      first_write_after_reset(2, 32'h0DE_AD01);
    join
    while (apb_background_busy) @(posedge apb_clk);
    recover_apb();
    expect_read(config_address(modulus_index(2, 0)), shadow[modulus_index(2, 0)]);
    check_some_registers(32'h0);

    load_case("digits1");
    configure();
    start_run(1);
    wait_run_done();
  endtask

  task automatic test_apb_registers();
    logic [31:0] data;
    logic [31:0] above;
    bit error;
    load_case("small");
    power_up();

    // reset values and ID
    check_some_registers(32'h0);
    expect_read(CTRL_ADDR, 32'h0);
    write_error(ID_ADDR, 32'h0, 4'b1111);
    expect_read(12'h001, ID_VALUE);
    expect_read(12'h003, ID_VALUE);

    // the case's constants, with bits above each width set and address bits [1:0] varied
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      above = i < 2 ? 32'h0 : ~config_mask(i);
      data = config_mem[i];
      if (i == modulus_index(1, 2)) data = 32'h0ACE_1234;
      write_ok(config_address(i) | 12'(i % 4), data | above);
      shadow[i] = data;
    end

    // errors, none of which may change a register
    for (int k = 0; k < MODULI; k += 5) begin
      write_error(12'h10C + 12'(16 * k), 32'h1, 4'b1111);
      read_error(12'h10C + 12'(16 * k));
    end
    for (int field = 0; field < 4; field++) begin
      write_error(12'h100 + 12'(16 * MODULI + 4 * field), 32'h1, 4'b1111);
      read_error(12'h100 + 12'(16 * MODULI + 4 * field));
    end
    write_error(12'h100 + 12'(16 * (MODULI + 1)), 32'h1, 4'b1111);
    write_error(12'h01C, 32'h1, 4'b1111);
    read_error(12'h01C);
    read_error(12'h0FC);
    read_error(12'h800);
    read_error(12'hFFC);
    write_error(12'hFFC, 32'h1, 4'b1111);
    write_error(T_ADDR, 32'h0000_0123, 4'b0000);
    write_error(T_ADDR, 32'h0000_0123, 4'b0111);
    write_error(T_ADDR, 32'h0000_0123, 4'b1110);
    write_error(config_address(modulus_index(3, 1)), 32'h0000_0123, 4'b1000);
    write_error(CTRL_ADDR, 32'h1, 4'b0001);
    write_error(DIGITS_ADDR, 32'h0, 4'b1111);
    write_error(DIGITS_ADDR, 32'h10, 4'b1111);
    write_error(DIGITS_ADDR, MODULI, 4'b1111);
    write_ok(DIGITS_ADDR, MODULI - 1);
    expect_read(DIGITS_ADDR, MODULI - 1);
    write_ok(DIGITS_ADDR, shadow[0]);
    write_error(TILES_ADDR, 32'h0, 4'b1111);
    write_error(TILES_ADDR, 32'h1_0000, 4'b1111);
    write_ok(STATUS_ADDR, 32'h0);
    write_ok(STATUS_ADDR, 32'h3);
    write_ok(CTRL_ADDR, 32'h0);
    check_registers(32'h0);

    // a run, with writes while BUSY
    start_run(1);
    expect_read(STATUS_ADDR, 32'h1);
    write_error(CTRL_ADDR, 32'h1, 4'b1111);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (i % 7 == 0 || i < 4) write_error(config_address(i), ~config_mem[i] & config_mask(i), 4'b1111);
    end
    write_error(DIGITS_ADDR, 32'h1, 4'b1111);
    write_ok(STATUS_ADDR, 32'h2);
    expect_read(STATUS_ADDR, 32'h1);
    wait_run_done();
    expect_read(STATUS_ADDR, 32'h2);
    expect_read(STATUS_ADDR, 32'h2);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      if (i % 7 == 0 || i < 4) expect_read(config_address(i), shadow[i]);
    end
    write_ok(STATUS_ADDR, 32'h1);
    write_ok(STATUS_ADDR, 32'h0);
    expect_read(STATUS_ADDR, 32'h2);

    // START with DONE set: one tile of the same streams
    start_run(1);
    read_status(data, error);
    if (error || data !== 32'h3) fail($sformatf("STATUS reads %08h in a run started with DONE set", data));
    wait_run_done();
    expect_read(STATUS_ADDR, 32'h2);
    write_ok(STATUS_ADDR, 32'h2);
    expect_read(STATUS_ADDR, 32'h0);

    slow_core_accesses();
  endtask

  // Back-to-back accesses with core_clk slower than apb_clk. The core then drops
  // its acknowledge late, so each new access must wait in the bridge for it.
  task automatic slow_core_accesses();
    real period;
    int target;
    logic [31:0] value;
    period = core_period;
    core_period = SLOW_CORE_PERIOD;
    wait_cycles(2);

    for (int i = 0; i < 6; i++) begin
      target = modulus_index((2 * i + 3) % MODULI, i % 3);
      value = (32'h0135_7913 * (i + 1) + config_mem[target]) & config_mask(target);
      write_ok(config_address(target), value);
      shadow[target] = value;
      expect_read(config_address(target), value);
    end
    write_ok(T_ADDR, 32'h000A_BCDE);
    shadow[2] = 32'h000A_BCDE;
    write_error(TILES_ADDR, 32'h0, 4'b1111);
    read_error(12'h10C);
    write_error(config_address(modulus_index(4, 1)), 32'h0000_0456, 4'b0111);
    expect_read(T_ADDR, shadow[2]);
    check_some_registers(32'h0);
    for (int i = 0; i < 6; i++) begin
      target = modulus_index((2 * i + 3) % MODULI, i % 3);
      expect_read(config_address(target), shadow[target]);
    end

    core_period = period;
    wait_cycles(20);
    expect_read(ID_ADDR, ID_VALUE);
  endtask

  // digit pass spacing, printed only
  function automatic void show_pass_spacing();
    string text;
    text = "";
    for (int p = 1; p < case_tiles * case_digits && p < MAX_PASSES; p++) begin
      if (pass_seen[p] && pass_seen[p - 1]) text = {text, $sformatf(" %0d", pass_first[p] - pass_first[p - 1])};
    end
    $display("cycles between the first coefficients of consecutive passes:%s", text);
  endfunction

  // digit source with valid in every second cycle, other streams gapless
  task automatic test_digit_alternate();
    load_case("digits4");
    power_up();
    configure();
    digit_alternate = 1'b1;
    stall_watch = 1'b1;
    start_run(1);
    wait_run_done();
    expect_read(STATUS_ADDR, 32'h2);
    show_pass_spacing();
  endtask

  // one key source with valid in every second cycle
  task automatic test_key_alternate();
    load_case("digits4");
    power_up();
    configure();
    key_alternate[ALTERNATE_LANE] = 1'b1;
    stall_watch = 1'b1;
    start_run(1);
    wait_run_done();
    expect_read(STATUS_ADDR, 32'h2);
    show_pass_spacing();
  endtask

  // waits until delay ns after the apb_clk edge that starts the setup phase of an access begun now
  task automatic after_setup(input bit follows, input int delay);
    if (follows) begin
      #(real'(delay) - APB_DRIVE);
    end else begin
      @(posedge apb_clk);
      #(delay);
    end
  endtask

  function automatic void check_offset(input real event_time, input int delay, input string what);
    if (event_time - apb_setup_time < delay - 0.01 || event_time - apb_setup_time > delay + 0.01) begin
      fail($sformatf("%s %0.3f ns after the setup phase, not %0d", what, event_time - apb_setup_time, delay));
    end
  endfunction

  // core reset falling delay ns into one access, at the minimum length
  task automatic access_across_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                     input logic [3:0] strobe, input int delay,
                                     output logic [31:0] data, output bit error);
    bit follows;
    bit aborted;
    follows = $realtime == apb_free_time;
    fork
      apb_transfer(write, address, value, strobe, data, error, aborted);
      begin
        after_setup(follows, delay);
        core_reset(reset_length);
      end
    join
    if (aborted) fail("APB access aborted without an APB reset");
    check_offset(core_reset_time, delay, "core reset fell");
  endtask

  // repeats one access from the end of a core reset until it is served
  task automatic serve_after_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                   output logic [31:0] data);
    bit error;
    bit aborted;
    string what;
    what = $sformatf("APB %s of %03h", pick(write, "write", "read"), address);
    for (int attempt = 0; attempt < 2 * APB_RECOVERY; attempt++) begin
      apb_transfer(write, address, value, pick_strobe(write), data, error, aborted);
      if (aborted) fail($sformatf("%s aborted without an APB reset", what));
      judge_recovery(error, 1'b0, what);
      if (!error) return;
    end
    fail($sformatf("%s still ends with PSLVERR long after the core reset", what));
  endtask

  function automatic logic [11:0] unmapped_address(input int step);
    return 12'h01C + 12'(4 * ((13 * step) % 57));
  endfunction

  // A read of Q(k) holding a new nonzero value in each step ends with that
  // value or with PSLVERR and data 0.
  task automatic test_reset_sweep_read();
    int k;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    int served;
    string outcomes;
    power_up();
    k = random_below(MODULI);
    address = config_address(modulus_index(k, 0));
    served = 0;
    outcomes = "";
    for (int delay = SWEEP_FIRST_NS; delay <= SWEEP_LAST_NS; delay++) begin
      value = 32'h0800_0000 | ((32'h0051_F3A7 * delay) & 32'h07FF_FFFF);
      serve_after_reset(1'b1, address, value, data);
      access_across_reset(1'b0, address, '0, 4'b0000, delay, data, error);
      if (!error && data !== value) begin
        fail($sformatf("read of Q(%0d) with a core reset %0d ns after its setup phase ended without PSLVERR and with %08h, not %08h",
                       k, delay, data, value));
      end
      served += int'(!error);
      outcomes = {outcomes, pick(error, "E", "V")};
    end
    serve_after_reset(1'b0, ID_ADDR, '0, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %08h after the sweep", data));
    $display("Q(%0d) read, core reset from %0d to %0d ns after the setup phase: %s (E PSLVERR, V the value)",
             k, SWEEP_FIRST_NS, SWEEP_LAST_NS, outcomes);
    if (served == 0 || served == SWEEP_LAST_NS - SWEEP_FIRST_NS + 1) fail("the sweep does not span the read");
  endtask

  // Each step takes the next of three accesses that must end with PSLVERR: a
  // read and a write of an unmapped address and a write of Q(k) with PSTRB
  // 4'b0011. After that write Q(k) must still hold its reset value.
  task automatic test_reset_sweep_error();
    int k;
    int kind;
    logic [11:0] q_address;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    string what;
    power_up();
    k = random_below(MODULI);
    q_address = config_address(modulus_index(k, 0));
    for (int delay = SWEEP_FIRST_NS; delay <= SWEEP_LAST_NS; delay++) begin
      kind = (delay - SWEEP_FIRST_NS) % 3;
      address = unmapped_address(delay);
      case (kind)
        0: begin
          what = $sformatf("read of %03h", address);
          access_across_reset(1'b0, address, '0, 4'b0000, delay, data, error);
        end
        1: begin
          what = $sformatf("write of %03h", address);
          access_across_reset(1'b1, address, 32'h0123_4567 + 32'(delay), 4'b1111, delay, data, error);
        end
        default: begin
          what = $sformatf("write of Q(%0d) with PSTRB 0011", k);
          access_across_reset(1'b1, q_address, 32'h0765_4321 + 32'(delay), 4'b0011, delay, data, error);
        end
      endcase
      if (!error) fail($sformatf("%s with a core reset %0d ns after its setup phase gave no PSLVERR", what, delay));
      if (kind == 2) begin
        serve_after_reset(1'b0, q_address, '0, data);
        if (data !== '0) fail($sformatf("Q(%0d) reads %08h after a write with PSTRB 0011 and a core reset", k, data));
      end else begin
        serve_after_reset(1'b0, ID_ADDR, '0, data);
        if (data !== ID_VALUE) fail($sformatf("ID reads %08h after a core reset", data));
      end
    end
  endtask

  // The held stream's ready rises delay ns after the setup phase of a STATUS read.
  task automatic status_across_end(input int held, input int delay, output logic [31:0] status, output bit error);
    bit follows;
    real raised;
    follows = $realtime == apb_free_time;
    fork
      read_status(status, error);
      begin
        after_setup(follows, delay);
        raised = $realtime;
        tail_lane = -1;
      end
    join
    check_offset(raised, delay, $sformatf("result_ready[%0d] raised", held));
  endtask

  // One run of one tile and one digit, with DONE cleared before START and one
  // result stream held on its last word until a STATUS read; gives the status
  // read, or -1 for PSLVERR.
  task automatic status_step(input int held, input int delay, output int outcome);
    logic [31:0] status;
    bit error;
    write_ok(STATUS_ADDR, 32'h2);
    tail_lane = held;
    tail_words = lane_tile_words(held) - 1;
    start_run(1);
    for (int n = 0; n < LANES; n++) begin
      if (n != held) while (result_count[n] < result_total[n]) @(posedge core_clk);
    end
    while (result_count[held] < tail_words || !result_valid[held]) @(posedge core_clk);
    status_across_end(held, delay, status, error);
    if (error) begin
      fail($sformatf("STATUS read with result_ready[%0d] raised %0d ns after its setup phase gave PSLVERR", held, delay));
    end else if (status !== 32'h1 && status !== 32'h2) begin
      fail($sformatf("STATUS read with result_ready[%0d] raised %0d ns after its setup phase gave %08h", held, delay, status));
    end
    outcome = error ? -1 : int'(status);
    wait_run_done();
  endtask

  // The ready time goes from 22 to 46 ns in 4 ns steps, and then in 1 ns
  // steps between the last read that showed DONE and the first that showed
  // BUSY. Each 1 ns moves the run's end by one core cycle, so only there can a
  // read meet the end; the coarse steps keep the sweep to about ten runs.
  task automatic test_status_sweep();
    int held;
    int outcome [STATUS_FIRST_NS:STATUS_LAST_NS];
    int last_done;
    int first_busy;
    string text;
    load_case("digits1");
    power_up();
    configure();
    held = random_below(LANES);
    for (int delay = STATUS_FIRST_NS; delay <= STATUS_LAST_NS; delay++) outcome[delay] = STATUS_UNTRIED;
    last_done = 0;
    first_busy = 0;
    for (int delay = STATUS_FIRST_NS; delay <= STATUS_LAST_NS; delay += STATUS_COARSE_NS) begin
      status_step(held, delay, outcome[delay]);
      if (outcome[delay] == 2) last_done = delay;
      if (outcome[delay] == 1 && first_busy == 0) first_busy = delay;
    end
    if (last_done == 0 || first_busy == 0) begin
      fail("the sweep does not span the run's end");
    end else if (last_done > first_busy) begin
      fail($sformatf("STATUS showed DONE with ready raised at %0d ns but BUSY at %0d ns", last_done, first_busy));
    end else begin
      for (int delay = last_done + 1; delay < first_busy; delay++) begin
        if (outcome[delay] == STATUS_UNTRIED) status_step(held, delay, outcome[delay]);
      end
    end
    text = "";
    for (int delay = STATUS_FIRST_NS; delay <= STATUS_LAST_NS; delay++) begin
      text = {text, pick(outcome[delay] == STATUS_UNTRIED, ".", pick(outcome[delay] < 0, "E", $sformatf("%0h", outcome[delay])))};
    end
    $display("STATUS with result_ready[%0d] raised %0d to %0d ns after the setup phase: %s", held, STATUS_FIRST_NS,
             STATUS_LAST_NS, text);
  endtask

  // A core reset falls in each of eight consecutive cycles of a mod-down
  // pass, counted from lane 1's word 40, while every result stream is taking
  // a word per cycle. The lead reads go out in every second cycle there, so
  // the steps meet both phases. After each reset no stream may give a word
  // until the next run, and a last run must give the model's results.
  task automatic test_reset_sweep_down();
    string counts;
    load_case("digits1");
    power_up();
    configure();
    counts = "";
    for (int step = 0; step < DOWN_RESET_STEPS; step++) begin
      start_run(1);
      while (result_count[1] < DOWN_RESET_WORDS) @(posedge core_clk);
      wait_cycles(step);
      #(0.37 * core_period);
      if (result_count[1] >= PAIRS) fail($sformatf("step %0d: lane 1 gave all its words before the core reset", step));
      counts = {counts, $sformatf(" %0d", result_count[1])};
      core_reset(reset_length);
      offer_when_idle();
      wait_cycles(DOWN_RESET_WATCH);
      recover_apb();
      expect_read(STATUS_ADDR, 32'h0);
      configure();
    end
    $display("core resets in mod-down, lane 1 words taken at each:%s", counts);
    start_run(1);
    wait_run_done();
    expect_read(STATUS_ADDR, 32'h2);
  endtask

  // watchdog
  task automatic watchdog(input real limit);
    #(limit);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    $display("BENCH FAIL watchdog");
    $finish;
  endtask

  initial begin
    real limit;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("config_period_ns=%f", config_period));
    if (core_period <= 0.0) core_period = 1.0;
    run_period = core_period;
    test_random = next_random(32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9));
    digit_random = digit_random ^ 32'(seed);
    core_offset = 0.137 + 0.0173 * real'(seed % 7);
    apb_offset = 3.31 + 0.53 * real'(seed % 9);
    reset_length = RESET_NS > RESET_CYCLES * core_period ? RESET_NS : RESET_CYCLES * core_period;
    limit = 60000.0 * core_period + 40000.0;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);
    fork
      run_core_clock();
      run_apb_clock();
      watchdog(limit);
    join_none

    case (test_name)
      "workload": gapless_run("workload", 1'b1);
      "digits1": gapless_run("digits1", 1'b0);
      "digits4": gapless_run("digits4", 1'b0);
      "extremes": gapless_run("extremes", 1'b0);
      "gaps": test_gaps();
      "backpressure": test_backpressure();
      "result_hold": test_result_hold();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "core_reset_apb": test_core_reset_apb();
      "both_resets": test_both_resets();
      "registers": test_apb_registers();
      "digit_alternate": test_digit_alternate();
      "key_alternate": test_key_alternate();
      "reset_sweep_read": test_reset_sweep_read();
      "reset_sweep_error": test_reset_sweep_error();
      "status_sweep": test_status_sweep();
      "reset_sweep_down": test_reset_sweep_down();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (errors == 0) begin
      $display("test %s passed at %0.0f ns", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
