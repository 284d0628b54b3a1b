// Valid/ready register slice with a skid register, so that both the forward
// path and the ready toward the sender are registered. The output register
// loads whenever it is empty or taken, from the skid register first. The
// output valid also clears on out_reset, which may lead reset_active.
module ksw_top_skid #(
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             reset_active,
  input  logic             out_reset,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             out_free;
  logic             out_load;
  logic             skid_load;
  logic             out_clk;
  logic             skid_clk;
  logic             taken;

  assign taken = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (skid_valid | taken);
  assign skid_load = ~out_free & taken;

  // control
  always_ff @(posedge core_clk) begin
    if (reset_active || out_reset) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | taken;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (taken) begin
        skid_valid <= 1'b1;
      end
      in_ready <= out_free | ~(skid_valid | taken);
    end
  end

  // data
  ksw_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  ksw_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_data <= skid_data;
    end else begin
      out_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
