// Result path of one lane: a register slice at the lane boundary and one at
// the east edge, which holds the result port's output registers. Each word
// taken from the lane returns one credit to the sequencer a cycle later.
module ksw_top_result (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        lane_valid,
  output logic        lane_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] lane_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,

  output logic        credit_return,
  output logic        empty
);

  logic        middle_valid;
  logic        middle_ready;
  logic [55:0] middle_data;
  logic [55:0] lane_residues;
  logic [55:0] edge_residues;
  logic        lane_taken;

  assign lane_taken = lane_valid & lane_ready;

  // Only the two residues travel. Bits 31:28 and 63:60 of a result word are
  // 0 by its format and are driven as constants at the port.
  assign lane_residues = {lane_data[59:32], lane_data[27:0]};
  assign result_data = {4'b0, edge_residues[55:28], 4'b0, edge_residues[27:0]};

  // lane boundary slice
  ksw_top_skid #(.WIDTH(56)) u_lane_slice (
    .core_clk(core_clk),
    .reset_active(reset_active),
    .out_reset(1'b0),
    .scan_en(scan_en),
    .in_valid(lane_valid),
    .in_ready(lane_ready),
    .in_data(lane_residues),
    .out_valid(middle_valid),
    .out_ready(middle_ready),
    .out_data(middle_data)
  );

  // east edge slice, valid cleared by the port reset
  ksw_top_skid #(.WIDTH(56)) u_edge_slice (
    .core_clk(core_clk),
    .reset_active(reset_active),
    .out_reset(port_reset),
    .scan_en(scan_en),
    .in_valid(middle_valid),
    .in_ready(middle_ready),
    .in_data(middle_data),
    .out_valid(result_valid),
    .out_ready(result_ready),
    .out_data(edge_residues)
  );

  // credits
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= lane_taken;
    end
  end

  assign empty = lane_ready & ~middle_valid & middle_ready & ~result_valid;

endmodule
