// Properties of the status counters: RTX_REQUESTS stops at all ones and every other counter wraps.
module event_counters_props
  import rlb_pkg::*;
(
  input logic                 clk,
  input logic                 core_rst_n,
  input logic                 half_rst_n,
  input logic [NUM_PORTS-1:0] crc_error,
  input logic [NUM_PORTS-1:0] header_error,
  input logic [NUM_PORTS-1:0] frame_error,
  input logic [NUM_PORTS-1:0] overflow,
  input logic                 rx_release,
  input logic                 tx_accept,
  input logic [1:0]           drop_old,
  input logic [1:0]           drop_window,
  input logic                 rtx_request
);

  logic [NUM_COUNTERS-1:0][COUNTER_BITS-1:0] counters;

  // One clock serves both domains. The clk_half counters are judged on their own, and
  // the clk_core counters do not reach them.
  event_counters u_counters (
    .clk_core     (clk),
    .clk_half     (clk),
    .core_rst_n   (core_rst_n),
    .half_rst_n   (half_rst_n),
    .crc_error    (crc_error),
    .header_error (header_error),
    .frame_error  (frame_error),
    .overflow     (overflow),
    .rx_release   (rx_release),
    .tx_accept    (tx_accept),
    .drop_old     (drop_old),
    .drop_window  (drop_window),
    .rtx_request  (rtx_request),
    .counters     (counters)
  );

  // EVENTS AS THE COUNTERS SEE THEM
  // Every event is registered once, and the clk_core events are summed over the ports a
  // cycle later, before they reach a count. The start state is free, so a property is
  // judged only once these registers hold events of the run.
  logic [1:0]                  steps = 2'd0;
  logic [3:0][NUM_PORTS-1:0]   core_events_q;
  logic [3:0][2:0]             core_events;
  logic [4:0][2:0]             half_events;
  logic [3:0][NUM_PORTS-1:0]   core_inputs;
  logic [4:0][2:0]             half_inputs;
  int                          core_index [4];
  int                          half_index [5];

  assign core_inputs[0] = crc_error;
  assign core_inputs[1] = header_error;
  assign core_inputs[2] = frame_error;
  assign core_inputs[3] = overflow;
  assign core_index[0] = COUNT_RX_CRC_ERRORS;
  assign core_index[1] = COUNT_RX_HEADER_ERRORS;
  assign core_index[2] = COUNT_RX_FRAME_ERRORS;
  assign core_index[3] = COUNT_RX_OVERFLOW;
  assign half_inputs[0] = {2'b00, rx_release};
  assign half_inputs[1] = {2'b00, tx_accept};
  assign half_inputs[2] = {1'b0, drop_old[0]} + {1'b0, drop_old[1]};
  assign half_inputs[3] = {1'b0, drop_window[0]} + {1'b0, drop_window[1]};
  assign half_inputs[4] = {2'b00, rtx_request};
  assign half_index[0] = COUNT_RX_FLITS;
  assign half_index[1] = COUNT_TX_FLITS;
  assign half_index[2] = COUNT_RX_DROP_OLD;
  assign half_index[3] = COUNT_RX_DROP_WINDOW;
  assign half_index[4] = COUNT_RTX_REQUESTS;

  function automatic logic [2:0] ones(input logic [NUM_PORTS-1:0] bits);
    ones = '0;
    for (int index = 0; index < NUM_PORTS; index++) begin
      ones = ones + {2'b00, bits[index]};
    end
  endfunction

  always_ff @(posedge clk) begin
    if (steps != 2'd3) begin
      steps <= steps + 2'd1;
    end
    for (int counter = 0; counter < 4; counter++) begin
      core_events_q[counter] <= core_rst_n ? core_inputs[counter] : '0;
      core_events[counter] <= core_rst_n ? ones(core_events_q[counter]) : '0;
    end
    for (int counter = 0; counter < 5; counter++) begin
      half_events[counter] <= half_rst_n ? half_inputs[counter] : '0;
    end
  end

  // RTX_REQUESTS
  // It steps by each request until it is all ones, stays there while requests go on, and a
  // core-family reset clears it
  always_ff @(posedge clk) begin
    if (steps == 2'd3) begin
      if (!$past(half_rst_n)) begin
        rtx_requests_clear: assert (counters[COUNT_RTX_REQUESTS] == '0);
      end else if ($past(counters[COUNT_RTX_REQUESTS]) == '1) begin
        rtx_requests_stay: assert (counters[COUNT_RTX_REQUESTS] == '1);
      end else begin
        rtx_requests_step: assert (counters[COUNT_RTX_REQUESTS] == $past(counters[COUNT_RTX_REQUESTS]) + COUNTER_BITS'($past(half_events[4])));
      end
      full_and_requested: cover ($past(half_rst_n) && $past(counters[COUNT_RTX_REQUESTS]) == '1 && $past(half_events[4]) != '0);
      full_and_cleared: cover (!$past(half_rst_n) && $past(counters[COUNT_RTX_REQUESTS]) == '1);
    end
  end

  // EVERY OTHER COUNTER
  // Each steps by its events modulo 2^16, so it wraps, and its own domain's reset clears it
  always_ff @(posedge clk) begin
    if (steps == 2'd3) begin
      for (int counter = 0; counter < 4; counter++) begin
        if (!$past(core_rst_n)) begin
          assert (counters[core_index[counter]] == '0);
        end else begin
          assert (counters[core_index[counter]] == $past(counters[core_index[counter]]) + COUNTER_BITS'($past(core_events[counter])));
        end
      end
      for (int counter = 0; counter < 4; counter++) begin
        if (!$past(half_rst_n)) begin
          assert (counters[half_index[counter]] == '0);
        end else begin
          assert (counters[half_index[counter]] == $past(counters[half_index[counter]]) + COUNTER_BITS'($past(half_events[counter])));
        end
      end
      tx_flits_wrap: cover ($past(half_rst_n) && $past(counters[COUNT_TX_FLITS]) == '1 && $past(half_events[1]) != '0);
    end
  end

endmodule
