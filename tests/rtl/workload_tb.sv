// Gapless run of the workload case (2 tiles of 11 digits, 15 at eight lanes)
// with the digit port spacing checked for every pair of consecutive digit
// passes in a tile. In every lane the first refill word of a key bank must be
// written in the cycle right after the last read of that bank.
module workload_tb;

  `include "ksw_lanes.svh"

  logic finished;
  int   errors;

  ksw_top_run #(
    .NUM_LANES(NUM_LANES),
    .CASE({CASE_FOLDER, "workload"}),
    .CHECK_SPACING(1'b1)
  ) run (
    .finished(finished),
    .errors(errors)
  );

  // key bank handover
  int cycle = 0;
  int refills = 0;
  int late_refills = 0;

  always @(posedge run.core_clk) begin
    cycle <= cycle + 1;
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      int  last_read = 0;
      logic reading = 1'b0;

      always @(posedge run.core_clk) begin
        if (run.dut.g_lane[lane].u_lane.u_keybuffer.bank_read[bank]) begin
          last_read = cycle;
          reading = 1'b1;
        end
        if (run.dut.g_lane[lane].u_lane.u_keybuffer.bank_write[bank] && reading) begin
          reading = 1'b0;
          refills++;
          if (cycle - last_read != 1) begin
            late_refills++;
            if (late_refills <= 10) begin
              $display("lane %0d bank %0d refilled %0d cycles after its last read", lane, bank, cycle - last_read);
            end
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
    int failures;
    failures = errors;
    $display("key bank refills: %0d, of which %0d not in the cycle after the last read", refills, late_refills);
    if (refills == 0 || late_refills != 0) begin
      failures++;
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  end

endmodule
