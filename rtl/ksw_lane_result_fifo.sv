// Result FIFO with a two-entry output slice. Words enter from the mod-down
// multipliers and leave on the result stream. result_valid and result_data
// come from the slice registers, and result_ready only steers the slice's
// next state, so the FIFO pointers never wait on the port.
module ksw_lane_result_fifo (
  input  logic        core_clk,
  input  logic        reset_active,
  input  logic        scan_en,
  input  logic        push,
  input  logic [55:0] push_word,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data
);

  import ksw_pkg::*;

  localparam int ENTRIES = RESULT_DEPTH - 2;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(ENTRIES - 1);

  // pointers, each with a phase bit for full and empty
  logic                  pop;
  logic                  empty;
  logic                  full;
  logic [INDEX_BITS-1:0] write_index;
  logic                  write_phase;
  logic [INDEX_BITS-1:0] read_index;
  logic                  read_phase;
  logic                  write_pointer_clk;
  logic                  read_pointer_clk;

  assign empty = (write_index == read_index) & (write_phase == read_phase);
  assign full = (write_index == read_index) & (write_phase != read_phase);

  ksw_clock_gate u_write_pointer_gate (
    .clk(core_clk),
    .enable(push),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(write_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (reset_active) begin
      write_index <= '0;
      write_phase <= 1'b0;
    end else if (write_index == LAST_INDEX) begin
      write_index <= '0;
      write_phase <= ~write_phase;
    end else begin
      write_index <= write_index + 1'b1;
    end
  end

  ksw_clock_gate u_read_pointer_gate (
    .clk(core_clk),
    .enable(pop),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk) begin
    if (reset_active) begin
      read_index <= '0;
      read_phase <= 1'b0;
    end else if (read_index == LAST_INDEX) begin
      read_index <= '0;
      read_phase <= ~read_phase;
    end else begin
      read_index <= read_index + 1'b1;
    end
  end

  // entries, one gated register each, data only and not reset
  logic [55:0] entry [ENTRIES];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic        entry_clk;
    logic [55:0] word;

    ksw_clock_gate u_gate (
      .clk(core_clk),
      .enable(push && write_index == INDEX_BITS'(index)),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign entry[index] = word;
  end

  // output slice: main register drives the port, skid register catches one word
  logic        main_valid;
  logic [55:0] main_word;
  logic        skid_valid;
  logic [55:0] skid_word;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        main_clk;
  logic        skid_clk;

  assign pop = ~empty & ~skid_valid;
  assign main_free = ~main_valid | result_ready;
  assign main_load = main_free & (skid_valid | pop);
  assign skid_load = ~main_free & pop;

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | pop;
      end
      if (main_free) begin
        skid_valid <= 1'b0;
      end else if (pop) begin
        skid_valid <= 1'b1;
      end
    end
  end

  ksw_clock_gate u_main_gate (
    .clk(core_clk),
    .enable(main_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (skid_valid) begin
      main_word <= skid_word;
    end else begin
      main_word <= entry[read_index];
    end
  end

  ksw_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= entry[read_index];
  end

  assign result_valid = main_valid;
  assign result_data = {4'b0, main_word[55:28], 4'b0, main_word[27:0]};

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

  // the top's credits keep the FIFO from overflowing
  always_ff @(posedge core_clk) begin
    if (checks_armed && push && full) begin
      no_overflow: assert (pop);
    end
  end

endmodule
