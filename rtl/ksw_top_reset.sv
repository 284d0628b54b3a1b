// Reset synchronizers for both domains and the registered core reset tree.
// Every branch leaves reset on the same edge. On entry the stream ports' ready
// and valid registers lead the top's units by one edge, and these lead the
// lanes by one edge, so that no port takes or gives a word in a cycle in which
// any logic behind it is in reset.
module ksw_top_reset #(
  parameter int UNITS = 1,
  parameter int ROWS = 3
) (
  input  logic             core_clk,
  input  logic             apb_clk,
  input  logic             core_rst_n,
  input  logic             apb_rst_n,
  input  logic             test_mode,
  output logic             port_rst_n,
  output logic [UNITS-1:0] unit_rst_n,
  output logic [ROWS-1:0]  row_rst_n,
  output logic             apb_rst_sync_n
);

  logic core_rst_sync_n;
  logic root_rst_n;
  logic spine_rst_n;

  // synchronizers
  ksw_reset_sync u_core_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_sync_n)
  );

  ksw_reset_sync u_apb_sync (
    .clk(apb_clk),
    .arst_n(apb_rst_n),
    .test_mode(test_mode),
    .rst_n(apb_rst_sync_n)
  );

  // core tree
  always_ff @(posedge core_clk) begin
    root_rst_n <= core_rst_sync_n;
  end

  // The lanes register their reset once more at their input. The top's
  // branches assert from earlier stages and release through the spine stage.
  always_ff @(posedge core_clk) begin
    spine_rst_n <= root_rst_n;
    port_rst_n <= core_rst_sync_n & root_rst_n & spine_rst_n;
    unit_rst_n <= {UNITS{root_rst_n & spine_rst_n}};
    row_rst_n <= {ROWS{root_rst_n}};
  end

endmodule
