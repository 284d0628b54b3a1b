// Command and correction broadcast: one row register set for each row of two
// lanes, so that every lane sees the issue and correction registers through
// exactly one top register. Lead reads go to lane 0 only.
module ksw_top_bcast #(
  parameter int NUM_LANES = 6
) (
  input  logic                 core_clk,
  input  logic                 reset_active,
  input  logic                 scan_en,

  input  logic                 cmd_valid,
  input  logic                 cmd_down,
  input  logic                 cmd_first,
  input  logic [7:0]           cmd_pair,
  input  logic [31:0]          cmd_digit,
  input  logic                 lead_valid,
  input  logic [6:0]           lead_coef,
  input  logic [95:0]          corr_data,
  input  logic                 corr_loaded,

  output logic [NUM_LANES-1:0] lane_cmd_valid,
  output logic [NUM_LANES-1:0] lane_cmd_down,
  output logic [NUM_LANES-1:0] lane_cmd_first,
  output logic [7:0]           lane_cmd_pair [NUM_LANES],
  output logic [31:0]          lane_cmd_digit [NUM_LANES],
  output logic                 lane_lead_valid,
  output logic [6:0]           lane_lead_coef,
  output logic [95:0]          lane_corr_data [NUM_LANES]
);

  localparam int ROWS = (NUM_LANES + 1) / 2;

  logic [ROWS-1:0] row_valid;
  logic [ROWS-1:0] row_down;
  logic [ROWS-1:0] row_first;
  logic [7:0]      row_pair [ROWS];
  logic [31:0]     row_digit [ROWS];
  logic [95:0]     row_corr [ROWS];

  // rows
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic command_clk;
    logic corr_clk;

    ksw_clock_gate u_command_gate (
      .clk(core_clk),
      .enable(cmd_valid),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(command_clk)
    );

    ksw_clock_gate u_corr_gate (
      .clk(core_clk),
      .enable(corr_loaded),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(corr_clk)
    );

    always_ff @(posedge core_clk) begin
      if (reset_active) begin
        row_valid[row] <= 1'b0;
      end else begin
        row_valid[row] <= cmd_valid;
      end
    end

    logic        down;
    logic        first;
    logic [7:0]  pair;
    logic [31:0] digit;
    logic [95:0] corr;

    always_ff @(posedge command_clk) begin
      if (reset_active) begin
        down <= 1'b0;
        first <= 1'b0;
        pair <= '0;
        digit <= '0;
      end else begin
        down <= cmd_down;
        first <= cmd_first;
        pair <= cmd_pair;
        digit <= cmd_digit;
      end
    end

    always_ff @(posedge corr_clk) begin
      if (reset_active) begin
        corr <= '0;
      end else begin
        corr <= corr_data;
      end
    end

    assign row_down[row] = down;
    assign row_first[row] = first;
    assign row_pair[row] = pair;
    assign row_digit[row] = digit;
    assign row_corr[row] = corr;
  end

  // lead reads, in lane 0's row
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      lane_lead_valid <= 1'b0;
      lane_lead_coef <= '0;
    end else begin
      lane_lead_valid <= lead_valid;
      lane_lead_coef <= lead_coef;
    end
  end

  // lanes
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    assign lane_cmd_valid[lane] = row_valid[lane / 2];
    assign lane_cmd_down[lane] = row_down[lane / 2];
    assign lane_cmd_first[lane] = row_first[lane / 2];
    assign lane_cmd_pair[lane] = row_pair[lane / 2];
    assign lane_cmd_digit[lane] = row_digit[lane / 2];
    assign lane_corr_data[lane] = row_corr[lane / 2];
  end

endmodule
