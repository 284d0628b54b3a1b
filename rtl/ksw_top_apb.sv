// APB side of the bridge into the core domain, on apb_clk. An access is taken
// from the registered setup phase, its fields are held, and req is raised
// once the previous ack has fallen. The access ends on the synchronized ack,
// or with PSLVERR when the core domain is seen in reset. After such an error
// every access gets PSLVERR until ack is low and the core is out of reset.
module ksw_top_apb (
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [27:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        req,
  output logic [11:2] held_addr,
  output logic [27:0] held_wdata,
  output logic        held_write,
  output logic [3:0]  held_strb,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        core_up
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT_ACK
  } state_t;

  state_t      state;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:2] paddr_q;
  logic [27:0] pwdata_q;
  logic [3:0]  pstrb_q;
  logic        ack_sync;
  logic        core_up_sync;
  logic        recover;
  logic        core_lost;
  logic        pready_last;
  logic        answered;
  logic        new_access;

  // port registers
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
      pwrite_q <= 1'b0;
      paddr_q <= '0;
      pwdata_q <= '0;
      pstrb_q <= '0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
      pwrite_q <= apb_pwrite;
      paddr_q <= apb_paddr;
      pwdata_q <= apb_pwdata;
      pstrb_q <= apb_pstrb;
    end
  end

  // synchronizers
  // ack reads as high until it has been sampled, so that no req rises on a
  // reset value while the core may still hold ack from before an APB reset.
  ksw_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .data_in(ack),
    .data_out(ack_sync)
  );

  ksw_sync u_core_up_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .data_in(core_up),
    .data_out(core_up_sync)
  );

  assign core_lost = ~core_up_sync | recover;

  // A setup phase seen in IDLE starts an access. So does an access phase,
  // except in the two cycles after PREADY, when the port registers still hold
  // the access just answered: the master may have begun it while this domain
  // was still in reset, and APB cannot hold off a setup phase.
  assign answered = apb_pready | pready_last;
  assign new_access = psel_q && (!penable_q || !answered);

  // access
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      state <= IDLE;
      req <= 1'b0;
      recover <= 1'b0;
      held_addr <= '0;
      held_wdata <= '0;
      held_write <= 1'b0;
      held_strb <= '0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      pready_last <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      pready_last <= apb_pready;
      if (recover && !ack_sync && core_up_sync) begin
        recover <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (new_access) begin
            state <= PENDING;
            held_addr <= paddr_q;
            held_wdata <= pwdata_q;
            held_write <= pwrite_q;
            held_strb <= pstrb_q;
          end
        end

        PENDING: begin
          if (core_lost) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT_ACK;
            req <= 1'b1;
          end
        end

        WAIT_ACK: begin
          if (!core_up_sync) begin
            state <= IDLE;
            req <= 1'b0;
            recover <= 1'b1;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (ack_sync) begin
            state <= IDLE;
            req <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= ack_error;
            // The core answers an error with zero read data, so the data
            // takes no gate from ack_error, which would join two crossing
            // signals ahead of this register.
            apb_prdata <= ack_rdata;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
