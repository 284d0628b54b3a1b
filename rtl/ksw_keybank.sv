// One key bank, a single-port 256x64 macro
module ksw_keybank (
  input  logic        core_clk,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic       access;
  logic [7:0] address;

  assign access = read_enable | write_enable;
  assign address = write_enable ? write_address : read_address;

  fakeram_256x64 u_ram (
    .clk(core_clk),
    .ce_in(access),
    .we_in(write_enable),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
