// Core side of the APB bridge and the register file. The core acts only on a
// rising req that it has seen low since its own reset ended, takes the held
// access fields, decodes them in one cycle and performs the access in the
// next, then holds ack with the read data until req falls. Every constant
// write is also sent to the lane that owns the modulus.
module ksw_top_regs #(
  parameter int NUM_LANES = 6
) (
  input  logic                 core_clk,
  input  logic                 reset_active,
  input  logic                 scan_en,

  input  logic                 req,
  input  logic [11:2]          held_addr,
  input  logic [27:0]          held_wdata,
  input  logic                 held_write,
  input  logic [3:0]           held_strb,
  output logic                 ack,
  output logic [31:0]          ack_rdata,
  output logic                 ack_error,
  output logic                 core_up,

  input  logic                 busy,
  input  logic                 run_done,
  output logic                 start,
  output logic [3:0]           digits,
  output logic [15:0]          tiles,
  output logic [19:0]          plain_t,
  output logic [27:0]          t_inverse,
  output logic [27:0]          modulus_p,
  output logic [27:0]          modulus_p_inv,

  output logic [NUM_LANES-1:0] cfg_valid,
  output logic [2:0]           cfg_addr,
  output logic [27:0]          cfg_data
);

  localparam int MODULI = 2 * NUM_LANES;
  localparam logic [31:0] ID_VALUE = {16'h4B53, 8'h01, 8'(NUM_LANES)};

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    EXECUTE,
    ACK
  } state_t;

  typedef enum logic [2:0] {
    REG_ID,
    REG_CTRL,
    REG_STATUS,
    REG_DIGITS,
    REG_TILES,
    REG_T,
    REG_TINV,
    REG_MODULUS
  } select_t;

  state_t      state;
  logic        req_sync;
  logic        armed;
  logic [11:2] access_addr;
  logic [27:0] access_wdata;
  logic        access_write;
  logic [3:0]  access_strb;
  logic        access_clk;
  logic        capture;
  select_t     select;
  logic [3:0]  modulus;
  logic [1:0]  field;
  logic        address_bad;
  logic        write_ok;
  logic        done;
  logic [27:0] q_value [MODULI];
  logic [27:0] qinv_value [MODULI];
  logic [27:0] pinv_value [MODULI];

  // request
  // req reads as high until it has been sampled, so that a req still high
  // from an access cut by a core reset never counts as seen low.
  ksw_sync #(
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk(core_clk),
    .rst_n(~reset_active),
    .data_in(req),
    .data_out(req_sync)
  );

  assign capture = (state == IDLE) && req_sync && armed;

  // held fields, stable while req is high
  ksw_clock_gate u_access_gate (
    .clk(core_clk),
    .enable(capture),
    .reset_active(reset_active),
    .scan_en(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (reset_active) begin
      access_addr <= '0;
      access_wdata <= '0;
      access_write <= 1'b0;
      access_strb <= '0;
    end else begin
      access_addr <= held_addr;
      access_wdata <= held_wdata;
      access_write <= held_write;
      access_strb <= held_strb;
    end
  end

  // decode
  logic    decode_bad;
  select_t decode_select;

  always_comb begin
    decode_bad = 1'b0;
    decode_select = REG_MODULUS;
    if (access_addr[11:8] == 4'h1) begin
      decode_bad = (access_addr[3:2] == 2'd3) || (32'(access_addr[7:4]) >= MODULI);
    end else if (access_addr[11:5] == 7'd0 && access_addr[4:2] != 3'd7) begin
      decode_select = select_t'(access_addr[4:2]);
    end else begin
      decode_bad = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      select <= REG_ID;
      modulus <= '0;
      field <= '0;
      address_bad <= 1'b0;
    end else if (state == DECODE) begin
      select <= decode_select;
      modulus <= access_addr[7:4];
      field <= access_addr[3:2];
      address_bad <= decode_bad;
    end
  end

  // write checks
  always_comb begin
    write_ok = !address_bad && access_strb == 4'hF;
    case (select)
      REG_ID: begin
        write_ok = 1'b0;
      end
      REG_STATUS: begin
      end
      REG_DIGITS: begin
        write_ok = write_ok && !busy && access_wdata[3:0] != 4'd0 && 32'(access_wdata[3:0]) < MODULI;
      end
      REG_TILES: begin
        write_ok = write_ok && !busy && access_wdata[15:0] != 16'd0;
      end
      default: begin
        write_ok = write_ok && !busy;
      end
    endcase
  end

  logic write_strobe;

  assign write_strobe = (state == EXECUTE) && access_write && write_ok;

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (select)
      REG_ID: begin
        read_data = ID_VALUE;
      end
      // DONE is read from run_done in the cycle in which busy has fallen and
      // done is not yet set, so that no read sees both bits clear.
      REG_STATUS: begin
        read_data = {30'd0, done | run_done, busy};
      end
      REG_DIGITS: begin
        read_data = {28'd0, digits};
      end
      REG_TILES: begin
        read_data = {16'd0, tiles};
      end
      REG_T: begin
        read_data = {12'd0, plain_t};
      end
      REG_TINV: begin
        read_data = {4'd0, t_inverse};
      end
      REG_MODULUS: begin
        if (field == 2'd0) begin
          read_data = {4'd0, q_value[modulus]};
        end else if (field == 2'd1) begin
          read_data = {4'd0, qinv_value[modulus]};
        end else begin
          read_data = {4'd0, pinv_value[modulus]};
        end
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // handshake
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      state <= IDLE;
      armed <= 1'b0;
      ack <= 1'b0;
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
      case (state)
        IDLE: begin
          if (!req_sync) begin
            armed <= 1'b1;
          end
          if (capture) begin
            state <= DECODE;
            armed <= 1'b0;
          end
        end

        DECODE: begin
          state <= EXECUTE;
        end

        EXECUTE: begin
          state <= ACK;
          ack <= 1'b1;
        end

        ACK: begin
          if (!req_sync) begin
            state <= IDLE;
            armed <= 1'b1;
            ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // answer
  // The read data and error flag are written with ack and are kept through a
  // core reset. The APB side can still take them after the reset has cleared
  // ack, for an access that the core performed before it, and must then see
  // that access's own answer.
  always_ff @(posedge core_clk) begin
    if (state == EXECUTE) begin
      if (access_write) begin
        ack_error <= !write_ok;
        ack_rdata <= '0;
      end else begin
        ack_error <= address_bad;
        ack_rdata <= address_bad ? 32'd0 : read_data;
      end
    end
  end

  // run control
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      start <= 1'b0;
      done <= 1'b0;
    end else begin
      start <= write_strobe && select == REG_CTRL && access_wdata[0];
      if (run_done) begin
        done <= 1'b1;
      end else if (write_strobe && select == REG_STATUS && access_wdata[1]) begin
        done <= 1'b0;
      end
    end
  end

  // run registers
  logic [3:0] run_clk;

  for (genvar index = 0; index < 4; index++) begin : g_run_gate
    ksw_clock_gate u_gate (
      .clk(core_clk),
      .enable(write_strobe && select == select_t'(index + 3)),
      .reset_active(reset_active),
      .scan_en(scan_en),
      .gated_clk(run_clk[index])
    );
  end

  always_ff @(posedge run_clk[0]) begin
    if (reset_active) begin
      digits <= 4'd1;
    end else begin
      digits <= access_wdata[3:0];
    end
  end

  always_ff @(posedge run_clk[1]) begin
    if (reset_active) begin
      tiles <= 16'd1;
    end else begin
      tiles <= access_wdata[15:0];
    end
  end

  always_ff @(posedge run_clk[2]) begin
    if (reset_active) begin
      plain_t <= '0;
    end else begin
      plain_t <= access_wdata[19:0];
    end
  end

  always_ff @(posedge run_clk[3]) begin
    if (reset_active) begin
      t_inverse <= '0;
    end else begin
      t_inverse <= access_wdata[27:0];
    end
  end

  // modulus constants
  for (genvar index = 0; index < MODULI; index++) begin : g_modulus
    logic [2:0]  field_clk;
    logic        selected;
    logic [27:0] q_register;
    logic [27:0] qinv_register;
    logic [27:0] pinv_register;

    assign selected = write_strobe && select == REG_MODULUS && modulus == 4'(index);

    for (genvar kind = 0; kind < 3; kind++) begin : g_field
      ksw_clock_gate u_gate (
        .clk(core_clk),
        .enable(selected && field == 2'(kind)),
        .reset_active(reset_active),
        .scan_en(scan_en),
        .gated_clk(field_clk[kind])
      );
    end

    always_ff @(posedge field_clk[0]) begin
      if (reset_active) begin
        q_register <= '0;
      end else begin
        q_register <= access_wdata[27:0];
      end
    end

    assign q_value[index] = q_register;

    always_ff @(posedge field_clk[1]) begin
      if (reset_active) begin
        qinv_register <= '0;
      end else begin
        qinv_register <= access_wdata[27:0];
      end
    end

    assign qinv_value[index] = qinv_register;

    always_ff @(posedge field_clk[2]) begin
      if (reset_active) begin
        pinv_register <= '0;
      end else begin
        pinv_register <= access_wdata[27:0];
      end
    end

    assign pinv_value[index] = pinv_register;
  end

  assign modulus_p = q_value[1];
  assign modulus_p_inv = qinv_value[1];

  // constant forwarding to the lanes
  always_ff @(posedge core_clk) begin
    if (reset_active) begin
      cfg_valid <= '0;
      cfg_addr <= '0;
      cfg_data <= '0;
    end else begin
      cfg_valid <= '0;
      if (write_strobe && select == REG_MODULUS) begin
        cfg_valid[modulus[3:1]] <= 1'b1;
        cfg_addr <= {modulus[0], field};
        cfg_data <= access_wdata[27:0];
      end
    end
  end

endmodule
