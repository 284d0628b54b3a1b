// Lane arithmetic: two reducers, the mod-down subtract stage and two Montgomery
// multipliers. In a digit pass reducer 0 lifts the digit (stage 0 to 4) and
// both multipliers take the lift and one key limb each in stage 4. In mod-down
// both reducers take the correction in stage 3, the subtract register holds
// (A - REDC(delta)) mod q in stage 8, and both multipliers take it with PINV.
module ksw_lane_datapath (
  input  logic        core_clk,

  input  logic [31:0] digit,
  input  logic [95:0] corr,
  input  logic [55:0] key_word,
  input  logic [55:0] moddown_word,

  input  logic        reduce_corr,
  input  logic        reduce_modulus,
  input  logic        correction_modulus,
  input  logic        subtract_modulus,
  input  logic        operand_pinv,
  input  logic        mult_down,
  input  logic        mult_modulus,

  input  logic [27:0] q_a,
  input  logic [27:0] qinv_a,
  input  logic [27:0] pinv_a,
  input  logic [27:0] q_b,
  input  logic [27:0] qinv_b,
  input  logic [27:0] pinv_b,

  output logic [27:0] product_0,
  output logic [27:0] product_1
);

  // reducer inputs
  logic [47:0] reduce_value [2];
  logic [27:0] reduce_q [2];
  logic [27:0] reduce_qinv [2];
  logic [27:0] reduced [2];

  assign reduce_value[0] = reduce_corr ? corr[47:0] : {{16{digit[31]}}, digit};
  assign reduce_value[1] = corr[95:48];
  assign reduce_q[0] = reduce_modulus ? q_b : q_a;
  assign reduce_qinv[0] = reduce_modulus ? qinv_b : qinv_a;
  assign reduce_q[1] = correction_modulus ? q_b : q_a;
  assign reduce_qinv[1] = correction_modulus ? qinv_b : qinv_a;

  for (genvar index = 0; index < 2; index++) begin : g_reduce
    ksw_redc u_redc (
      .core_clk(core_clk),
      .value(reduce_value[index]),
      .q(reduce_q[index]),
      .qinv(reduce_qinv[index]),
      .residue(reduced[index])
    );
  end

  // accumulator word, stage 3 to 7
  logic [55:0] accumulated [3:7];

  always_ff @(posedge core_clk) begin
    accumulated[3] <= moddown_word;
    for (int stage = 4; stage <= 7; stage++) begin
      accumulated[stage] <= accumulated[stage-1];
    end
  end

  // subtract register, stage 8
  logic [27:0] subtract_q;
  logic [27:0] subtracted [2];

  assign subtract_q = subtract_modulus ? q_b : q_a;

  for (genvar index = 0; index < 2; index++) begin : g_subtract
    logic [27:0] word;
    logic [28:0] difference;
    logic [27:0] difference_plus_q;

    assign word = accumulated[7][28*index +: 28];
    assign difference = {1'b0, word} - {1'b0, reduced[index]};
    assign difference_plus_q = word - reduced[index] + subtract_q;

    always_ff @(posedge core_clk) begin
      if (difference[28]) begin
        subtracted[index] <= difference_plus_q;
      end else begin
        subtracted[index] <= difference[27:0];
      end
    end
  end

  // key limbs, stage 3; operand b, stage 4 (key limb) or stage 8 (PINV)
  logic [27:0] key_limb [2];
  logic [27:0] operand_b [2];
  logic [27:0] pinv;

  assign pinv = subtract_modulus ? pinv_b : pinv_a;

  always_ff @(posedge core_clk) begin
    key_limb[0] <= key_word[27:0];
    key_limb[1] <= key_word[55:28];
    for (int index = 0; index < 2; index++) begin
      if (operand_pinv) begin
        operand_b[index] <= pinv;
      end else begin
        operand_b[index] <= key_limb[index];
      end
    end
  end

  // multipliers
  logic [27:0] mult_q;
  logic [27:0] mult_qinv;
  logic [27:0] operand_a [2];
  logic [27:0] product [2];

  assign mult_q = mult_modulus ? q_b : q_a;
  assign mult_qinv = mult_modulus ? qinv_b : qinv_a;

  for (genvar index = 0; index < 2; index++) begin : g_mult
    assign operand_a[index] = mult_down ? subtracted[index] : reduced[0];

    ksw_montmul u_montmul (
      .core_clk(core_clk),
      .a(operand_a[index]),
      .b(operand_b[index]),
      .q(mult_q),
      .qinv(mult_qinv),
      .product(product[index])
    );
  end

  assign product_0 = product[0];
  assign product_1 = product[1];

endmodule
