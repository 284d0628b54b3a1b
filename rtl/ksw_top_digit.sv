// Digit input: port registers at the west edge and a small buffer in front of
// the sequencer. The port takes coefficients only for passes that have been
// opened, 128 for each opening, and only while the buffer has room for a word
// taken at the port in the current cycle.
module ksw_top_digit (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        checks_enable,
  input  logic        port_reset,
  input  logic        scan_en,

  input  logic        digit_valid,
  output logic        digit_ready,
  input  logic [31:0] digit_data,

  input  logic        open,
  input  logic        pop,
  output logic [3:0]  count,
  output logic [31:0] head
);

  localparam int DEPTH = ksw_pkg::DIGIT_BUFFER;
  localparam int INDEX = $clog2(DEPTH);

  logic             port_valid;
  logic [31:0]      port_data;
  logic             ready_last;
  logic             accept;
  logic             port_clk;
  logic [7:0]       allowance;
  logic [7:0]       allowance_next;
  logic [3:0]       count_next;
  logic [INDEX-1:0] write_index;
  logic [INDEX-1:0] read_index;
  logic [31:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic             room_after_word;
  logic             room_without_word;

  // port registers
  ksw_clock_gate u_port_gate (
    .clk(core_clk),
    .enable(digit_ready),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      port_valid <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      port_valid <= digit_valid;
      ready_last <= digit_ready;
    end
  end

  always_ff @(posedge port_clk) begin
    port_data <= digit_data;
  end

  assign accept = port_valid & ready_last;

  // buffer
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    ksw_clock_gate u_entry_gate (
      .clk(core_clk),
      .enable(accept && write_index == INDEX'(index)),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [31:0] entry_data;

    always_ff @(posedge entry_clk[index]) begin
      entry_data <= port_data;
    end

    assign entry[index] = entry_data;
  end

  assign head = entry[read_index];

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      write_index <= '0;
      read_index <= '0;
    end else begin
      if (accept) begin
        write_index <= write_index + INDEX'(1);
      end
      if (pop) begin
        read_index <= read_index + INDEX'(1);
      end
    end
  end

  // occupancy and allowance
  always_comb begin
    count_next = count;
    if (accept) begin
      count_next = count_next + 4'd1;
    end
    if (pop) begin
      count_next = count_next - 4'd1;
    end
    allowance_next = allowance;
    if (accept) begin
      allowance_next = allowance_next - 8'd1;
    end
    if (open) begin
      allowance_next = allowance_next + 8'd128;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      count <= '0;
      allowance <= '0;
    end else begin
      count <= count_next;
      allowance <= allowance_next;
    end
  end

  // next ready
  // Only a word that is really taken in this cycle (valid and ready) counts
  // against the room. Counting every ready cycle would make ready alternate at
  // the last slot, and a source with valid in the other phase would never meet
  // it.
  assign room_without_word = (count_next < 4'(DEPTH)) && (allowance_next != 8'd0);
  assign room_after_word = (count_next < 4'(DEPTH - 1)) && (allowance_next > 8'd1);

  // port_reset asserts one edge before reset_active and releases with it, so
  // that no word is taken in a cycle in which the buffer is in reset.
  always_ff @(posedge core_clk) begin
    if (port_reset) begin
      digit_ready <= 1'b0;
    end else if (digit_valid && digit_ready) begin
      digit_ready <= room_after_word;
    end else begin
      digit_ready <= room_without_word;
    end
  end

  // checks
  always_ff @(posedge core_clk) begin
    if (checks_enable && !reset_active) begin
      assert (!pop || count != 4'd0)
        else $error("digit buffer read while empty");
      assert (!open || allowance == 8'd0 || (allowance == 8'd1 && accept))
        else $error("digit pass opened before the previous one was taken");
    end
  end

endmodule
