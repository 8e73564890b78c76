// Reset synchronizers, reset sequencer and pipelines, and the divide-by-two clock.
module top_clocks
  import rlb_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 pclk,
  input  logic                 rst_n,          // asynchronous
  input  logic                 presetn,        // asynchronous
  input  logic                 test_mode,
  output logic                 clk_half,
  output logic                 fab_clk,
  output logic [NUM_PORTS-1:0] port_rst_n,     // to partition pins
  output logic [NUM_PORTS-1:0] port_div_rst_n, // to partition pins
  output logic                 core_rst_n,     // top units on clk_core
  output logic                 half_rst_n,     // top units on clk_half
  output logic                 half_rst_ahead_n, // half_rst_n one clk_half cycle earlier
  output logic                 half_phase,     // 1 in the first clk_core cycle of each clk_half cycle
  output logic                 presetn_pclk,   // synchronized presetn
  output logic                 rst_n_sync      // synchronized rst_n, ahead of the sequencer
);

  localparam int TOP_STAGES = RESET_PIPE_STAGES + PORT_RESET_STAGES;

  logic                         domain_rst_n;
  logic                         div_rst_n;
  logic [NUM_PORTS-1:0][RESET_PIPE_STAGES-1:0] port_domain_pipe;
  logic [NUM_PORTS-1:0][RESET_PIPE_STAGES-1:0] port_div_pipe;
  logic [TOP_STAGES-1:0]        core_pipe;
  logic [TOP_STAGES-1:0]        half_pipe;
  logic [TOP_STAGES-1:0]        top_div_pipe;
  logic                         half_q;
  logic [1:0]                   lane_phase;

  // RESET SYNCHRONIZERS
  rlb_sync u_rst_sync (
    .clk (clk_core),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  rlb_sync u_presetn_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_pclk)
  );

  // SEQUENCER
  // A reset that starts while the dividers run reaches every unit on the
  // clk_core edge just ahead of a clk_phy edge, as its release does, so no
  // divided-clock register sees it change on its own edge
  reset_sequencer u_reset_sequencer (
    .clk          (clk_core),
    .reset_n      (rst_n_sync),
    .enter        (lane_phase == 2'd3),
    .domain_rst_n (domain_rst_n),
    .div_rst_n    (div_rst_n)
  );

  // PARTITION RESET PIPELINES
  // Each partition registers both resets once more at its pin, so the top's
  // own pipelines below are one stage longer and every divider starts together
  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_port_pipe
    always_ff @(posedge clk_core) begin
      port_domain_pipe[port] <= {port_domain_pipe[port][RESET_PIPE_STAGES-2:0], domain_rst_n};
      port_div_pipe[port] <= {port_div_pipe[port][RESET_PIPE_STAGES-2:0], div_rst_n};
    end

    assign port_rst_n[port] = port_domain_pipe[port][RESET_PIPE_STAGES-1];
    assign port_div_rst_n[port] = port_div_pipe[port][RESET_PIPE_STAGES-1];
  end

  // TOP RESET PIPELINES
  always_ff @(posedge clk_core) begin
    core_pipe <= {core_pipe[TOP_STAGES-2:0], domain_rst_n};
    half_pipe <= {half_pipe[TOP_STAGES-2:0], domain_rst_n};
    top_div_pipe <= {top_div_pipe[TOP_STAGES-2:0], div_rst_n};
  end

  assign core_rst_n = core_pipe[TOP_STAGES-1];
  assign half_rst_n = half_pipe[TOP_STAGES-1];
  assign half_rst_ahead_n = half_pipe[TOP_STAGES-3];

  // DIVIDE BY TWO
  // clk_half rises on the first clk_core edge that sees the divider reset
  // released. half_phase is a copy of the divider, so the clock net drives no logic.
  always_ff @(posedge clk_core) begin
    half_q <= top_div_pipe[TOP_STAGES-1] & ~half_q;
    half_phase <= top_div_pipe[TOP_STAGES-1] & ~half_phase;
  end

  // LANE CLOCK PHASE
  // Counts as each partition's divide-by-four counter does, 3 ahead of a clk_phy edge
  always_ff @(posedge clk_core) begin
    if (!top_div_pipe[TOP_STAGES-1]) begin
      lane_phase <= 2'd0;
    end else begin
      lane_phase <= lane_phase + 2'd1;
    end
  end

  rlb_clock_mux u_half_mux (
    .clk_a   (half_q),
    .clk_b   (clk_core),
    .sel     (test_mode),
    .clk_out (clk_half)
  );

  // FORWARDED FABRIC CLOCK
  rlb_clock_buffer u_fab_clock_buffer (
    .clk_in  (clk_half),
    .clk_out (fab_clk)
  );

endmodule
