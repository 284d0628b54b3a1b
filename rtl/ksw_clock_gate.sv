// Clock gate wrapper around the library's integrated clock gate.
// The gate also opens while the domain is in reset, so that gated register
// banks see their synchronous reset.
module ksw_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | reset_active;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
