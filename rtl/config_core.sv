// Core-side registers: the configuration in force and the read-back of the counters.
module config_core
  import rlb_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,              // core domain reset
  input  logic                               rst_n_sync,         // synchronized rst_n, ahead of the sequencer
  input  logic                               presetn,            // asynchronous
  input  logic                               request_toggle,     // pclk timing
  input  logic                               request_write,      // held by the APB side
  input  logic [4:0]                         request_index,
  input  logic [15:0]                        request_wdata,
  output logic                               acknowledge_toggle,
  output logic [31:0]                        response_data,
  output logic                               response_error,
  input  logic [NUM_COUNTERS-1:0][COUNTER_BITS-1:0] counters,
  output logic [PEER_FIELD-1:0]              cfg_node,
  output logic [TIMER_BITS-1:0]              cfg_gap_timeout,
  output logic [NUM_PORTS-1:0]               cfg_port_enable,
  output logic [NUM_PORTS-1:0]               cfg_rx_mask,
  output logic [SESSION_BITS-1:0]            cfg_session
);

  logic        presetn_sync;
  logic        request_sync;
  logic        request_seen;
  logic [1:0]  settle_count;
  logic        ignore;
  logic        execute;
  logic        defaults;
  logic        rst_n_q;
  logic        defaults_loaded;
  logic [31:0] read_value;

  // CROSSINGS FROM PCLK
  rlb_sync u_presetn_sync (
    .clk (clk_core),
    .d   (presetn),
    .q   (presetn_sync)
  );

  rlb_sync u_request_sync (
    .clk (clk_core),
    .d   (request_toggle),
    .q   (request_sync)
  );

  // QUALIFIER
  // The APB side clears its toggle in its own reset, so the toggle is only
  // tracked, never acted on, while presetn is seen and for two cycles after
  always_ff @(posedge clk_core) begin
    if (!presetn_sync) begin
      settle_count <= 2'd2;
    end else if (settle_count != 2'd0) begin
      settle_count <= settle_count - 2'd1;
    end
  end

  assign ignore = ~presetn_sync | (settle_count != 2'd0) | ~rst_n;
  assign execute = (request_sync != request_seen) & ~ignore;
  // The synchronized rst_n counts too, so that resets whose pins overlap
  // briefly still load the defaults while the sequencer waits to enter
  assign defaults = ~presetn_sync & (~rst_n | ~rst_n_sync);

  // READ
  always_comb begin
    read_value = '0;
    case (request_index)
      5'd1: read_value[PEER_FIELD-1:0] = cfg_node;
      5'd2: read_value[TIMER_BITS-1:0] = cfg_gap_timeout;
      5'd3: read_value[2*NUM_PORTS-1:0] = {cfg_rx_mask, cfg_port_enable};
      5'd4: read_value[SESSION_BITS-1:0] = cfg_session;
      default: begin
        for (int counter = 0; counter < NUM_COUNTERS; counter++) begin
          if (request_index == 5'(FIRST_COUNTER_WORD + counter)) begin
            read_value[COUNTER_BITS-1:0] = counters[counter];
          end
        end
      end
    endcase
  end

  // ACKNOWLEDGE
  // Response and acknowledge change together and stay until the next request,
  // so the APB side reads them stable once its synchronizer shows the toggle
  always_ff @(posedge clk_core) begin
    request_seen <= request_sync;
    if (request_sync != request_seen) begin
      response_error <= ignore;
      response_data <= ignore ? '0 : read_value;
    end
  end

  assign acknowledge_toggle = request_seen;

  // CONFIGURATION IN FORCE
  always_ff @(posedge clk_core) begin
    if (defaults) begin
      cfg_node <= '0;
      cfg_gap_timeout <= GAP_TIMEOUT_DEFAULT;
      cfg_port_enable <= PORT_ENABLE_DEFAULT;
      cfg_rx_mask <= '0;
    end else if (execute && request_write) begin
      case (request_index)
        5'd1: cfg_node <= request_wdata[PEER_FIELD-1:0];
        5'd2: cfg_gap_timeout <= request_wdata[TIMER_BITS-1:0];
        5'd3: begin
          cfg_port_enable <= request_wdata[NUM_PORTS-1:0];
          cfg_rx_mask <= request_wdata[2*NUM_PORTS-1:NUM_PORTS];
        end
        default: begin
        end
      endcase
    end
  end

  // SESSION
  // A reset that loaded the defaults leaves the session at 0, and every
  // other core reset adds one as it ends
  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
    if (defaults) begin
      cfg_session <= '0;
      defaults_loaded <= 1'b1;
    end else if (rst_n && !rst_n_q) begin
      defaults_loaded <= 1'b0;
      if (!defaults_loaded) begin
        cfg_session <= cfg_session + 1'b1;
      end
    end
  end

endmodule
