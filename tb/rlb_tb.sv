module rlb_tb;

  import rlb_model_pkg::*;
  import rlb_tb_pkg::*;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_NODE             = 12'h004;
  localparam logic [11:0] ADDR_GAP_TIMEOUT      = 12'h008;
  localparam logic [11:0] ADDR_CONTROL          = 12'h00C;
  localparam logic [11:0] ADDR_SESSION          = 12'h010;
  localparam logic [11:0] ADDR_RX_FLITS         = 12'h020;
  localparam logic [11:0] ADDR_TX_FLITS         = 12'h024;
  localparam logic [11:0] ADDR_RX_CRC_ERRORS    = 12'h028;
  localparam logic [11:0] ADDR_RX_FRAME_ERRORS  = 12'h02C;
  localparam logic [11:0] ADDR_RX_DROP_OLD      = 12'h030;
  localparam logic [11:0] ADDR_RX_DROP_WINDOW   = 12'h034;
  localparam logic [11:0] ADDR_RX_OVERFLOW      = 12'h038;
  localparam logic [11:0] ADDR_RTX_REQUESTS     = 12'h03C;
  localparam logic [11:0] ADDR_RX_HEADER_ERRORS = 12'h040;
  localparam logic [31:0] ID_VALUE              = 32'h524C_4202;
  localparam logic [15:0] GAP_TIMEOUT_DEFAULT   = 16'h0200;
  localparam int          COUNTER_FULL          = 16'hFFFF;

  localparam int LATENCY_LIMIT = 28;
  localparam int RING_LATENCY  = 2;

  // CLOCKS AND RESETS
  real    period_ns;
  int     high_ps;
  int     low_ps;
  logic   clk_core;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  string  test;
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    clk_core = 1'b0;
    forever begin
      #(low_ps * 1ps);
      clk_core = 1'b1;
      #(high_ps * 1ps);
      clk_core = 1'b0;
    end
  end

  // pclk is asynchronous to clk_core: its own phase, 10 ns
  initial begin
    pclk = 1'b0;
    #2345ps;
    forever begin
      #5ns;
      pclk = ~pclk;
    end
  end

  // DUT PORTS
  logic         test_mode;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;
  logic [255:0] phy0_rx_data;
  logic         phy0_rx_valid;
  logic         phy0_rx_sof;
  logic [255:0] phy0_tx_data;
  logic         phy0_tx_valid;
  logic         phy0_tx_sof;
  logic         phy0_clk;
  logic [255:0] phy1_rx_data;
  logic         phy1_rx_valid;
  logic         phy1_rx_sof;
  logic [255:0] phy1_tx_data;
  logic         phy1_tx_valid;
  logic         phy1_tx_sof;
  logic         phy1_clk;
  logic [255:0] phy2_rx_data;
  logic         phy2_rx_valid;
  logic         phy2_rx_sof;
  logic [255:0] phy2_tx_data;
  logic         phy2_tx_valid;
  logic         phy2_tx_sof;
  logic         phy2_clk;
  logic [255:0] phy3_rx_data;
  logic         phy3_rx_valid;
  logic         phy3_rx_sof;
  logic [255:0] phy3_tx_data;
  logic         phy3_tx_valid;
  logic         phy3_tx_sof;
  logic         phy3_clk;
  logic         fab_clk;
  logic         fab_tx_valid;
  logic [511:0] fab_tx_data;
  logic         fab_tx_ready;
  logic         fab_rx_valid;
  logic [511:0] fab_rx_data;
  logic         fab_rx_ready;
  logic         fab_rtx_valid;
  logic [4:0]   fab_rtx_peer;
  logic [11:0]  fab_rtx_seq;
  logic [3:0]   fab_rtx_session;
  logic         fab_rtx_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [383:0] ring_in;
  logic [383:0] ring_out;

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
  end

  // DESIGN
  rlb_top dut (
    .clk_core        (clk_core),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .presetn         (presetn),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .phy0_rx_data    (phy0_rx_data),
    .phy0_rx_valid   (phy0_rx_valid),
    .phy0_rx_sof     (phy0_rx_sof),
    .phy0_tx_data    (phy0_tx_data),
    .phy0_tx_valid   (phy0_tx_valid),
    .phy0_tx_sof     (phy0_tx_sof),
    .phy0_clk        (phy0_clk),
    .phy1_rx_data    (phy1_rx_data),
    .phy1_rx_valid   (phy1_rx_valid),
    .phy1_rx_sof     (phy1_rx_sof),
    .phy1_tx_data    (phy1_tx_data),
    .phy1_tx_valid   (phy1_tx_valid),
    .phy1_tx_sof     (phy1_tx_sof),
    .phy1_clk        (phy1_clk),
    .phy2_rx_data    (phy2_rx_data),
    .phy2_rx_valid   (phy2_rx_valid),
    .phy2_rx_sof     (phy2_rx_sof),
    .phy2_tx_data    (phy2_tx_data),
    .phy2_tx_valid   (phy2_tx_valid),
    .phy2_tx_sof     (phy2_tx_sof),
    .phy2_clk        (phy2_clk),
    .phy3_rx_data    (phy3_rx_data),
    .phy3_rx_valid   (phy3_rx_valid),
    .phy3_rx_sof     (phy3_rx_sof),
    .phy3_tx_data    (phy3_tx_data),
    .phy3_tx_valid   (phy3_tx_valid),
    .phy3_tx_sof     (phy3_tx_sof),
    .phy3_clk        (phy3_clk),
    .fab_clk         (fab_clk),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_ready    (fab_tx_ready),
    .fab_rx_valid    (fab_rx_valid),
    .fab_rx_data     (fab_rx_data),
    .fab_rx_ready    (fab_rx_ready),
    .fab_rtx_valid   (fab_rtx_valid),
    .fab_rtx_peer    (fab_rtx_peer),
    .fab_rtx_seq     (fab_rtx_seq),
    .fab_rtx_session (fab_rtx_session),
    .fab_rtx_ready   (fab_rtx_ready),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .ring_in         (ring_in),
    .ring_out        (ring_out)
  );

  // LINK PARTNERS
  rlb_lane_partner u_lane0 (
    .lane     (2'd0),
    .phy_clk  (phy0_clk),
    .rx_data  (phy0_rx_data),
    .rx_valid (phy0_rx_valid),
    .rx_sof   (phy0_rx_sof),
    .tx_data  (phy0_tx_data),
    .tx_valid (phy0_tx_valid),
    .tx_sof   (phy0_tx_sof)
  );

  rlb_lane_partner u_lane1 (
    .lane     (2'd1),
    .phy_clk  (phy1_clk),
    .rx_data  (phy1_rx_data),
    .rx_valid (phy1_rx_valid),
    .rx_sof   (phy1_rx_sof),
    .tx_data  (phy1_tx_data),
    .tx_valid (phy1_tx_valid),
    .tx_sof   (phy1_tx_sof)
  );

  rlb_lane_partner u_lane2 (
    .lane     (2'd2),
    .phy_clk  (phy2_clk),
    .rx_data  (phy2_rx_data),
    .rx_valid (phy2_rx_valid),
    .rx_sof   (phy2_rx_sof),
    .tx_data  (phy2_tx_data),
    .tx_valid (phy2_tx_valid),
    .tx_sof   (phy2_tx_sof)
  );

  rlb_lane_partner u_lane3 (
    .lane     (2'd3),
    .phy_clk  (phy3_clk),
    .rx_data  (phy3_rx_data),
    .rx_valid (phy3_rx_valid),
    .rx_sof   (phy3_rx_sof),
    .tx_data  (phy3_tx_data),
    .tx_valid (phy3_tx_valid),
    .tx_sof   (phy3_tx_sof)
  );

  // FABRIC AND CONFIGURATION
  rlb_fabric_model u_fabric (
    .fab_clk     (fab_clk),
    .tx_valid    (fab_tx_valid),
    .tx_data     (fab_tx_data),
    .tx_ready    (fab_tx_ready),
    .rx_valid    (fab_rx_valid),
    .rx_data     (fab_rx_data),
    .rx_ready    (fab_rx_ready),
    .rtx_valid   (fab_rtx_valid),
    .rtx_peer    (fab_rtx_peer),
    .rtx_seq     (fab_rtx_seq),
    .rtx_session (fab_rtx_session),
    .rtx_ready   (fab_rtx_ready)
  );

  rlb_apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // PER CYCLE WORK ON CLK_CORE
  logic [383:0] ring_sent [3];
  logic [383:0] ring_next;
  int           ring_driven = 0;
  bit           ring_marker_request = 1'b0;
  logic [383:0] ring_marker;
  longint       ring_marker_cycle = -1;
  longint       ring_latency = -1;
  bit           latency_watch = 1'b0;
  longint       first_valid_cycle = -1;

  // Receive traffic generator: 0 off, 1 spray by weight, 2 one source per lane in lockstep
  int           rx_mode = 0;
  int           rx_ids [$];
  int           rx_cumulative [$];
  int           rx_gap_max = 0;
  bit           corrupt_next [NUM_PEERS];
  int           corrupted_seq [NUM_PEERS];

  function automatic int choose_source();
    int draw;
    draw = $urandom_range(99);
    foreach (rx_cumulative[index]) begin
      if (draw < rx_cumulative[index]) begin
        return rx_ids[index];
      end
    end
    return rx_ids[rx_ids.size() - 1];
  endfunction

  function automatic lane_item_t generated_item(int source);
    lane_item_t item;
    item = item_of(sources[source].next_flit());
    if (corrupt_next[source]) begin
      item.corrupt = 1'b1;
      corrupt_next[source] = 1'b0;
      corrupted_seq[source] = int'(header_of(item.flit).seq);
    end
    if (rx_gap_max > 0) begin
      item.gap = $urandom_range(rx_gap_max);
    end
    return item;
  endfunction

  function automatic void generate_rx();
    int lane;
    if (rx_mode == 1) begin
      lane = shortest_lane();
      while (lane_queue[lane].size() < 2) begin
        lane_queue[lane].push_back(generated_item(choose_source()));
        lane = shortest_lane();
      end
    end else if (rx_mode == 2) begin
      for (lane = 0; lane < LANES; lane++) begin
        while (lane_queue[lane].size() < 2) begin
          lane_queue[lane].push_back(generated_item(rx_ids[lane]));
        end
      end
    end
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (fab_rtx_ready !== 1'b1) begin
      rtx_ready_low_cycle = core_cycle;
    end

    // RING
    if (ring_driven >= 3 && ring_out !== ring_sent[2]) begin
      fail("ring_out is not ring_in of two cycles before");
    end
    if (ring_marker_cycle >= 0 && ring_latency < 0 && ring_out === ring_marker) begin
      ring_latency = core_cycle - 1 - ring_marker_cycle;
    end
    ring_sent[2] = ring_sent[1];
    ring_sent[1] = ring_sent[0];
    for (int word = 0; word < 12; word++) begin
      ring_next[32*word +: 32] = $urandom();
    end
    if (ring_marker_request) begin
      ring_next = ring_marker;
      ring_marker_cycle = core_cycle;
      ring_marker_request = 1'b0;
    end
    ring_sent[0] = ring_next;
    ring_in <= ring_next;
    ring_driven++;

    // CLOCKS STOP LOW WHILE THE DIVIDERS ARE HELD
    if (core_in_reset && core_cycle > core_reset_fall + 40
        && (fab_clk !== 1'b0 || phy0_clk !== 1'b0 || phy1_clk !== 1'b0 || phy2_clk !== 1'b0 || phy3_clk !== 1'b0)) begin
      fail("fab_clk or a lane clock is not stopped low during the core reset");
    end

    // RECEIVE LATENCY
    if (latency_watch && first_valid_cycle < 0 && fab_rx_valid === 1'b1) begin
      first_valid_cycle = core_cycle;
    end

    // RECEIVE TRAFFIC
    generate_rx();

    // WATCHDOG
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not finish within %0d clk_core cycles", test, watchdog_cycles));
      finish_bench();
    end
  end

  // FORWARDED CLOCK PHASES
  // Sampled on every clk_core falling edge. A running phyN_clk is high and low for exactly two
  // clk_core cycles (1,882 ps at 941 ps) and fab_clk for exactly one. A longer low phase is a
  // stop, and no clock stops high. The four lane clocks are equal, since their dividers
  // start in one cycle.
  localparam int FORWARDED = LANES + 1;

  logic [FORWARDED-1:0] forwarded_level;
  int                   forwarded_run [FORWARDED];
  bit                   forwarded_timed [FORWARDED];
  int unsigned          forwarded_phases = 0;

  function automatic void forwarded_phase_end(int index, int cycles);
    int    nominal;
    string name;
    nominal = index == LANES ? 1 : 2;
    name = index == LANES ? "fab_clk" : $sformatf("phy%0d_clk", index);
    forwarded_phases++;
    if (cycles < nominal && forwarded_level[index] === 1'b1) begin
      fail($sformatf("%s high phase of %0d ps, %0d expected", name, cycles * (low_ps + high_ps), nominal * (low_ps + high_ps)));
    end else if (cycles < nominal) begin
      fail($sformatf("%s low phase of %0d ps, %0d expected", name, cycles * (low_ps + high_ps), nominal * (low_ps + high_ps)));
    end
  endfunction

  always @(negedge clk_core) begin
    logic [FORWARDED-1:0] level;
    int                   nominal;
    level = {fab_clk, phy3_clk, phy2_clk, phy1_clk, phy0_clk};
    for (int index = 0; index < FORWARDED; index++) begin
      nominal = index == LANES ? 1 : 2;
      if (!outputs_armed || $isunknown(level[index])) begin
        forwarded_timed[index] = 1'b0;
        forwarded_level[index] = level[index];
        forwarded_run[index] = 0;
      end else if (level[index] !== forwarded_level[index]) begin
        if (forwarded_timed[index]) begin
          forwarded_phase_end(index, forwarded_run[index]);
        end
        forwarded_timed[index] = $isunknown(forwarded_level[index]) ? 1'b0 : 1'b1;
        forwarded_level[index] = level[index];
        forwarded_run[index] = 1;
      end else begin
        forwarded_run[index]++;
        if (forwarded_timed[index] && level[index] === 1'b1 && forwarded_run[index] == nominal + 1) begin
          fail($sformatf("%s high for more than %0d ps", index == LANES ? "fab_clk" : $sformatf("phy%0d_clk", index),
                         nominal * (low_ps + high_ps)));
        end
      end
    end

    if (outputs_armed && !$isunknown(level)) begin
      if (level[LANES-1:0] != {LANES{level[0]}}) begin
        fail($sformatf("lane clocks differ: phy3..0_clk %b", level[LANES-1:0]));
      end
    end
  end

  // COMMON STEPS
  logic [4:0]  our_node = '0;
  logic [15:0] our_gap_timeout = GAP_TIMEOUT_DEFAULT;
  logic [3:0]  our_enables = 4'hF;
  logic [3:0]  our_rx_mask = 4'h0;
  longint      rx_count_at_reset = 0;
  longint      tx_count_at_reset = 0;
  bit          no_loss_exemption [NUM_PEERS];

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // clk_half cycles counted on clk_core, since fab_clk stops in a core reset
  task automatic wait_half(int cycles);
    repeat (2 * cycles) @(posedge clk_core);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (fab_tx_ready !== 1'b1 && waited < 2000) begin
      @(posedge clk_core);
      waited++;
    end
    if (fab_tx_ready !== 1'b1) begin
      fail("fab_tx_ready never rose after the reset");
    end
  endtask

  // The APB side sees the end of a core reset through its own synchronizer, a few pclk later
  task automatic wait_apb_ready();
    logic [31:0] data;
    logic        error;
    int          tries;
    tries = 0;
    do begin
      u_apb.access(1'b0, ADDR_SESSION, '0, data, error);
      tries++;
    end while (error === 1'b1 && tries < 20);
    if (error !== 1'b0) begin
      fail("core-side registers still answer pslverr 20 accesses after the core reset");
    end
  endtask

  // Both resets overlap for more than four cycles of each clock, as power-up requires
  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_core(64);
    @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    @(posedge clk_core);
    #100ps;
    rst_n = 1'b1;
    wait_ready();
    wait_core(4);
    outputs_armed = 1'b1;
    wait_apb_ready();
  endtask

  task automatic set_enables(logic [3:0] enables);
    longint started;
    started = core_cycle;
    u_apb.write(ADDR_CONTROL, 32'({our_rx_mask, enables}));
    tx.enables_written(enables, started, core_cycle);
    our_enables = enables;
  endtask

  // The model takes the new mask once the write has completed, so a lane whose bit changes
  // must carry nothing between the start of the write and its completion
  task automatic set_rx_mask(logic [3:0] mask);
    our_rx_mask = mask;
    set_enables(our_enables);
    rx.model.rx_mask = mask;
  endtask

  task automatic configure(logic [4:0] node, logic [15:0] gap_timeout, logic [3:0] enables);
    u_apb.write(ADDR_NODE, 32'(node));
    u_apb.write(ADDR_GAP_TIMEOUT, 32'(gap_timeout));
    set_enables(enables);
    our_node = node;
    our_gap_timeout = gap_timeout;
    our_enables = enables;
    rx.configure(node, 32'(gap_timeout));
    tx.numbering.node = node;
  endtask

  task automatic set_gap_timeout(logic [15:0] gap_timeout);
    u_apb.write(ADDR_GAP_TIMEOUT, 32'(gap_timeout));
    our_gap_timeout = gap_timeout;
    rx.configure(our_node, 32'(gap_timeout));
  endtask

  task automatic add_source(int source);
    sources[source] = new(source, our_node);
  endtask

  // rst_n changes 100 ps after a clk_core edge, never on an edge. With quiet_lanes the partners
  // stop at a flit boundary and send word 0 again in the first lane cycle after the reset ends.
  task automatic core_reset(int hold_cycles, bit quiet_lanes);
    @(posedge clk_core);
    #100ps;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_shadow = 1'b1;
    core_reset_fall = core_cycle;
    tx.on_reset_start();
    foreach (lane_hold[lane]) begin
      lane_hold[lane] = quiet_lanes;
    end
    wait_core(SHADOW_CYCLES);
    rx.core_reset();
    rx_count_at_reset = fab_rx_count;
    core_dead = 1'b1;
    wait_core(hold_cycles - SHADOW_CYCLES);
    #100ps;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_rise = core_cycle;
    core_resets++;
    tx.on_reset_end();
    tx_count_at_reset = fab_tx_count;

    // The lane clocks restart at E0 and the domain reset ends 8 clk_core cycles later, so a
    // word driven on the lane edge at E0 + 4 is captured in the first cycle after the reset.
    @(posedge phy0_clk);
    wait_core(3);
    #100ps;
    core_shadow = 1'b0;
    core_dead = 1'b0;
    foreach (lane_hold[lane]) begin
      lane_hold[lane] = 1'b0;
    end
    wait_ready();
  endtask

  // rst_n low for one clk_core cycle. The sequencer runs the whole reset from it, so the
  // bookkeeping of a reset follows as if rst_n had stayed low until the ports come back.
  task automatic core_pulse();
    #100ps;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_shadow = 1'b1;
    core_reset_fall = core_cycle;
    tx.on_reset_start();
    @(posedge clk_core);
    #100ps;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_rise = core_cycle;
    core_resets++;
    wait_core(SHADOW_CYCLES);
    rx.core_reset();
    rx_count_at_reset = fab_rx_count;
    core_dead = 1'b1;
    wait_core(2 * SHADOW_CYCLES);
    tx.on_reset_end();
    tx_count_at_reset = fab_tx_count;
    core_shadow = 1'b0;
    core_dead = 1'b0;
    wait_ready();
  endtask

  task automatic send_spaced(int source, int count, int gap);
    lane_item_t item;
    for (int index = 0; index < count; index++) begin
      item = item_of(sources[source].next_flit());
      item.gap = gap;
      lane_queue[shortest_lane()].push_back(item);
    end
  endtask

  task automatic wait_lanes_idle(int limit);
    int waited;
    waited = 0;
    while (!lanes_idle() && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (!lanes_idle()) begin
      fail("lane queues did not empty");
    end
  endtask

  // Until everything the source sent has reached the fabric
  task automatic wait_delivered(int source, int limit);
    int waited;
    waited = 0;
    while ((!rx.delivered_synced[source] || rx.delivered_session[source] != sources[source].numbering.session
            || rx.delivered_next[source] != longint'(sources[source].sent)) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("source %0d: flits still owed to the fabric after %0d cycles", source, limit));
    end
  endtask

  task automatic drain(int quiet_half_cycles);
    int waited;
    rx_mode = 0;
    fab_tx_generate = 1'b0;
    waited = 0;
    while ((!lanes_idle() || fab_tx_queue.size() != 0) && waited < 200000) begin
      @(posedge clk_core);
      waited++;
    end
    wait_half(quiet_half_cycles);
    if (!lanes_idle()) begin
      fail("lane queues did not drain");
    end
  endtask

  // A size cast keeps the sign of a longint, so the 16 bits are zero-extended by hand, which
  // counts of 0x8000 and more need
  task automatic expect_counter(logic [11:0] address, longint value, string name);
    u_apb.expect_value(address, {16'h0000, 16'(value)}, name);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    u_apb.read(address, data);
  endtask

  // Counters against the reference model, after the traffic has settled
  task automatic check_counters();
    expect_counter(ADDR_RX_FLITS, fab_rx_count - rx_count_at_reset, "RX_FLITS");
    expect_counter(ADDR_TX_FLITS, fab_tx_count - tx_count_at_reset, "TX_FLITS");
    expect_counter(ADDR_RX_CRC_ERRORS, rx.model.crc_errors, "RX_CRC_ERRORS");
    expect_counter(ADDR_RX_FRAME_ERRORS, rx.frame_faults, "RX_FRAME_ERRORS");
    expect_counter(ADDR_RX_DROP_OLD, rx.model.drop_old, "RX_DROP_OLD");
    expect_counter(ADDR_RX_DROP_WINDOW, rx.model.drop_window, "RX_DROP_WINDOW");
    expect_counter(ADDR_RX_OVERFLOW, 0, "RX_OVERFLOW");
    expect_counter(ADDR_RTX_REQUESTS, rx.requests < COUNTER_FULL ? rx.requests : COUNTER_FULL, "RTX_REQUESTS");
    expect_counter(ADDR_RX_HEADER_ERRORS, rx.model.header_errors, "RX_HEADER_ERRORS");
  endtask

  task automatic check_configuration(logic [4:0] node, logic [15:0] gap_timeout, logic [3:0] enables,
                                     logic [3:0] session);
    u_apb.expect_value(ADDR_NODE, 32'(node), "NODE");
    u_apb.expect_value(ADDR_GAP_TIMEOUT, 32'(gap_timeout), "GAP_TIMEOUT");
    u_apb.expect_value(ADDR_CONTROL, 32'({our_rx_mask, enables}), "CONTROL");
    u_apb.expect_value(ADDR_SESSION, 32'(session), "SESSION");
  endtask

  // ID, and GAP_TIMEOUT as the defaults leave it or as written
  task automatic check_identity(logic [15:0] gap_timeout, string when);
    u_apb.expect_value(ADDR_ID, ID_VALUE, $sformatf("ID %s", when));
    u_apb.expect_value(ADDR_GAP_TIMEOUT, 32'(gap_timeout), $sformatf("GAP_TIMEOUT %s", when));
  endtask

  function automatic longint per_kcycle(longint flits, longint cycles);
    return (flits * 1000) / cycles;
  endfunction

  function automatic int requests_since(int first, int source, int seq, int session);
    int count;
    count = 0;
    for (int index = first; index < request_log_source.size(); index++) begin
      if (request_log_source[index] == source && (seq < 0 || request_log_seq[index] == seq)
          && (session < 0 || request_log_session[index] == session)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int requests_for(int source, int seq);
    int count;
    count = 0;
    foreach (request_log_source[index]) begin
      if (request_log_source[index] == source && (seq < 0 || request_log_seq[index] == seq)) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic finish_bench();
    rx.check_drained(no_loss_exemption);
    tx.check_drained();
    tx.judge_choices();
    note($sformatf("spray choices judged: %0d by enables and busy stages, %0d exactly from idle lanes, %0d exactly by tx_level",
                   tx.choices_plain, tx.choices_exact, tx.choices_level));
    figure("cycles", core_cycle);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in run %s", mismatches, test);
      $display("BENCH FAIL");
      $error("run %s: %0d mismatches", test, mismatches);
    end
    $finish;
  endtask

  // RUN: WORKLOAD
  // Both directions at line rate on four lanes; the measured window follows the pipeline fill.
  task automatic run_workload();
    longint rx_start;
    longint tx_start;
    power_up();
    configure(5'd5, 16'h0400, 4'hF);
    add_source(1);
    add_source(2);
    add_source(3);
    add_source(4);
    sources[1].preset(3000, 4'd3);
    sources[2].preset(3900, 4'd9);
    rx_ids = {1, 2, 3, 4};
    rx_cumulative = {45, 90, 95, 100};
    fab_tx_destinations = {5'd1, 5'd2, 5'd3, 5'd4, 5'd6, 5'd7, 5'd9, 5'd12};
    rx_mode = 1;
    fab_tx_generate = 1'b1;
    repeat (400) @(posedge fab_clk);
    rx_start = fab_rx_count;
    tx_start = fab_tx_count;
    figure("window_start_ns", longint'($realtime / 1ns));
    repeat (8000) @(posedge fab_clk);
    figure("window_end_ns", longint'($realtime / 1ns));
    figure("rx_flits_per_kcycle", per_kcycle(fab_rx_count - rx_start, 8000));
    figure("tx_flits_per_kcycle", per_kcycle(fab_tx_count - tx_start, 8000));
    drain(300);
    check_counters();
    check_configuration(5'd5, 16'h0400, 4'hF, 4'd0);
    if (sources[1].sent < SEQ_MOD + WINDOW || sources[2].sent < SEQ_MOD + WINDOW) begin
      fail("the heavy sources did not pass a sequence wrap");
    end
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    longint latency;
    longint worst;
    power_up();
    configure(5'd5, 16'h0400, 4'hF);
    add_source(1);
    wait_core(20);

    // Ring
    for (int word = 0; word < 12; word++) begin
      ring_marker[32*word +: 32] = $urandom();
    end
    ring_marker_request = 1'b1;
    wait_core(10);
    figure("ring_latency_cycles", ring_latency);
    if (ring_latency != RING_LATENCY) begin
      fail($sformatf("ring latency %0d clk_core cycles, the specification says exactly %0d",
                     ring_latency, RING_LATENCY));
    end

    // One in-order flit on each lane in turn, nothing else moving
    worst = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_valid_cycle = -1;
      latency_watch = 1'b1;
      send_on(lane, sources[1].next_flit());
      wait_lanes_idle(200);
      wait_core(100);
      latency_watch = 1'b0;
      if (first_valid_cycle < 0) begin
        fail($sformatf("flit on lane %0d never reached fab_rx_valid", lane));
      end else begin
        latency = first_valid_cycle - 1 - lane_word0_cycle[lane];
        note($sformatf("lane %0d receive latency %0d clk_core cycles", lane, latency));
        if (latency > worst) begin
          worst = latency;
        end
      end
    end
    figure("rx_latency_cycles", worst);
    if (worst > LATENCY_LIMIT) begin
      fail($sformatf("receive latency %0d clk_core cycles over the limit of %0d", worst, LATENCY_LIMIT));
    end
    drain(100);
    check_counters();
  endtask

  // RUN: LOCKSTEP
  // Four sources, one per lane, so all lanes finish flits of one parity in the same cycle.
  // The transmit side runs to one destination past a sequence wrap.
  task automatic run_lockstep();
    longint rx_start;
    power_up();
    configure(5'd5, 16'h0400, 4'hF);
    for (int source = 1; source <= LANES; source++) begin
      add_source(source);
    end
    rx_ids = {1, 2, 3, 4};
    fab_tx_destinations = {5'd9};
    rx_mode = 2;
    fab_tx_generate = 1'b1;
    repeat (100) @(posedge fab_clk);
    rx_start = fab_rx_count;
    repeat (8000) @(posedge fab_clk);
    figure("lockstep_rx_flits_per_kcycle", per_kcycle(fab_rx_count - rx_start, 8000));
    drain(300);
    check_counters();
    if (tx.numbering.numbered[9] < SEQ_MOD + WINDOW) begin
      fail("the transmit side did not pass a sequence wrap");
    end
  endtask

  // RUN: CORE RESET
  // rst_n alone, four times in mid-traffic at different word phases, with link partners that
  // keep running. The second and fourth resets meet framing errors on lanes 1 and 3. APB reads run throughout. After each reset's shadow every arrival goes to
  // the reference model, whose deliveries and drop counts the design must match.
  bit     poll_stop = 1'b0;
  int     poll_errors_in_reset = 0;

  // From each rst_n fall until the first good read after it rises
  task automatic poll_apb();
    logic [31:0] data;
    logic        error;
    bit          fell_before;
    while (!poll_stop) begin
      @(posedge clk_core);
      if (!core_in_reset) begin
        continue;
      end
      do begin
        fell_before = core_in_reset && core_cycle > core_reset_fall + 64;
        u_apb.access(1'b0, ADDR_NODE, '0, data, error);
        if (fell_before && core_in_reset && error !== 1'b1) begin
          fail("core-side read during a core reset completed without pslverr");
        end
        if (error === 1'b1) begin
          poll_errors_in_reset++;
          if (!core_in_reset && core_cycle > core_reset_rise + 400) begin
            fail("core-side read still answers pslverr long after the core reset ended");
          end
        end else if (data !== 32'(our_node)) begin
          fail($sformatf("NODE reads %h around a core reset, expected %h", data, our_node));
        end
      end while (core_in_reset || error === 1'b1);
    end
  endtask

  // Lone word 1s on lanes 1 and 3, one per lane cycle, until the core reset starts: each is
  // a framing error, and none may be counted after the reset
  task automatic stray_words_into_reset();
    lane_item_t item;
    for (int index = 0; index < 24; index++) begin
      for (int lane = 1; lane < LANES; lane += 2) begin
        item = item_of(crafted_flit(9, our_node, 4'd0, 12'(index)));
        item.orphan = 1'b1;
        lane_queue[lane].push_back(item);
      end
    end
    fork
      begin
        int left;
        wait (core_in_reset);
        for (int lane = 1; lane < LANES; lane += 2) begin
          left = 0;
          for (int index = lane_queue[lane].size() - 1; index >= 0; index--) begin
            if (lane_queue[lane][index].orphan) begin
              lane_queue[lane].delete(index);
              left++;
            end
          end
          if (left == 0 || left == 24) begin
            fail($sformatf("lane %0d: %0d of 24 lone word 1s left at the reset, so they did not run up to it", lane, left));
          end
        end
      end
    join_none
  endtask

  task automatic run_core_reset();
    int          offsets [4];
    int unsigned deliveries_before;
    offsets = '{0, 3, 5, 6};
    power_up();
    check_identity(GAP_TIMEOUT_DEFAULT, "at power-up");
    configure(5'd6, 16'd64, 4'hF);
    add_source(1);
    add_source(2);
    tx.frame_errors_allowed = 4;
    rx_ids = {1, 2};
    rx_cumulative = {50, 100};
    fab_tx_destinations = {5'd3, 5'd4};
    rx_mode = 1;
    fab_tx_generate = 1'b1;
    fork
      poll_apb();
    join_none
    for (int round = 0; round < 4; round++) begin
      if (round[0]) begin
        wait_half(300 - 20);
        stray_words_into_reset();
        wait_half(20);
      end else begin
        wait_half(300);
      end
      wait_core(offsets[round]);
      core_reset(150 + 30 * round, round[0]);
      deliveries_before = rx.deliveries;
      wait_half(200);
      if (rx.deliveries == deliveries_before) begin
        fail("no delivery after the core reset");
      end

      // Partners that stopped for the reset start with word 0 in its first cycle: no framing error
      if (round[0]) begin
        expect_counter(ADDR_RX_FRAME_ERRORS, 0, "RX_FRAME_ERRORS after a reset with quiet lanes");
      end
    end
    poll_stop = 1'b1;
    if (poll_errors_in_reset == 0) begin
      fail("no core-side read saw pslverr during the core resets");
    end
    wait_half(300);
    drain(400);
    check_configuration(5'd6, 16'd64, 4'hF, 4'(core_resets));
    check_identity(16'd64, "after four core resets");
    expect_counter(ADDR_RX_CRC_ERRORS, 0, "RX_CRC_ERRORS");
    expect_counter(ADDR_RX_OVERFLOW, 0, "RX_OVERFLOW");
    expect_counter(ADDR_RX_HEADER_ERRORS, 0, "RX_HEADER_ERRORS");
    expect_counter(ADDR_RX_DROP_OLD, rx.model.drop_old, "RX_DROP_OLD since the last core reset");
    expect_counter(ADDR_RX_DROP_WINDOW, rx.model.drop_window, "RX_DROP_WINDOW since the last core reset");
    expect_counter(ADDR_TX_FLITS, fab_tx_count - tx_count_at_reset, "TX_FLITS");
    begin
      logic [31:0] frames;
      read_register(ADDR_RX_FRAME_ERRORS, frames);
      if (frames > LANES) begin
        fail($sformatf("RX_FRAME_ERRORS %0d after one core reset, at most one per lane expected", frames));
      end
    end
    figure("resync_lost_flits", rx.resync_lost);
  endtask

  // RUN: APB RESET
  // presetn alone in mid-traffic after four configuration writes, the last of which masks lane
  // 3, which carries noise throughout; an access follows in the first pclk cycle after it ends.
  task automatic run_apb_reset();
    logic [31:0] data;
    logic        error;
    logic [15:0] gap_timeout;
    power_up();
    check_identity(GAP_TIMEOUT_DEFAULT, "at power-up");
    configure(5'd9, 16'h0050, 4'h7);
    set_rx_mask(4'b1000);
    lane_closed[3] = 1'b1;
    add_source(1);
    add_source(2);
    rx_ids = {1, 2};
    rx_cumulative = {50, 100};
    fab_tx_destinations = {5'd1, 5'd2};
    rx_mode = 1;
    fab_tx_generate = 1'b1;
    send_noise(3, 300, 4);
    wait_half(400);
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    u_apb.access_now(1'b1, ADDR_GAP_TIMEOUT, 32'h0060, data, error);
    if (error !== 1'b0) begin
      fail("write in the first pclk cycle after presetn answered pslverr");
    end
    wait_half(400);
    check_configuration(5'd9, 16'h0060, 4'h7, 4'd0);
    check_identity(16'h0060, "after presetn alone");
    drain(300);
    check_counters();
    if (tx.lane_flits[3] != 0) begin
      fail($sformatf("lane 3 is disabled but sent %0d flits", tx.lane_flits[3]));
    end
    if (tx.transmitted == 0) begin
      fail("no flit transmitted");
    end
    apb_reset_race(16'h0060, 5'd9);

    // presetn alone with no write after it keeps GAP_TIMEOUT as last written
    read_register(ADDR_GAP_TIMEOUT, data);
    gap_timeout = data[15:0];
    if (gap_timeout == GAP_TIMEOUT_DEFAULT) begin
      fail("GAP_TIMEOUT holds its power-up value before presetn, so the run cannot tell the two apart");
    end
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    check_identity(gap_timeout, "after presetn alone with no write");
    pulses_against_access();
  endtask

  // PRESETN PULSES AGAINST AN ACCESS
  // A write or read of NODE with presetn low for length_ps from start_ps after pclk edge 0, the
  // edge that samples its setup phase. The master keeps apb_psel to the end, and an access to
  // GAP_TIMEOUT follows at once, its setup phase sampled on the first or second edge after the
  // completing edge c. Each trial starts after a presetn reset of four pclk cycles and zero or
  // one reads, so that the request toggle is 0 or 1 when the pulse comes. By the rules of
  // sections APB access and Ports in reset:
  // - a pulse that the pclk side sees before edge c cuts the access, which the master's
  //   apb_psel then has carried out again, and it completes without pslverr
  // - the acknowledge crosses a two-flop synchronizer and apb_pready is registered, so the
  //   core side has carried the access out before edge c - 2; a pulse between that edge and
  //   edge c that the pclk side does not see leaves it completing without pslverr
  // - a write completed without pslverr is in force, one with pslverr has no effect
  // - a read completed without pslverr returns the configuration in force
  // The first access is carried out at most once, so the access to GAP_TIMEOUT is judged by
  // the same rules: a second execution of the first would take its place.
  localparam int PCLK_PS = 10000;

  logic [4:0]  trial_node = 5'd9;
  logic [15:0] trial_gap_timeout = 16'h0060;

  function automatic bit pclk_sees(int start_ps, int length_ps);
    return (start_ps + length_ps) / PCLK_PS > start_ps / PCLK_PS;
  endfunction

  task automatic pulse_trial(bit read_first, bit parity, bit second_write, bit second_now, int start_ps,
                             int length_ps, int number);
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic        first_error;
    logic        second_error;
    int          cycles;
    logic [4:0]  node;
    logic [15:0] gap_timeout;
    bit          seen;
    string       trial;
    node = trial_node + 5'd1 + 5'(number % 7);
    gap_timeout = 16'h0A00 + 16'(number);
    seen = pclk_sees(start_ps, length_ps);
    trial = $sformatf("%s of NODE with presetn low %0d ps from %0d ps after the setup edge, toggle %0d",
                      read_first ? "read" : "write", length_ps, start_ps, parity);

    // Request toggle at 0, then at the parity
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
    if (parity) begin
      u_apb.read(ADDR_SESSION, data);
    end

    @(posedge pclk);
    #1ns;
    fork
      begin
        u_apb.access_now(!read_first, ADDR_NODE, 32'(node), first_data, first_error);
        cycles = u_apb.last_access_cycles;
        if (second_now) begin
          u_apb.access_now(second_write, ADDR_GAP_TIMEOUT, 32'(gap_timeout), second_data, second_error);
        end else begin
          u_apb.access(second_write, ADDR_GAP_TIMEOUT, 32'(gap_timeout), second_data, second_error);
        end
      end
      begin
        @(posedge pclk);
        #(start_ps * 1ps);
        presetn = 1'b0;
        #(length_ps * 1ps);
        presetn = 1'b1;
      end
    join
    repeat (4) @(posedge pclk);

    // First access
    if (first_error === 1'b1 && seen && start_ps < cycles * PCLK_PS) begin
      fail($sformatf("%s: cut by a pulse the pclk side saw, the access completed with pslverr after %0d cycles",
                     trial, cycles));
    end
    if (first_error === 1'b1 && !seen && start_ps >= (cycles - 2) * PCLK_PS
        && start_ps + length_ps <= cycles * PCLK_PS) begin
      fail($sformatf("%s: the pulse came after the core side carried the access out, which completed with pslverr after %0d cycles",
                     trial, cycles));
    end
    if (read_first && first_error === 1'b0 && first_data !== 32'(trial_node)) begin
      fail($sformatf("%s: completed without pslverr with %h, NODE holds %h", trial, first_data, trial_node));
    end
    u_apb.read(ADDR_NODE, data);
    if (!read_first && first_error === 1'b0 && data !== 32'(node)) begin
      fail($sformatf("%s: completed without pslverr, NODE reads %h, expected %h", trial, data, node));
    end else if (first_error === 1'b1 && data !== 32'(trial_node)) begin
      fail($sformatf("%s: completed with pslverr, NODE reads %h, expected %h", trial, data, trial_node));
    end
    trial_node = data[4:0];

    // The access right after it
    u_apb.read(ADDR_GAP_TIMEOUT, data);
    if (!second_write && second_error === 1'b0 && second_data !== 32'(trial_gap_timeout)) begin
      fail($sformatf("%s: the read of GAP_TIMEOUT after it completed without pslverr with %h, GAP_TIMEOUT holds %h",
                     trial, second_data, trial_gap_timeout));
    end
    if (second_write && second_error === 1'b0 && data !== 32'(gap_timeout)) begin
      fail($sformatf("%s: the write of GAP_TIMEOUT %h after it completed without pslverr, GAP_TIMEOUT reads %h",
                     trial, gap_timeout, data));
    end else if (second_error === 1'b1 && data !== 32'(trial_gap_timeout)) begin
      fail($sformatf("%s: the access to GAP_TIMEOUT after it completed with pslverr, GAP_TIMEOUT reads %h, expected %h",
                     trial, data, trial_gap_timeout));
    end
    trial_gap_timeout = data[15:0];
  endtask

  // Pulse starts 0.5, 3, 5.5 and 8 ns after edges 1 to 5, so that no pulse starts or ends
  // within 0.5 ns of a pclk edge. Writes take every length, both toggle values with pulses
  // shorter than a pclk period and one by turns with the longer ones; reads
  // take pulses of 1 and 2.5 ns from edge 3 on, most of which the pclk side does not see.
  task automatic pulses_against_access();
    logic [31:0] data;
    int lengths_ps [4];
    int offsets_ps [4];
    int number;
    int start_ps;
    lengths_ps = '{1000, 2500, 6000, 11500};
    offsets_ps = '{500, 3000, 5500, 8000};
    read_register(ADDR_NODE, data);
    trial_node = data[4:0];
    read_register(ADDR_GAP_TIMEOUT, data);
    trial_gap_timeout = data[15:0];
    number = 0;
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      foreach (offsets_ps[offset]) begin
        start_ps = edge_index * PCLK_PS + offsets_ps[offset];
        foreach (lengths_ps[length]) begin
          for (int parity = 0; parity < 2; parity++) begin
            if (length >= 2 && parity != (edge_index + offset + length) % 2) begin
              continue;
            end
            pulse_trial(1'b0, parity[0], (offset + length + parity) % 2 == 1, (offset + length) / 2 % 2 == 1,
                        start_ps, lengths_ps[length], number);
            number++;
          end
        end
        if (edge_index >= 3) begin
          for (int length = 0; length < 2; length++) begin
            pulse_trial(1'b1, 1'((offset + length) % 2), 1'b1, 1'(length), start_ps, lengths_ps[length], number);
            number++;
          end
        end
      end
    end
    note($sformatf("presetn pulses against an access: %0d trials", number));

    // Back to the configuration of the run
    u_apb.write(ADDR_NODE, 32'd9);
    u_apb.write(ADDR_GAP_TIMEOUT, 32'h0060);
  endtask

  // RESET AGAINST AN ACKNOWLEDGE
  // Core-side writes and reads with rst_n falling at steps of 1.6 ns through the access
  // and after it, so that some resets start after the core side has carried the access
  // out and sent its acknowledge, before the pclk side completes it. An access answered without pslverr
  // while its reset had already started is such a case. A write answered without pslverr
  // is in force after the reset. One answered with pslverr is in force (carried out before
  // the reset) or not (refused), since a core reset alone keeps the configuration. SESSION
  // steps by one at each reset. A read answered without pslverr returns NODE.
  bit reset_started = 1'b0;

  task automatic apb_reset_race(logic [15:0] gap_timeout, logic [4:0] node);
    logic [31:0] data;
    logic [31:0] readback;
    logic        error;
    logic [15:0] value;
    bit          during;
    int          between;
    int          normal;
    int          refused;
    int          carried;
    int          read_between;
    between = 0;
    normal = 0;
    refused = 0;
    carried = 0;
    read_between = 0;
    for (int step = 0; step < 88; step++) begin
      value = 16'h0100 + 16'(step);
      reset_started = 1'b0;
      @(posedge pclk);
      #1ns;
      fork
        begin
          u_apb.access_now(step < 44, step < 44 ? ADDR_GAP_TIMEOUT : ADDR_NODE, 32'(value), data, error);
          during = reset_started;
        end
        begin
          #(((step % 44) * 1600) * 1ps);
          @(posedge clk_core);
          #100ps;
          rst_n = 1'b0;
          reset_started = 1'b1;
          core_in_reset = 1'b1;
          core_shadow = 1'b1;
          core_reset_fall = core_cycle;
          tx.on_reset_start();
        end
      join
      wait_core(SHADOW_CYCLES + 16);
      rx.core_reset();
      #100ps;
      rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_reset_rise = core_cycle;
      core_resets++;
      tx.on_reset_end();
      wait_ready();
      core_shadow = 1'b0;
      wait_apb_ready();
      u_apb.expect_value(ADDR_SESSION, 32'(core_resets % 16), "SESSION after a core reset against an access");
      if (step < 44) begin
        read_register(ADDR_GAP_TIMEOUT, readback);
        if (error === 1'b0) begin
          normal++;
          if (during) begin
            between++;
          end
          if (readback[15:0] !== value) begin
            fail($sformatf("write of GAP_TIMEOUT %h completed without pslverr against a core reset, reads %h",
                           value, readback));
          end
        end else if (readback[15:0] === value) begin
          carried++;
        end else if (readback[15:0] === gap_timeout) begin
          refused++;
        end else begin
          fail($sformatf("write of GAP_TIMEOUT %h answered pslverr against a core reset, reads %h, neither it nor %h",
                         value, readback, gap_timeout));
        end
        gap_timeout = readback[15:0];
      end else if (error === 1'b0) begin
        if (during) begin
          read_between++;
        end
        if (data !== 32'(node)) begin
          fail($sformatf("read of NODE against a core reset completed without pslverr with %h", data));
        end
      end
    end
    note($sformatf("writes against a core reset: %0d normal (%0d with the reset started before completion), %0d with pslverr and in force, %0d refused; %0d reads completed after their reset started",
                   normal, between, carried, refused, read_between));
    if (between == 0 || refused == 0 || normal == between || read_between == 0) begin
      fail("the core resets did not meet every phase of an access: before its request, between acknowledge and completion, after");
    end
  endtask

  // RUN: TWO SOURCES
  // Two partners to one destination at line rate, then a CRC error on one of them, then
  // single-cycle fab_rx_ready low pulses.
  task automatic run_two_sources();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint      rx_start;
    power_up();
    configure(5'd3, 16'd64, 4'hF);
    add_source(2);
    add_source(11);
    rx.bounding = 1'b1;
    rx_ids = {2, 11};
    rx_cumulative = {50, 100};
    fab_tx_destinations = {5'd2, 5'd11};
    rx_mode = 1;
    fab_tx_generate = 1'b1;
    wait_half(1500);
    expect_counter(ADDR_RX_DROP_OLD, 0, "RX_DROP_OLD with two sources");
    expect_counter(ADDR_RX_DROP_WINDOW, 0, "RX_DROP_WINDOW with two sources");
    expect_counter(ADDR_RTX_REQUESTS, 0, "RTX_REQUESTS with two sources");

    // CRC error on source 11 below line rate
    rx.exact = 1'b0;
    rx_gap_max = 2;
    corrupt_next[11] = 1'b1;
    wait_half(800);
    if (requests_for(11, corrupted_seq[11]) == 0) begin
      fail($sformatf("no retransmit request names source 11 seq %0d after its CRC error",
                     corrupted_seq[11]));
    end

    // Single-cycle ready pulses at line rate
    rx_gap_max = 0;
    wait_half(400);
    read_register(ADDR_RX_DROP_WINDOW, drops_before);
    rx_start = fab_rx_count;
    fab_rx_pulse_period = 50;
    repeat (1000) @(posedge fab_clk);
    fab_rx_pulse_period = 0;
    figure("pulse_rx_flits_per_kcycle", per_kcycle(fab_rx_count - rx_start, 1000));
    drain(600);
    read_register(ADDR_RX_DROP_WINDOW, drops_after);
    figure("pulse_window_drops", longint'(16'(drops_after - drops_before)));
    expect_counter(ADDR_RX_OVERFLOW, 0, "RX_OVERFLOW");
    check_drop_bounds();
  endtask

  // RUN: WINDOW
  // fab_rx_ready low for 100 cycles while one source streams: beyond-window drops, then every
  // flit delivered in order after resends.
  task automatic run_window();
    logic [31:0] drops;
    logic [31:0] requests;
    logic [31:0] drops_before;
    flit_t       first;
    lane_item_t  item;
    power_up();
    configure(5'd5, 16'd48, 4'hF);
    add_source(6);
    rx.exact = 1'b0;
    rx.bounding = 1'b1;
    rx_ids = {6};
    rx_cumulative = {100};
    fab_tx_destinations = {5'd6};
    rx_mode = 1;
    fab_tx_generate = 1'b1;
    wait_half(300);
    fab_rx_hold_low = 1'b1;
    wait_half(100);
    fab_rx_hold_low = 1'b0;
    wait_half(300);
    drain(1500);
    read_register(ADDR_RX_DROP_WINDOW, drops);
    read_register(ADDR_RTX_REQUESTS, requests);
    figure("window_drops", longint'(drops[15:0]));
    if (drops[15:0] == 0) begin
      fail("fab_rx_ready low for 100 cycles at line rate dropped nothing beyond the window");
    end
    if (requests[15:0] == 0 || requests[15:0] != 16'(rx.requests)) begin
      fail($sformatf("RTX_REQUESTS %0d, %0d requests seen", requests[15:0], rx.requests));
    end
    expect_counter(ADDR_RX_OVERFLOW, 0, "RX_OVERFLOW");

    // Design review P4: flits e + 1 to e + 7 held, then e and e + 8 on two lanes, e + 8
    // later by 0 to 5 lane cycles, so that one trial grants e + 8 in the cycle that releases e.
    // Every flit must reach the fabric once, in order, with its own payload.
    u_apb.write(ADDR_GAP_TIMEOUT, 32'd200);
    rx.configure(our_node, 200);
    add_source(13);
    read_register(ADDR_RX_DROP_WINDOW, drops_before);
    for (int trial = 0; trial < 6; trial++) begin
      first = sources[13].next_flit();
      for (int index = 1; index < WINDOW; index++) begin
        send_on(1 + (index - 1) % 3, sources[13].next_flit());
      end
      wait_lanes_idle(500);
      wait_core(40);
      send_on(0, first);
      item = item_of(sources[13].next_flit());
      item.gap = trial;
      lane_queue[1].push_back(item);
      wait_delivered(13, 4000);
    end
    read_register(ADDR_RX_DROP_WINDOW, drops);
    figure("release_cycle_drops", longint'(16'(drops[15:0] - drops_before[15:0])));
    check_drop_bounds();
  endtask

  task automatic check_drop_bounds();
    logic [31:0] window_drops;
    logic [31:0] old_drops;
    read_register(ADDR_RX_DROP_WINDOW, window_drops);
    read_register(ADDR_RX_DROP_OLD, old_drops);
    rx.check_bounds(window_drops[15:0], old_drops[15:0]);
  endtask

  // RUN: ERRORS
  // Directed faults on sparse traffic, checked flit by flit against the reference model, then
  // a lane taken out of service on receive in mid-traffic, and CONTROL writes against flits
  // and losses.
  task automatic run_errors();
    lane_item_t item;
    flit_t      flit;
    header_t    header;
    power_up();
    configure(5'd5, 16'd40, 4'hF);
    add_source(3);
    add_source(8);

    // Bad CRC on flit 4 of twelve
    for (int index = 0; index < 12; index++) begin
      item = item_of(sources[3].next_flit());
      item.gap = 3;
      item.corrupt = (index == 4);
      lane_queue[shortest_lane()].push_back(item);
    end
    wait_delivered(3, 3000);

    // Duplicates: two copies of one flit on two lanes at once, and a resend after release
    send_spaced(8, 5, 1);
    wait_lanes_idle(500);
    flit = sources[8].next_flit();
    send_on(0, flit);
    send_on(2, flit);
    wait_lanes_idle(500);
    send_on(1, sources[8].resend_copy(2));
    wait_delivered(8, 3000);
    wait_half(100);

    // Resend racing a late original: flit 12 of source 3 waits on lane 0 past the timeout
    lane_hold[0] = 1'b1;
    item = item_of(sources[3].next_flit());
    item.keep = 1'b1;
    lane_queue[0].push_back(item);
    for (int lane = 1; lane < LANES; lane++) begin
      send_on(lane, sources[3].next_flit());
    end
    wait_half(200);
    lane_hold[0] = 1'b0;
    wait_delivered(3, 3000);
    wait_half(100);
    if (requests_for(3, 12) == 0) begin
      fail("no retransmit request for source 3 seq 12 while its original was held");
    end

    // Header error: a good CRC but another destination, and a source beyond the peers
    send_on(1, crafted_flit(3, our_node + 5'd1, sources[3].numbering.session, 12'(sources[3].sent)));
    if (NUM_PEERS < 32) begin
      send_on(2, crafted_flit(31, our_node, 4'd0, 12'd0));
    end
    wait_lanes_idle(500);
    wait_half(40);

    // Framing: word 0 alone before the whole flit, and a lone word 1
    flit = sources[8].next_flit();
    item = item_of(flit);
    item.truncate = 1'b1;
    item.keep = 1'b1;
    lane_queue[3].push_back(item);
    item = item_of(flit);
    item.gap = 2;
    lane_queue[3].push_back(item);
    item = item_of(sources[8].next_flit());
    item.orphan = 1'b1;
    lane_queue[1].push_back(item);
    item = item_of(sources[8].history[sources[8].key(sources[8].numbering.session, sources[8].sent - 1)]);
    item.gap = 2;
    lane_queue[1].push_back(item);
    wait_delivered(8, 3000);
    drain(200);
    check_counters();
    mask_after_drain();
    check_counters();
    mask_meets_write();
  endtask

  // NOISE ON A PORT OUT OF SERVICE
  // Random words, and whole flits that a noisy lane could deliver: a good CRC naming this node
  // with a newer session, a copy of a flit already delivered, a number beyond the window,
  // another destination, a bad CRC, and a lone word 0 or word 1.
  function automatic lane_item_t noise_item(int max_gap);
    lane_item_t item;
    int         active [$];
    int         source;
    int         draw;
    logic [3:0] session;
    flit_t      copy;
    item = item_of(random_flit());
    item.gap = $urandom_range(max_gap);
    foreach (sources[index]) begin
      if (sources[index] != null) begin
        active.push_back(index);
      end
    end
    draw = $urandom_range(99);
    if (active.size() == 0 || draw < 50) begin
      item.noise = 1'b1;
      return item;
    end
    source = active[$urandom_range(active.size() - 1)];
    session = sources[source].numbering.session;
    if (draw < 50) begin
      item.noise = 1'b1;
    end else if (draw < 60) begin
      item.flit = crafted_flit(source, our_node, session + 4'(1 + $urandom_range(6)), 12'd0);
      item.flit = with_crc(with_header(item.flit, restart_of(item.flit)));
    end else if (draw < 68 && rx.delivered_synced[source]
                 && sources[source].lookup(rx.delivered_session[source], rx.delivered_next[source] - 1, copy)) begin
      item.flit = copy;
    end else if (draw < 76) begin
      item.flit = crafted_flit(source, our_node, session, 12'(sources[source].sent + 100));
    end else if (draw < 84) begin
      item.flit = crafted_flit(source, our_node + 5'd1, session, 12'(0));
    end else if (draw < 90) begin
      item.flit = crafted_flit(source, our_node, session, 12'(0));
      item.corrupt = 1'b1;
    end else if (draw < 95) begin
      item.orphan = 1'b1;
    end else begin
      item.truncate = 1'b1;
    end
    return item;
  endfunction

  function automatic header_t restart_of(flit_t flit);
    header_t header;
    header = header_of(flit);
    header.restart = 1'b1;
    return header;
  endfunction

  task automatic send_noise(int lane, int count, int max_gap);
    for (int index = 0; index < count; index++) begin
      lane_queue[lane].push_back(noise_item(max_gap));
    end
  endtask

  // LANE TAKEN OUT OF SERVICE
  // Design review rows 17, 19 and 20. In mid-traffic the far end takes lane 2 out of its
  // spray with five flits committed to it, and lane 2 is masked after the drain time of 128
  // clk_core cycles (this bench's lanes add no delay). Lane 2 then carries noise while the
  // other lanes run at line rate, and is returned to service: mask cleared first, then the
  // far end sends on it again. No flit may be lost and no counter or request may move.
  localparam int DRAIN_CYCLES = 128;

  task automatic mask_after_drain();
    logic [11:0] watched [7];
    string       names [7];
    logic [31:0] counts_before [7];
    logic [31:0] counts_after [7];
    int          requests_before;
    int          masked_before;
    longint      closed_cycle;
    watched = '{ADDR_RX_CRC_ERRORS, ADDR_RX_FRAME_ERRORS, ADDR_RX_OVERFLOW, ADDR_RX_HEADER_ERRORS,
                ADDR_RX_DROP_OLD, ADDR_RX_DROP_WINDOW, ADDR_RTX_REQUESTS};
    names = '{"RX_CRC_ERRORS", "RX_FRAME_ERRORS", "RX_OVERFLOW", "RX_HEADER_ERRORS",
              "RX_DROP_OLD", "RX_DROP_WINDOW", "RTX_REQUESTS"};

    // The probe left by the error cases is spent first
    wait_half(4 * our_gap_timeout);
    requests_before = request_log_source.size();
    foreach (watched[index]) begin
      read_register(watched[index], counts_before[index]);
    end
    rx_ids = {3, 8};
    rx_cumulative = {50, 100};
    rx_gap_max = 0;
    rx_mode = 1;
    wait_half(200);

    // Far end: spray staging, transmit stage, two flits in its queue and one leaving
    for (int index = 0; index < 3; index++) begin
      lane_queue[2].push_back(generated_item(choose_source()));
    end
    lane_closed[2] = 1'b1;
    closed_cycle = core_cycle;
    wait_core(DRAIN_CYCLES);
    if (lane_queue[2].size() != 0) begin
      fail("lane 2 still holds flits after the drain time");
    end
    note($sformatf("lane 2: last word 0 %0d clk_core cycles after the far end closed it, masked %0d cycles after",
                   lane_item_cycle[2] - closed_cycle, core_cycle - closed_cycle));
    set_rx_mask(4'b0100);

    // Noise while the other lanes run
    masked_before = rx.masked.size();
    send_noise(2, 240, 2);
    while (lane_queue[2].size() != 0) begin
      @(posedge clk_core);
    end
    wait_core(60);
    if (rx.masked.size() - masked_before < 40) begin
      fail($sformatf("only %0d whole flits reached the masked lane", rx.masked.size() - masked_before));
    end

    // Back in service, this end first
    set_rx_mask(4'b0000);
    lane_closed[2] = 1'b0;
    wait_half(200);
    drain(300);
    wait_half(4 * our_gap_timeout);
    foreach (watched[index]) begin
      read_register(watched[index], counts_after[index]);
      if (counts_after[index][15:0] !== counts_before[index][15:0]) begin
        fail($sformatf("%s moved from %0d to %0d while the masked lane carried noise",
                       names[index], counts_before[index][15:0], counts_after[index][15:0]));
      end
    end
    if (request_log_source.size() != requests_before) begin
      fail($sformatf("%0d retransmit requests while a masked lane carried noise and every other flit arrived",
                     request_log_source.size() - requests_before));
    end
    note($sformatf("masked lane: %0d whole flits and noise dropped, sources 3 and 8 delivered %0d and %0d flits in all",
                   rx.masked.size() - masked_before, rx.delivered[3], rx.delivered[8]));
  endtask

  // A CONTROL WRITE AGAINST A HEADER CHECK OR A LOSS
  // Design review row 21. The cycle in which the write is carried out lies behind the APB
  // synchronizer and is not seen at the pins, so the bench cannot place a header check in
  // exactly that cycle. It sweeps the flit's word 0 over the write instead, first 4 clk_core
  // cycles a step and then cycle by cycle around the change, against a write start that
  // drifts with pclk, so that the cycles around the change are met. Each trial must be handled
  // whole by the mask before or after the write; a word 0 driven more than 28 cycles before
  // the write starts sees the old mask, and one driven after the write completes sees the new
  // one; the outcomes of a kind change at one offset from the write's start, within 2 cycles;
  // and a CRC error changes where a good flit does, since it follows the mask sample of its
  // flit's header check. Kinds: 0 good flit, lane 1 masked by the write; 1 good flit,
  // unmasked; 2 CRC error, masked; 3 lone word 1, masked.
  localparam int MEET_KINDS = 4;
  localparam int MEET_SPAN = 28;

  logic [31:0] meet_count;

  task automatic meet_trial(int kind, int offset, output longint relative, output bit old_seen,
                            output bit sure_old, output bit sure_new);
    logic [3:0]  before_mask;
    logic [3:0]  after_mask;
    logic [31:0] count_after;
    logic [31:0] data;
    logic        error;
    lane_item_t  item;
    int unsigned delivered_before;
    longint      write_start;
    longint      write_done;
    before_mask = kind == 1 ? 4'b0010 : 4'b0000;
    after_mask = before_mask ^ 4'b0010;
    u_apb.write(ADDR_CONTROL, 32'({before_mask, our_enables}));
    if (kind < 2) begin
      item = item_of(sources[17].next_flit());
    end else begin
      item = item_of(crafted_flit(9, our_node, 4'd0, 12'd0));
      item.corrupt = kind == 2;
      item.orphan = kind == 3;
    end
    delivered_before = rx.delivered[17];
    wait_core(16);
    fork
      begin
        wait_core(offset < 0 ? -offset : 0);
        @(posedge pclk);
        #1ns;
        write_start = core_cycle;
        u_apb.access_now(1'b1, ADDR_CONTROL, 32'({after_mask, our_enables}), data, error);
        write_done = core_cycle;
        if (error !== 1'b0) begin
          fail("CONTROL write against a flit answered pslverr");
        end
      end
      begin
        wait_core(offset > 0 ? offset : 0);
        lane_queue[1].push_back(item);
      end
    join
    wait_core(60);
    relative = lane_item_cycle[1] - write_start;
    sure_old = relative + MEET_SPAN < 0;
    sure_new = lane_item_cycle[1] > write_done;
    if (kind < 2) begin
      old_seen = (rx.delivered[17] != delivered_before) == (kind == 0);
      if (rx.delivered[17] == delivered_before) begin
        send_on(0, item.flit);
        wait_delivered(17, 1000);
      end
    end else begin
      read_register(kind == 3 ? ADDR_RX_FRAME_ERRORS : ADDR_RX_CRC_ERRORS, count_after);
      old_seen = 16'(count_after - meet_count) == 1;
      if (16'(count_after - meet_count) > 1) begin
        fail($sformatf("one loss against a CONTROL write counted %0d times", 16'(count_after - meet_count)));
      end
      meet_count = count_after;
    end
  endtask

  task automatic mask_meets_write();
    logic [11:0] still [5];
    string       names [5];
    logic [31:0] counts_before [5];
    logic [31:0] counts_after [5];
    longint      relative;
    bit          old_seen;
    bit          sure_old;
    bit          sure_new;
    longint      old_last [MEET_KINDS];
    longint      new_first [MEET_KINDS];
    int          old_offset;
    int          new_offset;
    int          trials [MEET_KINDS];
    int          near [MEET_KINDS];
    longint      seen_relative [$];
    bit          seen_old [$];
    real         boundary [MEET_KINDS];
    still = '{ADDR_RX_CRC_ERRORS, ADDR_RX_FRAME_ERRORS, ADDR_RX_HEADER_ERRORS, ADDR_RX_DROP_OLD, ADDR_RX_DROP_WINDOW};
    names = '{"RX_CRC_ERRORS", "RX_FRAME_ERRORS", "RX_HEADER_ERRORS", "RX_DROP_OLD", "RX_DROP_WINDOW"};
    add_source(17);
    send_spaced(17, 2, 1);
    wait_delivered(17, 1000);
    wait_half(4 * our_gap_timeout);
    foreach (still[index]) begin
      read_register(still[index], counts_before[index]);
    end

    // Losses last, since the probe they set would bring requests for flits in flight
    rx.exact = 1'b0;
    for (int kind = 0; kind < MEET_KINDS; kind++) begin
      if (kind == 2) begin
        foreach (still[index]) begin
          read_register(still[index], counts_after[index]);
          if (counts_after[index][15:0] !== counts_before[index][15:0]) begin
            fail($sformatf("%s moved from %0d to %0d with good flits against CONTROL writes", names[index],
                           counts_before[index][15:0], counts_after[index][15:0]));
          end
        end
      end
      read_register(kind == 3 ? ADDR_RX_FRAME_ERRORS : ADDR_RX_CRC_ERRORS, meet_count);
      seen_relative.delete();
      seen_old.delete();
      old_offset = 0;
      new_offset = 0;
      old_last[kind] = -1000;
      new_first[kind] = 1000;
      for (int pass = 0; pass < 2; pass++) begin
        for (int offset = pass == 0 ? -40 : old_offset - 4; offset <= (pass == 0 ? 48 : new_offset + 4);
             offset += pass == 0 ? 4 : 1) begin
          meet_trial(kind, offset, relative, old_seen, sure_old, sure_new);
          seen_relative.push_back(relative);
          seen_old.push_back(old_seen);
          if (sure_old && !old_seen) begin
            fail($sformatf("kind %0d: word 0 %0d cycles before the CONTROL write started, handled by the new mask", kind, -relative));
          end
          if (sure_new && old_seen) begin
            fail($sformatf("kind %0d: word 0 %0d cycles after the CONTROL write started and after it completed, handled by the old mask",
                           kind, relative));
          end
          if (old_seen && relative > old_last[kind]) begin
            old_last[kind] = relative;
            old_offset = pass == 0 ? offset : old_offset;
          end
          if (!old_seen && relative < new_first[kind]) begin
            new_first[kind] = relative;
            new_offset = pass == 0 ? offset : new_offset;
          end
        end
        if (old_offset > new_offset) begin
          int swap;
          swap = old_offset;
          old_offset = new_offset;
          new_offset = swap;
        end
      end
      trials[kind] = seen_relative.size();
      near[kind] = 0;
      foreach (seen_relative[index]) begin
        if (seen_relative[index] >= old_last[kind] - 2 && seen_relative[index] <= new_first[kind] + 2) begin
          near[kind]++;
        end
      end
      boundary[kind] = real'(old_last[kind] + new_first[kind]) / 2.0;
      note($sformatf("CONTROL write against kind %0d: %0d trials, the old mask up to word 0 at %0d cycles from the write's start, the new one from %0d, %0d trials within 2 cycles of these",
                     kind, trials[kind], old_last[kind], new_first[kind], near[kind]));
      if (old_last[kind] == -1000 || new_first[kind] == 1000) begin
        fail($sformatf("kind %0d: the sweep did not see both masks", kind));
      end else if (old_last[kind] - new_first[kind] > 2) begin
        fail($sformatf("kind %0d: the old mask seen at %0d and the new one already at %0d cycles from the write's start",
                       kind, old_last[kind], new_first[kind]));
      end
    end
    if (boundary[1] - boundary[0] > 3.0 || boundary[0] - boundary[1] > 3.0) begin
      fail($sformatf("masking and unmasking writes change a flit's handling at %.1f and %.1f cycles", boundary[0], boundary[1]));
    end
    if (boundary[2] - boundary[0] > 3.0 || boundary[0] - boundary[2] > 3.0) begin
      fail($sformatf("a CRC error follows the mask at %.1f cycles, its flit's header check at %.1f", boundary[2], boundary[0]));
    end
    u_apb.write(ADDR_CONTROL, 32'({4'b0000, our_enables}));
  endtask

  // RUN: RESTART
  // Design review R1 and R2, stale and far sessions, and a fabric resend on transmit.
  task automatic run_restart();
    lane_item_t item;
    flit_t      flit;
    flit_t      first [$];
    header_t    header;
    power_up();
    configure(5'd5, 16'd40, 4'hF);
    add_source(4);
    add_source(7);

    // R1: flit 0 with the restart flag overtaken by flit 1 on a faster lane
    item = item_of(sources[4].next_flit());
    item.gap = 3;
    lane_queue[0].push_back(item);
    send_on(1, sources[4].next_flit());
    send_on(2, sources[4].next_flit());
    send_on(3, sources[4].next_flit());
    wait_delivered(4, 1000);
    wait_half(150);
    if (requests_for(4, -1) != 0) begin
      fail("a restart flit overtaken on another lane led to a retransmit request");
    end

    // R2: the receiver expects about 3000; only the sender resets and its flit 0 is lost
    sources[7].preset(2990, 4'd5);
    send_spaced(7, 11, 1);
    wait_delivered(7, 2000);
    sources[7].partner_reset();
    for (int index = 0; index < 10; index++) begin
      item = item_of(sources[7].next_flit());
      item.gap = 1;
      item.corrupt = (index == 0);
      lane_queue[shortest_lane()].push_back(item);
    end
    wait_delivered(7, 3000);
    wait_half(200);
    if (requests_for(7, 0) != 1 || requests_for(7, -1) != 1) begin
      fail($sformatf("lost restart flit: %0d requests for source 7, %0d of them for seq 0, expected one",
                     requests_for(7, -1), requests_for(7, 0)));
    end

    // A stale flit of the old session, then one whose session is eight ahead
    send_on(2, sources[7].history[sources[7].key(4'd5, 2995)]);
    send_on(3, crafted_flit(7, our_node, sources[7].numbering.session + 4'd8, 12'd10));
    wait_lanes_idle(500);
    wait_half(100);

    session_changes();

    // Transmit: a fabric resend keeps its number, and the numbering carries on after it
    for (int index = 0; index < 10; index++) begin
      flit = fabric_flit(5'd4);
      first.push_back(flit);
      fab_tx_queue.push_back(flit);
    end
    fab_tx_queue.push_back(fabric_resend(first[3], 12'd3));
    fab_tx_queue.push_back(fabric_resend(first[9], 12'd9));
    fab_tx_queue.push_back(fabric_flit(5'd4));
    drain(200);
    spray_sweep();
    check_counters();
  endtask

  // SESSION CHANGES
  // Source 10 goes through 18 resets of its own, three flits after each, so that its
  // 4-bit session wraps: every session must reach the fabric from 0, in order and once.
  // Source 14 then goes through 7 resets without a flit, the integration notes' limit, and
  // its next session must be delivered from 0. After 8 more its session looks older by
  // the receive rules: its flits are dropped, counted in RX_DROP_OLD and never requested.
  task automatic session_changes();
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    int unsigned delivered_before;
    int          requests_before;
    add_source(10);
    send_spaced(10, 3, 1);
    wait_delivered(10, 2000);
    for (int change = 0; change < 18; change++) begin
      sources[10].partner_reset();
      send_spaced(10, 3, 1);
      wait_delivered(10, 2000);
    end
    if (rx.delivered_session[10] != 4'd2) begin
      fail($sformatf("source 10 delivered up to session %0d after 18 session changes from 0, expected 2",
                     rx.delivered_session[10]));
    end

    add_source(14);
    send_spaced(14, 2, 1);
    wait_delivered(14, 2000);
    for (int change = 0; change < 7; change++) begin
      sources[14].partner_reset();
    end
    send_spaced(14, 3, 1);
    wait_delivered(14, 2000);

    wait_half(200);
    read_register(ADDR_RX_DROP_OLD, drops_before);
    delivered_before = rx.delivered[14];
    requests_before = request_log_source.size();
    for (int change = 0; change < 8; change++) begin
      sources[14].partner_reset();
    end
    send_spaced(14, 3, 1);
    wait_lanes_idle(500);
    wait_half(200);
    read_register(ADDR_RX_DROP_OLD, drops_after);
    no_loss_exemption[14] = 1'b1;
    if (16'(drops_after - drops_before) != 16'd3 || rx.delivered[14] != delivered_before) begin
      fail($sformatf("three flits after 8 resets without a flit: RX_DROP_OLD rose by %0d and %0d were delivered, expected 3 and none",
                     16'(drops_after - drops_before), rx.delivered[14] - delivered_before));
    end
    if (requests_since(requests_before, 14, -1, -1) != 0) begin
      fail("flits of a session that looks older led to a retransmit request");
    end
    note($sformatf("session changes: source 10 delivered %0d flits over 19 sessions, source 14 %0d over its first two",
                   rx.delivered[10], rx.delivered[14]));
  endtask

  // SPRAY SWEEP
  // Every enable mask, from idle lanes: bursts of flits, each choice judged by the
  // transmit rule (see tx_board.judge_choice). From idle lanes the first flits of a
  // burst must fill the enabled ports lowest first.
  task automatic spray_sweep();
    int unsigned exact_before;
    int          burst;
    exact_before = tx.choices_exact;
    for (int mask = 1; mask < 16; mask++) begin
      set_enables(4'(mask));
      wait_half(8);
      burst = $countones(mask) + 2;
      for (int index = 0; index < burst; index++) begin
        fab_tx_queue.push_back(fabric_flit(5'(1 + index % 3)));
      end
      drain(60);
    end
    set_enables(4'hF);

    // A second flit 1 to 12 clk_half cycles after the first, so that it finds the first
    // port's stage free again while its queue still holds beats, and later empty
    for (int gap = 1; gap <= 12; gap++) begin
      fab_tx_queue.push_back(fabric_flit(5'd1));
      wait_half(gap);
      fab_tx_queue.push_back(fabric_flit(5'd2));
      drain(60);
    end
    note($sformatf("spray sweep: %0d choices judged exactly from idle lanes", tx.choices_exact - exact_before));
    if (tx.choices_exact - exact_before < 32) begin
      fail($sformatf("spray sweep judged %0d choices exactly, at least one per enabled port of each mask (32) expected",
                     tx.choices_exact - exact_before));
    end
  endtask

  // RUN: PROBE
  // Design review R3, R4 and P1 to P3, the retransmit queue while fab_rtx_ready is low, and
  // a receive mask set early.
  task automatic run_probe();
    lane_item_t item;
    int         held_from;
    int         reset_from;
    longint     crc_cycle;
    logic [3:0] old_session;
    power_up();
    configure(5'd5, 16'd64, 4'hF);
    add_source(5);
    add_source(9);
    add_source(12);
    add_source(20);
    add_source(21);
    add_source(22);
    sources[22].preset(0, 4'd6);

    // P1, first while no source holds probe: flit 1 arrives first with a CRC
    // error, before the source synchronizes
    item = item_of(sources[20].next_flit());
    item.gap = 3;
    lane_queue[0].push_back(item);
    item = item_of(sources[20].next_flit());
    item.corrupt = 1'b1;
    lane_queue[1].push_back(item);
    wait_delivered(20, 3000);
    if (requests_for(20, 1) != 1 || requests_for(20, -1) != 1) begin
      fail($sformatf("CRC error before synchronizing: %0d requests for source 20, %0d for seq 1, expected one",
                     requests_for(20, -1), requests_for(20, 1)));
    end

    // R3: the last flit of a burst is corrupted. Source 9 spends the probe left by the case
    // above before the count starts.
    send_spaced(9, 3, 1);
    wait_delivered(9, 1000);
    wait_half(3 * 64);
    held_from = request_log_source.size();
    for (int index = 0; index < 10; index++) begin
      item = item_of(sources[5].next_flit());
      item.gap = 1;
      item.corrupt = (index == 9);
      lane_queue[shortest_lane()].push_back(item);
    end
    wait_delivered(5, 3000);
    crc_cycle = rx.last_crc_cycle;
    wait_half(4 * 64);
    foreach (request_log_source[index]) begin
      if (request_log_source[index] == 5 && request_log_seq[index] == 9
          && (request_log_cycle[index] < crc_cycle + 2 * 64 - 16 || request_log_cycle[index] > crc_cycle + 2 * 64 + 80)) begin
        fail($sformatf("request for source 5 seq 9 came %0d clk_core cycles after the CRC error, GAP_TIMEOUT is 64 clk_half cycles",
                       request_log_cycle[index] - crc_cycle));
      end
    end
    if (requests_since(held_from, 5, 9, -1) != 1 || requests_since(held_from, 5, -1, -1) != 1) begin
      fail($sformatf("corrupted last flit: %0d requests for source 5, %0d for seq 9, expected one",
                     requests_since(held_from, 5, -1, -1), requests_since(held_from, 5, 9, -1)));
    end
    if (requests_since(held_from, 9, 3, -1) != 1 || requests_since(held_from, 9, -1, -1) != 1) begin
      fail($sformatf("probe after a CRC error: %0d requests for source 9, expected one for seq 3",
                     requests_since(held_from, 9, -1, -1)));
    end

    // R4: flit 0 late, 1 to 7 held, 8 beyond the window, then the source stops
    held_from = request_log_source.size();
    item = item_of(sources[12].next_flit());
    item.gap = 10;
    lane_queue[0].push_back(item);
    for (int index = 1; index <= 8; index++) begin
      send_on(1 + (index - 1) % 3, sources[12].next_flit());
    end
    wait_delivered(12, 3000);
    wait_half(6 * 64);
    if (requests_since(held_from, 12, 8, -1) != 1 || requests_since(held_from, 12, -1, -1) != 1) begin
      fail($sformatf("gap pending: %0d requests for source 12, %0d for seq 8, expected exactly one",
                     requests_since(held_from, 12, -1, -1), requests_since(held_from, 12, 8, -1)));
    end

    // Two gaps while fab_rtx_ready is low: one request each when it rises
    fab_rtx_hold_low = 1'b1;
    void'(sources[5].next_flit());
    send_on(0, sources[5].next_flit());
    void'(sources[9].next_flit());
    send_on(1, sources[9].next_flit());
    wait_half(5 * 64);
    held_from = request_log_source.size();
    fab_rtx_hold_low = 1'b0;
    wait_half(12);
    if (request_log_source.size() - held_from != 2 || requests_since(held_from, 5, 10, -1) != 1
        || requests_since(held_from, 9, 3, -1) != 1) begin
      fail($sformatf("after fab_rtx_ready rose: %0d requests, %0d for source 5 seq 10, %0d for source 9 seq 3; one each expected",
                     request_log_source.size() - held_from, requests_since(held_from, 5, 10, -1),
                     requests_since(held_from, 9, 3, -1)));
    end
    wait_delivered(5, 3000);
    wait_delivered(9, 3000);

    // P2: a flit lost in its partition as a lone word 1. Any probe left over
    // from earlier errors is spent first, so only the framing error can bring the request.
    send_spaced(21, 1, 1);
    wait_delivered(21, 1000);
    wait_half(3 * 64);
    reset_from = request_log_source.size();
    send_on(0, sources[21].next_flit());
    item = item_of(sources[21].next_flit());
    item.orphan = 1'b1;
    item.gap = 1;
    lane_queue[1].push_back(item);
    wait_delivered(21, 3000);
    if (requests_since(reset_from, 21, 2, int'(sources[21].numbering.session)) != 1) begin
      fail("flit lost in a partition: no single request for source 21 seq 2");
    end

    // P3: the sender alone resets and its flit 0 is corrupted; the request
    // names the old session, so the partner resends its new session from the start
    send_spaced(22, 2, 1);
    wait_delivered(22, 1000);
    wait_half(3 * 64);
    reset_from = request_log_source.size();
    old_session = sources[22].numbering.session;
    sources[22].partner_reset();
    item = item_of(sources[22].next_flit());
    item.corrupt = 1'b1;
    lane_queue[2].push_back(item);
    wait_delivered(22, 3000);
    wait_half(3 * 64);
    if (requests_since(reset_from, 22, 2, int'(old_session)) != 1
        || request_log_source.size() - reset_from < 1) begin
      fail($sformatf("sender-only reset: expected one request for source 22 seq 2 of session %0d", old_session));
    end
    for (int index = reset_from; index < request_log_source.size(); index++) begin
      if (request_log_source[index] == 22 && request_log_seq[index] != 2) begin
        fail($sformatf("sender-only reset: request for source 22 seq %0d", request_log_seq[index]));
      end
    end

    // Two beyond-window drops granted together: 10 on the even bank group sets the gap
    // limit and 23 on the odd group moves it further, so gap_pending holds after expected
    // passes 10 and one request names 11. Probe left by earlier errors is spent first.
    add_source(13);
    add_source(25);
    send_spaced(13, 1, 1);
    send_spaced(25, 1, 1);
    wait_delivered(13, 1000);
    wait_delivered(25, 1000);
    wait_half(3 * 64);
    reset_from = request_log_source.size();
    begin
      flit_t ahead [24];
      int    waited;
      foreach (ahead[index]) begin
        ahead[index] = sources[13].next_flit();
      end
      send_on(0, ahead[9]);
      send_on(1, ahead[22]);
      wait_half(10);
      for (int index = 0; index < 8; index++) begin
        send_on(index % 4, ahead[index]);
      end
      waited = 0;
      while (rx.delivered_next[13] < 9 && waited < 1000) begin
        @(posedge clk_core);
        waited++;
      end
      send_on(0, ahead[8]);
      send_on(1, ahead[9]);
    end
    wait_delivered(13, 3000);
    wait_half(3 * 64);
    if (requests_since(reset_from, 13, 11, -1) != 1 || requests_since(reset_from, 13, -1, -1) != 1) begin
      fail($sformatf("gap limit: %0d requests for source 13, %0d for seq 11, expected exactly one",
                     requests_since(reset_from, 13, -1, -1), requests_since(reset_from, 13, 11, -1)));
    end

    // A second timeout of source 25 while its first request waits for fab_rtx_ready: the
    // queued request keeps the number it was queued with
    reset_from = request_log_source.size();
    fab_rtx_hold_low = 1'b1;
    begin
      flit_t missing;
      missing = sources[25].next_flit();
      send_on(0, sources[25].next_flit());
      wait_half(3 * 64);
      send_on(1, missing);
      wait_half(20);
      void'(sources[25].next_flit());
      send_on(2, sources[25].next_flit());
      wait_half(3 * 64);
    end
    fab_rtx_hold_low = 1'b0;
    wait_half(12);
    if (requests_since(reset_from, 25, 1, -1) != 1 || requests_since(reset_from, 25, -1, -1) != 1) begin
      fail($sformatf("request queued while fab_rtx_ready is low: %0d requests for source 25, %0d for seq 1, expected one",
                     requests_since(reset_from, 25, -1, -1), requests_since(reset_from, 25, 1, -1)));
    end
    wait_delivered(25, 3000);
    mask_early();
    drain(300);
    check_counters();
    request_storm();
    drain(300);
    check_counters();
  endtask

  // REQUEST STORM
  // RTX_REQUESTS stops at all ones instead of wrapping. Every source holds a gap and no
  // request is served. GAP_TIMEOUT at 0 lets every timer pass STORM_TIMEOUT, and the write
  // of STORM_TIMEOUT then fires all 32 in one cycle, so that they stay in step and each round
  // of requests leaves as one batch. The storm stops at STORM_REQUESTS and again a little
  // short of all ones, and the count is read exactly each time once the requests stop. It
  // then goes past all ones, the count reads all ones while requests go on and after they
  // stop, the gaps are served, a core reset clears the count, and a gap after it is counted
  // from 0.
  localparam int STORM_REQUESTS = 4096;
  localparam int STORM_TIMEOUT  = NUM_PEERS + 2;
  localparam int STORM_SHORT    = 512;      // requests short of all ones at the second stop
  localparam int STORM_PAST     = 256;      // requests past all ones before it is read

  // Until the count seen on fab_rtx reaches target; each request takes about two clk_core cycles
  task automatic storm_until(int unsigned target);
    longint started;
    int unsigned from;
    from = rx.requests;
    set_gap_timeout(16'(STORM_TIMEOUT));
    while (rx.requests == from && core_cycle < watchdog_cycles) begin
      @(posedge clk_core);
    end
    started = core_cycle;
    while (rx.requests < target && core_cycle < started + 4 * (target - from)) begin
      @(posedge clk_core);
    end
    note($sformatf("request storm: %0d requests in %0d clk_core cycles", rx.requests - from, core_cycle - started));
    if (rx.requests < target) begin
      fail($sformatf("request storm: %0d requests in %0d clk_core cycles, %0d expected", rx.requests - from,
                     core_cycle - started, target - from));
    end
  endtask

  task automatic storm_stop();
    set_gap_timeout(16'd0);
    wait_half(2 * NUM_PEERS);
  endtask

  task automatic request_storm();
    logic [31:0] data;
    int unsigned during;
    fab_serve_requests = 1'b0;
    set_gap_timeout(16'd0);
    for (int source = 0; source < NUM_PEERS; source++) begin
      if (sources[source] == null) begin
        add_source(source);
        send_on(source % LANES, sources[source].next_flit());
      end
      void'(sources[source].next_flit());
      send_on(source % LANES, sources[source].next_flit());
    end
    wait_lanes_idle(2000);
    wait_half(2 * STORM_TIMEOUT);
    storm_until(rx.requests + STORM_REQUESTS);
    storm_stop();
    expect_counter(ADDR_RTX_REQUESTS, rx.requests < COUNTER_FULL ? rx.requests : COUNTER_FULL,
                   "RTX_REQUESTS after the request storm");

    // Exact a little short of all ones
    storm_until(COUNTER_FULL - STORM_SHORT);
    storm_stop();
    if (rx.requests >= COUNTER_FULL) begin
      fail($sformatf("request storm stopped at %0d requests, past all ones", rx.requests));
    end
    expect_counter(ADDR_RTX_REQUESTS, rx.requests < COUNTER_FULL ? rx.requests : COUNTER_FULL,
                   "RTX_REQUESTS short of all ones");

    // All ones while requests go on, and after they stop
    storm_until(COUNTER_FULL + STORM_PAST);
    during = rx.requests;
    for (int read = 0; read < 4; read++) begin
      read_register(ADDR_RTX_REQUESTS, data);
      if (data !== 32'(COUNTER_FULL)) begin
        fail($sformatf("RTX_REQUESTS reads %h during the storm after %0d requests, expected %h", data, rx.requests,
                       COUNTER_FULL));
      end
    end
    if (rx.requests - during < 64) begin
      fail($sformatf("only %0d requests while RTX_REQUESTS was read at all ones", rx.requests - during));
    end
    storm_stop();
    note($sformatf("request storm: %0d requests since the last core reset", rx.requests));
    expect_counter(ADDR_RTX_REQUESTS, COUNTER_FULL, "RTX_REQUESTS after the storm went past all ones");

    // Every gap served, then a core reset clears the count
    fab_serve_requests = 1'b1;
    set_gap_timeout(16'd64);
    for (int source = 0; source < NUM_PEERS; source++) begin
      wait_delivered(source, 3000);
    end
    wait_half(3 * 64);
    check_counters();
    core_reset(150, 1'b1);
    wait_apb_ready();
    expect_counter(ADDR_RTX_REQUESTS, 0, "RTX_REQUESTS after a core reset");

    // A gap after the reset is counted from 0
    send_spaced(5, 1, 1);
    wait_delivered(5, 1000);
    void'(sources[5].next_flit());
    send_on(0, sources[5].next_flit());
    wait_delivered(5, 3000);
    wait_half(3 * 64);
    if (rx.requests == 0) begin
      fail("no retransmit request for a gap after the core reset");
    end
    expect_counter(ADDR_RTX_REQUESTS, rx.requests, "RTX_REQUESTS after a gap that followed a core reset");
  endtask

  // MASK SET EARLY
  // Design review row 17, second case. Lane 2 is masked while the far end still sends on it,
  // and the flits it sends there are lost without probe. A lost flit followed by later flits
  // of its source is requested once, GAP_TIMEOUT after they arrive; a lost last flit of a
  // burst brings no request until the source's next flit opens a gap. Either way no other
  // source sends a request, and every flit reaches the fabric once and in order after the
  // resend, which the far end sends on its other lanes once it has closed lane 2.
  task automatic mask_early();
    flit_t  burst [4];
    int     from;
    longint idle_cycle;
    add_source(26);
    add_source(27);
    send_spaced(26, 2, 1);
    send_spaced(27, 2, 1);
    wait_delivered(26, 1000);
    wait_delivered(27, 1000);
    wait_half(3 * our_gap_timeout);
    set_rx_mask(4'b0100);

    // A lost flit inside a burst
    from = request_log_source.size();
    foreach (burst[index]) begin
      burst[index] = sources[26].next_flit();
    end
    send_on(0, burst[0]);
    send_on(2, burst[1]);
    send_on(1, burst[2]);
    send_on(3, burst[3]);
    wait_lanes_idle(500);
    lane_closed[2] = 1'b1;
    idle_cycle = core_cycle;
    wait_delivered(26, 3000);
    wait_half(3 * our_gap_timeout);
    check_early_request(from, 26, header_of(burst[1]).seq, idle_cycle);
    set_rx_mask(4'b0000);
    lane_closed[2] = 1'b0;

    // The protocol model's counterexamples, each a lost last flit
    for (int variant = 0; variant < 4; variant++) begin
      masked_last_flit(27, variant);
    end
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // Each drops one condition of the procedure, and flit N + 1, the last of a burst, reaches
  // masked lane 2: 0, the mask is set while the far end still sends on the lane; 1, the far
  // end closes the lane with N + 1 committed to it and the mask is set before it arrives;
  // 2, as 1 with N + 1 carrying a bad CRC; 3, the far end sends on the lane again before this
  // end unmasks it. N + 1 is dropped whole: only RX_FLITS steps (for N), no request is sent
  // for four timeouts, until the source's next flit opens a gap. Then exactly one request
  // names N + 1 and the session held, N + 1 and N + 2 reach the fabric once each, and the
  // resent N + 2 steps RX_DROP_OLD.
  task automatic masked_last_flit(int source, int variant);
    logic [11:0] watched [8];
    string       names [8];
    logic [31:0] counts_before [8];
    logic [31:0] counts_after [8];
    flit_t       burst [3];
    lane_item_t  item;
    int          from;
    longint      idle_cycle;
    watched = '{ADDR_RX_CRC_ERRORS, ADDR_RX_FRAME_ERRORS, ADDR_RX_OVERFLOW, ADDR_RX_HEADER_ERRORS,
                ADDR_RX_DROP_OLD, ADDR_RX_DROP_WINDOW, ADDR_RTX_REQUESTS, ADDR_RX_FLITS};
    names = '{"RX_CRC_ERRORS", "RX_FRAME_ERRORS", "RX_OVERFLOW", "RX_HEADER_ERRORS",
              "RX_DROP_OLD", "RX_DROP_WINDOW", "RTX_REQUESTS", "RX_FLITS"};
    wait_half(3 * our_gap_timeout);
    foreach (watched[index]) begin
      read_register(watched[index], counts_before[index]);
    end
    from = request_log_source.size();
    foreach (burst[index]) begin
      burst[index] = sources[source].next_flit();
    end
    item = item_of(burst[1]);
    item.corrupt = variant == 2;
    case (variant)
      0: begin
        send_on(2, burst[0]);
        wait_delivered_to(source, sources[source].sent - 3, 1000);
        set_rx_mask(4'b0100);
        lane_queue[2].push_back(item);
      end
      1, 2: begin
        send_on(0, burst[0]);
        lane_hold[2] = 1'b1;
        lane_queue[2].push_back(item);
        lane_closed[2] = 1'b1;
        set_rx_mask(4'b0100);
        lane_hold[2] = 1'b0;
      end
      default: begin
        send_on(2, burst[0]);
        lane_closed[2] = 1'b1;
        wait_core(DRAIN_CYCLES);
        set_rx_mask(4'b0100);
        lane_closed[2] = 1'b0;
        lane_queue[2].push_back(item);
      end
    endcase
    wait_lanes_idle(500);
    lane_closed[2] = 1'b1;
    wait_delivered_to(source, sources[source].sent - 3, 1000);
    wait_half(4 * our_gap_timeout);
    if (request_log_source.size() != from) begin
      fail($sformatf("case %0d: %0d retransmit requests after a lost last flit on a masked lane, before its source sent again",
                     variant, request_log_source.size() - from));
    end
    if (rx.delivered_next[source] != sources[source].sent - 2) begin
      fail($sformatf("case %0d: source %0d delivered up to %0d, its flit %0d was lost on the masked lane", variant, source,
                     rx.delivered_next[source], sources[source].sent - 2));
    end
    foreach (watched[index]) begin
      read_register(watched[index], counts_after[index]);
      if (16'(counts_after[index] - counts_before[index]) != (index == 7 ? 16'd1 : 16'd0)) begin
        fail($sformatf("case %0d: %s stepped by %0d after a flit and a lost last flit of one source", variant, names[index],
                       16'(counts_after[index] - counts_before[index])));
      end
    end

    // The next flit opens the gap
    send_on(0, burst[2]);
    wait_lanes_idle(500);
    idle_cycle = core_cycle;
    wait_delivered(source, 3000);
    wait_half(3 * our_gap_timeout);
    check_early_request(from, source, header_of(burst[1]).seq, idle_cycle);
    if (request_log_session[from] != int'(sources[source].numbering.session)) begin
      fail($sformatf("case %0d: the request names session %0d, source %0d holds %0d", variant, request_log_session[from],
                     source, sources[source].numbering.session));
    end
    read_register(ADDR_RX_DROP_OLD, counts_after[4]);
    if (16'(counts_after[4] - counts_before[4]) != 16'd1) begin
      fail($sformatf("case %0d: RX_DROP_OLD stepped by %0d after the resend, the resent flit N + 2 should step it once",
                     variant, 16'(counts_after[4] - counts_before[4])));
    end
    set_rx_mask(4'b0000);
    lane_closed[2] = 1'b0;
  endtask

  // Until the source's flits up to the given index have reached the fabric
  task automatic wait_delivered_to(int source, longint index, int limit);
    int waited;
    waited = 0;
    while (rx.delivered_next[source] <= index && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (rx.delivered_next[source] <= index) begin
      fail($sformatf("source %0d: flit %0d not delivered after %0d cycles", source, index, limit));
    end
  endtask

  // One request, for the lost flit, GAP_TIMEOUT clk_half cycles after the later flits arrived
  task automatic check_early_request(int first, int source, logic [11:0] seq, longint idle_cycle);
    if (request_log_source.size() - first != 1 || requests_since(first, source, int'(seq), -1) != 1) begin
      fail($sformatf("lost flit %0d of source %0d on a masked lane: %0d requests, %0d of them for it, expected one",
                     seq, source, request_log_source.size() - first, requests_since(first, source, int'(seq), -1)));
      return;
    end
    if (request_log_cycle[first] < idle_cycle + 2 * our_gap_timeout
        || request_log_cycle[first] > idle_cycle + 2 * our_gap_timeout + 80) begin
      fail($sformatf("request for lost flit %0d of source %0d came %0d clk_core cycles after its source's later flits were sent, GAP_TIMEOUT is %0d clk_half cycles",
                     seq, source, request_log_cycle[first] - idle_cycle, our_gap_timeout));
    end
  endtask

  // RUN: PULSES
  // Fabric flits to every destination, one-cycle rst_n pulses at each lane clock phase, and a
  // one-cycle presetn pulse while the last core-side request's toggle is 1.
  task automatic run_pulses();
    logic [31:0] data;
    logic        error;
    power_up();
    configure(5'd7, 16'd64, 4'hF);
    add_source(2);
    rx_ids = {2};
    rx_cumulative = {100};
    fab_tx_destinations.delete();
    for (int destination = 0; destination < NUM_PEERS; destination++) begin
      fab_tx_destinations.push_back(5'(destination));
    end
    rx_mode = 1;
    fab_tx_generate = 1'b1;
    wait_half(1500);
    drain(300);

    // A synchronized rst_n low in one cycle runs the whole sequence at any lane phase
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge phy0_clk);
      wait_core(phase);
      core_pulse();
      wait_apb_ready();
      u_apb.expect_value(ADDR_SESSION, 32'(phase + 1), "SESSION after a one-cycle rst_n pulse");
      rx_mode = 1;
      fab_tx_generate = 1'b1;
      wait_half(200);
      drain(300);
    end

    // The pulse clears the APB side's toggle, whose acknowledge then settles only after the
    // APB side has left reset, so the write in its first cycle waits for that acknowledge
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    repeat (20) @(posedge pclk);
    u_apb.write(ADDR_GAP_TIMEOUT, 32'h0071);
    @(posedge pclk);
    #1ns;
    presetn = 1'b0;
    @(posedge pclk);
    #1ns;
    presetn = 1'b1;
    u_apb.access_now(1'b1, ADDR_GAP_TIMEOUT, 32'h0072, data, error);
    if (error !== 1'b0) begin
      fail("write in the first pclk cycle after a one-cycle presetn pulse answered pslverr");
    end
    check_configuration(5'd7, 16'h0072, 4'hF, 4'd4);
    reset_trains();
  endtask

  // RST_N PULSE TRAINS
  // rst_n low and high in turn for the given numbers of clk_core cycles, changing 100 ps after
  // an edge, and high after the last. Each low that reaches the sequencer while it leaves
  // reset starts it again, and a low of 16 cycles or more holds the dividers. The forwarded
  // clock phases are judged throughout (see FORWARDED CLOCK PHASES). The bookkeeping takes
  // the train as one reset from its first fall until the ports come back.
  task automatic reset_train(int lengths [$]);
    tx.on_reset_start();
    core_shadow = 1'b1;
    foreach (lengths[index]) begin
      #100ps;
      rst_n = index[0];
      core_in_reset = !index[0];
      if (!index[0]) begin
        core_reset_fall = core_cycle;
      end else begin
        core_reset_rise = core_cycle;
      end
      wait_core(lengths[index]);
    end
    #100ps;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_rise = core_cycle;
    core_resets++;
    wait_core(SHADOW_CYCLES);
    rx.core_reset();
    rx_count_at_reset = fab_rx_count;
    core_dead = 1'b1;
    wait_core(2 * SHADOW_CYCLES);
    tx.on_reset_end();
    tx_count_at_reset = fab_tx_count;
    core_shadow = 1'b0;
    core_dead = 1'b0;
    wait_ready();
  endtask

  // Low 4, high 6 and low 8 cycles, whose second low reaches the sequencer as the dividers
  // restart, at each lane clock phase; then other spacings, second lows of 1 to 20 cycles,
  // a long first low, and three lows. SESSION steps once for each train or once for each
  // low in it, and the configuration in force stays.
  task automatic reset_trains();
    int          flat [$];
    int          train [$];
    int          trains;
    logic [31:0] data;
    logic [3:0]  session;
    int          lows;

    // Trains one after the other, each ended by a 0
    for (int phase = 0; phase < 4; phase++) begin
      flat = {flat, 4, 6, 8, 0};
    end
    for (int high = 1; high <= 20; high++) begin
      flat = {flat, 4, high, 8, 0, 4, high, 1, 0};
    end
    flat = {flat, 4, 4, 20, 0, 4, 6, 20, 0, 4, 8, 20, 0, 4, 12, 20, 0, 30, 6, 8, 0, 30, 10, 3, 0};
    flat = {flat, 4, 6, 1, 2, 1, 0, 1, 12, 2, 5, 8, 0};
    u_apb.read(ADDR_SESSION, data);
    session = data[3:0];
    trains = 0;
    foreach (flat[index]) begin
      if (flat[index] != 0) begin
        train.push_back(flat[index]);
        continue;
      end
      @(posedge phy0_clk);
      wait_core(trains % 4);
      reset_train(train);
      wait_apb_ready();
      u_apb.read(ADDR_SESSION, data);
      lows = (train.size() + 1) / 2;
      if (4'(data[3:0] - session) == 4'd0 || 4'(data[3:0] - session) > 4'(lows)) begin
        fail($sformatf("SESSION stepped from %0d to %0d over an rst_n train of %0d lows", session, data[3:0], lows));
      end

      // The transmit numbering follows the number of resets that the train made
      core_resets += int'(4'(data[3:0] - session)) - 1;
      tx.numbering.session = data[3:0];
      session = data[3:0];
      train.delete();
      trains++;
    end
    note($sformatf("rst_n trains: %0d, %0d forwarded clock phases judged in the run", trains, forwarded_phases));
    u_apb.expect_value(ADDR_NODE, 32'd7, "NODE after rst_n trains");
    u_apb.expect_value(ADDR_GAP_TIMEOUT, 32'h0072, "GAP_TIMEOUT after rst_n trains");
    u_apb.expect_value(ADDR_CONTROL, 32'h0F, "CONTROL after rst_n trains");
    rx_mode = 1;
    fab_tx_generate = 1'b1;
    wait_half(200);
    drain(300);
  endtask

  // RUN: APB
  // Power-up values before any write, read-back, unmapped addresses, and core-side accesses
  // during a core reset, which keeps rx_mask. The run goes on with the steps of run
  // presetn_pulse.
  task automatic run_apb();
    logic [31:0] data;
    logic        error;
    logic [11:0] unmapped [6];
    longint      started;
    unmapped = '{12'h014, 12'h018, 12'h044, 12'h100, 12'hFFC, 12'h006};
    power_up();

    // R5: defaults in force before any write
    u_apb.expect_value(ADDR_ID, ID_VALUE, "ID");
    check_configuration(5'd0, GAP_TIMEOUT_DEFAULT, 4'hF, 4'd0);
    expect_counter(ADDR_RX_FLITS, 0, "RX_FLITS");
    expect_counter(ADDR_TX_FLITS, 0, "TX_FLITS");
    check_counters();

    // Access phase lengths: one wait state for ID, four for a core-side register
    u_apb.expect_value(ADDR_ID, ID_VALUE, "ID");
    if (u_apb.last_access_cycles != 2) begin
      fail($sformatf("ID access phase of %0d pclk cycles, the specification says 2", u_apb.last_access_cycles));
    end
    u_apb.expect_value(ADDR_NODE, 32'd0, "NODE");
    if (u_apb.last_access_cycles != 5) begin
      fail($sformatf("NODE access phase of %0d pclk cycles, the specification says 5", u_apb.last_access_cycles));
    end

    // Unmapped addresses
    foreach (unmapped[index]) begin
      u_apb.access(1'b0, unmapped[index], '0, data, error);
      if (error !== 1'b1 || data !== 32'd0 || u_apb.last_access_cycles != 2) begin
        fail($sformatf("read of unmapped %h gave pslverr %b data %h after %0d cycles", unmapped[index],
                       error, data, u_apb.last_access_cycles));
      end
      u_apb.access(1'b1, unmapped[index], 32'hFFFF_FFFF, data, error);
      if (error !== 1'b1) begin
        fail($sformatf("write to unmapped %h gave no pslverr", unmapped[index]));
      end
    end

    // Writes to read-only registers are ignored without error
    u_apb.write(ADDR_ID, 32'h1234_5678);
    u_apb.write(ADDR_SESSION, 32'h0000_0007);
    u_apb.write(ADDR_RX_FLITS, 32'h0000_1111);
    u_apb.write(ADDR_RX_HEADER_ERRORS, 32'h0000_2222);
    u_apb.expect_value(ADDR_ID, ID_VALUE, "ID after a write");
    u_apb.expect_value(ADDR_SESSION, 32'd0, "SESSION after a write");
    u_apb.expect_value(ADDR_RX_FLITS, 32'd0, "RX_FLITS after a write");
    u_apb.expect_value(ADDR_RX_HEADER_ERRORS, 32'd0, "RX_HEADER_ERRORS after a write");

    // Read-back
    u_apb.write(ADDR_NODE, 32'hFFFF_FFFF);
    u_apb.expect_value(ADDR_NODE, 32'h0000_001F, "NODE after all ones");
    u_apb.write(ADDR_GAP_TIMEOUT, 32'hFFFF_FFFF);
    u_apb.expect_value(ADDR_GAP_TIMEOUT, 32'h0000_FFFF, "GAP_TIMEOUT after all ones");
    u_apb.write(ADDR_CONTROL, 32'hFFFF_FFFF);
    u_apb.expect_value(ADDR_CONTROL, 32'h0000_00FF, "CONTROL after all ones");
    u_apb.expect_value(ADDR_ID, ID_VALUE, "ID");
    configure(5'd10, 16'h0123, 4'h5);
    check_configuration(5'd10, 16'h0123, 4'h5, 4'd0);

    // Port enables, and traffic so that the counters move. Lanes 1 and 3 are out of service
    // on receive and carry noise, which no counter may see.
    set_rx_mask(4'b1010);
    lane_closed[1] = 1'b1;
    lane_closed[3] = 1'b1;
    check_configuration(5'd10, 16'h0123, 4'h5, 4'd0);
    add_source(2);
    fab_tx_destinations = {5'd1};
    for (int index = 0; index < 200; index++) begin
      fab_tx_queue.push_back(fabric_flit(5'd1));
    end
    send_noise(1, 60, 6);
    send_noise(3, 60, 6);
    send_spaced(2, 20, 0);
    drain(200);
    if (tx.lane_flits[1] != 0 || tx.lane_flits[3] != 0) begin
      fail($sformatf("lanes 1 and 3 are disabled but sent %0d and %0d flits", tx.lane_flits[1], tx.lane_flits[3]));
    end
    check_counters();

    // Core-side accesses while the core is in reset, ID still answers
    @(posedge clk_core);
    #100ps;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_shadow = 1'b1;
    core_reset_fall = core_cycle;
    tx.on_reset_start();
    wait_core(100);
    rx.core_reset();
    u_apb.access(1'b0, ADDR_NODE, '0, data, error);
    if (error !== 1'b1 || u_apb.last_access_cycles != 2) begin
      fail($sformatf("read of NODE during a core reset gave pslverr %b after %0d cycles, expected 1 after 2",
                     error, u_apb.last_access_cycles));
    end
    u_apb.access(1'b1, ADDR_NODE, 32'd3, data, error);
    if (error !== 1'b1) begin
      fail("write of NODE during a core reset gave no pslverr");
    end
    u_apb.access(1'b0, ADDR_RX_FLITS, '0, data, error);
    if (error !== 1'b1) begin
      fail("read of RX_FLITS during a core reset gave no pslverr");
    end
    u_apb.expect_value(ADDR_ID, ID_VALUE, "ID during a core reset");
    @(posedge clk_core);
    #100ps;
    rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_reset_rise = core_cycle;
    core_resets++;
    tx.on_reset_end();

    // First access after the reset: pslverr until the core is out of reset, then the value
    started = core_cycle;
    do begin
      u_apb.access(1'b0, ADDR_NODE, '0, data, error);
    end while (error === 1'b1 && core_cycle < started + 400);
    if (error !== 1'b0 || data !== 32'd10) begin
      fail($sformatf("NODE after the core reset reads %h with pslverr %b", data, error));
    end
    wait_ready();
    core_shadow = 1'b0;
    rx_count_at_reset = fab_rx_count;
    tx_count_at_reset = fab_tx_count;
    check_configuration(5'd10, 16'h0123, 4'h5, 4'd1);
    check_identity(16'h0123, "after a core reset");
    check_counters();
    set_rx_mask(4'b0000);
    lane_closed[1] = 1'b0;
    lane_closed[3] = 1'b0;

    // Writes whose requests meet a presetn pulse that only the core side sees
    pulse_control = 4'h5;
    pulse_sweep_settle();
  endtask

  // RUN: PRESETN PULSE
  // presetn pulses from 0.3 to 45 ns against core-side writes, with no traffic. Each write is
  // judged by its answer alone: without pslverr it takes effect, with pslverr it never does,
  // then or after any later pulse. The configuration is read back only after the next pulse,
  // so that no other request replaces the refused write on the APB side.
  logic [3:0] pulse_control = 4'hF;
  int         pulse_refused = 0;
  int         pulse_done = 0;

  // A pulse between two pclk edges, which only the core side can see, is placed from
  // start_ps to end_ps after the edge ahead of the write's first access-phase edge.
  task automatic write_against_pulse(logic [3:0] value, int start_ps, int end_ps, output logic error);
    logic [31:0] data;
    @(posedge pclk);
    #1ns;
    fork
      u_apb.access_now(1'b1, ADDR_CONTROL, 32'(value), data, error);
      begin
        @(posedge pclk);
        #(start_ps * 1ps);
        presetn = 1'b0;
        #((end_ps - start_ps) * 1ps);
        presetn = 1'b1;
      end
    join
  endtask

  // A pulse of length_ps that the APB side sees. One shorter than a pclk period is centred
  // on a pclk edge, a longer one starts offset_ps after an edge.
  task automatic apb_side_pulse(int offset_ps, int length_ps);
    @(posedge pclk);
    if (length_ps < 10000) begin
      #((10000 - length_ps / 2) * 1ps);
    end else begin
      #(offset_ps * 1ps);
    end
    presetn = 1'b0;
    #(length_ps * 1ps);
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // After a mismatch the bench takes the value read, so that each case is judged on its own
  task automatic expect_control(string when);
    logic [31:0] data;
    u_apb.read(ADDR_CONTROL, data);
    if (data !== 32'(pulse_control)) begin
      fail($sformatf("CONTROL %s reads %h, expected %h", when, data, pulse_control));
      pulse_control = data[3:0];
    end
  endtask

  task automatic judge_write(logic [3:0] value, logic error, string when);
    if (error === 1'b0) begin
      pulse_control = value;
      pulse_done++;
    end else begin
      pulse_refused++;
    end
    expect_control(when);
  endtask

  // An extra core-side read flips the request toggle, so that a later pulse finds it at 1 or at 0
  task automatic toggle_parity(bit flip);
    logic [31:0] data;
    if (flip) begin
      u_apb.read(ADDR_NODE, data);
    end
  endtask

  // A: the core side alone sees the pulse. Its end moves from 0.5 to 6 ns ahead of the pclk
  // edge that launches the request, so the request meets the pulse, its settle window, or
  // neither.
  task automatic pulse_sweep_settle();
    logic       error;
    logic [3:0] value;
    int         refused_before;
    int         done_before;
    refused_before = pulse_refused;
    done_before = pulse_done;
    tx.enables_unknown();
    for (int step_index = 0; step_index < 24; step_index++) begin
      value = 4'(step_index % 15) + 4'd1;
      if (value == pulse_control) begin
        value = ~value;
      end
      write_against_pulse(value, 7000 - 250 * step_index, 9500 - 250 * step_index, error);
      judge_write(value, error, $sformatf("after a write against a core-side pulse ending %0d ps before the request edge",
                                          500 + 250 * step_index));
    end
    if (pulse_refused == refused_before || pulse_done == done_before) begin
      fail($sformatf("core-side pulse sweep refused %0d and carried out %0d writes, expected some of each",
                     pulse_refused - refused_before, pulse_done - done_before));
    end
  endtask

  task automatic run_presetn_pulse();
    power_up();
    presetn_pulse_steps();
  endtask

  // Also the second half of run apb, which ends with the core-side pulse sweep
  task automatic presetn_pulse_steps();
    logic        error;
    logic [3:0]  value;
    logic [31:0] data;
    int          lengths_ps [8];
    lengths_ps = '{300, 700, 1500, 4000, 9000, 12000, 25000, 45000};
    configure(5'd11, 16'h0300, 4'hF);
    pulse_control = 4'hF;
    pulse_sweep_settle();

    // B: a write refused in the core side's settle window, then a pulse of every length that
    // the APB side sees and that clears its request toggle
    foreach (lengths_ps[pick]) begin
      for (int flip = 0; flip < 2; flip++) begin
        toggle_parity(flip[0]);
        value = ~pulse_control;
        write_against_pulse(value, 500, 9500, error);
        if (error !== 1'b1) begin
          fail("write whose request met a 9 ns presetn pulse completed without pslverr");
        end
        repeat (10) @(posedge pclk);
        apb_side_pulse((pick * 1300) % 10000, lengths_ps[pick]);
        repeat (20) @(posedge pclk);
        expect_control($sformatf("after a refused write and a %0d ps presetn pulse", lengths_ps[pick]));
      end
    end

    // C: a write whose setup phase starts as rst_n falls, so the core side refuses it, then a
    // pulse that the APB side sees, after the core reset has ended
    foreach (lengths_ps[pick]) begin
      for (int flip = 0; flip < 2; flip++) begin
        toggle_parity(flip[0]);
        value = ~pulse_control;
        @(posedge pclk);
        #1ns;
        rst_n = 1'b0;
        core_in_reset = 1'b1;
        core_shadow = 1'b1;
        core_reset_fall = core_cycle;
        tx.on_reset_start();
        u_apb.access_now(1'b1, ADDR_CONTROL, 32'(value), data, error);
        if (error !== 1'b1) begin
          fail("write started as rst_n fell completed without pslverr");
        end
        wait_core(40);
        rx.core_reset();
        #100ps;
        rst_n = 1'b1;
        core_in_reset = 1'b0;
        core_reset_rise = core_cycle;
        core_resets++;
        tx.on_reset_end();
        wait_ready();
        core_shadow = 1'b0;
        repeat (6) @(posedge pclk);
        apb_side_pulse((pick * 2100 + 400) % 10000, lengths_ps[pick]);
        repeat (20) @(posedge pclk);
        expect_control($sformatf("after a write refused in a core reset and a %0d ps presetn pulse", lengths_ps[pick]));
      end
    end

    // D: short rst_n and presetn pulses that overlap. The defaults are in force exactly when
    // SESSION reads 0, and the last write before the pulses is never carried out again.
    for (int offset = 0; offset < 24; offset += 3) begin
      logic [3:0] session;
      // SESSION after the pulse must differ from 0 unless the defaults were loaded
      if (4'(core_resets + 1) == 4'd0) begin
        core_pulse();
        wait_apb_ready();
      end
      our_rx_mask = 4'h5;
      configure(5'd11, 16'h0300, 4'h3);
      pulse_control = 4'h3;
      fork
        core_pulse();
        begin
          wait_core(offset);
          #((offset * 170) % 900 * 1ps);
          presetn = 1'b0;
          #((1000 + offset * 200) * 1ps);
          presetn = 1'b1;
        end
      join
      repeat (10) @(posedge pclk);
      wait_apb_ready();
      u_apb.read(ADDR_SESSION, data);
      session = data[3:0];
      if (session == 4'd0) begin
        pulse_control = 4'hF;
        our_rx_mask = 4'h0;
        check_configuration(5'd0, GAP_TIMEOUT_DEFAULT, 4'hF, 4'd0);
        core_resets = 0;
      end else begin
        check_configuration(5'd11, 16'h0300, 4'h3, 4'(core_resets));
      end
      u_apb.expect_value(ADDR_ID, ID_VALUE, "ID after overlapping rst_n and presetn pulses");
    end
    note($sformatf("presetn pulse run: %0d writes refused, %0d carried out", pulse_refused, pulse_done));
  endtask

  // RUN SELECTION
  initial begin
    rx = new();
    tx = new();
    foreach (no_loss_exemption[source]) begin
      no_loss_exemption[source] = 1'b0;
      corrupt_next[source] = 1'b0;
      corrupted_seq[source] = -1;
    end
    foreach (lane_hold[lane]) begin
      lane_hold[lane] = 1'b0;
      lane_word0_cycle[lane] = -1;
      lane_closed[lane] = 1'b0;
      lane_item_cycle[lane] = -1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    watchdog_cycles = 60000;

    // The clocks need picosecond steps
    #1ps;
    if ($realtime == 0) begin
      fail("time precision is coarser than 1 ps; run with a 1ns/1ps timescale");
      finish_bench();
    end
    // CRC known answer: bytes 0 to 59 counting up
    begin
      flit_t counting;
      for (int index = 0; index < 64; index++) begin
        counting[8*index +: 8] = 8'(index);
      end
      if (crc32_flit(counting) !== 32'hB0EC_7FEE) begin
        fail($sformatf("CRC-32 of the counting flit is %h, not B0EC7FEE", crc32_flit(counting)));
      end
    end
    case (test)
      "workload":    begin watchdog_cycles = 40000; run_workload(); end
      "latency":     run_latency();
      "lockstep":    begin watchdog_cycles = 40000; run_lockstep(); end
      "core_reset":  run_core_reset();
      "apb_reset":   begin watchdog_cycles = 160000; run_apb_reset(); end
      "two_sources": run_two_sources();
      "window":      run_window();
      "errors":      begin watchdog_cycles = 150000; run_errors(); end
      "restart":     run_restart();
      "probe":       begin watchdog_cycles = 240000; run_probe(); end
      "apb":         begin watchdog_cycles = 120000; run_apb(); presetn_pulse_steps(); end
      "pulses":      begin watchdog_cycles = 90000; run_pulses(); end
      "presetn_pulse": begin watchdog_cycles = 120000; run_presetn_pulse(); end
      default:       fail($sformatf("unknown run %s", test));
    endcase
    finish_bench();
  end

endmodule
