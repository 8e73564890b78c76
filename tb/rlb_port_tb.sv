module rlb_port_tb;

  typedef logic [511:0] flit_t;

  localparam int SKID_BEATS   = 8;
  localparam int QUEUE_BEATS  = 16;
  localparam longint STAT_WINDOW  = 6;
  localparam longint FRAME_WINDOW = 24;
  localparam longint IDLE_CYCLES  = 24;

  // CLOCK
  real    period_ns;
  int     high_ps;
  int     low_ps;
  logic   clk_core;
  string  test;
  int     seed;
  longint watchdog_cycles;
  int     mismatches = 0;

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

  // DUT PORTS
  logic         rst_n;
  logic         div_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         clk_phy_out;
  logic         clk_phy;
  logic [255:0] phy_rx_data;
  logic         phy_rx_valid;
  logic         phy_rx_sof;
  logic [255:0] phy_tx_data;
  logic         phy_tx_valid;
  logic         phy_tx_sof;
  logic         rx_valid;
  logic [63:0]  rx_data;
  logic         rx_last;
  logic         rx_crc_bad;
  logic         rx_ready;
  logic         tx_valid;
  logic [63:0]  tx_data;
  logic         tx_last;
  logic [11:0]  tx_seq;
  logic         tx_restart;
  logic [4:0]   tx_level;
  logic [4:0]   cfg_node;
  logic [3:0]   cfg_session;
  logic         stat_rx_frame_error;
  logic         stat_rx_overflow;

  // The top returns clk_phy_out through a buffer, which has no delay here
  assign clk_phy = clk_phy_out;

  initial begin
    rst_n = 1'b0;
    div_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    phy_rx_data = '0;
    phy_rx_valid = 1'b0;
    phy_rx_sof = 1'b0;
    rx_ready = 1'b0;
    tx_valid = 1'b0;
    tx_data = '0;
    tx_last = 1'b0;
    tx_seq = '0;
    tx_restart = 1'b0;
    cfg_node = 5'h13;
    cfg_session = 4'h9;
  end

  rlb_port dut (
    .clk_core            (clk_core),
    .rst_n               (rst_n),
    .div_rst_n           (div_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .clk_phy_out         (clk_phy_out),
    .clk_phy             (clk_phy),
    .phy_rx_data         (phy_rx_data),
    .phy_rx_valid        (phy_rx_valid),
    .phy_rx_sof          (phy_rx_sof),
    .phy_tx_data         (phy_tx_data),
    .phy_tx_valid        (phy_tx_valid),
    .phy_tx_sof          (phy_tx_sof),
    .rx_valid            (rx_valid),
    .rx_data             (rx_data),
    .rx_last             (rx_last),
    .rx_crc_bad          (rx_crc_bad),
    .rx_ready            (rx_ready),
    .tx_valid            (tx_valid),
    .tx_data             (tx_data),
    .tx_last             (tx_last),
    .tx_seq              (tx_seq),
    .tx_restart          (tx_restart),
    .tx_level            (tx_level),
    .cfg_node            (cfg_node),
    .cfg_session         (cfg_session),
    .stat_rx_frame_error (stat_rx_frame_error),
    .stat_rx_overflow    (stat_rx_overflow)
  );

  // FAILURES
  function automatic void fail(string message);
    mismatches++;
    $display("ERROR at %0t, cycle %0d: %s", $realtime, edge_count, message);
  endfunction

  // EDGE LOG
  // Inputs change 100 ps after an edge, so the values read here are the ones
  // the partition's pin registers take on this edge
  longint edge_count = 0;
  longint last_phy_rise = -1;
  bit     ready_at_edge [longint];
  bit     reset_at_edge [longint];
  bit     outputs_armed = 1'b0;

  always @(posedge clk_core) begin
    edge_count = edge_count + 1;
    ready_at_edge[edge_count] = (rx_ready === 1'b1);
    reset_at_edge[edge_count] = (rst_n !== 1'b1);
    if (edge_count == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s did not finish within %0d clk_core cycles", test, watchdog_cycles));
      finish_bench();
    end
    if (mismatches >= 20) begin
      finish_bench();
    end
  end

  always @(posedge clk_phy) begin
    last_phy_rise = edge_count;
  end

  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(posedge clk_core);
      #100ps;
    end
  endtask

  // Domain reset during the cycle after edge j, as the partition's own pin register holds it
  function automatic bit domain_reset(longint cycle);
    if (!reset_at_edge.exists(cycle)) begin
      return 1'b1;
    end
    return reset_at_edge[cycle];
  endfunction

  function automatic bit ready_registered(longint cycle);
    if (domain_reset(cycle - 1) || !ready_at_edge.exists(cycle)) begin
      return 1'b0;
    end
    return ready_at_edge[cycle];
  endfunction

  // RESETS
  // In the order of the top's sequencer, the domain reset enters first and the
  // divider is held 8 cycles later, and on exit the divider starts first and the
  // domain reset ends 8 cycles later. Entry is timed so that the partition's
  // registered domain reset changes on the clk_core edge ahead of a clk_phy edge.
  bit     in_reset = 1'b1;
  longint reset_ends = 0;

  task automatic power_up();
    in_reset = 1'b1;
    rst_n = 1'b0;
    div_rst_n = 1'b0;
    rx_ready = 1'b0;
    step(12);
    div_rst_n = 1'b1;
    step(8);
    rst_n = 1'b1;
    in_reset = 1'b0;
    step(2);
    outputs_armed = 1'b1;
  endtask

  task automatic core_reset(int held_cycles);
    do begin
      step();
    end while (edge_count - last_phy_rise != 2);
    in_reset = 1'b1;
    rst_n = 1'b0;
    rx_ready = 1'b0;
    step(8);
    div_rst_n = 1'b0;
    step(held_cycles);
    div_rst_n = 1'b1;
    step(8);
    rst_n = 1'b1;
    in_reset = 1'b0;
    reset_ends = edge_count + 1;
  endtask

  // PHY RECEIVE DRIVER
  // One word per lane clock edge, taken by the next edge
  typedef struct {
    logic         valid;
    logic         sof;
    logic [255:0] data;
  } word_t;

  typedef struct {
    longint capture;
    flit_t  flit;
    bit     bad;
  } arrival_t;

  word_t    phy_queue [$];
  arrival_t arrivals [$];
  longint   frame_errors_due [$];
  bit       expect_second = 1'b0;
  logic [255:0] word0_data;
  longint   word0_capture;
  bit       phy_driving = 1'b0;
  int       flits_sent = 0;
  int       flits_cut = 0;
  int       flits_bad = 0;
  int       words_stray = 0;

  // CRC-32 over beats 0 to 6 and beat 7 [31:0], one bit at a time, low bit first
  function automatic logic [31:0] crc_of(flit_t flit);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 480; index++) begin
      crc = (crc[0] ^ flit[index]) ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic flit_t sealed(flit_t flit);
    flit_t result;
    result = flit;
    result[511:480] = crc_of(flit);
    return result;
  endfunction

  function automatic bit sealed_good(flit_t flit);
    return crc_of(flit) == flit[511:480];
  endfunction

  // RANDOM FLITS
  // Drawn once into a pool, so that the many call sites stay small when the
  // simulator inlines them
  localparam int POOL_FLITS = 1024;

  flit_t pool [POOL_FLITS];
  int    pool_next = 0;
  int    pool_word_next = 0;

  task automatic fill_pool();
    for (int index = 0; index < POOL_FLITS; index++) begin
      for (int part = 0; part < 16; part++) begin
        pool[index][32*part +: 32] = $urandom();
      end
      pool[index] = sealed(pool[index]);
    end
  endtask

  function automatic flit_t random_flit();
    pool_next = (pool_next + 1) % POOL_FLITS;
    return pool[pool_next];
  endfunction

  // Words not tied to a flit are the upper halves of pool flits, taken in another order
  function automatic logic [255:0] random_word();
    pool_word_next = (pool_word_next + 7) % POOL_FLITS;
    return pool[pool_word_next][511:256];
  endfunction

  function automatic void send_word(logic valid, logic sof, logic [255:0] data);
    word_t word;
    word.valid = valid;
    word.sof = sof;
    word.data = data;
    phy_queue.push_back(word);
  endfunction

  function automatic void send_flit(flit_t flit);
    send_word(1'b1, 1'b1, flit[255:0]);
    send_word(1'b1, 1'b0, flit[511:256]);
  endfunction

  function automatic void send_idle(int words);
    repeat (words) begin
      send_word(1'b0, 1'($urandom()), random_word());
    end
  endfunction

  function automatic void send_bad_flit();
    flit_t flit;
    int    position;
    flit = random_flit();
    position = $urandom_range(511);
    flit[position] = ~flit[position];
    send_flit(flit);
  endfunction

  // Framing by the receiver's four rules, applied to each word as it is driven
  function automatic void frame_word(word_t word, longint capture);
    arrival_t arrival;
    if (expect_second) begin
      expect_second = 1'b0;
      arrival.capture = word0_capture;
      arrival.flit = {word.data, word0_data};
      if (word.valid && !word.sof) begin
        arrival.bad = !sealed_good(arrival.flit);
        flits_bad += int'(arrival.bad);
      end else begin
        arrival.bad = 1'b1;
        flits_cut++;
        frame_errors_due.push_back(capture);
      end
      arrivals.push_back(arrival);
      flits_sent++;
    end else if (word.valid && word.sof) begin
      expect_second = 1'b1;
      word0_data = word.data;
      word0_capture = capture;
    end else if (word.valid) begin
      words_stray++;
      frame_errors_due.push_back(capture);
    end
  endfunction

  initial begin
    forever begin
      word_t word;
      @(posedge clk_phy);
      #100ps;
      if (phy_driving && phy_queue.size() != 0) begin
        word = phy_queue.pop_front();
      end else begin
        word.valid = 1'b0;
        word.sof = 1'($urandom());
        word.data = random_word();
      end
      phy_rx_valid = word.valid;
      phy_rx_sof = word.sof;
      phy_rx_data = word.data;
      if (!in_reset) begin
        frame_word(word, edge_count + 4);
      end
    end
  end

  task automatic wait_phy_drained();
    while (phy_queue.size() != 0) begin
      step();
    end
    step(8);
  endtask

  // RECEIVE REFERENCE
  // The skid follows the interface rules. A beat leaves only when the
  // registered rx_ready is 1, held beats leave first in order, and a new flit
  // is taken only into an empty skid or one holding one beat while the
  // registered rx_ready is 1. Any other flit is dropped whole.
  typedef struct {
    logic [63:0] data;
    bit          first;
    bit          last;
    bit          bad;
  } beat_t;

  longint beat_offset = -1;
  bit     model_on = 1'b0;
  beat_t  skid [$];
  bit     dropping = 1'b0;
  bit     out_valid = 1'b0;
  beat_t  out_beat;
  longint overflows_due [$];
  int     flits_out = 0;
  int     flits_dropped = 0;
  int     skid_peak = 0;

  function automatic bit beat_in(longint cycle, output beat_t beat);
    longint first_cycle;
    int     index;
    beat = '{default: 0};
    while (arrivals.size() != 0) begin
      first_cycle = arrivals[0].capture + beat_offset - 1;
      if (cycle < first_cycle) begin
        return 1'b0;
      end
      index = int'(cycle - first_cycle);
      if (index > 7) begin
        void'(arrivals.pop_front());
        continue;
      end
      beat.data = arrivals[0].flit[64*index +: 64];
      beat.first = (index == 0);
      beat.last = (index == 7);
      beat.bad = arrivals[0].bad;
      if (index == 7) begin
        void'(arrivals.pop_front());
      end
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // One clk_core cycle of the skid, the cycle after edge j
  function automatic void skid_step(longint cycle);
    beat_t beat;
    bit    incoming;
    bit    ready;
    bit    held;
    bit    room;
    bit    take;
    incoming = beat_in(cycle, beat);
    if (domain_reset(cycle)) begin
      skid.delete();
      dropping = 1'b0;
      out_valid = 1'b0;
      return;
    end
    ready = ready_registered(cycle);
    held = (skid.size() != 0);
    room = (skid.size() == 0) || (skid.size() == 1 && ready);
    take = incoming && (beat.first ? room : !dropping);
    if (incoming && beat.first) begin
      dropping = !room;
      if (!room) begin
        overflows_due.push_back(cycle);
        flits_dropped++;
      end
    end else if (incoming && beat.last) begin
      dropping = 1'b0;
    end
    out_valid = 1'b0;
    if (ready && held) begin
      out_valid = 1'b1;
      out_beat = skid.pop_front();
    end
    if (take) begin
      if (ready && !held) begin
        out_valid = 1'b1;
        out_beat = beat;
      end else begin
        skid.push_back(beat);
      end
    end
    if (skid.size() > skid_peak) begin
      skid_peak = skid.size();
    end
    if (skid.size() > SKID_BEATS) begin
      fail($sformatf("bench model holds %0d beats, more than the skid", skid.size()));
    end
  endfunction

  // RECEIVE MONITOR
  // Outputs are read at the falling edge, half a cycle after they change
  always @(negedge clk_core) begin
    if (outputs_armed) begin
      if ($isunknown({rx_valid, stat_rx_frame_error, stat_rx_overflow}) || (rx_valid && $isunknown({rx_last, rx_data}))) begin
        fail("receive outputs unknown");
      end
      if (rx_valid === 1'b1 && !ready_registered(edge_count - 1)) begin
        fail("rx_valid without rx_ready two cycles earlier");
      end
      if (!model_on && beat_offset < 0 && rx_valid === 1'b1 && arrivals.size() != 0) begin
        beat_offset = edge_count - arrivals[0].capture;
        $display("receive latency from word 0 capture to beat 0 at the pins: %0d cycles", beat_offset);
        if (beat_offset < 4 || beat_offset > 24) begin
          fail($sformatf("receive latency of %0d cycles", beat_offset));
        end
        model_on = 1'b1;
      end
      if (model_on) begin
        skid_step(edge_count - 1);
        receive_compare();
      end else if (rx_valid === 1'b1) begin
        fail("rx_valid with no flit sent");
      end
      stat_compare();
    end
  end

  function automatic void receive_compare();
    if (rx_valid !== out_valid) begin
      fail($sformatf("rx_valid is %b, expected %b", rx_valid, out_valid));
      return;
    end
    if (!out_valid) begin
      return;
    end
    if (rx_data !== out_beat.data) begin
      fail($sformatf("rx_data %h, expected %h", rx_data, out_beat.data));
    end
    if (rx_last !== out_beat.last) begin
      fail($sformatf("rx_last %b, expected %b", rx_last, out_beat.last));
    end
    if (out_beat.last) begin
      flits_out++;
      if (rx_crc_bad !== out_beat.bad) begin
        fail($sformatf("rx_crc_bad %b with rx_last, expected %b", rx_crc_bad, out_beat.bad));
      end
    end
  endfunction

  // Event pulses, matched one for one and in order to the events that cause them
  function automatic void stat_compare();
    longint now;
    now = edge_count;
    if (stat_rx_overflow === 1'b1) begin
      if (overflows_due.size() == 0) begin
        fail("stat_rx_overflow with no dropped flit");
      end else if (now - overflows_due[0] < 1 || now - overflows_due[0] > STAT_WINDOW) begin
        fail($sformatf("stat_rx_overflow %0d cycles after the dropped flit's first beat", now - overflows_due[0]));
        void'(overflows_due.pop_front());
      end else begin
        void'(overflows_due.pop_front());
      end
    end
    if (overflows_due.size() != 0 && now - overflows_due[0] > STAT_WINDOW) begin
      fail("dropped flit without stat_rx_overflow");
      void'(overflows_due.pop_front());
    end
    if (stat_rx_frame_error === 1'b1) begin
      if (frame_errors_due.size() == 0) begin
        fail("stat_rx_frame_error with no framing error");
      end else if (now < frame_errors_due[0] || now - frame_errors_due[0] > FRAME_WINDOW) begin
        fail($sformatf("stat_rx_frame_error %0d cycles after the word's capture", now - frame_errors_due[0]));
        void'(frame_errors_due.pop_front());
      end else begin
        void'(frame_errors_due.pop_front());
      end
    end
    if (frame_errors_due.size() != 0 && now - frame_errors_due[0] > FRAME_WINDOW) begin
      fail("framing error without stat_rx_frame_error");
      void'(frame_errors_due.pop_front());
    end
  endfunction

  // TRANSMIT DRIVER
  // Flits and gaps are queued as items and cut into beats by the driver alone
  // A flit item is eight beats in a row, a gap item idle cycles, a beat item
  // one beat of the flit given with any tx_last, and an expect item adds a
  // lane flit to the expected list in order, taking no cycle.
  typedef enum {ITEM_FLIT, ITEM_GAP, ITEM_BEAT, ITEM_EXPECT} item_kind_t;

  // A lane flit is expected exactly, spoiled (the beats ahead of prefix as
  // given, the CRC field the complement of the CRC of what was sent), either
  // of the two, or as any number of unspecified flits up to the next entry,
  // which then matches exactly. A flit that may have lost beats to a full
  // queue leaves as given, spoiled with its beat 0 in place 0, or not at all,
  // and never under a good CRC with any other content.
  typedef enum {LANE_EXACT, LANE_SPOILED, LANE_EITHER, LANE_UNSPECIFIED, LANE_LOSSY} lane_kind_t;

  typedef struct {
    item_kind_t  kind;
    flit_t       flit;
    logic [11:0] seq;
    logic        restart;
    int          gap;
    int          index;
    bit          last;
    lane_kind_t  lane;
    int          prefix;
  } tx_item_t;

  typedef struct {
    flit_t      flit;
    bit         before_reset;
    lane_kind_t lane;
    int         prefix;
  } tx_flit_t;

  tx_item_t tx_items [$];
  tx_flit_t tx_expected [$];
  tx_item_t tx_current;
  int       tx_beats_left = 0;
  int       tx_beat_index = 0;
  longint   last_beat_edge = 0;
  int       tx_flits_out = 0;
  int       tx_level_peak = 0;

  function automatic tx_item_t new_item(item_kind_t kind);
    tx_item_t item;
    item.kind = kind;
    item.flit = '0;
    item.seq = '0;
    item.restart = 1'b0;
    item.gap = 0;
    item.index = 0;
    item.last = 1'b0;
    item.lane = LANE_EXACT;
    item.prefix = 8;
    return item;
  endfunction

  function automatic void queue_tx_flit(flit_t flit, logic [11:0] seq, logic restart);
    tx_item_t item;
    item = new_item(ITEM_FLIT);
    item.flit = flit;
    item.seq = seq;
    item.restart = restart;
    tx_items.push_back(item);
  endfunction

  function automatic void queue_tx_gap(int cycles);
    tx_item_t item;
    item = new_item(ITEM_GAP);
    item.gap = cycles;
    tx_items.push_back(item);
  endfunction

  // Beats first to first + count - 1 of a flit, one a cycle, tx_last on the
  // final one when last is set
  function automatic void queue_tx_beats(flit_t flit, logic [11:0] seq, logic restart, int first, int count, bit last);
    tx_item_t item;
    for (int index = first; index < first + count; index++) begin
      item = new_item(ITEM_BEAT);
      item.flit = flit;
      item.seq = seq;
      item.restart = restart;
      item.index = index;
      item.last = last && (index == first + count - 1);
      tx_items.push_back(item);
    end
  endfunction

  function automatic void queue_tx_expect(flit_t flit, logic [11:0] seq, logic restart, lane_kind_t lane, int prefix);
    tx_item_t item;
    item = new_item(ITEM_EXPECT);
    item.flit = flit;
    item.seq = seq;
    item.restart = restart;
    item.lane = lane;
    item.prefix = prefix;
    tx_items.push_back(item);
  endfunction

  // The flit as the partition sends it, with its fields filled in and its CRC
  function automatic flit_t tx_filled(flit_t flit, logic [11:0] seq, logic restart);
    flit_t result;
    result = flit;
    result[12:8] = cfg_node;
    result[27:16] = seq;
    result[29] = restart;
    result[35:32] = cfg_session;
    return sealed(result);
  endfunction

  initial begin
    forever begin
      tx_flit_t expected;
      step();
      tx_valid = 1'b0;
      tx_data = {$urandom(), $urandom()};
      tx_last = 1'($urandom());
      tx_seq = 12'($urandom());
      tx_restart = 1'($urandom());
      while (tx_beats_left == 0 && tx_items.size() != 0 && tx_items[0].kind == ITEM_EXPECT && !in_reset) begin
        tx_current = tx_items.pop_front();
        expected.flit = tx_filled(tx_current.flit, tx_current.seq, tx_current.restart);
        expected.before_reset = 1'b0;
        expected.lane = tx_current.lane;
        expected.prefix = tx_current.prefix;
        tx_expected.push_back(expected);
      end
      if (tx_beats_left == 0 && tx_items.size() != 0 && !in_reset) begin
        tx_current = tx_items.pop_front();
        tx_beats_left = (tx_current.kind == ITEM_FLIT) ? 8 : (tx_current.kind == ITEM_BEAT) ? 1 : tx_current.gap;
        tx_beat_index = (tx_current.kind == ITEM_BEAT) ? tx_current.index : 0;
        if (tx_current.kind == ITEM_FLIT) begin
          expected.flit = tx_filled(tx_current.flit, tx_current.seq, tx_current.restart);
          expected.before_reset = 1'b0;
          expected.lane = LANE_EXACT;
          expected.prefix = 8;
          tx_expected.push_back(expected);
        end
      end
      if (tx_beats_left != 0 && !in_reset) begin
        tx_beats_left--;
        if (tx_current.kind == ITEM_FLIT || tx_current.kind == ITEM_BEAT) begin
          tx_valid = 1'b1;
          tx_data = tx_current.flit[64*tx_beat_index +: 64];
          tx_last = (tx_current.kind == ITEM_FLIT) ? (tx_beat_index == 7) : tx_current.last;
          if (tx_beat_index == 0) begin
            tx_seq = tx_current.seq;
            tx_restart = tx_current.restart;
          end
          tx_beat_index++;
          last_beat_edge = edge_count;
        end
      end
    end
  end

  task automatic wait_tx_drained();
    while (tx_items.size() != 0 || tx_beats_left != 0) begin
      step();
    end
    step(int'(IDLE_CYCLES) + 16);
  endtask

  // TRANSMIT MONITOR
  // Word 1 must follow word 0 on the next lane clock edge, and every flit
  // must leave once, in order, with the partition's fields filled in.
  logic [255:0] tx_word0;
  bit           tx_have_word0 = 1'b0;

  always @(negedge clk_phy) begin
    if (outputs_armed && !in_reset && edge_count > reset_ends + 2) begin
      if ($isunknown(phy_tx_valid) || (phy_tx_valid && $isunknown({phy_tx_sof, phy_tx_data}))) begin
        fail("transmit outputs unknown");
      end
      if (tx_have_word0) begin
        tx_have_word0 = 1'b0;
        if (phy_tx_valid === 1'b1 && phy_tx_sof === 1'b0) begin
          tx_flit_check({phy_tx_data, tx_word0});
        end else begin
          fail("word 0 not followed by word 1");
        end
      end else if (phy_tx_valid === 1'b1 && phy_tx_sof === 1'b1) begin
        tx_word0 = phy_tx_data;
        tx_have_word0 = 1'b1;
      end else if (phy_tx_valid === 1'b1) begin
        fail("word 1 without word 0");
      end
    end else begin
      tx_have_word0 = 1'b0;
    end
  end

  int tx_flits_spoiled = 0;
  int tx_flits_absorbed = 0;
  int tx_flits_unspecified = 0;
  int tx_flits_lossy_whole = 0;
  int tx_flits_lossy_spoiled = 0;
  int tx_flits_lossy_gone = 0;
  int tx_flits_headless = 0;

  function automatic bit spoiled_match(flit_t flit, tx_flit_t expected);
    if (flit[511:480] !== ~crc_of(flit)) begin
      return 1'b0;
    end
    for (int index = 0; index < expected.prefix; index++) begin
      if (flit[64*index +: 64] !== expected.flit[64*index +: 64]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A spoiled flit whose place 0 is the beat 0 of no flit still expected
  function automatic bit headless(flit_t flit);
    if (flit[511:480] !== ~crc_of(flit)) begin
      return 1'b0;
    end
    foreach (tx_expected[index]) begin
      if (tx_expected[index].lane != LANE_LOSSY) begin
        break;
      end
      if (flit[63:0] === tx_expected[index].flit[63:0]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void tx_flit_check(flit_t flit);
    while (tx_expected.size() != 0 && tx_expected[0].before_reset && tx_expected[0].flit !== flit) begin
      void'(tx_expected.pop_front());
    end
    while (tx_expected.size() != 0 && tx_expected[0].lane == LANE_LOSSY) begin
      if (flit === tx_expected[0].flit) begin
        tx_flits_lossy_whole++;
        void'(tx_expected.pop_front());
        tx_flits_out++;
        return;
      end
      if (flit[63:0] === tx_expected[0].flit[63:0]) begin
        if (flit[511:480] !== ~crc_of(flit)) begin
          fail($sformatf("flit that met a full queue left with beats not its own and without the complement of its CRC: beat 0 %h, beats 1 to 7 %h, given %h",
                         flit[63:0], flit[511:64], tx_expected[0].flit[511:64]));
        end
        tx_flits_lossy_spoiled++;
        void'(tx_expected.pop_front());
        tx_flits_out++;
        return;
      end

      // What leaves for a flit that lost its beat 0 is not specified, but it is spoiled
      if (headless(flit)) begin
        tx_flits_headless++;
        tx_flits_out++;
        return;
      end
      tx_flits_lossy_gone++;
      void'(tx_expected.pop_front());
    end
    if (tx_expected.size() != 0 && tx_expected[0].lane == LANE_UNSPECIFIED) begin
      if (tx_expected.size() > 1 && flit === tx_expected[1].flit) begin
        void'(tx_expected.pop_front());
      end else begin
        tx_flits_unspecified++;
        return;
      end
    end
    if (tx_expected.size() == 0) begin
      fail($sformatf("flit on the lane with none expected, beat 0 %h", flit[63:0]));
      return;
    end
    case (tx_expected[0].lane)
      LANE_SPOILED: begin
        if (!spoiled_match(flit, tx_expected[0])) begin
          fail($sformatf("flit on the lane: beat 0 %h beat 7 %h, expected beats 0 to %0d of beat 0 %h and the CRC complemented",
                         flit[63:0], flit[511:448], tx_expected[0].prefix - 1, tx_expected[0].flit[63:0]));
        end
        tx_flits_spoiled++;
      end
      LANE_EITHER: begin
        if (flit === tx_expected[0].flit) begin
          tx_flits_absorbed++;
        end else if (spoiled_match(flit, tx_expected[0])) begin
          tx_flits_spoiled++;
        end else begin
          fail($sformatf("flit on the lane: beat 0 %h beat 7 %h, expected beat 0 %h beat 7 %h or that flit spoiled after beat %0d",
                         flit[63:0], flit[511:448], tx_expected[0].flit[63:0], tx_expected[0].flit[511:448], tx_expected[0].prefix - 1));
        end
      end
      default: begin
        if (flit !== tx_expected[0].flit) begin
          fail($sformatf("flit on the lane: beat 0 %h beat 7 %h, expected beat 0 %h beat 7 %h",
                         flit[63:0], flit[511:448], tx_expected[0].flit[63:0], tx_expected[0].flit[511:448]));
        end
      end
    endcase
    void'(tx_expected.pop_front());
    tx_flits_out++;
  endfunction

  // A core reset loses what the queue held, and the top stops in mid-flit
  function automatic void tx_reset_entered();
    tx_items.delete();
    tx_beats_left = 0;
    foreach (tx_expected[index]) begin
      tx_expected[index].before_reset = 1'b1;
    end
  endfunction

  function automatic void tx_reset_left();
    while (tx_expected.size() != 0 && tx_expected[0].before_reset) begin
      void'(tx_expected.pop_front());
    end
  endfunction

  // TRANSMIT LEVEL
  int tx_level_last = 0;

  always @(negedge clk_core) begin
    if (outputs_armed) begin
      if ($isunknown(tx_level)) begin
        fail("tx_level unknown");
      end else begin
        if (int'(tx_level) > QUEUE_BEATS) begin
          fail($sformatf("tx_level %0d above the queue depth", tx_level));
        end
        if (!domain_reset(edge_count - 1) && !domain_reset(edge_count - 2) && (int'(tx_level) > tx_level_last + 1 || int'(tx_level) < tx_level_last - 1)) begin
          fail($sformatf("tx_level steps from %0d to %0d in one cycle", tx_level_last, tx_level));
        end
        if (edge_count - last_beat_edge > IDLE_CYCLES && tx_level !== 5'd0) begin
          fail($sformatf("tx_level %0d with the queue idle", tx_level));
        end
        if (int'(tx_level) > tx_level_peak) begin
          tx_level_peak = int'(tx_level);
        end
        tx_level_last = int'(tx_level);
      end
      if (domain_reset(edge_count - 2) && domain_reset(edge_count - 1) && tx_level !== 5'd0) begin
        fail("tx_level not 0 in reset");
      end
    end
  end

  // Ports in reset
  always @(negedge clk_core) begin
    if (outputs_armed && domain_reset(edge_count - 8) && domain_reset(edge_count) && phy_tx_valid === 1'b1) begin
      fail("phy_tx_valid during the domain reset");
    end
    if (outputs_armed && domain_reset(edge_count - 4) && domain_reset(edge_count) && rx_valid === 1'b1) begin
      fail("rx_valid during the domain reset");
    end
  end

  // RECEIVE RUNS
  task automatic calibrate();
    phy_driving = 1'b1;
    rx_ready = 1'b1;
    step(4);
    send_flit(random_flit());
    wait_phy_drained();
    step(24);
    if (beat_offset < 0) begin
      fail("first flit never reached rx_");
    end
  endtask

  task automatic run_receive();
    calibrate();

    // Back to back, then with gaps of every length up to eight lane cycles
    repeat (24) begin
      send_flit(random_flit());
    end
    for (int gap = 1; gap <= 8; gap++) begin
      repeat (2) begin
        send_flit(random_flit());
        send_idle(gap);
      end
    end
    wait_phy_drained();

    // CRC errors
    repeat (4) begin
      send_bad_flit();
      send_flit(random_flit());
    end

    // Lone word 0 cut by an idle word, by a word 0, by a valid idle word
    begin
      flit_t flit;
      flit = random_flit();
      send_word(1'b1, 1'b1, flit[255:0]);
      send_idle(1);
      send_flit(random_flit());
      flit = random_flit();
      send_word(1'b1, 1'b1, flit[255:0]);
      send_flit(random_flit());
      send_idle(2);
      flit = random_flit();
      send_word(1'b1, 1'b1, flit[255:0]);
      send_word(1'b0, 1'b0, flit[511:256]);
      send_flit(random_flit());
    end

    // Lone word 1, alone and after a complete flit
    begin
      flit_t flit;
      flit = random_flit();
      send_word(1'b1, 1'b0, flit[511:256]);
      send_flit(random_flit());
      send_word(1'b1, 1'b0, flit[255:0]);
      send_idle(3);
      send_word(1'b1, 1'b0, flit[511:256]);
      send_word(1'b1, 1'b0, flit[255:0]);
      send_flit(random_flit());
    end
    wait_phy_drained();

    // Random words
    repeat (400) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 60) begin
        send_flit(random_flit());
      end else if (pick < 68) begin
        send_bad_flit();
      end else if (pick < 78) begin
        send_word(1'b1, 1'b1, random_word());
      end else if (pick < 88) begin
        send_word(1'b1, 1'b0, random_word());
      end else begin
        send_idle($urandom_range(1, 3));
      end
    end
    wait_phy_drained();
    step(40);
  endtask

  // SKID RUNS
  task automatic ready_low(int cycles);
    rx_ready = 1'b0;
    step(cycles);
    rx_ready = 1'b1;
  endtask

  task automatic line_rate(int flits);
    repeat (flits) begin
      send_flit(random_flit());
    end
  endtask

  task automatic run_skid();
    calibrate();

    // One cycle low at every beat position of a flit, so one beat stays held
    // and the next flit arrives with one beat held while ready is 1
    for (int position = 0; position < 8; position++) begin
      line_rate(6);
      step(40 + position);
      ready_low(1);
      wait_phy_drained();
      step(16);
    end

    // Two to twelve cycles low at line rate drop the next flit whole
    for (int low = 2; low <= 12; low++) begin
      line_rate(8);
      step(36 + low % 5);
      ready_low(low);
      wait_phy_drained();
      step(24);
    end

    // Long stretches low fill the skid with one flit and drop the rest
    line_rate(10);
    step(40);
    ready_low(120);
    wait_phy_drained();
    step(24);

    // A flit into an empty skid while ready is low, then a second one while it is held
    rx_ready = 1'b0;
    send_flit(random_flit());
    send_idle(4);
    send_flit(random_flit());
    send_idle(2);
    send_flit(random_flit());
    wait_phy_drained();
    step(30);
    rx_ready = 1'b1;
    step(20);

    // Ready back high with one beat left, two beats left, and so on, as a flit arrives
    for (int held = 0; held < 8; held++) begin
      rx_ready = 1'b0;
      send_flit(random_flit());
      wait_phy_drained();
      step(20);
      rx_ready = 1'b1;
      step(7 - held);
      send_flit(random_flit());
      send_flit(random_flit());
      wait_phy_drained();
      step(24);
    end

    // Random ready with random words, faults included
    fork
      begin
        repeat (3000) begin
          rx_ready = ($urandom_range(99) < 75);
          step();
        end
        rx_ready = 1'b1;
      end
      begin
        repeat (300) begin
          int pick;
          pick = $urandom_range(99);
          if (pick < 70) begin
            send_flit(random_flit());
          end else if (pick < 76) begin
            send_bad_flit();
          end else if (pick < 82) begin
            send_word(1'b1, 1'b1, random_word());
          end else if (pick < 88) begin
            send_word(1'b1, 1'b0, random_word());
          end else begin
            send_idle($urandom_range(1, 6));
          end
        end
      end
    join
    wait_phy_drained();
    step(40);

    // Random ready in long stretches
    fork
      begin
        repeat (60) begin
          rx_ready = ~rx_ready;
          step($urandom_range(1, 30));
        end
        rx_ready = 1'b1;
      end
      begin
        line_rate(150);
      end
    join
    wait_phy_drained();
    step(40);

    // Core reset with a full skid and transmit beats in flight
    line_rate(3);
    wait_phy_drained();
    rx_ready = 1'b0;
    line_rate(3);
    wait_phy_drained();
    step(30);
    phy_driving = 1'b0;
    repeat (6) begin
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
    end
    step(10);
    tx_reset_entered();
    core_reset(6);
    tx_reset_left();
    expect_second = 1'b0;
    rx_ready = 1'b1;
    step(40);
    phy_driving = 1'b1;
    line_rate(6);
    queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
    wait_phy_drained();
    wait_tx_drained();
    step(40);
  endtask

  // TRANSMIT RUN
  localparam int BOTH_WAYS_FLITS = 512;  // 4,096 clk_core cycles each way

  task automatic run_transmit();
    calibrate();

    // Single flits after gaps of every length, several times each
    for (int gap = 0; gap <= 12; gap++) begin
      repeat (4) begin
        queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
        queue_tx_gap(gap);
      end
    end
    wait_tx_drained();

    // Bursts back to back, whose beats wait in the queue for the lane phase
    for (int burst = 2; burst <= 8; burst++) begin
      queue_tx_gap($urandom_range(0, 3));
      repeat (burst) begin
        queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
      end
      queue_tx_gap($urandom_range(6, 30));
    end
    wait_tx_drained();

    // Both directions together, with short gaps on transmit
    fork
      repeat (40) begin
        queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
        queue_tx_gap($urandom_range(0, 2));
      end
      line_rate(40);
    join
    wait_phy_drained();
    wait_tx_drained();

    // Line rate both ways, as the top's workload drives each partition. Sign-off's
    // power analysis of the partition reads this window, which ends when both
    // drivers have given their last word and beat, ahead of the drain.
    $display("FIGURE both_ways_start_ns %0d", longint'($realtime));
    fork
      repeat (BOTH_WAYS_FLITS) begin
        queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
      end
      line_rate(BOTH_WAYS_FLITS);
    join
    while (phy_queue.size() != 0 || tx_items.size() != 0 || tx_beats_left != 0) begin
      step();
    end
    $display("FIGURE both_ways_end_ns %0d", longint'($realtime));
    wait_phy_drained();
    wait_tx_drained();

    // Core reset in mid-burst, then traffic again
    repeat (8) begin
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
    end
    step(20);
    phy_driving = 1'b0;
    tx_reset_entered();
    core_reset(3);
    tx_reset_left();
    expect_second = 1'b0;
    rx_ready = 1'b1;
    phy_driving = 1'b1;
    repeat (6) begin
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
    end
    line_rate(4);
    wait_phy_drained();
    wait_tx_drained();

    run_transmit_faults();
  endtask

  // TRANSMIT FAULTS
  // Beats that break the tx_ rule, each case given to an idle partition and
  // followed by a whole flit, with the outcomes of the interface specification
  localparam int FAULT_IDLE = 40;

  task automatic fault_case_gaps();
    flit_t       flit;
    logic [11:0] seq;
    logic        restart;
    int          gaps [6] = '{1, 2, 3, 4, 5, 9};

    // One run of idle cycles ahead of beat k. Up to three cycles may fit the
    // flit's slack, four or more never do.
    for (int position = 1; position < 8; position++) begin
      foreach (gaps[pick]) begin
        flit = random_flit();
        seq = 12'($urandom());
        restart = 1'($urandom());
        queue_tx_expect(flit, seq, restart, (gaps[pick] >= 4) ? LANE_SPOILED : LANE_EITHER, position);
        queue_tx_beats(flit, seq, restart, 0, position, 1'b0);
        queue_tx_gap(gaps[pick]);
        queue_tx_beats(flit, seq, restart, position, 8 - position, 1'b1);
        queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
        queue_tx_gap(FAULT_IDLE + $urandom_range(3));
      end
    end

    // One idle cycle ahead of every beat
    repeat (4) begin
      flit = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_SPOILED, 1);
      queue_tx_beats(flit, seq, restart, 0, 1, 1'b0);
      for (int index = 1; index < 8; index++) begin
        queue_tx_gap(1);
        queue_tx_beats(flit, seq, restart, index, 1, index == 7);
      end
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
      queue_tx_gap(FAULT_IDLE + $urandom_range(3));
    end
    wait_tx_drained();
  endtask

  task automatic fault_case_extra_beats();
    flit_t       flit;
    flit_t       tail;
    logic [11:0] seq;
    logic        restart;

    // The first eight beats leave as a flit, the rest up to tx_last are discarded
    for (int extra = 1; extra <= 10; extra++) begin
      flit = random_flit();
      tail = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_EXACT, 8);
      queue_tx_beats(flit, seq, restart, 0, 8, 1'b0);
      queue_tx_beats(tail, seq, restart, 1, extra, 1'b1);
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
      queue_tx_gap(FAULT_IDLE + $urandom_range(3));
    end
    wait_tx_drained();
  endtask

  task automatic fault_case_short_flits();
    flit_t       flit;
    logic [11:0] seq;
    logic        restart;

    // Fewer than eight beats with the next beat 11 or more cycles after beat 0
    for (int beats = 1; beats < 8; beats++) begin
      repeat (3) begin
        flit = random_flit();
        seq = 12'($urandom());
        restart = 1'($urandom());
        queue_tx_expect(flit, seq, restart, LANE_SPOILED, beats);
        queue_tx_beats(flit, seq, restart, 0, beats, 1'b1);
        queue_tx_gap(11 - beats + $urandom_range(1));
        queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
        queue_tx_gap(FAULT_IDLE + $urandom_range(3));
      end
    end

    // The next flit's beat 0 sooner, 1 to 10 cycles after the short flit's.
    // None of its beats may fill the short flit, which leaves spoiled, and the
    // next flit leaves whole with a good CRC. Each case lasts 53 cycles, so
    // the four repeats start in the four lane phases.
    for (int beats = 1; beats < 8; beats++) begin
      for (int next = beats; next <= 10; next++) begin
        repeat (4) begin
          flit = random_flit();
          seq = 12'($urandom());
          restart = 1'($urandom());
          queue_tx_expect(flit, seq, restart, LANE_SPOILED, beats);
          queue_tx_beats(flit, seq, restart, 0, beats, 1'b1);
          if (next > beats) begin
            queue_tx_gap(next - beats);
          end
          queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
          queue_tx_gap(FAULT_IDLE + 5 - next);
        end
      end
    end
    wait_tx_drained();
  endtask

  task automatic fault_case_lone_beats();
    flit_t       flit;
    flit_t       after;
    logic [11:0] seq;
    logic        restart;

    // A beat 0 without tx_last, then eight beats that framing makes part of
    // its flit, the first 11 to 15 cycles after beat 0. They come too late
    // for it and are discarded. Each case moves
    // the queue's write slot by 17, so the discarded beats pass every slot.
    repeat (16) begin
      flit = random_flit();
      after = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_SPOILED, 1);
      queue_tx_beats(flit, seq, restart, 0, 1, 1'b0);
      queue_tx_gap(10 + $urandom_range(4));
      queue_tx_beats(after, 12'($urandom()), 1'($urandom()), 0, 8, 1'b1);
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
      queue_tx_gap(FAULT_IDLE + $urandom_range(3));
    end
    wait_tx_drained();
  endtask

  task automatic fault_case_overflow();
    flit_t flit;

    // Nine-beat flits back to back: each discarded beat costs a wait for the
    // lane phase, so the queue fills and beats are lost. The flits are not
    // specified, and the next flit given to the idle partition leaves as given.
    tx_level_peak = 0;
    flit = random_flit();
    queue_tx_expect(flit, '0, 1'b0, LANE_UNSPECIFIED, 0);
    repeat (12) begin
      flit = random_flit();
      queue_tx_beats(flit, 12'($urandom()), 1'($urandom()), 0, 9, 1'b1);
    end
    queue_tx_gap(FAULT_IDLE);
    queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
    wait_tx_drained();
    if (tx_level_peak != QUEUE_BEATS) begin
      fail($sformatf("overflow case reached tx_level %0d, not a full queue", tx_level_peak));
    end
  endtask

  // A flit of beats long enough that the short flits ahead of it leave while
  // they are given: beats 0 to 7 of flit, then beats of other pool flits in
  // places 1 to 7, which carry no fields, and tx_last on the last
  function automatic void queue_tx_long(flit_t flit, logic [11:0] seq, logic restart, int beats);
    queue_tx_beats(flit, seq, restart, 0, 8, 1'b0);
    for (int index = 8; index < beats; index++) begin
      queue_tx_beats(random_flit(), seq, restart, 1 + index % 7, 1, index == beats - 1);
    end
  endfunction

  function automatic void queue_one_beat_flits(int count);
    flit_t       flit;
    logic [11:0] seq;
    logic        restart;
    repeat (count) begin
      flit = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_SPOILED, 1);
      queue_tx_beats(flit, seq, restart, 0, 1, 1'b1);
    end
  endfunction

  task automatic fault_case_queue_full();
    flit_t       flit;
    logic [11:0] seq;
    logic        restart;
    int          spoiled_before;

    // Eleven one-beat flits, a seven-beat flit S and an eight-beat flit F, one
    // beat a cycle, at each lane phase. Every one-beat flit and S leave spoiled
    // with their beats in the first places, so the queue fills and the first
    // beats of F are lost. A long flit follows, whose beats are given while
    // the short flits leave, and the queue then empties within the time the
    // interface specification gives for it.
    spoiled_before = tx_flits_spoiled;
    tx_level_peak = 0;
    for (int phase = 0; phase < 4; phase++) begin
      queue_one_beat_flits(11);
      flit = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_SPOILED, 7);
      queue_tx_beats(flit, seq, restart, 0, 7, 1'b1);
      flit = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_LOSSY, 8);
      queue_tx_beats(flit, seq, restart, 0, 8, 1'b1);
      flit = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_LOSSY, 8);
      queue_tx_long(flit, seq, restart, 112);
      queue_tx_gap(FAULT_IDLE + phase);
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
      queue_tx_gap(FAULT_IDLE);
    end

    // n one-beat flits ahead of a long flit, so that the queue fills at each
    // of its first beats in turn, a middle one among them. No flit that lost
    // a beat may leave under a good CRC.
    for (int count = 9; count <= 16; count++) begin
      queue_one_beat_flits(count);
      flit = random_flit();
      seq = 12'($urandom());
      restart = 1'($urandom());
      queue_tx_expect(flit, seq, restart, LANE_LOSSY, 8);
      queue_tx_long(flit, seq, restart, 8 * count + 16);
      queue_tx_gap(FAULT_IDLE + count % 4);
      queue_tx_flit(random_flit(), 12'($urandom()), 1'($urandom()));
      queue_tx_gap(FAULT_IDLE);
    end
    wait_tx_drained();
    $display("run %s: queue full cases, %0d flits spoiled, flits that met a full queue %0d whole, %0d spoiled, %0d gone, %0d spoiled without their beat 0",
             test, tx_flits_spoiled - spoiled_before, tx_flits_lossy_whole, tx_flits_lossy_spoiled,
             tx_flits_lossy_gone, tx_flits_headless);
    if (tx_level_peak != QUEUE_BEATS || tx_flits_lossy_spoiled + tx_flits_lossy_gone == 0) begin
      fail($sformatf("queue full cases: tx_level peak %0d, %0d flits lost beats", tx_level_peak,
                     tx_flits_lossy_spoiled + tx_flits_lossy_gone));
    end
  endtask

  task automatic run_transmit_faults();
    int flits_before;
    flits_before = tx_flits_out;
    fault_case_gaps();
    fault_case_extra_beats();
    fault_case_short_flits();
    fault_case_lone_beats();
    fault_case_overflow();
    fault_case_queue_full();
    $display("run %s: %0d flits left on the lane in the fault cases, %0d spoiled, %0d gaps absorbed, %0d not specified",
             test, tx_flits_out - flits_before, tx_flits_spoiled, tx_flits_absorbed, tx_flits_unspecified);
  endtask

  // END OF RUN
  function automatic void finish_bench();
    if (arrivals.size() != 0) begin
      fail($sformatf("%0d flits never reached rx_", arrivals.size()));
    end
    if (tx_expected.size() != 0) begin
      fail($sformatf("%0d flits never left on the lane", tx_expected.size()));
    end
    if (overflows_due.size() != 0 || frame_errors_due.size() != 0) begin
      fail("event pulses missing at the end of the run");
    end
    $display("run %s: %0d flits sent on the lane (%0d cut, %0d bad, %0d stray words), %0d reached rx_, %0d dropped by the skid, skid peak %0d beats",
             test, flits_sent, flits_cut, flits_bad, words_stray, flits_out, flits_dropped, skid_peak);
    $display("run %s: %0d flits left on the lane, tx_level peak %0d", test, tx_flits_out, tx_level_peak);
    $display("FIGURE cycles %0d", edge_count);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches in run %s", mismatches, test);
      $display("BENCH FAIL");
      $error("run %s: %0d mismatches", test, mismatches);
    end
    $finish;
  endfunction

  // RUN SELECTION
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "receive";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    watchdog_cycles = 30000;

    // The clocks need picosecond steps
    #1ps;
    if ($realtime == 0) begin
      fail("time precision is coarser than 1 ps; run with a 1ns/1ps timescale");
      finish_bench();
    end
    // CRC known answers of the interface specification
    begin
      flit_t counting;
      for (int index = 0; index < 64; index++) begin
        counting[8*index +: 8] = 8'(index);
      end
      if (crc_of('0) !== 32'h0412_8908 || crc_of(counting) !== 32'hB0EC_7FEE) begin
        fail("bench CRC-32 known answers wrong");
      end
    end

    fill_pool();
    power_up();
    case (test)
      "receive":  run_receive();
      "skid":     run_skid();
      "transmit": run_transmit();
      default:    fail($sformatf("unknown run %s", test));
    endcase
    finish_bench();
  end

endmodule
