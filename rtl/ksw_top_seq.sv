// Sequencer: runs DIGITS digit passes and one mod-down pass for each tile.
// A digit pass issues its 256 pairs in order once its key bank is full in
// every lane; its tail commit releases the key bank and opens the digit port
// for the next pass. The run's first pass is opened once its bank is full,
// T_COMMIT + 1 cycles before it may start, as every later pass is. The
// mod-down pass sends lead reads to lane 0 at most every second cycle, while
// result credits allow, and replays each lead as the (c, a) and (c, b) main
// commands D_LEAD cycles later.
module ksw_top_seq #(
  parameter int NUM_LANES = 6
) (
  input  logic                 core_clk,
  input  logic                 reset_active,
  input  logic                 checks_enable,

  input  logic                 start,
  input  logic [3:0]           digits,
  input  logic [15:0]          tiles,
  output logic                 busy,
  output logic                 run_done,

  input  logic [3:0]           digit_count,
  input  logic [31:0]          digit_head,
  output logic                 digit_pop,
  output logic                 digit_open,

  input  logic                 bank_ready,
  output logic                 key_grant,
  output logic                 pass_start,

  input  logic [NUM_LANES-1:0] credit_return,
  input  logic                 pipes_empty,

  output logic                 cmd_valid,
  output logic                 cmd_down,
  output logic                 cmd_first,
  output logic [7:0]           cmd_pair,
  output logic [31:0]          cmd_digit,
  output logic                 lead_valid,
  output logic [6:0]           lead_coef
);

  import ksw_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    DIGIT,
    DOWN,
    DRAIN
  } state_t;

  localparam logic [7:0] COMMIT = 8'(COMMIT_PAIR);
  localparam logic [7:0] DOWN_COMMIT = 8'(DOWN_COMMIT_PAIR);
  localparam logic [3:0] COMMIT_NEED = 4'(COEFS - COMMIT_PAIR / 2);
  localparam logic [5:0] CREDITS = 6'(RESULT_DEPTH);

  state_t      state;
  logic [15:0] tile;
  logic [3:0]  digit;
  logic [7:0]  pair;
  logic [3:0]  gap;
  logic [7:0]  lead_count;
  logic        lead_recent;
  logic [D_LEAD-1:1] lead_delay;
  logic [1:0]  grant_pending;
  logic [15:0] grant_tile;
  logic [3:0]  grant_digit;
  logic [5:0]  credit [NUM_LANES];

  logic        last_digit;
  logic        last_tile;
  logic        digit_issue;
  logic        main_a_issue;
  logic        main_b_issue;
  logic        lead_issue;
  logic        credits_ok;
  logic        credits_full;
  logic        commit;
  logic        grant_fire;

  assign last_digit = (digit == digits - 4'd1);
  assign last_tile = (tile == tiles - 16'd1);

  // digit pass issue
  always_comb begin
    digit_issue = 1'b0;
    if (state == DIGIT) begin
      if (pair == 8'd0) begin
        digit_issue = bank_ready && digit_count != 4'd0 && gap == 4'd0;
      end else if (pair == COMMIT) begin
        digit_issue = (digit_count >= COMMIT_NEED);
      end else if (pair > COMMIT || pair[0]) begin
        digit_issue = 1'b1;
      end else begin
        digit_issue = (digit_count != 4'd0);
      end
    end
  end

  assign digit_pop = digit_issue & pair[0];

  // mod-down streams
  always_comb begin
    credits_ok = (credit[0] != 6'd0);
    credits_full = (credit[0] == CREDITS);
    for (int lane = 1; lane < NUM_LANES; lane++) begin
      credits_ok = credits_ok && (credit[lane] >= 6'd2);
      credits_full = credits_full && (credit[lane] == CREDITS);
    end
  end

  assign lead_issue = (state == DOWN) && gap == 4'd0 && !lead_count[7] && !lead_recent && credits_ok;
  assign main_a_issue = lead_delay[D_LEAD-1];
  assign main_b_issue = cmd_valid && cmd_down && !cmd_pair[0];

  assign commit = (digit_issue || main_a_issue || main_b_issue) && pair == COMMIT;

  // command issue register
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      cmd_valid <= 1'b0;
      cmd_down <= 1'b0;
      cmd_first <= 1'b0;
      cmd_pair <= '0;
      cmd_digit <= '0;
    end else begin
      cmd_valid <= digit_issue || main_a_issue || main_b_issue;
      cmd_down <= main_a_issue || main_b_issue;
      cmd_first <= digit_issue && digit == 4'd0;
      cmd_pair <= pair;
      if (digit_issue) begin
        cmd_digit <= digit_head;
      end else begin
        cmd_digit <= '0;
      end
    end
  end

  // lead issue register and its replay
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      lead_valid <= 1'b0;
      lead_coef <= '0;
      lead_recent <= 1'b0;
      lead_delay <= '0;
    end else begin
      lead_valid <= lead_issue;
      if (lead_issue) begin
        lead_coef <= lead_count[6:0];
      end
      lead_recent <= lead_issue;
      lead_delay <= {lead_delay[D_LEAD-2:1], lead_valid};
    end
  end

  // pass state
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      state <= IDLE;
      busy <= 1'b0;
      run_done <= 1'b0;
      tile <= '0;
      digit <= '0;
      pair <= '0;
      gap <= '0;
      lead_count <= '0;
      pass_start <= 1'b0;
      digit_open <= 1'b0;
    end else begin
      run_done <= 1'b0;
      pass_start <= digit_issue && pair == 8'd0;
      digit_open <= 1'b0;
      if (gap != 4'd0) begin
        gap <= gap - 4'd1;
      end
      if (lead_issue) begin
        lead_count <= lead_count + 8'd1;
      end
      if (digit_issue || main_a_issue || main_b_issue) begin
        pair <= pair + 8'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            state <= FILL;
            busy <= 1'b1;
            tile <= '0;
            digit <= '0;
            pair <= '0;
          end
        end

        FILL: begin
          if (bank_ready) begin
            state <= DIGIT;
            gap <= 4'(T_COMMIT);
            digit_open <= 1'b1;
          end
        end

        DIGIT: begin
          if (digit_issue && pair == COMMIT && !last_digit) begin
            digit_open <= 1'b1;
          end
          if (digit_issue && pair == 8'd255) begin
            if (last_digit) begin
              state <= DOWN;
              gap <= 4'(LEAD_GAP - 1);
              lead_count <= '0;
            end else begin
              digit <= digit + 4'd1;
            end
          end
        end

        DOWN: begin
          if ((main_a_issue || main_b_issue) && pair == DOWN_COMMIT && !last_tile) begin
            digit_open <= 1'b1;
          end
          if (main_b_issue && pair == 8'd255) begin
            if (last_tile) begin
              state <= DRAIN;
            end else begin
              state <= DIGIT;
              gap <= 4'(TILE_GAP - 1);
              tile <= tile + 16'd1;
              digit <= '0;
            end
          end
        end

        DRAIN: begin
          if (credits_full && pipes_empty) begin
            state <= IDLE;
            busy <= 1'b0;
            run_done <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // key bank grants: two at start, one at each digit pass's tail commit
  assign grant_fire = (grant_pending != 2'd0 || (state == DIGIT && commit)) && grant_tile != tiles;

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      key_grant <= 1'b0;
      grant_pending <= '0;
      grant_tile <= '0;
      grant_digit <= '0;
    end else begin
      key_grant <= grant_fire;
      if (state == IDLE && start) begin
        grant_pending <= 2'd2;
        grant_tile <= '0;
        grant_digit <= '0;
      end else begin
        if (grant_pending != 2'd0) begin
          grant_pending <= grant_pending - 2'd1;
        end
        if (grant_fire) begin
          if (grant_digit == digits - 4'd1) begin
            grant_digit <= '0;
            grant_tile <= grant_tile + 16'd1;
          end else begin
            grant_digit <= grant_digit + 4'd1;
          end
        end
      end
    end
  end

  // result credits
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_credit
    localparam logic [5:0] RESERVE = (lane == 0) ? 6'd1 : 6'd2;

    always_ff @(posedge core_clk) begin
      if (reset_active) begin
        credit[lane] <= CREDITS;
      end else begin
        credit[lane] <= credit[lane] - (lead_issue ? RESERVE : 6'd0) + {5'd0, credit_return[lane]};
      end
    end

    always_ff @(posedge core_clk) begin
      if (checks_enable && !reset_active) begin
        assert (!lead_issue || credit[lane] >= RESERVE)
          else $error("result credits of lane %0d below zero", lane);
        assert (credit[lane] + {5'd0, credit_return[lane]} <= CREDITS)
          else $error("result credits of lane %0d over the buffer depth", lane);
      end
    end
  end

  // checks
  always_ff @(posedge core_clk) begin
    if (checks_enable && !reset_active) begin
      assert (!main_a_issue || ({1'b0, pair[7:1]} < lead_count && state == DOWN))
        else $error("main command issued without its lead read");
      assert (!(main_a_issue && digit_issue))
        else $error("main and digit pass issue in one cycle");
      assert (!(grant_pending != 2'd0 && state == DIGIT && commit))
        else $error("start grant and commit grant in one cycle");
    end
  end

endmodule
