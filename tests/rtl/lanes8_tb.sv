// Short run of ksw_top built with eight lanes (15 primes and P) on the lanes8
// case at 15 digits, with the result streams held off a quarter of the time.
module lanes8_tb;

  logic finished;
  int   errors;

  ksw_top_run #(
    .NUM_LANES(8),
    .CASE("lanes8"),
    .STALL_RESULTS(1'b1)
  ) run (
    .finished(finished),
    .errors(errors)
  );

  initial begin
    #300000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  always @(posedge finished) begin
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
