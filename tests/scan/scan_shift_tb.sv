// Scan shift through every chain of a stitched netlist
`timescale 1ns/10ps

module scan_shift_tb;

  logic shift_clock = 1'b1;

  always #5 shift_clock = ~shift_clock;

  // ports, constants and the design, written for each netlist by scan_shift.tcl
  `include "scan_shift_dut.svh"

  logic [SCAN_BITS-1:0] pattern [0:MAX_CYCLES];
  int length [SCAN_BITS];
  int errors [SCAN_BITS];
  int cycle;
  int total;
  int settled;
  bit failed;

  // Each flop passes on its QN, so a chain of L flops delivers the bit that
  // entered L edges earlier, inverted when L is odd. A chain's length is the
  // first edge count at which its output is no longer unknown.
  initial begin
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      length[chain] = -1;
      errors[chain] = 0;
    end
    scan_in = '0;
    settled = 0;
    for (cycle = 0; cycle <= MAX_CYCLES && settled < SETTLE_CYCLES; cycle++) begin
      @(negedge shift_clock);
      if (cycle % 1000 == 0) begin
        $display("edge %0d", cycle);
      end
      for (int chain = 0; chain < SCAN_BITS; chain++) begin
        if (length[chain] < 0 && !$isunknown(scan_out[chain])) begin
          length[chain] = cycle;
        end
        if (length[chain] >= 0) begin
          if (cycle == 0 || scan_out[chain] !== (pattern[cycle - length[chain]][chain] ^ length[chain][0])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: edge %0d gives %b, expected %b", chain, cycle, scan_out[chain],
                       cycle == 0 ? 1'bx : pattern[cycle - length[chain]][chain] ^ length[chain][0]);
            end
            errors[chain]++;
          end
        end
      end
      settled = SETTLE_CYCLES;
      for (int chain = 0; chain < SCAN_BITS; chain++) begin
        if (length[chain] < 0 || cycle - length[chain] < settled) begin
          settled = length[chain] < 0 ? 0 : cycle - length[chain];
        end
      end
      for (int chain = 0; chain < SCAN_BITS; chain++) begin
        pattern[cycle][chain] = 1'($urandom_range(1));
      end
      scan_in = pattern[cycle];
    end

    // results
    total = 0;
    failed = 0;
    for (int chain = 0; chain < SCAN_BITS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %0d: scan_out[%0d] still unknown after %0d edges", chain, chain, MAX_CYCLES);
        failed = 1;
      end else begin
        $display("chain %0d: %0d flops, %0d wrong bits", chain, length[chain], errors[chain]);
        total += length[chain];
        failed |= errors[chain] > 0 || length[chain] == 0;
      end
    end
    if (!failed && total != SCAN_FLOPS) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, SCAN_FLOPS);
      failed = 1;
    end
    $display("SCAN SHIFT %s: %0d chains, %0d flops", failed ? "FAIL" : "PASS", SCAN_BITS, total);
    $finish;
  end

endmodule
