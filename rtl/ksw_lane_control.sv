// Lane command pipeline. Each command moves down a chain of stage registers,
// and the selects for the reducers, multipliers, accumulators and result
// FIFO are decoded from the stage at which each of them acts.
module ksw_lane_control (
  input  logic       core_clk,
  input  logic       reset_active,
  input  logic       lead_lane,

  input  logic       cmd_valid,
  input  logic       cmd_down,
  input  logic       cmd_first,
  input  logic [7:0] cmd_pair,

  output logic       key_read,
  output logic       reduce_corr,
  output logic       reduce_modulus,
  output logic       correction_modulus,
  output logic       moddown_read,
  output logic       moddown_modulus,
  output logic [6:0] moddown_coef,
  output logic       moddown_word_modulus,
  output logic       subtract_modulus,
  output logic       operand_pinv,
  output logic       mult_down,
  output logic       mult_modulus,
  output logic       digit_read,
  output logic       digit_read_modulus,
  output logic [6:0] digit_read_coef,
  output logic       add_valid,
  output logic       add_first,
  output logic       add_modulus,
  output logic       add_modulus_next,
  output logic [6:0] add_coef,
  output logic       result_push
);

  import ksw_pkg::*;

  localparam int LAST = LANE_RESULT;

  // stage 0 is the input register
  logic       valid_0;
  logic       down_0;
  logic       modulus_0;

  assign valid_0 = cmd_valid;
  assign down_0 = cmd_down;
  assign modulus_0 = cmd_pair[0];

  // stage registers
  logic [LAST:1] valid;
  logic [LAST:1] down;
  logic [LAST:1] modulus;
  logic [LANE_PRODUCT:1] first;
  logic [6:0]            coef [1:LANE_PRODUCT];

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST-1:1], valid_0};
    end
  end

  always_ff @(posedge core_clk) begin
    down <= {down[LAST-1:1], down_0};
    modulus <= {modulus[LAST-1:1], modulus_0};
    first <= {first[LANE_PRODUCT-1:1], cmd_first};
    coef[1] <= cmd_pair[7:1];
    for (int stage = 2; stage <= LANE_PRODUCT; stage++) begin
      coef[stage] <= coef[stage-1];
    end
  end

  // key read and lift, stage 0
  assign key_read = valid_0 & ~down_0;

  // operand selects, registered a stage ahead since each drives a wide mux
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      reduce_corr <= 1'b0;
      mult_down <= 1'b0;
    end else begin
      reduce_corr <= valid[LANE_CORR_IN-1] & down[LANE_CORR_IN-1];
      mult_down <= valid[LANE_MULT_DOWN-1] & down[LANE_MULT_DOWN-1];
    end
  end

  // correction into both reducers, stage 3
  assign reduce_modulus = reduce_corr ? modulus[LANE_CORR_IN] : modulus_0;
  assign correction_modulus = modulus[LANE_CORR_IN];

  // mod-down accumulator read, stage 0; lane 0 skips its P pairs
  assign moddown_read = valid_0 & down_0 & ~(lead_lane & modulus_0);
  assign moddown_modulus = modulus_0;
  assign moddown_coef = cmd_pair[7:1];
  assign moddown_word_modulus = modulus[LANE_LEAD_OUT];

  // subtract into the subtract register, stage 7
  assign subtract_modulus = modulus[LANE_SUBTRACT-1];
  assign operand_pinv = valid[LANE_SUBTRACT-1] & down[LANE_SUBTRACT-1];

  // multiplier operands: digit pass at stage 4, mod-down at stage 8
  assign mult_modulus = mult_down ? modulus[LANE_MULT_DOWN] : modulus[LANE_MULT_DIGIT];

  // digit-pass accumulator read, stage 8
  assign digit_read = valid[LANE_ACC_READ] & ~down[LANE_ACC_READ] & ~first[LANE_ACC_READ];
  assign digit_read_modulus = modulus[LANE_ACC_READ];
  assign digit_read_coef = coef[LANE_ACC_READ];

  // add-and-correct, stage 10
  assign add_valid = valid[LANE_PRODUCT] & ~down[LANE_PRODUCT];
  assign add_first = first[LANE_PRODUCT];
  assign add_modulus = modulus[LANE_PRODUCT];
  assign add_modulus_next = modulus[LANE_PRODUCT-1];
  assign add_coef = coef[LANE_PRODUCT];

  // result word, stage 14
  assign result_push = valid[LAST] & down[LAST] & ~(lead_lane & modulus[LAST]);

  // Checks start once a reset has outlasted the top's reset tree. From a
  // random start the tree and the top's units hold stray values for a few
  // cycles, and the lane's own state is only defined after its reset.
  int reset_run = 0;
  bit checks_armed = 1'b0;

  always @(posedge core_clk) begin
    reset_run <= reset_active ? reset_run + 1 : 0;
    if (reset_run >= 8) begin
      checks_armed <= 1'b1;
    end
  end

  // a mod-down pass and the next digit pass must not share a reducer or a multiplier
  always_ff @(posedge core_clk) begin
    if (checks_armed && reduce_corr) begin
      no_reducer_conflict: assert (!key_read);
    end
    if (checks_armed && mult_down) begin
      no_multiplier_conflict: assert (!(valid[LANE_MULT_DIGIT] & ~down[LANE_MULT_DIGIT]));
    end
  end

endmodule
