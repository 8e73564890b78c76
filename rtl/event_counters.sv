// Status counters, each counting the events of its own clock domain.
module event_counters
  import rlb_pkg::*;
(
  input  logic                                       clk_core,
  input  logic                                       clk_half,
  input  logic                                       core_rst_n,
  input  logic                                       half_rst_n,
  input  logic [NUM_PORTS-1:0]                       crc_error,      // clk_core pulses
  input  logic [NUM_PORTS-1:0]                       header_error,
  input  logic [NUM_PORTS-1:0]                       frame_error,
  input  logic [NUM_PORTS-1:0]                       overflow,
  input  logic                                       rx_release,     // clk_half pulses
  input  logic                                       tx_accept,
  input  logic [1:0]                                 drop_old,
  input  logic [1:0]                                 drop_window,
  input  logic                                       rtx_request,
  output logic [NUM_COUNTERS-1:0][COUNTER_BITS-1:0]  counters
);

  logic [NUM_PORTS-1:0] crc_error_q;
  logic [NUM_PORTS-1:0] header_error_q;
  logic [NUM_PORTS-1:0] frame_error_q;
  logic [NUM_PORTS-1:0] overflow_q;
  logic                 rx_release_q;
  logic                 tx_accept_q;
  logic [1:0]           drop_old_q;
  logic [1:0]           drop_window_q;
  logic                 rtx_request_q;
  logic [2:0]           crc_error_count;
  logic [2:0]           header_error_count;
  logic [2:0]           frame_error_count;
  logic [2:0]           overflow_count;
  logic [COUNTER_BITS-1:0] crc_errors;
  logic [COUNTER_BITS-1:0] header_errors;
  logic [COUNTER_BITS-1:0] frame_errors;
  logic [COUNTER_BITS-1:0] overflows;
  logic [COUNTER_BITS-1:0] rx_flits;
  logic [COUNTER_BITS-1:0] tx_flits;
  logic [COUNTER_BITS-1:0] drops_old;
  logic [COUNTER_BITS-1:0] drops_window;
  logic [COUNTER_BITS-1:0] rtx_requests;
  logic                    rtx_requests_full;

  function automatic logic [2:0] ones(input logic [NUM_PORTS-1:0] bits);
    ones = '0;
    for (int index = 0; index < NUM_PORTS; index++) begin
      ones = ones + {2'b00, bits[index]};
    end
  endfunction

  // CLK_CORE COUNTERS
  // The events of a cycle are counted a cycle before they are added, so the
  // adders take a registered count and not the count logic as well
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      crc_error_q <= '0;
      header_error_q <= '0;
      frame_error_q <= '0;
      overflow_q <= '0;
      crc_error_count <= '0;
      header_error_count <= '0;
      frame_error_count <= '0;
      overflow_count <= '0;
      crc_errors <= '0;
      header_errors <= '0;
      frame_errors <= '0;
      overflows <= '0;
    end else begin
      crc_error_q <= crc_error;
      header_error_q <= header_error;
      frame_error_q <= frame_error;
      overflow_q <= overflow;
      crc_error_count <= ones(crc_error_q);
      header_error_count <= ones(header_error_q);
      frame_error_count <= ones(frame_error_q);
      overflow_count <= ones(overflow_q);
      crc_errors <= crc_errors + COUNTER_BITS'(crc_error_count);
      header_errors <= header_errors + COUNTER_BITS'(header_error_count);
      frame_errors <= frame_errors + COUNTER_BITS'(frame_error_count);
      overflows <= overflows + COUNTER_BITS'(overflow_count);
    end
  end

  // CLK_HALF COUNTERS
  // RTX_REQUESTS stops at all ones until a core-family reset clears it, so
  // that a wrap never hides a storm of requests. The others wrap.
  assign rtx_requests_full = &rtx_requests;

  always_ff @(posedge clk_half) begin
    if (!half_rst_n) begin
      rx_release_q <= 1'b0;
      tx_accept_q <= 1'b0;
      drop_old_q <= '0;
      drop_window_q <= '0;
      rtx_request_q <= 1'b0;
      rx_flits <= '0;
      tx_flits <= '0;
      drops_old <= '0;
      drops_window <= '0;
      rtx_requests <= '0;
    end else begin
      rx_release_q <= rx_release;
      tx_accept_q <= tx_accept;
      drop_old_q <= drop_old;
      drop_window_q <= drop_window;
      rtx_request_q <= rtx_request;
      rx_flits <= rx_flits + COUNTER_BITS'(rx_release_q);
      tx_flits <= tx_flits + COUNTER_BITS'(tx_accept_q);
      drops_old <= drops_old + COUNTER_BITS'(drop_old_q[0]) + COUNTER_BITS'(drop_old_q[1]);
      drops_window <= drops_window + COUNTER_BITS'(drop_window_q[0]) + COUNTER_BITS'(drop_window_q[1]);
      rtx_requests <= rtx_requests + COUNTER_BITS'(rtx_request_q & ~rtx_requests_full);
    end
  end

  // READ-BACK ORDER
  assign counters[COUNT_RX_CRC_ERRORS] = crc_errors;
  assign counters[COUNT_RX_HEADER_ERRORS] = header_errors;
  assign counters[COUNT_RX_FRAME_ERRORS] = frame_errors;
  assign counters[COUNT_RX_OVERFLOW] = overflows;
  assign counters[COUNT_RX_FLITS] = rx_flits;
  assign counters[COUNT_TX_FLITS] = tx_flits;
  assign counters[COUNT_RX_DROP_OLD] = drops_old;
  assign counters[COUNT_RX_DROP_WINDOW] = drops_window;
  assign counters[COUNT_RTX_REQUESTS] = rtx_requests;

endmodule
