// Key stream of one lane: port registers at the north edge, a fixed pipe with
// no back-pressure to the lane, and the flow control of the lane's two key
// banks. key_ready is high only while granted bank space is left, counting a
// word taken at the port in the current cycle.
module ksw_top_key (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        checks_enable,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        key_valid,
  output logic        key_ready,
  input  logic [63:0] key_data,

  input  logic        grant,
  input  logic        pass_start,
  output logic        bank_full,

  output logic        lane_valid,
  output logic [63:0] lane_data
);

  localparam int STAGES = ksw_pkg::KEY_PIPE - 1;

  logic              port_valid;
  logic [63:0]       port_data;
  logic              ready_last;
  logic              accept;
  logic [STAGES-1:1] stage_valid;
  logic              port_clk;
  logic [STAGES-1:1] stage_clk;
  logic [9:0]        space;
  logic [9:0]        space_next;
  logic [7:0]        fill;
  logic [1:0]        full_banks;
  logic              space_after_word;
  logic              space_without_word;

  // port registers
  ksw_clock_gate u_port_gate (
    .clk(core_clk),
    .enable(key_ready),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      port_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      port_valid <= key_valid;
      ready_last <= key_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= key_data;
  end

  assign accept = port_valid & ready_last;

  // pipe to the lane
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:1], accept};
    end
  end

  logic [STAGES-2:0] valid_chain;
  logic [63:0]       data_chain [STAGES];

  assign valid_chain = {stage_valid[STAGES-2:1], accept};
  assign data_chain[0] = port_data;

  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    ksw_clock_gate u_stage_gate (
      .clk(core_clk),
      .enable(valid_chain[stage-1]),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(stage_clk[stage])
    );

    logic [63:0] stage_data;

    always_ff @(posedge stage_clk[stage]) begin
      stage_data <= data_chain[stage-1];
    end

    assign data_chain[stage] = stage_data;
  end

  assign lane_valid = stage_valid[STAGES-1];
  assign lane_data = data_chain[STAGES-1];

  // granted space in words
  always_comb begin
    space_next = space;
    if (accept) begin
      space_next = space_next - 10'd1;
    end
    if (grant) begin
      space_next = space_next + 10'd256;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      space <= '0;
    end else begin
      space <= space_next;
    end
  end

  // next ready, counting only a word really taken in this cycle, as for the
  // digit port
  assign space_without_word = (space_next != 10'd0);
  assign space_after_word = (space_next > 10'd1);

  // port_reset asserts one edge before reset_active and releases with it, so
  // that no word is taken in a cycle in which the pipe is in reset.
  always_ff @(posedge core_clk) begin
    if (port_reset) begin
      key_ready <= 1'b0;
    end else if (key_valid && key_ready) begin
      key_ready <= space_after_word;
    end else begin
      key_ready <= space_without_word;
    end
  end

  // full banks not yet started
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      fill <= '0;
      full_banks <= '0;
    end else begin
      if (accept) begin
        fill <= fill + 8'd1;
      end
      if (accept && fill == 8'd255 && !pass_start) begin
        full_banks <= full_banks + 2'd1;
      end else if (pass_start && !(accept && fill == 8'd255)) begin
        full_banks <= full_banks - 2'd1;
      end
    end
  end

  assign bank_full = (full_banks != 2'd0);

  // checks
  always_ff @(posedge core_clk) begin
    if (checks_enable && !reset_active) begin
      assert (!accept || space != 10'd0)
        else $error("key word taken for lane with no free bank");
      assert (!pass_start || full_banks != 2'd0 || (accept && fill == 8'd255))
        else $error("digit pass started without a full key bank");
      assert (space <= 10'd512)
        else $error("key space over two banks");
    end
  end

endmodule
