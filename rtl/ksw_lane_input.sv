// Lane input stage: the reset tree stage and one register for every
// functional input. Valid bits are cleared in reset, data registers are not.
module ksw_lane_input (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        reset_active,
  input  logic        lead_lane,
  output logic        lead_lane_q,

  input  logic        cmd_valid,
  input  logic        cmd_down,
  input  logic        cmd_first,
  input  logic [7:0]  cmd_pair,
  input  logic [31:0] cmd_digit,
  input  logic        lead_valid,
  input  logic [6:0]  lead_coef,
  input  logic [95:0] corr_data,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [27:0] cfg_data,
  input  logic        key_valid,
  input  logic [63:0] key_data,

  output logic        cmd_valid_q,
  output logic        cmd_down_q,
  output logic        cmd_first_q,
  output logic [7:0]  cmd_pair_q,
  output logic [31:0] cmd_digit_q,
  output logic        lead_valid_q,
  output logic [6:0]  lead_coef_q,
  output logic [95:0] corr_data_q,
  output logic        cfg_valid_q,
  output logic [2:0]  cfg_addr_q,
  output logic [27:0] cfg_data_q,
  output logic        key_valid_q,
  output logic [63:0] key_data_q
);

  // reset tree stage
  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  assign reset_active = ~reset_n_q;

  // valid bits
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      cmd_valid_q <= 1'b0;
      lead_valid_q <= 1'b0;
      cfg_valid_q <= 1'b0;
      key_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      lead_valid_q <= lead_valid;
      cfg_valid_q <= cfg_valid;
      key_valid_q <= key_valid;
    end
  end

  // data
  // The lead strap is tied at the top and never changes. Registering it keeps
  // its wire to the lane's pin out of the result FIFO's gate enables.
  always_ff @(posedge core_clk) begin
    lead_lane_q <= lead_lane;
    cmd_down_q <= cmd_down;
    cmd_first_q <= cmd_first;
    cmd_pair_q <= cmd_pair;
    cmd_digit_q <= cmd_digit;
    lead_coef_q <= lead_coef;
    corr_data_q <= corr_data;
    cfg_addr_q <= cfg_addr;
    cfg_data_q <= cfg_data;
    key_data_q <= key_data;
  end

endmodule
