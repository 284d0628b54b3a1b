// Correction alignment over both tiles of the small case. The subtract
// register of every lane must hold pair (c, a) exactly CORR_CYCLES after the
// correction unit's output register took delta(c), and pair (c, b) one cycle
// later. Its value must be (A(c) - REDC(delta(c))) mod q, with A(c) the
// accumulator word at address c, and must equal MM(Y, P mod q) for the model's
// result word Y of that pair. +coef_shift=N expects coefficient c+N instead,
// and +corr_cycles=N another distance; both must then fail.
module corr_align_tb;

  `include "ksw_lanes.svh"
  localparam int COEFS = 128;
  localparam int MAX_TERMS = 2 * COEFS;
  localparam int SUBTRACT_STAGE = 8;
  localparam longint MASK = (64'd1 << 28) - 1;

  logic finished;
  int   errors;

  ksw_top_run #(
    .NUM_LANES(NUM_LANES),
    .CASE({CASE_FOLDER, "small"})
  ) run (
    .finished(finished),
    .errors(errors)
  );

  int corr_cycles = 7;
  int coef_shift = 0;

  initial begin
    void'($value$plusargs("corr_cycles=%d", corr_cycles));
    void'($value$plusargs("coef_shift=%d", coef_shift));
  end

  // arithmetic of the specification
  function automatic longint redc(longint value, longint q, longint qinv);
    longint low;
    longint high;
    longint m;
    longint r;
    low = value & MASK;
    high = value >>> 28;
    m = (low * qinv) & MASK;
    r = high + ((m * q) >> 28) + ((low != 0) ? 1 : 0);
    if (r < 0) begin
      r = r + q;
    end else if (r >= q) begin
      r = r - q;
    end
    return r;
  endfunction

  function automatic longint montmul(longint a, longint b, longint q, longint qinv);
    return redc(a * b, q, qinv);
  endfunction

  function automatic longint modulus_word(int k, int field);
    return longint'(run.config_words[4 + 3 * k + field]);
  endfunction

  // correction output register
  int     cycle = 0;
  int     corr_cycle [MAX_TERMS];
  longint delta [MAX_TERMS][2];
  int     corr_count = 0;

  always @(posedge run.core_clk) begin
    cycle <= cycle + 1;
    if (run.dut.u_corr.corr_loaded && corr_count < MAX_TERMS) begin
      corr_cycle[corr_count] = cycle;
      delta[corr_count][0] = {{16{run.dut.u_corr.corr_data[47]}}, run.dut.u_corr.corr_data[47:0]};
      delta[corr_count][1] = {{16{run.dut.u_corr.corr_data[95]}}, run.dut.u_corr.corr_data[95:48]};
      corr_count = corr_count + 1;
    end
  end

  // subtract registers
  int first_delay [NUM_LANES];
  int pairs_seen [NUM_LANES][2];
  int checked = 0;
  int failures = 0;

  function automatic void miss(string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR %s", message);
    end
  endfunction

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    initial begin
      first_delay[lane] = -1;
      pairs_seen[lane][0] = 0;
      pairs_seen[lane][1] = 0;
    end

    always @(posedge run.core_clk) begin
      int     m;
      int     term;
      int     expected_term;
      int     coef;
      int     delay;
      longint q;
      longint qinv;
      longint p;
      longint word;
      longint accumulated;
      longint subtracted;
      longint result;
      m = int'(run.dut.g_lane[lane].u_lane.u_control.modulus[SUBTRACT_STAGE]);

      // lane 0's (c, P) pairs carry no term
      if (run.dut.g_lane[lane].u_lane.u_control.valid[SUBTRACT_STAGE]
          && run.dut.g_lane[lane].u_lane.u_control.down[SUBTRACT_STAGE]
          && !(lane == 0 && m == 1)) begin
        term = pairs_seen[lane][m];
        pairs_seen[lane][m] = term + 1;
        expected_term = term + coef_shift;
        coef = expected_term % COEFS;
        q = modulus_word(2 * lane + m, 0);
        qinv = modulus_word(2 * lane + m, 1);
        p = modulus_word(1, 0);

        // the lane's own pair tag
        if (int'(run.dut.g_lane[lane].u_lane.u_control.coef[SUBTRACT_STAGE]) != term % COEFS) begin
          miss($sformatf("lane %0d pair %0d of modulus %0d is tagged coefficient %0d", lane, term, m,
                         run.dut.g_lane[lane].u_lane.u_control.coef[SUBTRACT_STAGE]));
        end

        // cycles from the output register, for pair (c, a)
        if (term >= corr_count) begin
          miss($sformatf("lane %0d subtracts pair %0d of modulus %0d before its term left the correction unit",
                         lane, term, m));
        end else begin
          delay = cycle - corr_cycle[term] - m;
          if (first_delay[lane] < 0) begin
            first_delay[lane] = delay;
          end
          if (delay != corr_cycles) begin
            miss($sformatf("lane %0d coefficient %0d modulus %0d: %0d cycles from the output register, expected %0d",
                           lane, term % COEFS, m, delay, corr_cycles));
          end
        end

        // the term of coefficient c meets the accumulator word of coefficient c
        if (expected_term >= MAX_TERMS || expected_term >= corr_count) begin
          miss($sformatf("lane %0d pair %0d: no correction term %0d to compare with", lane, term, expected_term));
        end else begin
          for (int o = 0; o < 2; o++) begin
            word = (m == 0) ? longint'(run.dut.g_lane[lane].u_lane.u_accumulator.g_bank[0].u_bank.u_regfile.memory[coef])
                            : longint'(run.dut.g_lane[lane].u_lane.u_accumulator.g_bank[1].u_bank.u_regfile.memory[coef]);
            accumulated = (word >> (32 * o)) & MASK;
            subtracted = longint'(run.dut.g_lane[lane].u_lane.u_datapath.subtracted[o]);
            if (subtracted != (accumulated - redc(delta[expected_term][o], q, qinv) + q) % q) begin
              miss($sformatf("lane %0d coefficient %0d modulus %0d output %0d: subtract register %0d is not A(%0d) - REDC(delta(%0d))",
                             lane, term % COEFS, m, o, subtracted, coef, coef));
            end
            result = longint'(run.result_words[lane * 1024 + (lane == 0 ? expected_term : 2 * expected_term + m)]);
            if (subtracted != montmul((result >> (32 * o)) & MASK, p % q, q, qinv)) begin
              miss($sformatf("lane %0d coefficient %0d modulus %0d output %0d: subtract register %0d does not give the model's result of coefficient %0d",
                             lane, term % COEFS, m, o, subtracted, coef));
            end
            checked++;
          end
        end
      end
    end
  end

  initial begin
    #300000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge finished) begin
    int terms;
    terms = run.tiles * COEFS;
    failures = failures + errors;
    if (corr_count != terms) begin
      miss($sformatf("%0d correction terms, expected %0d", corr_count, terms));
    end
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int m = 0; m < 2; m++) begin
        if (pairs_seen[lane][m] != ((lane == 0 && m == 1) ? 0 : terms)) begin
          miss($sformatf("lane %0d: %0d subtract values of modulus %0d seen", lane, pairs_seen[lane][m], m));
        end
      end
      if (first_delay[lane] != first_delay[0]) begin
        miss($sformatf("lane %0d takes %0d cycles, lane 0 %0d", lane, first_delay[lane], first_delay[0]));
      end
      $display("corr_align lane %0d cycles %0d", lane, first_delay[lane]);
    end
    $display("corr_align %0d subtract values checked against the accumulator word, the term and the model", checked);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
