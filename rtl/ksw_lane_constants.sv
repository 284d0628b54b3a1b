// Per-modulus constants of the lane, written from the configuration input
module ksw_lane_constants (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [27:0] cfg_data,
  output logic [27:0] q_a,
  output logic [27:0] qinv_a,
  output logic [27:0] pinv_a,
  output logic [27:0] q_b,
  output logic [27:0] qinv_b,
  output logic [27:0] pinv_b
);

  // register selects
  logic [5:0] write_select;

  assign write_select[0] = cfg_valid & (cfg_addr == 3'd0);
  assign write_select[1] = cfg_valid & (cfg_addr == 3'd1);
  assign write_select[2] = cfg_valid & (cfg_addr == 3'd2);
  assign write_select[3] = cfg_valid & (cfg_addr == 3'd4);
  assign write_select[4] = cfg_valid & (cfg_addr == 3'd5);
  assign write_select[5] = cfg_valid & (cfg_addr == 3'd6);

  // gated registers
  for (genvar index = 0; index < 6; index++) begin : g_constant
    logic        gated_clk;
    logic [27:0] value;

    ksw_clock_gate u_gate (
      .clk(core_clk),
      .enable(write_select[index]),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset_active) begin
        value <= '0;
      end else begin
        value <= cfg_data;
      end
    end
  end

  assign q_a = g_constant[0].value;
  assign qinv_a = g_constant[1].value;
  assign pinv_a = g_constant[2].value;
  assign q_b = g_constant[3].value;
  assign qinv_b = g_constant[4].value;
  assign pinv_b = g_constant[5].value;

endmodule
