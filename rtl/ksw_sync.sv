// Two-flop synchronizer for level signals that cross between clock domains.
module ksw_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      meta <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      meta <= data_in;
      data_out <= meta;
    end
  end

endmodule
