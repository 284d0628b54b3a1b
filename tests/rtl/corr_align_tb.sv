// Measures, for every lane, the cycles from a correction term entering the
// correction unit's output register to (A - REDC(delta)) mod q in the lane's
// subtract register, over tile 0 of the small case. The expected subtract
// value is found back from the result word, D = MM(Y, P mod q).
module corr_align_tb;

  localparam int NUM_LANES = 8;
  localparam longint MASK = (64'd1 << 28) - 1;

  logic finished;
  int   errors;

  ksw_top_run #(
    .NUM_LANES(NUM_LANES),
    .CASE("small")
  ) run (
    .finished(finished),
    .errors(errors)
  );

  function automatic longint montmul(longint a, longint b, longint q, longint qinv);
    longint product;
    longint m;
    longint r;
    product = a * b;
    m = ((product & MASK) * qinv) & MASK;
    r = (product + m * q) >>> 28;
    if (r >= q) begin
      r = r - q;
    end
    return r;
  endfunction

  // correction output register
  int cycle = 0;
  int corr_cycle [128];
  int corr_count = 0;

  always @(posedge run.core_clk) begin
    cycle <= cycle + 1;
    if (run.dut.u_corr.corr_loaded && corr_count < 128) begin
      corr_cycle[corr_count] = cycle;
      corr_count = corr_count + 1;
    end
  end

  // subtract registers
  int delay [NUM_LANES][128];
  int found [NUM_LANES];

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    initial begin
      found[lane] = 0;
    end

    always @(posedge run.core_clk) begin
      longint q;
      longint qinv;
      longint p;
      longint word;
      longint expected0;
      longint expected1;
      int     index;
      if (found[lane] < 128 && found[lane] < corr_count) begin
        q = longint'(run.config_words[4 + 6 * lane]);
        qinv = longint'(run.config_words[5 + 6 * lane]);
        p = longint'(run.config_words[7]);
        index = (lane == 0) ? found[lane] : 2 * found[lane];
        word = longint'(run.result_words[lane * 1024 + index]);
        expected0 = montmul(word & MASK, p % q, q, qinv);
        expected1 = montmul((word >> 32) & MASK, p % q, q, qinv);
        if (longint'(run.dut.g_lane[lane].u_lane.u_datapath.subtracted[0]) == expected0 &&
            longint'(run.dut.g_lane[lane].u_lane.u_datapath.subtracted[1]) == expected1) begin
          delay[lane][found[lane]] = cycle - corr_cycle[found[lane]];
          found[lane] = found[lane] + 1;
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
    int reference;
    int failures;
    failures = errors;
    reference = delay[0][0];
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (found[lane] != 128) begin
        $display("ERROR lane %0d: %0d of 128 subtract values seen", lane, found[lane]);
        failures++;
      end else begin
        for (int c = 1; c < 128; c++) begin
          if (delay[lane][c] != delay[lane][0]) begin
            $display("ERROR lane %0d coefficient %0d: %0d cycles, coefficient 0: %0d", lane, c, delay[lane][c], delay[lane][0]);
            failures++;
          end
        end
        $display("corr_align lane %0d cycles %0d", lane, delay[lane][0]);
        if (delay[lane][0] != reference || delay[lane][0] > 8) begin
          failures++;
        end
      end
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
