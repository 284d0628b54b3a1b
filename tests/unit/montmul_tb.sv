// Unit test of ksw_montmul against vectors from make_vectors.py
module montmul_tb;

  localparam int LATENCY = 6;
  localparam int MAX_VECTORS = 40000;

  logic        core_clk = 1'b0;
  logic [27:0] a = '0;
  logic [27:0] b = '0;
  logic [27:0] q = '0;
  logic [27:0] qinv = '0;
  logic [27:0] product;

  logic [31:0] vectors [0:5 * MAX_VECTORS];
  string       path;
  int          count;
  int          issued = 0;
  int          checked = 0;
  int          errors = 0;

  ksw_montmul dut (
    .core_clk(core_clk),
    .a(a),
    .b(b),
    .q(q),
    .qinv(qinv),
    .product(product)
  );

  always #1 core_clk = ~core_clk;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/rtl_lane/vectors/montmul.hex";
    end
    $readmemh(path, vectors);
    count = int'(vectors[0]);
    if (count < 1 || count > MAX_VECTORS) begin
      $display("UNIT FAIL montmul: cannot read %s", path);
      $finish;
    end
  end

  // drive one vector a cycle, check the one issued LATENCY cycles earlier
  always @(posedge core_clk) begin
    if (issued > LATENCY && checked < count) begin
      if (product !== vectors[5 * checked + 5][27:0]) begin
        errors <= errors + 1;
        if (errors < 10) begin
          $display("montmul mismatch %0d: a=%h b=%h q=%h got %h expected %h", checked,
                   vectors[5 * checked + 1], vectors[5 * checked + 2], vectors[5 * checked + 3],
                   product, vectors[5 * checked + 5]);
        end
      end
      checked <= checked + 1;
    end
    if (issued < count) begin
      a <= vectors[5 * issued + 1][27:0];
      b <= vectors[5 * issued + 2][27:0];
      q <= vectors[5 * issued + 3][27:0];
      qinv <= vectors[5 * issued + 4][27:0];
    end else begin
      a <= 28'hxxxxxxx;
      b <= 28'hxxxxxxx;
    end
    issued <= issued + 1;
    if (checked == count) begin
      if (errors == 0) begin
        $display("UNIT PASS montmul: %0d vectors", count);
      end else begin
        $display("UNIT FAIL montmul: %0d of %0d vectors wrong", errors, count);
      end
      $finish;
    end
  end

endmodule
