// Key-switch unit: NUM_LANES lane partitions around a spine that holds the
// sequencer, the digit buffer, the correction unit, the command and
// correction broadcast, the key and result pipes and the APB register file.
// Every port is registered at the top's edge except clocks, resets and test.
// With KSW_TOP8 defined, the same source is the eight-lane derivative.
`ifdef KSW_TOP8
module ksw_top8 #(
  parameter int NUM_LANES = 8,
`else
module ksw_top #(
  parameter int NUM_LANES = 6,
`endif
  parameter int SCAN_CHAINS = 4 * NUM_LANES + 5
) (
  input  logic                      core_clk,
  input  logic                      apb_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                      core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                      apb_rst_n,

  input  logic                      digit_valid,
  output logic                      digit_ready,
  input  logic [31:0]               digit_data,

  input  logic [NUM_LANES-1:0]      key_valid,
  output logic [NUM_LANES-1:0]      key_ready,
  input  logic [64*NUM_LANES-1:0]   key_data,

  output logic [NUM_LANES-1:0]      result_valid,
  input  logic [NUM_LANES-1:0]      result_ready,
  output logic [64*NUM_LANES-1:0]   result_data,

  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  input  logic [3:0]                apb_pstrb,
  input  logic [2:0]                apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  input  logic                      scan_en,
  input  logic                      test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  import ksw_pkg::*;

  localparam int ROWS = (NUM_LANES + 1) / 2;
  localparam int UNIT_SEQ = 0;
  localparam int UNIT_DIGIT = 1;
  localparam int UNIT_CORR = 2;
  localparam int UNIT_BCAST = 3;
  localparam int UNIT_REGS = 4;
  localparam int UNIT_KEY = 5;
  localparam int UNIT_RESULT = 6;
  localparam int UNITS = 7;

  // resets
  logic             port_rst_n;
  logic [UNITS-1:0] unit_rst_n;
  logic [ROWS-1:0]  row_rst_n;
  logic             apb_reset_n;
  logic             port_reset;
  logic [UNITS-1:0] unit_reset;

  ksw_top_reset #(
    .UNITS(UNITS),
    .ROWS(ROWS)
  ) u_reset (
    .core_clk(core_clk),
    .apb_clk(apb_clk),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .test_mode(test_mode),
    .port_rst_n(port_rst_n),
    .unit_rst_n(unit_rst_n),
    .row_rst_n(row_rst_n),
    .apb_rst_sync_n(apb_reset_n)
  );

  assign port_reset = ~port_rst_n;
  assign unit_reset = ~unit_rst_n;

  // APB bridge
  logic        req;
  logic [11:2] held_addr;
  logic [27:0] held_wdata;
  logic        held_write;
  logic [3:0]  held_strb;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        core_up;

  ksw_top_apb u_apb (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr[11:2]),
    .apb_pwdata(apb_pwdata[27:0]),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .req(req),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .held_write(held_write),
    .held_strb(held_strb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_up(core_up)
  );

  // register file
  logic                 busy;
  logic                 run_done;
  logic                 start;
  logic [3:0]           digits;
  logic [15:0]          tiles;
  logic [19:0]          plain_t;
  logic [27:0]          t_inverse;
  logic [27:0]          modulus_p;
  logic [27:0]          modulus_p_inv;
  logic [NUM_LANES-1:0] cfg_valid;
  logic [2:0]           cfg_addr;
  logic [27:0]          cfg_data;

  ksw_top_regs #(
    .NUM_LANES(NUM_LANES)
  ) u_regs (
    .core_clk(core_clk),
    .reset_active(unit_reset[UNIT_REGS]),
    .scan_en(scan_en),
    .req(req),
    .held_addr(held_addr),
    .held_wdata(held_wdata),
    .held_write(held_write),
    .held_strb(held_strb),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .core_up(core_up),
    .busy(busy),
    .run_done(run_done),
    .start(start),
    .digits(digits),
    .tiles(tiles),
    .plain_t(plain_t),
    .t_inverse(t_inverse),
    .modulus_p(modulus_p),
    .modulus_p_inv(modulus_p_inv),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // digit input
  logic        digit_open;
  logic        digit_pop;
  logic [3:0]  digit_count;
  logic [31:0] digit_head;

  // Checks in the units run only while core_rst_n is high, since a
  // simulation may start from any register state and the reset pin is low
  // from the start. The signal drives nothing but assertions.
  logic checks_enable;

  assign checks_enable = core_rst_n;

  ksw_top_digit u_digit (
    .core_clk(core_clk),
    .reset_active(unit_reset[UNIT_DIGIT]),
    .checks_enable(checks_enable),
    .port_reset(port_reset),
    .scan_en(scan_en),
    .digit_valid(digit_valid),
    .digit_ready(digit_ready),
    .digit_data(digit_data),
    .open(digit_open),
    .pop(digit_pop),
    .count(digit_count),
    .head(digit_head)
  );

  // key streams
  logic                 key_grant;
  logic [KEY_KAPPA-1:1] grant_delay;
  logic                 pass_start;
  logic [NUM_LANES-1:0] bank_full;
  logic                 bank_ready;
  logic [NUM_LANES-1:0] lane_key_valid;
  logic [63:0]          lane_key_data [NUM_LANES];

  always_ff @(posedge core_clk) begin
    if (unit_reset[UNIT_KEY]) begin
      grant_delay <= '0;
      bank_ready <= 1'b0;
    end else begin
      grant_delay <= {grant_delay[KEY_KAPPA-2:1], key_grant};
      bank_ready <= &bank_full;
    end
  end

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_key
    ksw_top_key u_key (
      .core_clk(core_clk),
      .reset_active(unit_reset[UNIT_KEY]),
      .checks_enable(checks_enable),
      .port_reset(port_reset),
      .scan_en(scan_en),
      .key_valid(key_valid[lane]),
      .key_ready(key_ready[lane]),
      .key_data(key_data[64*lane +: 64]),
      .grant(grant_delay[KEY_KAPPA-1]),
      .pass_start(pass_start),
      .bank_full(bank_full[lane]),
      .lane_valid(lane_key_valid[lane]),
      .lane_data(lane_key_data[lane])
    );
  end

  // results
  logic [NUM_LANES-1:0] lane_result_valid;
  logic [NUM_LANES-1:0] lane_result_ready;
  logic [63:0]          lane_result_data [NUM_LANES];
  logic [NUM_LANES-1:0] credit_return;
  logic [NUM_LANES-1:0] result_empty;
  logic                 pipes_empty;

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_result
    ksw_top_result u_result (
      .core_clk(core_clk),
      .reset_active(unit_reset[UNIT_RESULT]),
      .port_reset(port_reset),
      .scan_en(scan_en),
      .lane_valid(lane_result_valid[lane]),
      .lane_ready(lane_result_ready[lane]),
      .lane_data(lane_result_data[lane]),
      .result_valid(result_valid[lane]),
      .result_ready(result_ready[lane]),
      .result_data(result_data[64*lane +: 64]),
      .credit_return(credit_return[lane]),
      .empty(result_empty[lane])
    );
  end

  always_ff @(posedge core_clk) begin
    if (unit_reset[UNIT_RESULT]) begin
      pipes_empty <= 1'b0;
    end else begin
      pipes_empty <= &result_empty;
    end
  end

  // sequencer
  logic        cmd_valid;
  logic        cmd_down;
  logic        cmd_first;
  logic [7:0]  cmd_pair;
  logic [31:0] cmd_digit;
  logic        lead_valid;
  logic [6:0]  lead_coef;

  ksw_top_seq #(
    .NUM_LANES(NUM_LANES)
  ) u_seq (
    .core_clk(core_clk),
    .reset_active(unit_reset[UNIT_SEQ]),
    .checks_enable(checks_enable),
    .start(start),
    .digits(digits),
    .tiles(tiles),
    .busy(busy),
    .run_done(run_done),
    .digit_count(digit_count),
    .digit_head(digit_head),
    .digit_pop(digit_pop),
    .digit_open(digit_open),
    .bank_ready(bank_ready),
    .key_grant(key_grant),
    .pass_start(pass_start),
    .credit_return(credit_return),
    .pipes_empty(pipes_empty),
    .cmd_valid(cmd_valid),
    .cmd_down(cmd_down),
    .cmd_first(cmd_first),
    .cmd_pair(cmd_pair),
    .cmd_digit(cmd_digit),
    .lead_valid(lead_valid),
    .lead_coef(lead_coef)
  );

  // correction unit
  logic        lead_out_valid;
  logic [55:0] lead_out_data;
  logic [95:0] corr_data;
  logic        corr_loaded;

  ksw_top_corr u_corr (
    .core_clk(core_clk),
    .reset_active(unit_reset[UNIT_CORR]),
    .scan_en(scan_en),
    .lead_valid(lead_out_valid),
    .lead_data(lead_out_data),
    .modulus_p(modulus_p),
    .modulus_p_inv(modulus_p_inv),
    .plain_t(plain_t),
    .t_inverse(t_inverse),
    .corr_data(corr_data),
    .corr_loaded(corr_loaded)
  );

  // broadcast
  logic [NUM_LANES-1:0] lane_cmd_valid;
  logic [NUM_LANES-1:0] lane_cmd_down;
  logic [NUM_LANES-1:0] lane_cmd_first;
  logic [7:0]           lane_cmd_pair [NUM_LANES];
  logic [31:0]          lane_cmd_digit [NUM_LANES];
  logic                 lane_lead_valid;
  logic [6:0]           lane_lead_coef;
  logic [95:0]          lane_corr_data [NUM_LANES];

  ksw_top_bcast #(
    .NUM_LANES(NUM_LANES)
  ) u_bcast (
    .core_clk(core_clk),
    .reset_active(unit_reset[UNIT_BCAST]),
    .scan_en(scan_en),
    .cmd_valid(cmd_valid),
    .cmd_down(cmd_down),
    .cmd_first(cmd_first),
    .cmd_pair(cmd_pair),
    .cmd_digit(cmd_digit),
    .lead_valid(lead_valid),
    .lead_coef(lead_coef),
    .corr_data(corr_data),
    .corr_loaded(corr_loaded),
    .lane_cmd_valid(lane_cmd_valid),
    .lane_cmd_down(lane_cmd_down),
    .lane_cmd_first(lane_cmd_first),
    .lane_cmd_pair(lane_cmd_pair),
    .lane_cmd_digit(lane_cmd_digit),
    .lane_lead_valid(lane_lead_valid),
    .lane_lead_coef(lane_lead_coef),
    .lane_corr_data(lane_corr_data)
  );

  // lanes, of which only lane 0 drives its lead output
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LANES-1:0] lane_lead_out_valid;
  logic [55:0]          lane_lead_out_data [NUM_LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    ksw_lane u_lane (
      .core_clk(core_clk),
      .core_rst_n(row_rst_n[lane / 2]),
      .lead_lane(lane == 0),
      .cmd_valid(lane_cmd_valid[lane]),
      .cmd_down(lane_cmd_down[lane]),
      .cmd_first(lane_cmd_first[lane]),
      .cmd_pair(lane_cmd_pair[lane]),
      .cmd_digit(lane_cmd_digit[lane]),
      .lead_valid(lane == 0 ? lane_lead_valid : 1'b0),
      .lead_coef(lane == 0 ? lane_lead_coef : 7'd0),
      .lead_out_valid(lane_lead_out_valid[lane]),
      .lead_out_data(lane_lead_out_data[lane]),
      .corr_data(lane_corr_data[lane]),
      .cfg_valid(cfg_valid[lane]),
      .cfg_addr(cfg_addr),
      .cfg_data(cfg_data),
      .key_valid(lane_key_valid[lane]),
      .key_data(lane_key_data[lane]),
      .result_valid(lane_result_valid[lane]),
      .result_ready(lane_result_ready[lane]),
      .result_data(lane_result_data[lane]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_in[4*lane +: 4]),
      .scan_out(scan_out[4*lane +: 4])
    );
  end

  assign lead_out_valid = lane_lead_out_valid[0];
  assign lead_out_data = lane_lead_out_data[0];

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:4*NUM_LANES] = '0;

endmodule
