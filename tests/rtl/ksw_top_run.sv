// Runs one case of tests/cases through ksw_top, or ksw_top8 with KSW_TOP8:
// writes the constants over APB, checks ID, starts the run, streams digits and
// keys without gaps and checks every result word. The case must be written for
// NUM_LANES lanes, which must be the DUT's. With
// CHECK_SPACING, consecutive digit passes of a tile must take their first
// coefficient 256 cycles apart at the port, and every pass must start its
// pair 0 the same number of cycles after that coefficient.
module ksw_top_run #(
  parameter int NUM_LANES = 6,
  parameter string CASE = "small",
  parameter bit STALL_RESULTS = 1'b0,
  parameter bit CHECK_SPACING = 1'b0
) (
  output logic finished,
  output int   errors
);

  localparam int CONFIG_WORDS = 4 + 6 * NUM_LANES;
  localparam int KEY_STRIDE = 7680;
  localparam int RESULT_STRIDE = 1024;
  localparam int SCAN_CHAINS = 4 * NUM_LANES + 5;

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

  always #0.5 core_clk = ~core_clk;
  always #5 apb_clk = ~apb_clk;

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

  // case files
  logic [31:0] config_words [0:CONFIG_WORDS];
  logic [31:0] digit_words [0:3839];
  logic [63:0] key_words [0:NUM_LANES*KEY_STRIDE-1];
  logic [63:0] result_words [0:NUM_LANES*RESULT_STRIDE-1];
  int          digits;
  int          tiles;

  // a slot past the last constant shows a case written for more lanes
  localparam logic [31:0] NO_WORD = 32'hFFFF_FFFF;

  initial begin
    for (int i = 0; i <= CONFIG_WORDS; i++) begin
      config_words[i] = NO_WORD;
    end
    $readmemh({"tests/cases/", CASE, "_config.hex"}, config_words);
    $readmemh({"tests/cases/", CASE, "_digit.hex"}, digit_words);
    $readmemh({"tests/cases/", CASE, "_key.hex"}, key_words);
    $readmemh({"tests/cases/", CASE, "_result.hex"}, result_words);
    digits = int'(config_words[0]);
    tiles = int'(config_words[1]);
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

  // streams
  logic running = 1'b0;
  int   digit_index = 0;
  int   key_index [NUM_LANES];
  int   result_count [NUM_LANES];
  int   cycle = 0;
  int   pass_first [0:255];
  int   pass_begin [0:255];
  int   passes_begun = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // pair 0 of each digit pass, one cycle after its issue
  always @(posedge core_clk) begin
    if (dut.u_seq.pass_start) begin
      pass_begin[passes_begun] = cycle;
      passes_begun++;
    end
  end

  assign digit_valid = running && digit_index < digits * tiles * 128;
  assign digit_data = digit_words[digit_index % 3840];

  always @(posedge core_clk) begin
    if (digit_valid && digit_ready) begin
      if (digit_index % 128 == 0) begin
        pass_first[digit_index / 128] = cycle;
      end
      digit_index <= digit_index + 1;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_stream
    initial begin
      key_index[lane] = 0;
      result_count[lane] = 0;
    end

    assign key_valid[lane] = running && key_index[lane] < digits * tiles * 256;
    assign key_data[64*lane +: 64] = key_words[lane * KEY_STRIDE + key_index[lane] % KEY_STRIDE];
    logic [15:0] pattern = 16'hACE1 + 16'(lane);

    always @(posedge core_clk) begin
      pattern <= {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
    end

    assign result_ready[lane] = !STALL_RESULTS || pattern[0] || pattern[3];

    always @(posedge core_clk) begin
      if (key_valid[lane] && key_ready[lane]) begin
        key_index[lane] <= key_index[lane] + 1;
      end
      if (result_valid[lane] && result_ready[lane]) begin
        if (result_data[64*lane +: 64] !== result_words[lane * RESULT_STRIDE + result_count[lane] % RESULT_STRIDE]) begin
          if (errors < 20) begin
            $display("ERROR lane %0d word %0d: %016x, expected %016x", lane, result_count[lane],
                     result_data[64*lane +: 64], result_words[lane * RESULT_STRIDE + result_count[lane] % RESULT_STRIDE]);
          end
          errors++;
        end
        result_count[lane] <= result_count[lane] + 1;
      end
    end
  end

  // run
  initial begin
    logic [31:0] status;
    logic        error;
    int          start_cycle;

    finished = 1'b0;
    errors = 0;
    #40;
    if (config_words[CONFIG_WORDS - 1] == NO_WORD || config_words[CONFIG_WORDS] != NO_WORD) begin
      $display("ERROR case %s is not written for %0d lanes", CASE, NUM_LANES);
      errors++;
    end
    apb_rst_n = 1'b1;
    #20;
    core_rst_n = 1'b1;
    #100;

    apb_write(12'h00C, config_words[0]);
    apb_write(12'h010, config_words[1]);
    apb_write(12'h014, config_words[2]);
    apb_write(12'h018, config_words[3]);
    for (int k = 0; k < 2 * NUM_LANES; k++) begin
      apb_write(12'h100 + 12'(16 * k), config_words[4 + 3 * k]);
      apb_write(12'h104 + 12'(16 * k), config_words[5 + 3 * k]);
      apb_write(12'h108 + 12'(16 * k), config_words[6 + 3 * k]);
    end
    apb_access(1'b0, 12'h104, 0, status, error);
    if (error || status != config_words[5]) begin
      $display("ERROR QINV(0) read back %08x", status);
      errors++;
    end
    apb_access(1'b0, 12'h000, 0, status, error);
    if (error || status != {16'h4B53, 8'h01, 8'(NUM_LANES)}) begin
      $display("ERROR ID reads %08x at %0d lanes", status, NUM_LANES);
      errors++;
    end

    @(posedge core_clk);
    running <= 1'b1;
    apb_write(12'h004, 32'd1);
    start_cycle = cycle;
    do begin
      apb_access(1'b0, 12'h008, 0, status, error);
    end while (!status[1]);
    if (status[0]) begin
      $display("ERROR BUSY still set with DONE");
      errors++;
    end

    $display("run of %0d tiles x %0d digits took %0d cycles", tiles, digits, cycle - start_cycle);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (result_count[lane] != tiles * (lane == 0 ? 128 : 256)) begin
        $display("ERROR lane %0d gave %0d result words", lane, result_count[lane]);
        errors++;
      end
      if (key_index[lane] != tiles * digits * 256) begin
        $display("ERROR lane %0d took %0d key words", lane, key_index[lane]);
        errors++;
      end
    end
    if (digit_index != tiles * digits * 128) begin
      $display("ERROR %0d digit coefficients taken", digit_index);
      errors++;
    end
    for (int pass = 1; pass < tiles * digits; pass++) begin
      if (pass % digits != 0) begin
        $display("digit pass %0d starts %0d cycles after the one before", pass, pass_first[pass] - pass_first[pass - 1]);
      end else begin
        $display("tile %0d starts %0d cycles after the one before", pass / digits, pass_first[pass] - pass_first[pass - digits]);
      end
    end

    // port spacing and pass start offset
    if (CHECK_SPACING) begin
      int spacings;
      spacings = 0;
      if (passes_begun != tiles * digits) begin
        $display("ERROR %0d digit passes started, %0d expected", passes_begun, tiles * digits);
        errors++;
      end
      for (int pass = 0; pass < tiles * digits && pass < passes_begun; pass++) begin
        $display("digit pass %0d: first coefficient at cycle %0d, pair 0 %0d cycles later", pass,
                 pass_first[pass], pass_begin[pass] - 1 - pass_first[pass]);
        if (pass_begin[pass] - pass_first[pass] != pass_begin[0] - pass_first[0]) begin
          $display("ERROR digit pass %0d starts %0d cycles after its first coefficient, pass 0 %0d", pass,
                   pass_begin[pass] - 1 - pass_first[pass], pass_begin[0] - 1 - pass_first[0]);
          errors++;
        end
        if (pass % digits != 0) begin
          spacings++;
          if (pass_first[pass] - pass_first[pass - 1] != 256) begin
            $display("ERROR tile %0d, digit passes %0d and %0d: %0d cycles apart at the port", pass / digits,
                     pass % digits - 1, pass % digits, pass_first[pass] - pass_first[pass - 1]);
            errors++;
          end
        end
      end
      $display("digit port spacing checked for %0d pairs of passes", spacings);
    end
    finished = 1'b1;
  end

endmodule
