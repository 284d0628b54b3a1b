// Core and APB reset boundary of ksw_top or ksw_top8: counts the core_clk
// edges from each edge of core_rst_n to the ports, the top's units, every lane
// and the APB side's view of the core reset, and checks that no stream moves a
// word at the end of a cycle in which any logic behind the port is in reset.
module reset_tb;

  `include "ksw_lanes.svh"
  localparam int SCAN_CHAINS = 4 * NUM_LANES + 5;
  localparam int KEY_STRIDE = 7680;
  // the shortest reset, 40 ns, is longer than 12 core_clk cycles
  localparam int MIN_RESET_CYCLES = 40;
  localparam int NEVER = 999;

  logic                      core_clk = 1'b0;
  logic                      apb_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      apb_rst_n = 1'b0;
  logic                      digit_valid;
  logic                      digit_ready;
  logic [31:0]               digit_data;
  logic [NUM_LANES-1:0]      key_valid;
  logic [NUM_LANES-1:0]      key_ready;
  logic [64*NUM_LANES-1:0]   key_data;
  logic [NUM_LANES-1:0]      result_valid;
  logic [NUM_LANES-1:0]      result_ready;
  logic [64*NUM_LANES-1:0]   result_data;
  logic                      apb_psel = 1'b0;
  logic                      apb_penable = 1'b0;
  logic                      apb_pwrite = 1'b0;
  logic [11:0]               apb_paddr = '0;
  logic [31:0]               apb_pwdata = '0;
  logic [3:0]                apb_pstrb = '0;
  logic [31:0]               apb_prdata;
  logic                      apb_pready;
  logic                      apb_pslverr;
  logic [SCAN_CHAINS-1:0]    scan_out;

  initial begin
    #0.137;
    forever begin
      core_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #3.31;
    forever begin
      apb_clk = 1'b1;
      #5;
      apb_clk = 1'b0;
      #5;
    end
  end

`ifdef KSW_TOP8
  ksw_top8 dut (
`else
  ksw_top #(
    .NUM_LANES(NUM_LANES)
  ) dut (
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
    .apb_pprot(3'b000),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // small case
  logic [31:0] config_words [0:3+6*NUM_LANES];
  logic [31:0] digit_words [0:3839];
  logic [63:0] key_words [0:NUM_LANES*KEY_STRIDE-1];

  initial begin
    $readmemh({"tests/cases/", CASE_FOLDER, "small_config.hex"}, config_words);
    $readmemh({"tests/cases/", CASE_FOLDER, "small_digit.hex"}, digit_words);
    $readmemh({"tests/cases/", CASE_FOLDER, "small_key.hex"}, key_words);
  end

  // streams, restarted at every run
  logic streams_on = 1'b0;
  logic results_on = 1'b0;
  int   digit_index = 0;
  int   key_index [NUM_LANES];
  int   errors = 0;

  assign digit_valid = streams_on;
  assign digit_data = digit_words[digit_index % 3840];
  assign result_ready = {NUM_LANES{results_on}};

  always @(posedge core_clk) begin
    if (!streams_on) begin
      digit_index <= 0;
    end else if (digit_valid && digit_ready) begin
      digit_index <= digit_index + 1;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_key
    initial begin
      key_index[lane] = 0;
    end

    assign key_valid[lane] = streams_on;
    assign key_data[64*lane +: 64] = key_words[lane * KEY_STRIDE + key_index[lane] % KEY_STRIDE];

    always @(posedge core_clk) begin
      if (!streams_on) begin
        key_index[lane] <= 0;
      end else if (key_valid[lane] && key_ready[lane]) begin
        key_index[lane] <= key_index[lane] + 1;
      end
    end
  end

  // reset state of the top's units and the lanes
  logic [NUM_LANES-1:0] lane_reset;
  logic                 top_reset;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign lane_reset[lane] = dut.g_lane[lane].u_lane.reset_active;
  end

  assign top_reset = &dut.unit_reset;

  // no word moves at the end of a cycle in which logic behind its port is in
  // reset, and reset reaches the ports first and the lanes last
  always @(posedge core_clk) begin
    if (digit_valid && digit_ready && (top_reset || lane_reset != '0)) begin
      $display("ERROR digit word taken while the top or lanes %b are in reset", lane_reset);
      errors++;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (key_valid[lane] && key_ready[lane] && (top_reset || lane_reset[lane])) begin
        $display("ERROR key word taken for lane %0d while it or the top is in reset", lane);
        errors++;
      end
      if (result_valid[lane] && result_ready[lane] && (top_reset || lane_reset[lane])) begin
        $display("ERROR result word of lane %0d given while it or the top is in reset", lane);
        errors++;
      end
    end
    if (lane_reset != '0 && !top_reset) begin
      $display("ERROR lanes %b in reset while the top is not", lane_reset);
      errors++;
    end
    if (dut.unit_reset != '0 && !top_reset) begin
      $display("ERROR the top's units leave or enter reset apart: %b", dut.unit_reset);
      errors++;
    end
    if (top_reset && !dut.port_reset) begin
      $display("ERROR the top is in reset while its port registers are not");
      errors++;
    end
  end

  // edge counts from a change of core_rst_n, sampled after each edge
  int  core_edges = NEVER;
  int  digit_edge;
  int  key_edge;
  int  result_edge;
  int  top_edge;
  int  lane_edge [NUM_LANES];
  int  core_up_edge;
  int  apb_edges = NEVER;
  int  apb_view_edge;
  int  apb_clear_edge;
  logic measure_release = 1'b0;

  task automatic clear_counts();
    digit_edge = NEVER;
    key_edge = NEVER;
    result_edge = NEVER;
    top_edge = NEVER;
    core_up_edge = NEVER;
    apb_view_edge = NEVER;
    apb_clear_edge = NEVER;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_edge[lane] = NEVER;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_edges < NEVER) begin
      core_edges <= core_edges + 1;
    end
  end

  always @(negedge core_clk) begin
    if (core_edges < NEVER) begin
      if (!measure_release) begin
        if (!digit_ready && digit_edge == NEVER) digit_edge = core_edges;
        if (key_ready == '0 && key_edge == NEVER) key_edge = core_edges;
        if (result_valid == '0 && result_edge == NEVER) result_edge = core_edges;
        if (top_reset && top_edge == NEVER) top_edge = core_edges;
        if (!dut.u_regs.core_up && core_up_edge == NEVER) core_up_edge = core_edges;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (lane_reset[lane] && lane_edge[lane] == NEVER) lane_edge[lane] = core_edges;
        end
      end else begin
        if (!top_reset && top_edge == NEVER) top_edge = core_edges;
        if (dut.u_regs.core_up && core_up_edge == NEVER) core_up_edge = core_edges;
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          if (!lane_reset[lane] && lane_edge[lane] == NEVER) lane_edge[lane] = core_edges;
        end
      end
    end
  end

  // apb_clk edges counted from the change of core_up
  always @(posedge apb_clk) begin
    if (apb_edges < NEVER) begin
      apb_edges <= apb_edges + 1;
    end
  end

  always @(dut.u_regs.core_up) begin
    if (core_edges < NEVER && apb_edges == NEVER) begin
      apb_edges = 0;
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges < NEVER) begin
      if (!measure_release && !dut.u_apb.core_up_sync && apb_view_edge == NEVER) apb_view_edge = apb_edges;
      if (measure_release && dut.u_apb.core_up_sync && apb_view_edge == NEVER) apb_view_edge = apb_edges;
      if (measure_release && !dut.u_apb.core_lost && apb_clear_edge == NEVER) apb_clear_edge = apb_edges;
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'hF : 4'h0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      $display("ERROR APB write to %03x failed", address);
      errors++;
    end
  endtask

  task automatic configure_and_start();
    apb_write(12'h00C, config_words[0]);
    apb_write(12'h010, config_words[1]);
    apb_write(12'h014, config_words[2]);
    apb_write(12'h018, config_words[3]);
    for (int k = 0; k < 2 * NUM_LANES; k++) begin
      apb_write(12'h100 + 12'(16 * k), config_words[4 + 3 * k]);
      apb_write(12'h104 + 12'(16 * k), config_words[5 + 3 * k]);
      apb_write(12'h108 + 12'(16 * k), config_words[6 + 3 * k]);
    end
    @(posedge core_clk);
    streams_on <= 1'b1;
    apb_write(12'h004, 32'd1);
    $display("run started at %0.3f ns", $realtime);
  endtask

  // one core reset of the given length, falling and rising at the given
  // fraction of a core_clk cycle after an edge; every stream offers and takes
  // words from the fall until the reset has ended
  task automatic core_reset(input string name, input int cycles, input real fall_phase, input real rise_phase);
    logic [2:0] ports_high;
    ports_high = {result_valid == '1, key_ready == '1, digit_ready};
    $display("%s: before the reset digit_ready %b, key_ready %b, result_valid %b", name, digit_ready, key_ready,
             result_valid);

    // assertion
    @(posedge core_clk);
    #(fall_phase);
    clear_counts();
    measure_release = 1'b0;
    core_rst_n = 1'b0;
    core_edges = 0;
    apb_edges = NEVER;
    results_on = 1'b1;
    repeat (cycles) @(posedge core_clk);
    #(rise_phase);
    report_counts(name, "core_rst_n falling", ports_high);
    if (digit_edge > top_edge || key_edge > top_edge || result_edge > top_edge) begin
      $display("ERROR %s: a port is low only after the top's units are in reset", name);
      errors++;
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_edge[lane] < top_edge) begin
        $display("ERROR %s: lane %0d in reset before the top", name, lane);
        errors++;
      end
    end
    if (apb_view_edge == NEVER) begin
      $display("ERROR %s: the APB side never saw the core reset", name);
      errors++;
    end

    // release
    clear_counts();
    measure_release = 1'b1;
    core_rst_n = 1'b1;
    core_edges = 0;
    apb_edges = NEVER;
    repeat (MIN_RESET_CYCLES + 40) @(posedge apb_clk);
    report_counts(name, "core_rst_n rising", 3'b000);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lane_edge[lane] != top_edge) begin
        $display("ERROR %s: lane %0d leaves reset after edge %0d, the top after edge %0d", name, lane,
                 lane_edge[lane], top_edge);
        errors++;
      end
    end
    if (core_up_edge < top_edge) begin
      $display("ERROR %s: core_up rises before the top leaves reset", name);
      errors++;
    end
    core_edges = NEVER;
    measure_release = 1'b0;
    streams_on <= 1'b0;
  endtask

  task automatic report_counts(input string name, input string from, input logic [2:0] ports);
    string lanes;
    lanes = "";
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lanes = {lanes, $sformatf(" %0d", lane_edge[lane])};
    end
    if (!measure_release) begin
      if (ports[0]) begin
        $display("%s, from %s: digit_ready low after edge %0d", name, from, digit_edge);
      end
      if (ports[1]) begin
        $display("%s, from %s: every key_ready low after edge %0d", name, from, key_edge);
      end
      if (ports[2]) begin
        $display("%s, from %s: every result_valid low after edge %0d", name, from, result_edge);
      end
      $display("%s, from %s: top reset_active high after edge %0d, lanes after edges%s", name, from, top_edge, lanes);
      $display("%s, from %s: core_up low after edge %0d, seen low by the APB side after apb_clk edge %0d of it", name,
               from, core_up_edge, apb_view_edge);
    end else begin
      $display("%s, from %s: top reset_active low after edge %0d, lanes after edges%s", name, from, top_edge, lanes);
      $display("%s, from %s: core_up high after edge %0d, seen high by the APB side after apb_clk edge %0d of it, %s",
               name, from, core_up_edge, apb_view_edge,
               $sformatf("accesses taken again after apb_clk edge %0d", apb_clear_edge));
    end
  endtask

  // run
  initial begin
    logic [31:0] data;
    logic        error;
    int          apb_sync_edge;
    int          apb_sync_low;
    int          apb_sync_high;

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      lane_edge[lane] = NEVER;
    end
    apb_sync_edge = 0;
    apb_sync_low = 1;
    apb_sync_high = 1;
    #50;
    apb_rst_n = 1'b1;

    // power-up release, core_rst_n rising 0.3 ns after an edge
    @(posedge core_clk);
    #0.3;
    clear_counts();
    measure_release = 1'b1;
    core_rst_n = 1'b1;
    core_edges = 0;
    repeat (10) @(posedge apb_clk);
    report_counts("power-up", "core_rst_n rising", 3'b000);
    core_edges = NEVER;
    measure_release = 1'b0;

    // digit and key streams open
    results_on = 1'b1;
    configure_and_start();
    wait (digit_ready && key_ready == '1);
    core_reset("streams open", MIN_RESET_CYCLES, 0.2, 0.6);

    // every result stream holding a word
    results_on = 1'b0;
    configure_and_start();
    wait (result_valid == '1);
    repeat (20) @(posedge core_clk);
    core_reset("results held", MIN_RESET_CYCLES, 0.8, 0.1);

    // idle, a long reset
    core_reset("idle", 60, 0.5, 0.5);

    // an APB reset, and a read of ID that begins in the first apb_clk cycle
    // after it
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b0;
    repeat (4) begin
      @(posedge apb_clk);
      #1;
      apb_sync_edge++;
      if (dut.apb_reset_n) begin
        apb_sync_low = apb_sync_edge + 1;
      end
    end
    #1;
    apb_rst_n = 1'b1;
    apb_sync_edge = 0;
    fork
      begin
        repeat (6) begin
          @(posedge apb_clk);
          #1;
          apb_sync_edge++;
          if (!dut.apb_reset_n) begin
            apb_sync_high = apb_sync_edge + 1;
          end
        end
      end
      apb_access(1'b0, 12'h000, 32'd0, data, error);
    join
    $display("apb_rst_n falling: apb_rst_sync_n low after apb_clk edge %0d; rising: high after edge %0d",
             apb_sync_low, apb_sync_high);
    $display("APB read of ID begun in the first apb_clk cycle after an APB reset: %08x, PSLVERR %b", data, error);
    if (error || data != {16'h4B53, 8'h01, 8'(NUM_LANES)}) begin
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
