// Accumulators a and b, one register file each, with the read port shared by
// the digit-pass read (stage 8), the mod-down read (stage 0) and, in lane 0,
// the lead read of accumulator b. Read data is registered after the macro.
// Digit passes add the product with one conditional subtraction in stage 10
// and write the sum from a register in stage 11.
module ksw_lane_accumulator (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        lead_lane,

  input  logic        lead_valid,
  input  logic [6:0]  lead_coef,
  output logic        lead_out_valid,
  output logic [55:0] lead_out_data,

  input  logic        moddown_read,
  input  logic        moddown_modulus,
  input  logic [6:0]  moddown_coef,
  input  logic        moddown_word_modulus,
  output logic [55:0] moddown_word,

  input  logic        digit_read,
  input  logic        digit_read_modulus,
  input  logic [6:0]  digit_read_coef,

  input  logic        add_valid,
  input  logic        add_first,
  input  logic        add_modulus,
  input  logic        add_modulus_next,
  input  logic [6:0]  add_coef,
  input  logic [27:0] product_0,
  input  logic [27:0] product_1,
  input  logic [27:0] q_a,
  input  logic [27:0] q_b
);

  // read requests per bank
  logic       lead_read;
  logic [1:0] request_digit;
  logic [1:0] request_moddown;
  logic [1:0] read_enable;
  logic [6:0] read_address [2];

  assign lead_read = lead_valid & lead_lane;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      request_digit[bank] = digit_read & (digit_read_modulus == bank[0]);
      request_moddown[bank] = moddown_read & (moddown_modulus == bank[0]);
      read_enable[bank] = request_digit[bank] | request_moddown[bank];
      if (request_digit[bank]) begin
        read_address[bank] = digit_read_coef;
      end else begin
        read_address[bank] = moddown_coef;
      end
    end
    read_enable[1] = read_enable[1] | lead_read;
    if (lead_read) begin
      read_address[1] = lead_coef;
    end
  end

  // banks
  logic [1:0]  write_enable;
  logic [6:0]  write_address;
  logic [55:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank_data [2];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ksw_accbank u_bank (
      .core_clk(core_clk),
      .read_enable(read_enable[bank]),
      .read_address(read_address[bank]),
      .read_data(bank_data[bank]),
      .write_enable(write_enable[bank]),
      .write_address(write_address),
      .write_data({4'b0, write_word[55:28], 4'b0, write_word[27:0]})
    );
  end

  // read data registers
  logic [55:0] read_word [2];

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      read_word[bank] <= {bank_data[bank][59:32], bank_data[bank][27:0]};
    end
  end

  assign moddown_word = moddown_word_modulus ? read_word[1] : read_word[0];

  // lead stream, lane 0 only
  logic lead_read_1;

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      lead_read_1 <= 1'b0;
      lead_out_valid <= 1'b0;
    end else begin
      lead_read_1 <= lead_read;
      lead_out_valid <= lead_read_1;
    end
  end

  assign lead_out_data = read_word[1];

  // accumulator word and modulus for the add, selected as the word is registered
  logic [27:0] add_q;
  logic [55:0] add_word;

  always_ff @(posedge core_clk) begin
    if (add_modulus_next) begin
      add_word <= {bank_data[1][59:32], bank_data[1][27:0]};
      add_q <= q_b;
    end else begin
      add_word <= {bank_data[0][59:32], bank_data[0][27:0]};
      add_q <= q_a;
    end
  end

  // add-and-correct, one cycle
  logic [27:0] product [2];
  logic [55:0] sum_word;

  assign product[0] = product_0;
  assign product[1] = product_1;

  for (genvar output_index = 0; output_index < 2; output_index++) begin : g_add
    logic [27:0] word;
    logic [27:0] sum;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [29:0] sum_minus_q;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word = add_word[28*output_index +: 28];
    assign sum = word + product[output_index];
    assign sum_minus_q = {2'b0, word} + {2'b0, product[output_index]} - {2'b0, add_q};

    logic [27:0] result;

    always_comb begin
      if (add_first) begin
        result = product[output_index];
      end else if (sum_minus_q[29]) begin
        result = sum;
      end else begin
        result = sum_minus_q[27:0];
      end
    end
  end

  assign sum_word = {g_add[1].result, g_add[0].result};

  // write register, stage 11
  logic       write_valid;
  logic       write_modulus;

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_modulus <= add_modulus;
    write_address <= add_coef;
    write_word <= sum_word;
  end

  assign write_enable[0] = write_valid & ~write_modulus;
  assign write_enable[1] = write_valid & write_modulus;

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

  // the read port of a bank serves one request a cycle
  always_ff @(posedge core_clk) begin
    if (checks_armed && lead_read) begin
      no_lead_read_conflict: assert (!request_digit[1] && !request_moddown[1]);
    end
    if (checks_armed && request_digit[0]) begin
      no_read_conflict_a: assert (!request_moddown[0]);
    end
    if (checks_armed && request_digit[1]) begin
      no_read_conflict_b: assert (!request_moddown[1]);
    end
  end

  // a pair comes back only after a whole pass, so the ports never meet on one word
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (checks_armed && read_enable[bank] && write_enable[bank]) begin
        no_same_word: assert (read_address[bank] != write_address);
      end
    end
  end

endmodule
