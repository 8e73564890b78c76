package rlb_tb_pkg;

  import rlb_model_pkg::*;

  localparam int LANES = 4;
  localparam int SHADOW_CYCLES = 24;      // clk_core cycles a reset edge takes to reach every output
  localparam int RTX_WAIT_CYCLES = 128;   // clk_core cycles a queued request may still be leaving after fab_rtx_ready was low
  localparam int TIE_CYCLES = 16;         // arrivals this close may be granted in either order
  localparam int MAX_REPORTS = 40;
  localparam int BOUND_EARLY = 10;        // least clk_core cycles from word 1 on a lane to a grant and delivery
  localparam int BOUND_LATE = 40;         // clk_core cycles from word 1 on a lane to the latest delivery it can see
  localparam int BOUND_FLIGHT = 6;        // flits released and not yet shown on fab_rx
  localparam int BOUND_GRANT = 16;        // clk_core cycles a later arrival can be granted ahead

  // REPORTING
  longint      core_cycle = 0;
  longint      rtx_ready_low_cycle = -1000;   // last clk_core cycle with fab_rtx_ready low
  longint      half_cycle = 0;
  int unsigned mismatches = 0;

  function automatic void fail(string message);
    mismatches++;
    if (mismatches <= MAX_REPORTS) begin
      $display("MISMATCH cycle %0d: %s", core_cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", core_cycle, message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic flit_t random_flit();
    flit_t flit;
    for (int word = 0; word < 16; word++) begin
      flit[32*word +: 32] = $urandom();
    end
    return flit;
  endfunction

  // Equal apart from the fields a resend may change: resend and restart flags and the CRC
  function automatic bit same_content(flit_t left, flit_t right);
    flit_t mask;
    mask = '1;
    mask[29:28] = 2'b00;
    mask[511:480] = '0;
    return (left & mask) === (right & mask);
  endfunction

  function automatic string flit_text(flit_t flit);
    header_t header;
    header = header_of(flit);
    return $sformatf("src %0d dst %0d seq %0d ses %0d rs %0d rt %0d tag %h",
                     header.source, header.destination, header.seq, header.session,
                     header.resend, header.restart, header.payload);
  endfunction

  // OBSERVATION POINTS
  bit     outputs_armed = 1'b0;
  longint lane_word0_cycle [LANES];
  longint last_delivery_cycle = -1;

  // RESET SHADOWS
  // Set by the testbench from the edge of rst_n until its effect has settled.
  bit     core_shadow = 1'b0;
  bit     core_dead = 1'b0;               // every unit surely in reset: lane words are ignored
  bit     core_in_reset = 1'b0;
  longint core_reset_fall = -1000;
  longint core_reset_rise = -1000;
  int     core_resets = 0;

  // LINK PARTNER SOURCE
  // A remote node sending to us: its own numbering, session and resend history.
  class remote_source;
    int          id;
    tx_numbering numbering;
    logic [4:0]  destination;
    int unsigned sent;
    int unsigned session_start;
    int unsigned sent_in [SESSIONS];
    flit_t       history [longint];

    function new(int source_id, logic [4:0] our_node);
      id = source_id;
      numbering = new();
      numbering.node = 5'(source_id);
      destination = our_node;
      sent = 0;
      session_start = 0;
      foreach (sent_in[session]) begin
        sent_in[session] = 0;
      end
    endfunction

    function longint key(logic [3:0] session, longint index);
      return (longint'(session) << 32) | index;
    endfunction

    // Numbering as if the partner had sent this many flits before we came up
    function void preset(int unsigned count, logic [3:0] session);
      numbering.session = session;
      numbering.numbered[destination] = count;
      sent = count;
      session_start = count;
      sent_in[session] = count;
    endfunction

    function void partner_reset();
      numbering.core_reset();
      sent = 0;
      session_start = 0;
      sent_in[numbering.session] = 0;
    endfunction

    function flit_t next_flit();
      flit_t   flit;
      header_t header;
      flit = random_flit();
      header = header_of(flit);
      header.destination = destination;
      header.resend = 1'b0;
      flit = numbering.transmit(with_header(flit, header));
      history[key(numbering.session, sent)] = flit;
      sent++;
      sent_in[numbering.session] = sent;
      return flit;
    endfunction

    // Absolute index of the latest flit sent with this number in this session
    function bit find(logic [3:0] session, logic [11:0] seq, output longint index);
      longint      candidate;
      int unsigned limit;
      limit = sent_in[session];
      index = -1;
      if (limit == 0) begin
        return 1'b0;
      end
      candidate = longint'(limit - 1) - longint'(12'(12'(limit - 1) - seq));
      if (candidate < 0 || !history.exists(key(session, candidate))) begin
        return 1'b0;
      end
      index = candidate;
      return 1'b1;
    endfunction

    function bit lookup(logic [3:0] session, longint index, output flit_t flit);
      flit = '0;
      if (!history.exists(key(session, index))) begin
        return 1'b0;
      end
      flit = history[key(session, index)];
      return 1'b1;
    endfunction

    function flit_t resend_copy(longint index);
      flit_t   flit;
      header_t header;
      flit = history[key(numbering.session, index)];
      header = header_of(flit);
      header.resend = 1'b1;
      return numbering.transmit(with_header(flit, header));
    endfunction

    // Every flit of this session from the requested number on, nothing for an unsent number, and
    // the whole current session when the request names another session
    function int resend_from(logic [11:0] seq, logic [3:0] session, ref flit_t flits [$]);
      longint first;
      if (session != numbering.session) begin
        first = session_start;
      end else if (!find(numbering.session, seq, first)) begin
        return 0;
      end
      for (longint index = first; index < sent; index++) begin
        flits.push_back(resend_copy(index));
      end
      return int'(longint'(sent) - first);
    endfunction
  endclass

  remote_source sources [NUM_PEERS];

  // LANE ITEMS
  typedef struct {
    flit_t flit;
    bit    corrupt;        // flip a payload bit after the CRC was made
    bit    truncate;       // word 0 alone
    bit    orphan;         // word 1 alone
    bit    keep;           // not withdrawn when its source goes back to a resend
    bit    noise;          // one random word, for a port out of service on receive
    int    gap;            // idle PHY cycles before the item
  } lane_item_t;

  lane_item_t lane_queue [LANES][$];
  bit         lane_hold [LANES];
  bit         lane_closed [LANES];      // the far end has taken the lane out of its spray
  longint     lane_item_cycle [LANES];  // clk_core cycle of the last item's first word

  function automatic lane_item_t item_of(flit_t flit);
    lane_item_t item;
    item.flit = flit;
    item.corrupt = 1'b0;
    item.truncate = 1'b0;
    item.orphan = 1'b0;
    item.keep = 1'b0;
    item.noise = 1'b0;
    item.gap = 0;
    return item;
  endfunction

  function automatic int shortest_lane();
    int best;
    best = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_closed[lane] && (best < 0 || lane_queue[lane].size() < lane_queue[best].size())) begin
        best = lane;
      end
    end
    return best;
  endfunction

  function automatic void send_on(int lane, flit_t flit);
    lane_queue[lane].push_back(item_of(flit));
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_queue[lane].size() != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // RECEIVE SCOREBOARD
  // Every flit at fab_rx is checked against the partner's history (order, content, no
  // duplicate) and, in exact mode, against the reference model fed in pin order.
  class rx_board;
    rx_rules     model;
    bit          exact;
    flit_t       predicted [NUM_PEERS][$];

    // Deferred first arrivals of an unsynchronized source
    bit          deferring [NUM_PEERS];
    longint      defer_start [NUM_PEERS];
    flit_t       deferred [NUM_PEERS][$];
    longint      deferred_time [NUM_PEERS][$];

    // Delivered stream per source
    bit          delivered_synced [NUM_PEERS];
    logic [3:0]  delivered_session [NUM_PEERS];
    longint      delivered_next [NUM_PEERS];
    longint      first_after_reset [NUM_PEERS];
    longint      arrived_max [NUM_PEERS];
    int unsigned baseline_sent [NUM_PEERS];
    logic [3:0]  baseline_session [NUM_PEERS];
    longint      floor_index [NUM_PEERS];
    int unsigned delivered [NUM_PEERS];
    int unsigned deliveries;
    int unsigned resync_lost;

    // Retransmit requests seen
    int unsigned requests;
    int unsigned requests_of [NUM_PEERS];

    // Flits whose words the lanes drove while the block was surely in reset
    flit_t       ignored [$];

    // Flits that reached a port out of service on receive
    flit_t       masked [$];

    // Injected faults
    int unsigned frame_faults;
    longint      last_crc_cycle;

    // Drop bounds under backpressure (see judge_bounds)
    bit          bounding;
    int          bound_source [$];
    longint      bound_index [$];
    longint      bound_cycle [$];
    longint      progress_cycle [NUM_PEERS][$];
    longint      progress_next [NUM_PEERS][$];
    bit          accepted_sure [NUM_PEERS][longint];
    bit          accepted_maybe [NUM_PEERS][longint];
    longint      first_arrival [NUM_PEERS][longint];
    int unsigned copies_judged [NUM_PEERS][longint];
    bit          bound_resend [$];
    byte         original_verdict [NUM_PEERS][longint];   // 1 surely held, 2 surely dropped
    bit          delivered_resend [NUM_PEERS][longint];
    int unsigned originals_checked;
    int unsigned sure_window;
    int unsigned sure_old;
    int unsigned maybe_window;
    int unsigned maybe_old;
    int unsigned bound_judged;

    function new();
      model = new();
      exact = 1'b1;
      bounding = 1'b0;
      sure_window = 0;
      sure_old = 0;
      maybe_window = 0;
      maybe_old = 0;
      bound_judged = 0;
      originals_checked = 0;
      foreach (arrived_max[source]) begin
        arrived_max[source] = -1;
      end
      core_reset();
      deliveries = 0;
      resync_lost = 0;
      requests = 0;
      frame_faults = 0;
      last_crc_cycle = -1;
    endfunction

    function void core_reset();
      model.core_reset();
      for (int source = 0; source < NUM_PEERS; source++) begin
        predicted[source].delete();
        deferring[source] = 1'b0;
        deferred[source].delete();
        deferred_time[source].delete();
        delivered_synced[source] = 1'b0;
        delivered_session[source] = '0;
        delivered_next[source] = 0;
        first_after_reset[source] = -1;
        delivered[source] = 0;
        requests_of[source] = 0;
        floor_index[source] = arrived_max[source];
        baseline_sent[source] = 0;
        baseline_session[source] = '0;
        if (sources[source] != null) begin
          baseline_sent[source] = sources[source].sent;
          baseline_session[source] = sources[source].numbering.session;
        end
      end
      requests = 0;
      frame_faults = 0;
      last_crc_cycle = -1;
    endfunction

    function void configure(logic [4:0] node, int unsigned gap_timeout);
      model.node = node;
      model.gap_timeout = gap_timeout;
    endfunction

    function void apply(flit_t flit, bit crc_bad);
      header_t     header;
      rx_verdict_t verdict;
      flit_t       released;
      int          source;
      verdict = model.arrive(flit, crc_bad);
      if (crc_bad) begin
        return;
      end
      header = header_of(flit);
      source = int'(header.source) % NUM_PEERS;
      while (model.release_flit(source, released)) begin
        predicted[source].push_back(released);
      end
    endfunction

    // A flit of a lane whose rx_mask bit is surely set at its header check is dropped whole
    function void on_lane_arrival(int lane, flit_t flit, bit crc_bad, bit in_shadow);
      if (in_shadow || !model.rx_mask[lane]) begin
        on_arrival(flit, crc_bad, in_shadow);
        return;
      end
      if (model.arrive_on(lane, flit, crc_bad) != RX_DROP_MASKED) begin
        fail($sformatf("the model handled a flit of masked lane %0d", lane));
      end
      masked.push_back(flit);
    endfunction

    // A word 0 cut by the next cycle reaches the top as a CRC error and a framing error
    function void on_truncated(int lane, flit_t flit, bit in_shadow);
      if (!in_shadow && model.rx_mask[lane]) begin
        return;
      end
      frame_faults++;
      on_arrival(flit, 1'b1, in_shadow);
    endfunction

    // A flit whose word 1 has just been driven on a lane
    function void on_arrival(flit_t flit, bit crc_bad, bit in_shadow);
      header_t header;
      int      source;
      longint  index;
      if (in_shadow) begin
        return;
      end
      header = header_of(flit);
      source = int'(header.source) % NUM_PEERS;
      if (crc_bad) begin
        last_crc_cycle = core_cycle;
      end
      if (!crc_bad && header.destination == model.node && int'(header.source) < NUM_PEERS
          && sources[source] != null) begin
        if (sources[source].find(header.session, header.seq, index)) begin
          if (first_after_reset[source] < 0) begin
            first_after_reset[source] = index;
          end
          if (index > arrived_max[source]) begin
            arrived_max[source] = index;
          end
          if (bounding) begin
            bound_source.push_back(source);
            bound_index.push_back(index);
            bound_cycle.push_back(core_cycle);
            bound_resend.push_back(header.resend);
            if (!first_arrival[source].exists(index)) begin
              first_arrival[source][index] = core_cycle;
            end
          end
        end
      end
      judge_bounds(core_cycle);
      if (!exact) begin
        return;
      end

      // A source without state is synchronized by whichever of its first arrivals is granted first
      if (!crc_bad && header.destination == model.node && int'(header.source) < NUM_PEERS
          && !model.synced[source] && (deferring[source] || !header.restart)) begin
        if (!deferring[source]) begin
          deferring[source] = 1'b1;
          defer_start[source] = core_cycle;
        end
        deferred[source].push_back(flit);
        deferred_time[source].push_back(core_cycle);
        return;
      end
      apply(flit, crc_bad);
    endfunction

    function void resolve(int source, flit_t first);
      int chosen;
      chosen = -1;
      for (int index = 0; index < deferred[source].size(); index++) begin
        if (chosen < 0 && deferred_time[source][index] <= defer_start[source] + TIE_CYCLES
            && same_content(deferred[source][index], first)) begin
          chosen = index;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("first delivery from source %0d (%s) is none of its first arrivals",
                       source, flit_text(first)));
        chosen = 0;
      end
      apply(deferred[source][chosen], 1'b0);
      for (int index = 0; index < deferred[source].size(); index++) begin
        if (index != chosen) begin
          apply(deferred[source][index], 1'b0);
        end
      end
      deferring[source] = 1'b0;
      deferred[source].delete();
      deferred_time[source].delete();
    endfunction

    function void check_history(int source, flit_t flit);
      header_t header;
      flit_t   sent_flit;
      longint  index;
      int      step;
      header = header_of(flit);
      if (sources[source] == null) begin
        fail($sformatf("delivery from a source that never sent: %s", flit_text(flit)));
        return;
      end
      if (!delivered_synced[source]) begin
        if (!sources[source].find(header.session, header.seq, index)) begin
          fail($sformatf("first delivery was never sent: %s", flit_text(flit)));
          return;
        end
        if (index <= floor_index[source]) begin
          fail($sformatf("first delivery after a core reset arrived before it: %s", flit_text(flit)));
        end
        if (first_after_reset[source] >= 0 && index > first_after_reset[source]) begin
          resync_lost += int'(index - first_after_reset[source]);
        end
        delivered_synced[source] = 1'b1;
        delivered_session[source] = header.session;
        delivered_next[source] = index;
      end else if (header.session != delivered_session[source]) begin
        step = int'(4'(header.session - delivered_session[source]));
        if (step < 1 || step > 7 || header.seq != 0) begin
          fail($sformatf("session change delivered out of order: %s after session %0d",
                         flit_text(flit), delivered_session[source]));
        end
        delivered_session[source] = header.session;
        delivered_next[source] = 0;
      end
      if (header.seq != 12'(delivered_next[source])) begin
        fail($sformatf("out of order from source %0d: expected seq %0d, got %s",
                       source, 12'(delivered_next[source]), flit_text(flit)));
        if (!sources[source].find(header.session, header.seq, index)) begin
          return;
        end
        delivered_next[source] = index;
      end
      if (!sources[source].lookup(header.session, delivered_next[source], sent_flit)) begin
        fail($sformatf("delivered flit was never sent: %s", flit_text(flit)));
      end else if (!same_content(sent_flit, flit)) begin
        fail($sformatf("delivered content differs: got %s, sent %s", flit_text(flit), flit_text(sent_flit)));
      end else if (!crc_good(flit)) begin
        fail($sformatf("delivered flit carries a wrong CRC field: %s", flit_text(flit)));
      end
      if (bounding) begin
        delivered_resend[source][delivered_next[source]] = header.resend;
        compare_original(source, delivered_next[source]);
      end
      delivered_next[source]++;
      progress_cycle[source].push_back(core_cycle);
      progress_next[source].push_back(delivered_next[source]);
      judge_bounds(core_cycle);
    endfunction

    // DROP BOUNDS
    // Under backpressure the reference model's instant release cannot follow the window, so
    // in these runs each arrival is judged against a range of expected numbers instead: at
    // least the next number owed to the fabric BOUND_EARLY cycles after its word 1 reached
    // the lane (a flit shown by then was released before the grant), and at most
    // the one owed BOUND_LATE clk_core cycles later plus BOUND_FLIGHT flits released but not
    // yet shown, and never past a number of which no copy had arrived BOUND_GRANT cycles
    // after it. An arrival whose verdict is the same over the whole range is a certain
    // drop beyond the window (RX_DROP_WINDOW), a certain old or duplicate drop (RX_DROP_OLD,
    // a duplicate being a number with a copy surely held before), or a certain hold; any
    // other arrival may be either drop or held. The counters must lie within the bounds.
    function longint owed_at(int source, longint cycle);
      longint owed;
      owed = -1;
      foreach (progress_cycle[source][index]) begin
        if (progress_cycle[source][index] <= cycle) begin
          owed = progress_next[source][index];
        end
      end
      return owed;
    endfunction

    // The copy delivered shows the fate of the original: a surely held original is the copy
    // delivered, and a surely dropped one is delivered as a resend
    function void compare_original(int source, longint index);
      if (!original_verdict[source].exists(index) || !delivered_resend[source].exists(index)) begin
        return;
      end
      originals_checked++;
      if (original_verdict[source][index] == 1 && delivered_resend[source][index]) begin
        fail($sformatf("source %0d flit %0d: the original was surely held by the receive rules, but a resend was delivered",
                       source, index));
      end
      if (original_verdict[source][index] == 2 && !delivered_resend[source][index]) begin
        fail($sformatf("source %0d flit %0d: the original was surely dropped by the receive rules, but it was delivered",
                       source, index));
      end
    endfunction

    function void judge_bounds(longint now);
      int     source;
      longint index;
      longint low;
      longint high;
      longint arrived_by;
      bit     original;
      byte    verdict;
      while (bound_cycle.size() != 0 && (now < 0 || bound_cycle[0] + BOUND_LATE < now)) begin
        source = bound_source.pop_front();
        index = bound_index.pop_front();
        original = !bound_resend.pop_front();
        low = owed_at(source, bound_cycle[0] + BOUND_EARLY);
        high = owed_at(source, bound_cycle[0] + BOUND_LATE);
        arrived_by = bound_cycle.pop_front() + BOUND_GRANT;
        verdict = 0;
        bound_judged++;
        if (low < 0 || high < 0) begin
          maybe_window++;
          maybe_old++;
          accepted_maybe[source][index] = 1'b1;
          continue;
        end
        high = high + BOUND_FLIGHT;

        // Nothing is released before it arrives, and a first copy is not released before
        // its own grant
        for (longint number = low; number < high; number++) begin
          if (!first_arrival[source].exists(number) || first_arrival[source][number] > arrived_by) begin
            high = number;
            break;
          end
        end
        if (!copies_judged[source].exists(index)) begin
          copies_judged[source][index] = 0;
        end
        if (copies_judged[source][index] == 0 && index < high) begin
          high = index;
        end
        copies_judged[source][index]++;
        if (index < low) begin
          sure_old++;
          verdict = 2;
        end else if (index >= high + WINDOW) begin
          sure_window++;
          verdict = 2;
        end else if (index >= high && index < low + WINDOW) begin
          if (accepted_sure[source].exists(index)) begin
            sure_old++;
            verdict = 2;
          end else if (accepted_maybe[source].exists(index)) begin
            maybe_old++;
          end else begin
            accepted_sure[source][index] = 1'b1;
            verdict = 1;
          end
        end else begin
          maybe_old++;
          if (index >= low + WINDOW) begin
            maybe_window++;
          end
          accepted_maybe[source][index] = 1'b1;
        end
        if (original && verdict != 0) begin
          original_verdict[source][index] = verdict;
          compare_original(source, index);
        end
      end
    endfunction

    // The drop counters of a run with no core reset against the bounds
    function void check_bounds(int unsigned window_drops, int unsigned old_drops);
      judge_bounds(-1);
      note($sformatf("drop bounds over %0d arrivals: RX_DROP_WINDOW %0d within %0d to %0d, RX_DROP_OLD %0d within %0d to %0d, %0d originals judged by the copy delivered",
                     bound_judged, window_drops, sure_window, sure_window + maybe_window,
                     old_drops, sure_old, sure_old + maybe_old, originals_checked));
      if (window_drops < sure_window || window_drops > sure_window + maybe_window) begin
        fail($sformatf("RX_DROP_WINDOW %0d outside the bounds %0d to %0d", window_drops, sure_window,
                       sure_window + maybe_window));
      end
      if (old_drops < sure_old || old_drops > sure_old + maybe_old) begin
        fail($sformatf("RX_DROP_OLD %0d outside the bounds %0d to %0d", old_drops, sure_old, sure_old + maybe_old));
      end
    endfunction

    function void on_delivery(flit_t flit);
      header_t header;
      flit_t   expected_flit;
      int      source;
      foreach (ignored[index]) begin
        if (ignored[index] === flit) begin
          fail($sformatf("delivered a flit that the lanes sent during a core reset: %s", flit_text(flit)));
        end
      end
      foreach (masked[index]) begin
        if (masked[index] === flit) begin
          fail($sformatf("delivered a flit that reached a port out of service on receive: %s", flit_text(flit)));
        end
      end
      header = header_of(flit);
      source = int'(header.source) % NUM_PEERS;
      deliveries++;
      delivered[source]++;
      if (header.destination != model.node) begin
        fail($sformatf("delivered a flit for another node: %s", flit_text(flit)));
      end
      check_history(source, flit);
      if (!exact) begin
        return;
      end
      if (deferring[source]) begin
        resolve(source, flit);
      end
      if (predicted[source].size() == 0) begin
        fail($sformatf("delivery the model does not release: %s", flit_text(flit)));
      end else begin
        expected_flit = predicted[source].pop_front();
        if (!same_content(expected_flit, flit)) begin
          fail($sformatf("delivery differs from the model: got %s, model %s",
                         flit_text(flit), flit_text(expected_flit)));
        end
      end
    endfunction

    // A word lost inside a partition (a lone word 1)
    function void on_partition_loss(int lane, bit in_shadow);
      if (!in_shadow && model.rx_mask[lane]) begin
        return;
      end
      frame_faults++;
      if (exact && !in_shadow) begin
        model.loss_on(lane);
      end
    endfunction

    // A request must name a source with delivered state, the session held for it and a number
    // at most a window past the next one still owed to the fabric. A request that waited in the
    // queue while fab_rtx_ready was low may name a number behind it (receive rule 11).
    function void on_request(int source, logic [11:0] seq, logic [3:0] session);
      bit near;
      bit waited;
      requests++;
      requests_of[source]++;
      if (sources[source] == null) begin
        fail($sformatf("retransmit request for source %0d, which never sent", source));
        return;
      end
      if (!delivered_synced[source]) begin
        if (exact && !model.synced[source] && !deferring[source]) begin
          fail($sformatf("retransmit request for source %0d, which has no state", source));
        end
        return;
      end
      waited = core_cycle - rtx_ready_low_cycle <= RTX_WAIT_CYCLES;
      near = session == delivered_session[source] && (seq_distance(seq, 12'(delivered_next[source])) <= WINDOW
             || (waited && seq_distance(12'(delivered_next[source]), seq) < HALF_SPACE));
      if (delivered_session[source] != sources[source].numbering.session) begin
        near = near || (session == sources[source].numbering.session && seq_distance(seq, 12'd0) <= WINDOW);
      end
      if (!near) begin
        fail($sformatf("retransmit request (%0d, %0d, session %0d) but seq %0d of session %0d is the next owed",
                       source, seq, session, 12'(delivered_next[source]), delivered_session[source]));
      end
    endfunction

    // Everything sent since the synchronizing flit has been delivered
    function void check_drained(bit allow_loss [NUM_PEERS]);
      for (int source = 0; source < NUM_PEERS; source++) begin
        if (sources[source] == null || allow_loss[source]) begin
          continue;
        end
        if (exact && (predicted[source].size() != 0 || deferring[source])) begin
          fail($sformatf("source %0d: model still holds %0d flits for release",
                         source, predicted[source].size()));
        end
        if (sources[source].numbering.session == baseline_session[source]
            && sources[source].sent <= baseline_sent[source]) begin
          continue;
        end
        if (sources[source].sent == sources[source].session_start) begin
          continue;
        end
        if (!delivered_synced[source]) begin
          fail($sformatf("source %0d sent %0d flits and none was delivered", source,
                         sources[source].sent - sources[source].session_start));
        end else if (delivered_session[source] != sources[source].numbering.session
                     || delivered_next[source] != longint'(sources[source].sent)) begin
          fail($sformatf("source %0d: delivered up to session %0d index %0d, sent session %0d up to %0d",
                         source, delivered_session[source], delivered_next[source],
                         sources[source].numbering.session, sources[source].sent));
        end
      end
    endfunction
  endclass

  // PARTITION BOUNDARY
  // Filled only where the boundary checker is bound into the partitions: tx_level of each
  // port as sampled on each clk_core edge
  bit  boundary_bound = 1'b0;
  byte level_at [LANES][longint];

  // TRANSMIT SCOREBOARD
  // Every accepted fabric flit must leave once on some lane, as the numbering rules give it.
  class tx_board;
    tx_numbering numbering;
    flit_t       expected [longint];
    longint      order [longint];
    longint      lost [longint];
    longint      accepted;
    longint      transmitted;
    longint      last_order [LANES];
    int unsigned lane_flits [LANES];
    int unsigned frame_errors [LANES];
    int unsigned frame_errors_allowed;

    // Spray choices, one record per accepted flit in acceptance order: the clk_half edge
    // that gives it to a stage, the port it leaves on, the cycle its word 1 reached the
    // lane, and the cycle its tx_last was seen at the partition (boundary checks only)
    longint      choice_load [$];
    int          choice_port [$];
    longint      choice_word1 [$];
    longint      choice_last [$];
    bit          choice_dropped [$];
    longint      choice_of [longint];
    int          choices_judged;
    int unsigned choices_plain;
    int unsigned choices_exact;
    int unsigned choices_level;

    // CONTROL.port_enable as written, with the cycles in which a write may take effect
    longint      enable_start [$];
    longint      enable_settled [$];
    logic [3:0]  enable_before [$];
    logic [3:0]  enable_after [$];
    bit          enable_known [$];

    // Core-family resets: queues and stages restart empty
    longint      reset_fall [$];
    longint      reset_rise [$];

    function new();
      numbering = new();
      accepted = 0;
      transmitted = 0;
      frame_errors_allowed = 0;
      foreach (last_order[lane]) begin
        last_order[lane] = -1;
        lane_flits[lane] = 0;
        frame_errors[lane] = 0;
      end
      choices_judged = 0;
      choices_plain = 0;
      choices_exact = 0;
      choices_level = 0;
      enable_start.push_back(-1000);
      enable_settled.push_back(-1000);
      enable_before.push_back(4'hF);
      enable_after.push_back(4'hF);
      enable_known.push_back(1'b1);
    endfunction

    // A CONTROL write from start to its completion on APB; flits taken on the third clk_half
    // edge after the change go only to the ports it enables
    function void enables_written(logic [3:0] enables, longint start, longint done);
      enable_before.push_back(enable_after[enable_after.size() - 1]);
      enable_after.push_back(enables);
      enable_start.push_back(start);
      enable_settled.push_back(done + 8);
      enable_known.push_back(1'b1);
    endfunction

    // Writes whose outcome the bench does not follow, until the next enables_written
    function void enables_unknown();
      enable_before.push_back(enable_after[enable_after.size() - 1]);
      enable_after.push_back(enable_after[enable_after.size() - 1]);
      enable_start.push_back(core_cycle);
      enable_settled.push_back(core_cycle);
      enable_known.push_back(1'b0);
    endfunction

    // The enables in force at a clk_half edge, and whether they are certain
    function bit enables_at(longint load_edge, output logic [3:0] allowed, output logic [3:0] sure);
      int change;
      change = 0;
      for (int index = 0; index < enable_start.size(); index++) begin
        if (enable_start[index] <= load_edge) begin
          change = index;
        end
      end
      if (!enable_known[change]) begin
        allowed = 4'hF;
        sure = 4'h0;
        return 1'b0;
      end
      if (load_edge <= enable_settled[change]) begin
        allowed = enable_before[change] | enable_after[change];
        sure = enable_before[change] & enable_after[change];
        return 1'b0;
      end
      allowed = enable_after[change];
      sure = enable_after[change];
      return 1'b1;
    endfunction

    function longint tag_of(flit_t flit);
      return longint'(header_of(flit).payload);
    endfunction

    // Taken on a fab_clk edge, given to a stage on the next one, two clk_core cycles later
    function void on_accept(flit_t fabric_flit);
      longint tag;
      tag = tag_of(fabric_flit);
      if (expected.exists(tag)) begin
        fail($sformatf("bench reused tag %0d", tag));
      end
      expected[tag] = numbering.transmit(fabric_flit);
      order[tag] = accepted;
      accepted++;
      choice_of[tag] = choice_load.size();
      choice_load.push_back(core_cycle + 2);
      choice_port.push_back(-1);
      choice_word1.push_back(-1);
      choice_last.push_back(-1);
      choice_dropped.push_back(1'b0);
    endfunction

    // Accepted before a core reset took hold: may leave only in the reset's first cycles
    function void on_reset_start();
      foreach (expected[tag]) begin
        lost[tag] = core_cycle;
      end
      reset_fall.push_back(core_cycle);
    endfunction

    function void on_reset_end();
      numbering.core_reset();
      reset_rise.push_back(core_cycle);
      foreach (choice_port[index]) begin
        if (index >= choices_judged && choice_port[index] < 0) begin
          choice_dropped[index] = 1'b1;
        end
      end
      judge_choices();
    endfunction

    // SPRAY CHOICE
    // The last core reset that ended before a cycle, or -1
    function longint last_rise_before(longint cycle);
      longint rise;
      rise = -1;
      foreach (reset_rise[index]) begin
        if (reset_rise[index] < cycle) begin
          rise = reset_rise[index];
        end
      end
      return rise;
    endfunction

    // Choices near a core reset are not judged: the stages and queues restart
    function bit near_reset(longint load_edge);
      foreach (reset_fall[index]) begin
        if (load_edge >= reset_fall[index] - 8
            && (index >= reset_rise.size() || load_edge <= reset_rise[index] + 4 * SHADOW_CYCLES)) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Transmit rule 1 at the clk_half edge that gives record i to its port. From the pins:
    // the port is enabled; its stage did not take a flit on any of the three edges before,
    // since eight beats take four clk_half cycles; and where every enabled port either took
    // a flit on those edges (busy) or has had word 1 of every flit given to it on its lane
    // at least 26 clk_core cycles before (idle: stage free and tx_level 0 by the 24-cycle
    // bound), the flit goes to the lowest-numbered idle port. Where the boundary checker is
    // bound, the flit must go to the enabled port with a free stage and the lowest tx_level,
    // lowest number on a tie, with tx_level as the partition drove it in the cycle ending
    // one clk_core edge before that clk_half edge, and a stage free when every flit given
    // to it before has its tx_last in the cycle after the edge or earlier.
    function void judge_choice(int record);
      longint     load_edge;
      longint     rise;
      int         port;
      logic [3:0] allowed;
      logic [3:0] sure;
      bit         certain;
      bit         busy [LANES];
      bit         idle [LANES];
      bit         free [LANES];
      bit         complete;
      int         lowest_idle;
      int         best;
      load_edge = choice_load[record];
      port = choice_port[record];
      if (choice_dropped[record] || port < 0 || near_reset(load_edge)) begin
        return;
      end
      rise = last_rise_before(load_edge);
      certain = enables_at(load_edge, allowed, sure);
      choices_plain++;
      if (!allowed[port]) begin
        fail($sformatf("flit taken for the clk_half edge at cycle %0d went to port %0d, which CONTROL disables (%b)",
                       load_edge, port, allowed));
      end
      foreach (busy[lane]) begin
        busy[lane] = 1'b0;
        idle[lane] = 1'b1;
        free[lane] = 1'b1;
      end
      for (int other = 0; other < record; other++) begin
        if (choice_dropped[other] || choice_port[other] < 0 || choice_load[other] <= rise) begin
          continue;
        end
        if (choice_load[other] >= load_edge - 6) begin
          busy[choice_port[other]] = 1'b1;
        end
        if (choice_word1[other] < 0 || choice_word1[other] > load_edge - 26) begin
          idle[choice_port[other]] = 1'b0;
        end
        if (choice_last[other] < 0 || choice_last[other] > load_edge + 1) begin
          free[choice_port[other]] = 1'b0;
        end
      end
      if (busy[port]) begin
        fail($sformatf("flit for the clk_half edge at cycle %0d went to port %0d, whose stage took a flit within the three edges before",
                       load_edge, port));
      end
      if (!certain) begin
        return;
      end

      // Exact from the pins
      complete = 1'b1;
      lowest_idle = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!sure[lane]) begin
          continue;
        end
        if (!busy[lane] && !idle[lane]) begin
          complete = 1'b0;
        end
        if (!busy[lane] && idle[lane] && lowest_idle < 0) begin
          lowest_idle = lane;
        end
      end
      if (complete && lowest_idle >= 0) begin
        choices_exact++;
        if (port != lowest_idle) begin
          fail($sformatf("flit for the clk_half edge at cycle %0d went to port %0d; port %0d is the lowest enabled port with an idle lane (enables %b)",
                         load_edge, port, lowest_idle, sure));
        end
      end

      // Exact at the partition boundary
      if (!boundary_bound) begin
        return;
      end
      best = -1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!sure[lane] || !free[lane]) begin
          continue;
        end
        if (!level_at[lane].exists(load_edge - 1)) begin
          return;
        end
        if (best < 0 || level_at[lane][load_edge - 1] < level_at[best][load_edge - 1]) begin
          best = lane;
        end
      end
      choices_level++;
      if (port != best) begin
        fail($sformatf("flit for the clk_half edge at cycle %0d went to port %0d; the least-occupied free enabled port is %0d (tx_level %0d %0d %0d %0d, free %b%b%b%b)",
                       load_edge, port, best, level_at[0][load_edge - 1], level_at[1][load_edge - 1], level_at[2][load_edge - 1],
                       level_at[3][load_edge - 1], free[3], free[2], free[1], free[0]));
      end
    endfunction

    // Records are judged in acceptance order once every one up to them has a port
    function void judge_choices();
      while (choices_judged < choice_load.size()
             && (choice_port[choices_judged] >= 0 || choice_dropped[choices_judged])) begin
        judge_choice(choices_judged);
        choices_judged++;
      end
    endfunction

    // A flit's tx_last at a partition's tx_ ports, from the boundary checker
    function void on_boundary_last(longint tag, longint cycle);
      if (choice_of.exists(tag)) begin
        choice_last[choice_of[tag]] = cycle;
      end
    endfunction

    function void on_lane_flit(int lane, flit_t flit);
      longint tag;
      flit_t  expected_flit;
      transmitted++;
      lane_flits[lane]++;
      if (!crc_good(flit)) begin
        fail($sformatf("lane %0d sent a flit with a bad CRC: %s", lane, flit_text(flit)));
      end
      tag = tag_of(flit);
      if (!expected.exists(tag)) begin
        fail($sformatf("lane %0d sent a flit that was not accepted or was sent twice: %s",
                       lane, flit_text(flit)));
        return;
      end
      if (choice_of.exists(tag)) begin
        choice_port[choice_of[tag]] = lane;
        choice_word1[choice_of[tag]] = core_cycle;
        judge_choices();
      end
      expected_flit = expected[tag];
      if (lost.exists(tag)) begin
        if (core_cycle > lost[tag] + SHADOW_CYCLES) begin
          fail($sformatf("lane %0d sent a flit accepted before the core reset: %s", lane, flit_text(flit)));
        end
        lost.delete(tag);
      end
      if (flit !== expected_flit) begin
        fail($sformatf("lane %0d sent %s, expected %s", lane, flit_text(flit), flit_text(expected_flit)));
      end
      if (order[tag] < last_order[lane]) begin
        fail($sformatf("lane %0d sent flits out of acceptance order at %s", lane, flit_text(flit)));
      end
      last_order[lane] = order[tag];
      expected.delete(tag);
      order.delete(tag);
    endfunction

    function void on_frame_error(int lane, string what);
      frame_errors[lane]++;
      if (frame_errors[lane] > frame_errors_allowed) begin
        fail($sformatf("lane %0d framing: %s", lane, what));
      end
    endfunction

    function void check_drained();
      int unsigned waiting;
      waiting = 0;
      foreach (expected[tag]) begin
        if (!lost.exists(tag)) begin
          waiting++;
          if (waiting <= 3) begin
            fail($sformatf("accepted flit never sent: %s", flit_text(expected[tag])));
          end
        end
      end
      if (waiting > 3) begin
        fail($sformatf("%0d accepted flits never sent", waiting));
      end
    endfunction
  endclass

  rx_board rx;
  tx_board tx;

  // FABRIC CONTROLS
  flit_t       fab_tx_queue [$];
  bit          fab_tx_generate = 1'b0;
  logic [4:0]  fab_tx_destinations [$];
  longint      fab_tag = 0;
  bit          fab_rx_hold_low = 1'b0;
  int          fab_rx_pulse_period = 0;
  bit          fab_rtx_hold_low = 1'b0;
  bit          fab_serve_requests = 1'b1;
  longint      fab_rx_count = 0;
  longint      fab_tx_count = 0;
  int          request_log_source [$];
  int          request_log_seq [$];
  int          request_log_session [$];
  longint      request_log_cycle [$];

  function automatic flit_t fabric_flit(logic [4:0] destination);
    flit_t   flit;
    header_t header;
    flit = random_flit();
    header = header_of(flit);
    header.destination = destination;
    header.resend = 1'b0;
    header.payload = 28'(fab_tag);
    fab_tag++;
    return with_header(flit, header);
  endfunction

  // A flit built by hand, outside any partner's numbering
  function automatic flit_t crafted_flit(int source, logic [4:0] destination, logic [3:0] session,
                                         logic [11:0] seq);
    flit_t   flit;
    header_t header;
    flit = random_flit();
    header = header_of(flit);
    header.destination = destination;
    header.source = 5'(source);
    header.session = session;
    header.seq = seq;
    header.resend = 1'b0;
    header.restart = 1'b0;
    return with_crc(with_header(flit, header));
  endfunction

  function automatic flit_t fabric_resend(flit_t original, logic [11:0] seq);
    flit_t   flit;
    header_t header;
    flit = original;
    header = header_of(flit);
    header.resend = 1'b1;
    header.seq = seq;
    header.payload = 28'(fab_tag);
    fab_tag++;
    return with_header(flit, header);
  endfunction

  // Queued flits of a source that goes back to a resend are withdrawn, since the resend
  // carries them again.
  function automatic void withdraw(int source);
    lane_item_t kept [$];
    for (int lane = 0; lane < LANES; lane++) begin
      kept.delete();
      for (int index = 0; index < lane_queue[lane].size(); index++) begin
        if (lane_queue[lane][index].keep || lane_queue[lane][index].orphan
            || int'(header_of(lane_queue[lane][index].flit).source) != source) begin
          kept.push_back(lane_queue[lane][index]);
        end
      end
      lane_queue[lane] = kept;
    end
  endfunction

  // A retransmit request from fab_rtx: the named partner resends from that number on
  function automatic void serve_request(int source, logic [11:0] seq, logic [3:0] session);
    flit_t flits [$];
    int    count;
    request_log_source.push_back(source);
    request_log_seq.push_back(int'(seq));
    request_log_session.push_back(int'(session));
    request_log_cycle.push_back(core_cycle);
    rx.on_request(source, seq, session);
    if (!fab_serve_requests || sources[source] == null) begin
      return;
    end
    count = sources[source].resend_from(seq, session, flits);
    if (count != 0) begin
      withdraw(source);
    end
    foreach (flits[index]) begin
      send_on(shortest_lane(), flits[index]);
    end
  endfunction

endpackage
