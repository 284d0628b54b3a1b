// Correction unit: turns lane 0's lead word (A_P0, A_P1) into the correction
// term delta = t * u for both outputs, u = MM(A_P, TINV) centred into
// (-P/2, P/2]. One Montgomery multiplier and one t * u multiplier serve both
// outputs on alternate cycles, since a lead word comes every second cycle at
// most. The output register then holds {delta1, delta0} until the next word.
module ksw_top_corr (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        scan_en,

  input  logic        lead_valid,
  input  logic [55:0] lead_data,

  input  logic [27:0] modulus_p,
  input  logic [27:0] modulus_p_inv,
  input  logic [19:0] plain_t,
  input  logic [27:0] t_inverse,

  output logic [95:0] corr_data,
  output logic        corr_loaded
);

  import ksw_pkg::*;

  logic        lead_held;
  logic        second;
  logic [55:0] lead_word;
  logic        lead_clk;
  logic [27:0] operand;
  logic [27:0] centre_in;
  logic [MONTMUL_STAGES-1:0] product_valid;
  logic [MONTMUL_STAGES-1:0] product_second;

  // lead register
  ksw_clock_gate u_lead_gate (
    .clk(core_clk),
    .enable(lead_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    lead_word <= lead_data;
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      lead_held <= 1'b0;
      second <= 1'b0;
    end else begin
      lead_held <= lead_valid;
      second <= lead_held;
    end
  end

  // u' = MM(A_P, TINV), A_P0 first
  assign operand = second ? lead_word[55:28] : lead_word[27:0];

  ksw_montmul u_montmul (
    .core_clk(core_clk),
    .a(operand),
    .b(t_inverse),
    .q(modulus_p),
    .qinv(modulus_p_inv),
    .product(centre_in)
  );

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      product_valid <= '0;
      product_second <= '0;
    end else begin
      product_valid <= {product_valid[MONTMUL_STAGES-2:0], lead_held | second};
      product_second <= {product_second[MONTMUL_STAGES-2:0], second};
    end
  end

  // centre into (-P/2, P/2]
  logic signed [28:0] centred;
  logic               centred_valid;
  logic               centred_second;

  always_ff @(posedge core_clk) begin
    if (centre_in > {1'b0, modulus_p[27:1]}) begin
      centred <= $signed({1'b0, centre_in}) - $signed({1'b0, modulus_p});
    end else begin
      centred <= $signed({1'b0, centre_in});
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      centred_valid <= 1'b0;
      centred_second <= 1'b0;
    end else begin
      centred_valid <= product_valid[MONTMUL_STAGES-1];
      centred_second <= product_second[MONTMUL_STAGES-1];
    end
  end

  // t * u: partial products of 5-bit slices of t
  logic signed [34:0] partial [4];
  logic               partial_valid;
  logic               partial_second;

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      partial[slice] <= centred * $signed({1'b0, plain_t[5*slice +: 5]});
    end
  end

  // pairs of partial products
  logic signed [39:0] pair_low;
  logic signed [39:0] pair_high;
  logic               pair_valid;
  logic               pair_second;

  always_ff @(posedge core_clk) begin
    pair_low <= 40'(partial[0]) + (40'(partial[1]) <<< 5);
    pair_high <= 40'(partial[2]) + (40'(partial[3]) <<< 5);
  end

  // delta
  logic signed [47:0] delta_sum;
  logic [47:0]        delta;
  logic               delta_valid;
  logic               delta_second;

  assign delta_sum = 48'(pair_low) + (48'(pair_high) <<< 10);

  always_ff @(posedge core_clk) begin
    delta <= delta_sum;
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      partial_valid <= 1'b0;
      partial_second <= 1'b0;
      pair_valid <= 1'b0;
      pair_second <= 1'b0;
      delta_valid <= 1'b0;
      delta_second <= 1'b0;
    end else begin
      partial_valid <= centred_valid;
      partial_second <= centred_second;
      pair_valid <= partial_valid;
      pair_second <= partial_second;
      delta_valid <= pair_valid;
      delta_second <= pair_second;
    end
  end

  // delta0 hold and output register
  logic [47:0] delta_first;
  logic        hold_clk;
  logic        output_clk;
  logic        hold_load;
  logic        output_load;

  assign hold_load = delta_valid & ~delta_second;
  assign output_load = delta_valid & delta_second;

  ksw_clock_gate u_hold_gate (
    .clk(core_clk),
    .enable(hold_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  ksw_clock_gate u_output_gate (
    .clk(core_clk),
    .enable(output_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge hold_clk) begin
    delta_first <= delta;
  end

  always_ff @(posedge output_clk) begin
    if (reset_active) begin
      corr_data <= '0;
    end else begin
      corr_data <= {delta, delta_first};
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      corr_loaded <= 1'b0;
    end else begin
      corr_loaded <= output_load;
    end
  end

endmodule
