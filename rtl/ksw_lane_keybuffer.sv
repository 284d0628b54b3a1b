// Key buffer: two single-port banks used in turn. The key stream fills the
// write bank in word order and flips it after 256 words; digit passes read the
// other bank and flip the read bank after pair 255. Read data is registered
// once after the macro, limbs only, two cycles after the read address.
module ksw_lane_keybuffer (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        key_valid,
  input  logic [63:0] key_data,
  input  logic        key_read,
  input  logic [7:0]  key_pair,
  output logic [55:0] key_word
);

  // write counter and write bank
  logic       count_clk;
  logic [7:0] write_count;
  logic       write_bank;

  ksw_clock_gate u_count_gate (
    .clk(core_clk),
    .enable(key_valid),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset_active) begin
      write_count <= '0;
      write_bank <= 1'b0;
    end else begin
      {write_bank, write_count} <= {write_bank, write_count} + 9'd1;
    end
  end

  // read bank, flipped after the last pair of a digit pass
  logic read_bank;
  logic read_bank_1;

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      read_bank <= 1'b0;
    end else if (key_read && key_pair == 8'd255) begin
      read_bank <= ~read_bank;
    end
  end

  always_ff @(posedge core_clk) begin
    read_bank_1 <= read_bank;
  end

  // banks
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [63:0] bank_data [2];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign bank_read[0] = key_read & ~read_bank;
  assign bank_read[1] = key_read & read_bank;
  assign bank_write[0] = key_valid & ~write_bank;
  assign bank_write[1] = key_valid & write_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    ksw_keybank u_bank (
      .core_clk(core_clk),
      .read_enable(bank_read[bank]),
      .read_address(key_pair),
      .write_enable(bank_write[bank]),
      .write_address(write_count),
      .write_data(key_data),
      .read_data(bank_data[bank])
    );
  end

  // read data register, key limbs only
  assign read_data = read_bank_1 ? bank_data[1] : bank_data[0];

  always_ff @(posedge core_clk) begin
    key_word <= {read_data[59:32], read_data[27:0]};
  end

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

  // one port: a bank is never read and written in one cycle
  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (checks_armed && bank_write[bank]) begin
        no_read_during_write: assert (!bank_read[bank]);
      end
    end
  end

endmodule
