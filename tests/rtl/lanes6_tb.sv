// Short run of ksw_top with six lanes on the small case, lanes 0 to 5, with
// the result streams held off a quarter of the time.
module lanes6_tb;

  logic finished;
  int   errors;

  ksw_top_run #(
    .NUM_LANES(6),
    .CASE("small"),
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
