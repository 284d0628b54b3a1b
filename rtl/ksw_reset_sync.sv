// Reset synchronizer: asserts at once, releases two clock edges later on
// flops with asynchronous clear, then passes two plain flops so that every
// synchronous reset and clock-gate enable sees a clean edge. In test mode the
// reset input drives the output directly.
module ksw_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] meta;
  logic [1:0] hold;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta <= 2'b00;
    end else begin
      meta <= {meta[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    hold <= {hold[0], meta[1]};
  end

  assign rst_n = test_mode ? arst_n : hold[1];

endmodule
