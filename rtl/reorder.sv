// Receive state per source: window check at each bank-write grant, in-order release and gap timers.
module reorder
  import rlb_pkg::*;
(
  input  logic                                     clk_half,
  input  logic                                     rst_n,
  input  logic [TIMER_BITS-1:0]                    cfg_gap_timeout,
  input  logic                                     probe,
  input  logic [1:0]                               arrival_valid,
  input  logic [1:0][PEER_BITS-1:0]                arrival_source,
  input  logic [1:0][SEQ_BITS-1:0]                 arrival_seq,
  input  logic [1:0][SESSION_BITS-1:0]             arrival_session,
  input  logic [1:0]                               arrival_restart,
  output logic [1:0]                               arrival_accept,
  input  logic [1:0]                               read_space,
  output logic [1:0]                               group_read_enable,
  output logic [1:0][BANK_ADDR_BITS-1:0]           group_read_address,
  output logic                                     release_valid,
  output logic                                     release_group,
  output logic [NUM_PEERS-1:0]                     timeout,
  output logic [NUM_PEERS-1:0][SEQ_BITS-1:0]       timeout_seq,
  output logic [NUM_PEERS-1:0][SESSION_BITS-1:0]   timeout_session,
  output logic [1:0]                               drop_old,
  output logic [1:0]                               drop_window
);

  typedef struct packed {
    logic                    synced;
    logic [SESSION_BITS-1:0] session;
    logic [SEQ_BITS-1:0]     expected;
    logic [WINDOW-1:0]       bitmap;
    logic                    gap_pending;
    logic [SEQ_BITS-1:0]     gap_limit;
  } window_t;

  typedef struct packed {
    logic [SEQ_BITS-1:0]     seq;
    logic [SESSION_BITS-1:0] session;
    logic                    restart;
  } arrival_t;

  typedef struct packed {
    logic resync;
    logic accept;
    logic old;
    logic beyond;
    logic limit;       // gap_limit took the flit's number
  } verdict_t;

  localparam logic [SEQ_BITS-1:0] WINDOW_SIZE = SEQ_BITS'(WINDOW);

  window_t [NUM_PEERS-1:0]                 window;
  logic [NUM_PEERS-1:0]                    probe_flag;
  logic [NUM_PEERS-1:0][TIMER_BITS-1:0]    timer;
  logic [NUM_PEERS-1:0]                    release_above;  // sources after the last one released
  logic [1:0][NUM_PEERS-1:0]               held;           // expected flit held, per bank group
  logic [NUM_PEERS-1:0]                    held_any;
  logic [NUM_PEERS-1:0]                    pick_any;
  logic [1:0][NUM_PEERS-1:0]               pick;
  logic                                    any_group;
  logic                                    both_space;
  logic [NUM_PEERS-1:0]                    chosen;
  logic [PEER_BITS-1:0]                    chosen_source;
  window_t                                 chosen_window;
  arrival_t [1:0]                          arrival;
  window_t [1:0]                           current;
  window_t                                 even_updated;
  window_t                                 odd_updated;
  verdict_t [1:0]                          verdict;
  verdict_t                                even_verdict;
  verdict_t                                odd_verdict;
  window_t                                 odd_plain_base;
  window_t                                 odd_gap_base;
  window_t                                 odd_plain;
  window_t                                 odd_gap;
  verdict_t                                odd_plain_verdict;
  verdict_t                                odd_gap_verdict;
  logic                                    even_resyncs;
  logic                                    even_gap;
  logic [1:0]                              limit_passed;
  logic [1:0]                              limit_moved;
  logic                                    same_source;
  logic [1:0]                              released_too;
  logic [1:0]                              resynced;
  window_t [1:0]                           final_arrival;
  window_t                                 final_release;
  logic                                    timeout_off;

  // Rules 4 and 5: the flit synchronizes its source
  function automatic logic resyncs(
    input logic                    synced,
    input logic [SESSION_BITS-1:0] stored_session,
    input logic [SESSION_BITS-1:0] flit_session
  );
    logic [SESSION_BITS-1:0] session_step;

    session_step = flit_session - stored_session;
    resyncs = !synced || ((session_step != '0) && !session_step[SESSION_BITS-1]);
  endfunction

  function automatic window_t synchronized(input window_t state, input arrival_t flit);
    window_t next;

    next = state;
    next.synced = 1'b1;
    next.session = flit.session;
    next.expected = (!state.synced && !flit.restart) ? flit.seq : '0;
    next.bitmap = '0;
    next.gap_pending = 1'b0;
    synchronized = next;
  endfunction

  // The rules of one arrival on the state it finds
  function automatic window_t arrive(input window_t state, input arrival_t flit, output verdict_t result);
    window_t             next;
    logic [SEQ_BITS-1:0] distance;
    logic [SEQ_BITS-1:0] limit_distance;

    result = '0;
    result.resync = resyncs(state.synced, state.session, flit.session);
    next = result.resync ? synchronized(state, flit) : state;
    distance = flit.seq - next.expected;
    limit_distance = next.gap_limit - next.expected;

    if (next.session != flit.session) begin
      result.old = 1'b1;
    end else if (distance < WINDOW_SIZE) begin
      if (next.bitmap[distance[2:0]]) begin
        result.old = 1'b1;
      end else begin
        result.accept = 1'b1;
        next.bitmap[distance[2:0]] = 1'b1;
      end
    end else if (distance[SEQ_BITS-1]) begin
      result.old = 1'b1;
    end else begin
      result.beyond = 1'b1;
      if (!next.gap_pending || (distance > limit_distance)) begin
        result.limit = 1'b1;
        next.gap_limit = flit.seq;
      end
      next.gap_pending = 1'b1;
    end

    arrive = next;
  endfunction

  // A release steps the window. gap_limit stays ahead of expected while
  // gap_pending is set, so expected passes it exactly when it equals the
  // number released.
  function automatic window_t step(input window_t state);
    window_t next;

    next = state;
    next.expected = state.expected + SEQ_BITS'(1);
    next.bitmap = state.bitmap >> 1;
    if (state.gap_limit == state.expected) begin
      next.gap_pending = 1'b0;
    end
    step = next;
  endfunction

  // The same step on an arrival's result, with expected taken from the
  // registered state to keep the incrementer off the arrival path
  function automatic window_t step_after(
    input window_t             state,
    input logic [SEQ_BITS-1:0] registered_expected,
    input logic                passed
  );
    window_t next;

    next = state;
    next.expected = registered_expected + SEQ_BITS'(1);
    next.bitmap = state.bitmap >> 1;
    if (passed) begin
      next.gap_pending = 1'b0;
    end
    step_after = next;
  endfunction

  // Lowest request, by an OR over the sources below each one
  function automatic logic [NUM_PEERS-1:0] lowest(input logic [NUM_PEERS-1:0] requests);
    logic [NUM_PEERS-1:0] below;

    below[0] = 1'b0;
    for (int source = 1; source < NUM_PEERS; source++) begin
      below[source] = below[source-1] | requests[source-1];
    end
    lowest = requests & ~below;
  endfunction

  // First request after the last release, in rotating order
  function automatic logic [NUM_PEERS-1:0] rotate_first(
    input logic [NUM_PEERS-1:0] requests,
    input logic [NUM_PEERS-1:0] above
  );
    logic [NUM_PEERS-1:0] requests_above;

    requests_above = requests & above;
    rotate_first = (requests_above != '0) ? lowest(requests_above) : lowest(requests);
  endfunction

  // Sources above a one-hot source
  function automatic logic [NUM_PEERS-1:0] above_of(input logic [NUM_PEERS-1:0] one_hot);
    logic [NUM_PEERS-1:0] seen;

    seen[0] = one_hot[0];
    for (int source = 1; source < NUM_PEERS; source++) begin
      seen[source] = seen[source-1] | one_hot[source];
    end
    above_of = {seen[NUM_PEERS-2:0], 1'b0};
  endfunction

  // RELEASE CHOICE
  // Round robin over the sources whose expected flit is held and whose
  // bank group's read register is free at the next edge. The read happens
  // on that edge, so a slot set by this cycle's write is read a cycle later.
  // The round robin is found from the registered state alone, over all held
  // sources and over each group's, and read_space, which comes late from the
  // fabric output, only selects among the three.
  for (genvar source = 0; source < NUM_PEERS; source++) begin : g_held
    assign held[0][source] = window[source].bitmap[0] & ~window[source].expected[0];
    assign held[1][source] = window[source].bitmap[0] & window[source].expected[0];
  end

  assign held_any = held[0] | held[1];
  assign pick_any = rotate_first(held_any, release_above);
  assign pick[0] = rotate_first(held[0], release_above);
  assign pick[1] = rotate_first(held[1], release_above);
  assign any_group = (pick_any & held[1]) != '0;
  assign both_space = read_space[0] & read_space[1];

  always_comb begin
    if (both_space) begin
      chosen = pick_any;
    end else if (read_space[0]) begin
      chosen = pick[0];
    end else if (read_space[1]) begin
      chosen = pick[1];
    end else begin
      chosen = '0;
    end
  end

  always_comb begin
    chosen_source = '0;
    chosen_window = '0;
    for (int source = 0; source < NUM_PEERS; source++) begin
      if (chosen[source]) begin
        chosen_source = chosen_source | PEER_BITS'(source);
        chosen_window = chosen_window | window[source];
      end
    end
  end

  assign group_read_enable[0] = read_space[0] & (read_space[1] ? ((held_any != '0) & ~any_group) : (held[0] != '0));
  assign group_read_enable[1] = read_space[1] & (read_space[0] ? ((held_any != '0) & any_group) : (held[1] != '0));
  assign release_valid = group_read_enable[0] | group_read_enable[1];
  assign release_group = group_read_enable[1];

  for (genvar group = 0; group < 2; group++) begin : g_read
    assign group_read_address[group] = {chosen_source, chosen_window.expected[2:1]};
  end

  // ARRIVALS
  // Both are checked against the state registered at the start of the
  // cycle, the even one first. An odd arrival from the same source sees
  // the state the even one leaves. A release of the same source in this
  // cycle is applied afterwards, so a flit numbered expected + 8 is beyond
  // the window, unless the source synchronized, which overrides the release.
  for (genvar group = 0; group < 2; group++) begin : g_arrival
    assign arrival[group].seq = arrival_seq[group];
    assign arrival[group].session = arrival_session[group];
    assign arrival[group].restart = arrival_restart[group];

    always_comb begin
      current[group] = '0;
      for (int source = 0; source < NUM_PEERS; source++) begin
        if (arrival_source[group] == PEER_BITS'(source)) begin
          current[group] = window[source];
        end
      end
    end

    assign released_too[group] = release_valid & (chosen_source == arrival_source[group]);
    assign limit_passed[group] = (current[group].gap_limit == current[group].expected);
  end

  assign same_source = arrival_valid[0] & arrival_valid[1] & (arrival_source[0] == arrival_source[1]);

  always_comb begin
    even_updated = arrive(current[0], arrival[0], even_verdict);
  end

  // The odd arrival of the same source is checked on both gap limits the
  // even one can leave, so it does not wait for the even verdict. The even
  // flit's own slot has the other parity and never meets the odd one's.
  assign even_resyncs = same_source & resyncs(current[0].synced, current[0].session, arrival[0].session);
  assign odd_plain_base = even_resyncs ? synchronized(current[0], arrival[0]) : current[1];

  always_comb begin
    odd_gap_base = odd_plain_base;
    odd_gap_base.gap_pending = 1'b1;
    odd_gap_base.gap_limit = arrival[0].seq;
  end

  always_comb begin
    odd_plain = arrive(odd_plain_base, arrival[1], odd_plain_verdict);
  end

  always_comb begin
    odd_gap = arrive(odd_gap_base, arrival[1], odd_gap_verdict);
  end

  assign even_gap = same_source & even_verdict.limit;
  assign odd_verdict = even_gap ? odd_gap_verdict : odd_plain_verdict;

  always_comb begin
    odd_updated = even_gap ? odd_gap : odd_plain;
    if (same_source && !odd_verdict.resync) begin
      odd_updated.bitmap = odd_updated.bitmap | even_updated.bitmap;
    end
  end

  assign verdict[0] = even_verdict;
  assign verdict[1] = odd_verdict;

  assign resynced[0] = even_verdict.resync;
  assign resynced[1] = odd_verdict.resync | even_resyncs;
  assign limit_moved[0] = even_verdict.limit;
  assign limit_moved[1] = odd_verdict.limit | even_gap;

  // A release on top of an arrival that did not synchronize: expected is
  // still the registered one, and a new gap_limit lies beyond the window
  assign final_arrival[0] = (released_too[0] & ~resynced[0])
                          ? step_after(even_updated, current[0].expected, limit_passed[0] & ~limit_moved[0])
                          : even_updated;
  assign final_arrival[1] = (released_too[1] & ~resynced[1])
                          ? step_after(odd_updated, current[1].expected, limit_passed[1] & ~limit_moved[1])
                          : odd_updated;

  for (genvar group = 0; group < 2; group++) begin : g_verdict
    assign arrival_accept[group] = arrival_valid[group] & verdict[group].accept;
    assign drop_old[group] = arrival_valid[group] & verdict[group].old;
    assign drop_window[group] = arrival_valid[group] & verdict[group].beyond;
  end

  assign final_release = step(chosen_window);

  // STATE PER SOURCE
  assign timeout_off = (cfg_gap_timeout == '0);

  for (genvar source = 0; source < NUM_PEERS; source++) begin : g_source
    logic                  hit_even;
    logic                  hit_odd;
    logic                  hit_release;
    window_t               next;
    logic                  arrived;
    logic                  probe_seen;
    logic                  running;
    logic [TIMER_BITS:0]   count;
    logic                  fire;

    assign hit_even = arrival_valid[0] & (arrival_source[0] == PEER_BITS'(source));
    assign hit_odd = arrival_valid[1] & (arrival_source[1] == PEER_BITS'(source));
    assign hit_release = chosen[source];

    always_comb begin
      if (hit_odd) begin
        next = final_arrival[1];
      end else if (hit_even) begin
        next = final_arrival[0];
      end else if (hit_release) begin
        next = final_release;
      end else begin
        next = window[source];
      end
    end

    // GAP TIMER
    // It is judged on the state this cycle leaves, and an accepted or
    // synchronizing arrival restarts it.
    assign arrived = (hit_even & (verdict[0].accept | verdict[0].resync))
                   | (hit_odd & (verdict[1].accept | verdict[1].resync));
    assign probe_seen = probe_flag[source] | probe;
    assign running = next.synced & ~next.bitmap[0] & ((next.bitmap != '0) | next.gap_pending | probe_seen);
    assign count = {1'b0, timer[source]} + (TIMER_BITS + 1)'(1);
    assign fire = running & ~arrived & ~timeout_off & (count >= {1'b0, cfg_gap_timeout});

    always_ff @(posedge clk_half) begin
      if (!rst_n) begin
        window[source] <= '0;
        probe_flag[source] <= 1'b0;
        timer[source] <= '0;
      end else begin
        window[source] <= next;
        probe_flag[source] <= probe_seen & ~fire;
        if (arrived | ~running | fire) begin
          timer[source] <= '0;
        end else begin
          timer[source] <= count[TIMER_BITS-1:0];
        end
      end
    end

    assign timeout[source] = fire;
    assign timeout_seq[source] = next.expected;
    assign timeout_session[source] = next.session;
  end

  // RELEASE POINTER
  always_ff @(posedge clk_half) begin
    if (!rst_n) begin
      release_above <= '0;
    end else if (release_valid) begin
      release_above <= above_of(chosen);
    end
  end

endmodule
