// Four-state check: no control output of ksw_top (ksw_top8 with KSW_TOP8) is unknown once both resets have acted
`timescale 1ns / 1ps

module xcheck_tb;

`ifdef KSW_TOP8
  localparam int LANES = 8;
`else
  localparam int LANES = 6;
`endif
  localparam int CHAINS = 4 * LANES + 5;
  localparam real RESET_NS = 50.0;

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

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      apb_clk = 1'b1;
      #5.0;
      apb_clk = 1'b0;
      #5.0;
    end
  end

  // unknown control outputs
  bit checking = 1'b0;
  int unknowns = 0;
  int edges = 0;

  task automatic check_outputs(input string clock);
    if (!checking) return;
    edges++;
    if ($isunknown({digit_ready, key_ready, result_valid, apb_pready, apb_pslverr})) begin
      unknowns++;
      if (unknowns <= 10) begin
        $display("XCHECK FAIL at %0.3f ns (%s edge): digit_ready %b key_ready %b result_valid %b apb_pready %b apb_pslverr %b",
                 $realtime, clock, digit_ready, key_ready, result_valid, apb_pready, apb_pslverr);
      end
    end
  endtask

  always @(posedge core_clk) check_outputs("core_clk");
  always @(posedge apb_clk) check_outputs("apb_clk");

  // streams: every word offered, every result taken
  int digits_taken = 0;
  int keys_taken = 0;
  int results_taken = 0;

  always @(posedge core_clk) begin
    if (digit_valid && digit_ready === 1'b1) digits_taken++;
    for (int n = 0; n < LANES; n++) begin
      if (key_valid[n] && key_ready[n] === 1'b1) keys_taken++;
      if (result_ready[n] && result_valid[n] === 1'b1) results_taken++;
    end
    digit_valid <= core_rst_n;
    digit_data <= $urandom;
    key_valid <= {LANES{core_rst_n}};
    for (int n = 0; n < LANES; n++) key_data[64*n +: 64] <= {$urandom, $urandom};
    result_ready <= {LANES{core_rst_n}};
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    apb_pstrb <= write ? 4'b1111 : 4'b0000;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    for (int waits = 0; waits < 200; waits++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    // both resets, then checks from the point where the minimum length has passed
    #(RESET_NS - 10.0);
    checking = 1'b1;
    #10.0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #100.0;

    // a run on the reset constants: one tile of one digit
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h004, 32'h1);
    apb_access(1'b0, 12'h008, 32'h0);
    repeat (1200) @(posedge core_clk);

    // a core reset in mid-run, then another run
    apb_access(1'b1, 12'h004, 32'h1);
    repeat (300) @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (40) @(posedge core_clk);
    core_rst_n = 1'b1;
    #100.0;
    apb_access(1'b1, 12'h004, 32'h1);
    repeat (600) @(posedge core_clk);

    $display("checked %0d clock edges; words taken: %0d digit, %0d key, %0d result",
             edges, digits_taken, keys_taken, results_taken);
    if (results_taken == 0) begin
      unknowns++;
      $display("XCHECK FAIL: the block gave no result word");
    end
    if (unknowns == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL: %0d edges with an unknown control output", unknowns);
    end
    $finish;
  end

endmodule
