// APB3 slave on pclk that reaches the core-side registers by a toggle request.
module apb_regs
  import rlb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn_pclk,       // synchronized presetn
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [15:0] apb_pwdata,         // no register has wider fields
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst_n,         // core domain reset, clk_core timing
  output logic        request_toggle,
  output logic        request_write,
  output logic [4:0]  request_index,      // word address bits [6:2]
  output logic [15:0] request_wdata,
  input  logic        acknowledge_toggle, // clk_core timing
  input  logic [31:0] response_data,      // held while acknowledge_toggle is stable
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    PENDING,
    WAIT
  } state_t;

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [11:0] paddr_q;
  logic [15:0] pwdata_q;
  logic        core_rst_n_sync;
  logic        acknowledge_sync;
  logic        completed;
  logic        transfer_seen;
  logic [4:0]  index;
  logic        aligned;
  logic        id_access;
  logic        core_access;
  logic        outstanding;
  logic        issue;
  state_t      state;

  // PIN REGISTERS
  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // CROSSINGS FROM CLK_CORE
  rlb_sync u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  rlb_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge_toggle),
    .q   (acknowledge_sync)
  );

  // DECODE
  // The pin registers still show a transfer's access phase in the cycle of
  // its pready and in the cycle after, so these start nothing. Any other psel
  // starts a transfer, also an access phase whose setup fell while
  // presetn_pclk was still low after the pin rose. The master holds address
  // and data to the end, so the pin registers are decoded for the whole transfer.
  assign transfer_seen = psel_q & ~(penable_q & (apb_pready | completed));
  assign index = paddr_q[6:2];
  assign aligned = (paddr_q[11:7] == 5'd0) & (paddr_q[1:0] == 2'b00);
  assign id_access = aligned & (index == 5'd0);
  assign core_access = aligned & (((index >= 5'd1) & (index <= 5'd4)) |
                                  ((index >= 5'(FIRST_COUNTER_WORD)) & (index < 5'(FIRST_COUNTER_WORD + NUM_COUNTERS))));

  // A request stays outstanding until its acknowledge returns, even after a
  // core reset has ended the transfer, so a late acknowledge is never taken
  // for the next request's
  assign outstanding = request_toggle ^ acknowledge_sync;

  // TRANSFER
  always_comb begin
    issue = 1'b0;
    if (core_access && core_rst_n_sync && !outstanding) begin
      issue = ((state == IDLE) & transfer_seen) | (state == PENDING);
    end
  end

  // No presetn reset here, so that the access phase left in the pin registers
  // by an access that completes on the reset's edge starts nothing
  always_ff @(posedge pclk) begin
    completed <= apb_pready;
  end

  always_ff @(posedge pclk) begin
    if (!presetn_pclk) begin
      state <= IDLE;
      request_toggle <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      if (issue) begin
        request_toggle <= ~request_toggle;
      end

      case (state)
        IDLE: begin
          if (transfer_seen) begin
            if (!core_access) begin
              apb_pready <= 1'b1;
              apb_pslverr <= ~id_access;
              apb_prdata <= (id_access && !pwrite_q) ? ID_VALUE : '0;
            end else if (!core_rst_n_sync) begin
              apb_pready <= 1'b1;
              apb_pslverr <= 1'b1;
            end else if (issue) begin
              state <= WAIT;
            end else begin
              state <= PENDING;
            end
          end
        end

        PENDING: begin
          if (!core_rst_n_sync) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end else if (issue) begin
            state <= WAIT;
          end
        end

        WAIT: begin
          if (!outstanding) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= (request_write || response_error) ? '0 : response_data;
          end else if (!core_rst_n_sync) begin
            state <= IDLE;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // HELD REQUEST
  // Loaded with the toggle and held until the acknowledge returns, so the
  // core side reads it stable. This side sees presetn up to three pclk
  // cycles after the core side does, so a short pulse can clear the toggle
  // after the core side's settle window and have the held request carried
  // out again. The reset makes it a read, which changes nothing.
  always_ff @(posedge pclk) begin
    if (!presetn_pclk) begin
      request_write <= 1'b0;
    end else if (issue) begin
      request_write <= pwrite_q;
      request_index <= index;
      request_wdata <= pwdata_q;
    end
  end

endmodule
