// Montgomery product a * b * 2^-28 mod q in six stages, free running.
// Each product is reduced to carry-save form in one stage and added out in
// the next: t = a * b (stages 1, 2), m = t * qinv mod 2^28 (stages 3, 4),
// (t + m * q) / 2^28 with one conditional subtract (stages 5, 6).
// q and qinv enter with a and b and travel along.
module ksw_montmul (
  input  logic        core_clk,
  input  logic [27:0] a,
  input  logic [27:0] b,
  input  logic [27:0] q,
  input  logic [27:0] qinv,
  output logic [27:0] product
);

  // carry-save sum of count rows, modulo 2^58; each level turns three rows into two
  function automatic logic [115:0] carry_save(input logic [29:0][57:0] rows, input int count);
    logic [29:0][57:0] level;
    logic [29:0][57:0] reduced;
    int          remaining;
    int          next;
    level = rows;
    remaining = count;
    for (int step = 0; step < 8; step++) begin
      next = 0;
      reduced = '0;
      for (int row = 0; row < 30; row += 3) begin
        if (row + 2 < remaining) begin
          reduced[next] = level[row] ^ level[row+1] ^ level[row+2];
          reduced[next+1] = ((level[row] & level[row+1]) | (level[row] & level[row+2]) | (level[row+1] & level[row+2])) << 1;
          next += 2;
        end else if (row + 1 < remaining) begin
          reduced[next] = level[row];
          reduced[next+1] = level[row+1];
          next += 2;
        end else if (row < remaining) begin
          reduced[next] = level[row];
          next += 1;
        end
      end
      if (remaining > 2) begin
        level = reduced;
        remaining = next;
      end
    end
    return {level[1], level[0]};
  endfunction

  // stage 1: a * b in carry-save form
  logic [29:0][57:0] product_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [115:0] product_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [55:0]  product_sum;
  logic [55:0]  product_carry;
  logic [27:0]  q_1;
  logic [27:0]  qinv_1;

  always_comb begin
    product_rows = '0;
    for (int row = 0; row < 28; row++) begin
      product_rows[row] = b[row] ? (58'(a) << row) : '0;
    end
    product_pair = carry_save(product_rows, 28);
  end

  always_ff @(posedge core_clk) begin
    product_sum <= product_pair[55:0];
    product_carry <= product_pair[113:58];
    q_1 <= q;
    qinv_1 <= qinv;
  end

  // stage 2: t = a * b
  logic [55:0] t_2;
  logic [27:0] q_2;
  logic [27:0] qinv_2;

  always_ff @(posedge core_clk) begin
    t_2 <= product_sum + product_carry;
    q_2 <= q_1;
    qinv_2 <= qinv_1;
  end

  // stage 3: m = t_low * qinv mod 2^28 in carry-save form
  logic [29:0][57:0] m_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [115:0] m_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]  m_sum;
  logic [27:0]  m_carry;
  logic [55:0]  t_3;
  logic [27:0]  q_3;

  always_comb begin
    m_rows = '0;
    for (int row = 0; row < 28; row++) begin
      m_rows[row] = qinv_2[row] ? (58'(t_2[27:0]) << row) : '0;
    end
    m_pair = carry_save(m_rows, 28);
  end

  always_ff @(posedge core_clk) begin
    m_sum <= m_pair[27:0];
    m_carry <= m_pair[85:58];
    t_3 <= t_2;
    q_3 <= q_2;
  end

  // stage 4: m, and -q for the final subtract
  logic [27:0] m_4;
  logic [55:0] t_4;
  logic [27:0] q_4;
  logic [29:0] q_negated_4;

  always_ff @(posedge core_clk) begin
    m_4 <= m_sum + m_carry;
    t_4 <= t_3;
    q_4 <= q_3;
    q_negated_4 <= -{2'b0, q_3};
  end

  // stage 5: t + m * q in carry-save form, and the same minus q * 2^28
  logic [29:0][57:0] sum_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [115:0] sum_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0]  high_sum;
  logic [29:0]  high_carry;
  logic [29:0]  total_sum;
  logic [29:0]  total_carry;
  logic [29:0]  minus_sum;
  logic [29:0]  minus_carry;
  logic         carry_low;

  always_comb begin
    sum_rows = '0;
    for (int row = 0; row < 28; row++) begin
      sum_rows[row] = q_4[row] ? (58'(m_4) << row) : '0;
    end
    sum_rows[28] = 58'(t_4);
    sum_pair = carry_save(sum_rows, 29);
    high_sum = sum_pair[57:28];
    high_carry = sum_pair[115:86];
  end

  always_ff @(posedge core_clk) begin
    total_sum <= high_sum;
    total_carry <= high_carry;
    minus_sum <= high_sum ^ high_carry ^ q_negated_4;
    minus_carry <= ((high_sum & high_carry) | (high_sum & q_negated_4) | (high_carry & q_negated_4)) << 1;
    carry_low <= |sum_pair[27:0];
  end

  // stage 6: shift by 28 and one conditional subtract
  // The low 28 bits of the total are zero by construction, so the carry out
  // of them is 1 exactly when the low half of the sum row is not zero; that
  // flag and the sum minus q * 2^28 are formed in the stage before. The
  // residue is below 2q, so its difference with q is exact modulo 2^30.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] residue;
  logic [29:0] residue_minus_q;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    residue = total_sum + total_carry + {29'b0, carry_low};
    residue_minus_q = minus_sum + minus_carry + {29'b0, carry_low};
  end

  always_ff @(posedge core_clk) begin
    if (residue_minus_q[29]) begin
      product <= residue[27:0];
    end else begin
      product <= residue_minus_q[27:0];
    end
  end

endmodule
