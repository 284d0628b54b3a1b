// One lane: two RNS moduli (a and b), their key buffer, accumulators and result
// FIFO. Commands from the top run down a fixed pipeline, one pair a cycle. A
// digit pass lifts the digit, multiplies it by both key limbs and accumulates;
// a mod-down pass subtracts the reduced correction and multiplies by P^-1.
module ksw_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lead_lane,
  input  logic        cmd_valid,
  input  logic        cmd_down,
  input  logic        cmd_first,
  input  logic [7:0]  cmd_pair,
  input  logic [31:0] cmd_digit,
  input  logic        lead_valid,
  input  logic [6:0]  lead_coef,
  output logic        lead_out_valid,
  output logic [55:0] lead_out_data,
  input  logic [95:0] corr_data,
  input  logic        cfg_valid,
  input  logic [2:0]  cfg_addr,
  input  logic [27:0] cfg_data,
  input  logic        key_valid,
  input  logic [63:0] key_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // chains are stitched by the flow
  assign scan_out = 4'b0;

  // input stage
  logic        reset_active;
  logic        cmd_valid_q;
  logic        cmd_down_q;
  logic        cmd_first_q;
  logic [7:0]  cmd_pair_q;
  logic [31:0] cmd_digit_q;
  logic        lead_valid_q;
  logic [6:0]  lead_coef_q;
  logic [95:0] corr_data_q;
  logic        cfg_valid_q;
  logic [2:0]  cfg_addr_q;
  logic [27:0] cfg_data_q;
  logic        key_valid_q;
  logic [63:0] key_data_q;
  logic        lead_lane_q;

  ksw_lane_input u_input (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reset_active(reset_active),
    .cmd_valid(cmd_valid),
    .cmd_down(cmd_down),
    .cmd_first(cmd_first),
    .cmd_pair(cmd_pair),
    .cmd_digit(cmd_digit),
    .lead_valid(lead_valid),
    .lead_coef(lead_coef),
    .corr_data(corr_data),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .key_valid(key_valid),
    .key_data(key_data),
    .cmd_valid_q(cmd_valid_q),
    .cmd_down_q(cmd_down_q),
    .cmd_first_q(cmd_first_q),
    .cmd_pair_q(cmd_pair_q),
    .cmd_digit_q(cmd_digit_q),
    .lead_valid_q(lead_valid_q),
    .lead_coef_q(lead_coef_q),
    .corr_data_q(corr_data_q),
    .cfg_valid_q(cfg_valid_q),
    .cfg_addr_q(cfg_addr_q),
    .cfg_data_q(cfg_data_q),
    .key_valid_q(key_valid_q),
    .key_data_q(key_data_q),
    .lead_lane(lead_lane),
    .lead_lane_q(lead_lane_q)
  );

  // constants
  logic [27:0] q_a;
  logic [27:0] qinv_a;
  logic [27:0] pinv_a;
  logic [27:0] q_b;
  logic [27:0] qinv_b;
  logic [27:0] pinv_b;

  ksw_lane_constants u_constants (
    .core_clk(core_clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid_q),
    .cfg_addr(cfg_addr_q),
    .cfg_data(cfg_data_q),
    .q_a(q_a),
    .qinv_a(qinv_a),
    .pinv_a(pinv_a),
    .q_b(q_b),
    .qinv_b(qinv_b),
    .pinv_b(pinv_b)
  );

  // command pipeline
  logic       key_read;
  logic       reduce_corr;
  logic       reduce_modulus;
  logic       correction_modulus;
  logic       moddown_read;
  logic       moddown_modulus;
  logic [6:0] moddown_coef;
  logic       moddown_word_modulus;
  logic       subtract_modulus;
  logic       operand_pinv;
  logic       mult_down;
  logic       mult_modulus;
  logic       digit_read;
  logic       digit_read_modulus;
  logic [6:0] digit_read_coef;
  logic       add_valid;
  logic       add_first;
  logic       add_modulus;
  logic       add_modulus_next;
  logic [6:0] add_coef;
  logic       result_push;

  ksw_lane_control u_control (
    .core_clk(core_clk),
    .reset_active(reset_active),
    .lead_lane(lead_lane_q),
    .cmd_valid(cmd_valid_q),
    .cmd_down(cmd_down_q),
    .cmd_first(cmd_first_q),
    .cmd_pair(cmd_pair_q),
    .key_read(key_read),
    .reduce_corr(reduce_corr),
    .reduce_modulus(reduce_modulus),
    .correction_modulus(correction_modulus),
    .moddown_read(moddown_read),
    .moddown_modulus(moddown_modulus),
    .moddown_coef(moddown_coef),
    .moddown_word_modulus(moddown_word_modulus),
    .subtract_modulus(subtract_modulus),
    .operand_pinv(operand_pinv),
    .mult_down(mult_down),
    .mult_modulus(mult_modulus),
    .digit_read(digit_read),
    .digit_read_modulus(digit_read_modulus),
    .digit_read_coef(digit_read_coef),
    .add_valid(add_valid),
    .add_first(add_first),
    .add_modulus(add_modulus),
    .add_modulus_next(add_modulus_next),
    .add_coef(add_coef),
    .result_push(result_push)
  );

  // key buffer
  logic [55:0] key_word;

  ksw_lane_keybuffer u_keybuffer (
    .core_clk(core_clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .key_valid(key_valid_q),
    .key_data(key_data_q),
    .key_read(key_read),
    .key_pair(cmd_pair_q),
    .key_word(key_word)
  );

  // arithmetic
  logic [55:0] moddown_word;
  logic [27:0] product_0;
  logic [27:0] product_1;

  ksw_lane_datapath u_datapath (
    .core_clk(core_clk),
    .digit(cmd_digit_q),
    .corr(corr_data_q),
    .key_word(key_word),
    .moddown_word(moddown_word),
    .reduce_corr(reduce_corr),
    .reduce_modulus(reduce_modulus),
    .correction_modulus(correction_modulus),
    .subtract_modulus(subtract_modulus),
    .operand_pinv(operand_pinv),
    .mult_down(mult_down),
    .mult_modulus(mult_modulus),
    .q_a(q_a),
    .qinv_a(qinv_a),
    .pinv_a(pinv_a),
    .q_b(q_b),
    .qinv_b(qinv_b),
    .pinv_b(pinv_b),
    .product_0(product_0),
    .product_1(product_1)
  );

  // accumulators and lead stream
  ksw_lane_accumulator u_accumulator (
    .core_clk(core_clk),
    .reset_active(reset_active),
    .lead_lane(lead_lane_q),
    .lead_valid(lead_valid_q),
    .lead_coef(lead_coef_q),
    .lead_out_valid(lead_out_valid),
    .lead_out_data(lead_out_data),
    .moddown_read(moddown_read),
    .moddown_modulus(moddown_modulus),
    .moddown_coef(moddown_coef),
    .moddown_word_modulus(moddown_word_modulus),
    .moddown_word(moddown_word),
    .digit_read(digit_read),
    .digit_read_modulus(digit_read_modulus),
    .digit_read_coef(digit_read_coef),
    .add_valid(add_valid),
    .add_first(add_first),
    .add_modulus(add_modulus),
    .add_modulus_next(add_modulus_next),
    .add_coef(add_coef),
    .product_0(product_0),
    .product_1(product_1),
    .q_a(q_a),
    .q_b(q_b)
  );

  // result FIFO
  ksw_lane_result_fifo u_result_fifo (
    .core_clk(core_clk),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .push(result_push),
    .push_word({product_1, product_0}),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data)
  );

endmodule
