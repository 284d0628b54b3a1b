// Montgomery reduction of a signed 48-bit value, value * 2^-28 mod q, in four
// stages, free running: m = value_low * qinv mod 2^28 (stages 1, 2), then
// (value + m * q) / 2^28, which lies in (-q, 2q), corrected into [0, q)
// (stages 3, 4). Each product is reduced to carry-save form in one stage and
// added out in the next.
module ksw_redc (
  input  logic        core_clk,
  input  logic [47:0] value,
  input  logic [27:0] q,
  input  logic [27:0] qinv,
  output logic [27:0] residue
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

  // stage 1: m = value_low * qinv mod 2^28 in carry-save form
  logic [29:0][57:0] m_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [115:0] m_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0]  m_sum;
  logic [27:0]  m_carry;
  logic [47:0]  value_1;
  logic [27:0]  q_1;

  always_comb begin
    m_rows = '0;
    for (int row = 0; row < 28; row++) begin
      m_rows[row] = qinv[row] ? (58'(value[27:0]) << row) : '0;
    end
    m_pair = carry_save(m_rows, 28);
  end

  always_ff @(posedge core_clk) begin
    m_sum <= m_pair[27:0];
    m_carry <= m_pair[85:58];
    value_1 <= value;
    q_1 <= q;
  end

  // stage 2: m
  logic [27:0] m_2;
  logic [47:0] value_2;
  logic [27:0] q_2;

  always_ff @(posedge core_clk) begin
    m_2 <= m_sum + m_carry;
    value_2 <= value_1;
    q_2 <= q_1;
  end

  // stage 3: value + m * q in carry-save form, value sign-extended
  logic [29:0][57:0] sum_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [115:0] sum_pair;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [29:0]  total_sum;
  logic [29:0]  total_carry;
  logic         carry_low;
  logic [27:0]  q_3;

  always_comb begin
    sum_rows = '0;
    for (int row = 0; row < 28; row++) begin
      sum_rows[row] = q_2[row] ? (58'(m_2) << row) : '0;
    end
    sum_rows[28] = {{10{value_2[47]}}, value_2};
    sum_pair = carry_save(sum_rows, 29);
  end

  always_ff @(posedge core_clk) begin
    total_sum <= sum_pair[57:28];
    total_carry <= sum_pair[115:86];
    carry_low <= |sum_pair[27:0];
    q_3 <= q_2;
  end

  // stage 4: shift by 28 and correct into [0, q)
  // The low 28 bits of the total are zero by construction, so the carry out
  // of them is 1 exactly when the low half of the sum row is not zero; that
  // flag is formed in the stage before. The
  // residue and the two candidates lie within +-2^29, so 30 bits hold them.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [29:0] residue_plain;
  logic [29:0] residue_minus_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [27:0] residue_plus_q;

  always_comb begin
    residue_plain = total_sum + total_carry + {29'b0, carry_low};
    residue_minus_q = total_sum + total_carry + {29'b0, carry_low} - {2'b0, q_3};
    residue_plus_q = total_sum[27:0] + total_carry[27:0] + {27'b0, carry_low} + q_3;
  end

  always_ff @(posedge core_clk) begin
    if (residue_plain[29]) begin
      residue <= residue_plus_q;
    end else if (residue_minus_q[29]) begin
      residue <= residue_plain[27:0];
    end else begin
      residue <= residue_minus_q[27:0];
    end
  end

endmodule
