// Unit test of ksw_redc against vectors from make_vectors.py
module redc_tb;

  localparam int LATENCY = 4;
  localparam int MAX_VECTORS = 40000;

  logic        core_clk = 1'b0;
  logic [47:0] value = '0;
  logic [27:0] q = '0;
  logic [27:0] qinv = '0;
  logic [27:0] residue;

  logic [47:0] vectors [0:4 * MAX_VECTORS];
  string       path;
  int          count;
  int          issued = 0;
  int          checked = 0;
  int          errors = 0;

  ksw_redc dut (
    .core_clk(core_clk),
    .value(value),
    .q(q),
    .qinv(qinv),
    .residue(residue)
  );

  always #1 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/rtl_lane/vectors/redc.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_VECTORS) begin
      $display("UNIT FAIL redc: cannot read %s", path);
      $finish;
    end
  end

  // drive one vector a cycle, check the one issued LATENCY cycles earlier
  always @(posedge core_clk) begin
    if (issued > LATENCY && checked < count) begin
      if (residue !== vectors[4 * checked + 4][27:0]) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("redc mismatch %0d: y=%h q=%h got %h expected %h", checked,
                   vectors[4 * checked + 1], vectors[4 * checked + 2], residue, vectors[4 * checked + 4]);
        end
      end
      checked <= checked + 1;
    end
    if (issued < count) begin
      value <= vectors[4 * issued + 1];
      q <= vectors[4 * issued + 2][27:0];
      qinv <= vectors[4 * issued + 3][27:0];
    end else begin
      value <= 48'hxxxxxxxxxxxx;
    end
    issued <= issued + 1;
    if (checked == count) begin
      if (errors == 0) begin
        $display("UNIT PASS redc: %0d vectors", count);
      end else begin
        $display("UNIT FAIL redc: %0d of %0d vectors wrong", errors, count);
      end
      $finish;
    end
  end

endmodule
