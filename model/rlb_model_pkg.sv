// Reference model of the flit format, transmit numbering and per-source receive rules.
package rlb_model_pkg;

  // SIZES
  localparam int NUM_PEERS  = rlb_pkg::NUM_PEERS;
  localparam int NUM_PORTS  = rlb_pkg::NUM_PORTS;
  localparam int PEER_FIELD = 5;
  localparam int SEQ_BITS   = 12;
  localparam int SEQ_MOD    = 1 << SEQ_BITS;
  localparam int HALF_SPACE = SEQ_MOD / 2;
  localparam int WINDOW     = 8;
  localparam int SESSIONS   = 16;
  localparam int FLIT_BITS  = 512;
  localparam int CRC_BYTES  = 60;

  typedef logic [FLIT_BITS-1:0] flit_t;

  // BEAT 0 HEADER
  typedef struct packed {
    logic [27:0] payload;
    logic [3:0]  session;
    logic [1:0]  reserved_high;
    logic        restart;
    logic        resend;
    logic [11:0] seq;
    logic [2:0]  reserved_source;
    logic [4:0]  source;
    logic [2:0]  reserved_destination;
    logic [4:0]  destination;
  } header_t;

  typedef enum int {
    RX_HELD,
    RX_DROP_CRC,
    RX_DROP_HEADER,
    RX_DROP_OLD,
    RX_DROP_WINDOW,
    RX_DROP_MASKED
  } rx_verdict_t;

  typedef struct {
    int          source;
    logic [11:0] seq;
    logic [3:0]  session;
  } request_t;

  // CRC-32
  // Reflected IEEE polynomial, one table step per byte, bytes 0 to 59 of the flit.
  logic [31:0] crc_table [256];
  bit          crc_table_ready = 1'b0;

  function automatic void crc_table_build();
    logic [31:0] value;
    for (int index = 0; index < 256; index++) begin
      value = 32'(index);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
      end
      crc_table[index] = value;
    end
    crc_table_ready = 1'b1;
  endfunction

  function automatic logic [31:0] crc32_flit(flit_t flit);
    logic [31:0] crc;
    logic [7:0]  data_byte;
    if (!crc_table_ready) begin
      crc_table_build();
    end
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < CRC_BYTES; index++) begin
      data_byte = flit[8*index +: 8];
      crc = crc_table[crc[7:0] ^ data_byte] ^ (crc >> 8);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] crc_field(flit_t flit);
    return flit[511:480];
  endfunction

  function automatic flit_t with_crc(flit_t flit);
    flit_t result;
    result = flit;
    result[511:480] = crc32_flit(flit);
    return result;
  endfunction

  function automatic bit crc_good(flit_t flit);
    return crc32_flit(flit) == flit[511:480];
  endfunction

  // HEADER PACK AND UNPACK
  function automatic header_t header_of(flit_t flit);
    return header_t'(flit[63:0]);
  endfunction

  function automatic flit_t with_header(flit_t flit, header_t header);
    flit_t result;
    result = flit;
    result[63:0] = 64'(header);
    return result;
  endfunction

  function automatic int seq_distance(logic [11:0] to, logic [11:0] from);
    return int'(12'(to - from));
  endfunction

  // TRANSMIT NUMBERING
  // One object per sending node: the block's own transmit side, or a link partner's.
  class tx_numbering;
    logic [4:0]  node;
    logic [3:0]  session;
    int unsigned numbered [NUM_PEERS];

    function new();
      node = '0;
      session = '0;
      foreach (numbered[index]) begin
        numbered[index] = 0;
      end
    endfunction

    function void power_up();
      session = '0;
      foreach (numbered[index]) begin
        numbered[index] = 0;
      end
    endfunction

    // The session steps at the end of every core-family reset.
    function void core_reset();
      session = session + 4'd1;
      foreach (numbered[index]) begin
        numbered[index] = 0;
      end
    endfunction

    function bit wrapped(int destination);
      return numbered[destination] >= SEQ_MOD;
    endfunction

    // Returns the flit as it must leave on the lane.
    function flit_t transmit(flit_t fabric_flit);
      header_t header;
      int      destination;
      bit      has_wrapped;
      header = header_of(fabric_flit);
      destination = int'(header.destination) % NUM_PEERS;
      has_wrapped = wrapped(destination);
      if (!header.resend) begin
        header.seq = 12'(numbered[destination]);
        numbered[destination] = numbered[destination] + 1;
      end
      header.restart = (header.seq < WINDOW) && !has_wrapped;
      header.source = node;
      header.session = session;
      return with_crc(with_header(fabric_flit, header));
    endfunction
  endclass

  // RECEIVE RULES
  // State per source as the specification lists it. Arrivals are applied in grant order;
  // release and tick are called by the user at the points the specification gives.
  class rx_rules;
    logic [4:0]  node;
    int unsigned gap_timeout;
    logic [NUM_PORTS-1:0] rx_mask;   // configuration: a core-family reset keeps it

    bit          synced      [NUM_PEERS];
    logic [3:0]  session     [NUM_PEERS];
    logic [11:0] expected    [NUM_PEERS];
    logic [7:0]  bitmap      [NUM_PEERS];
    bit          gap_pending [NUM_PEERS];
    logic [11:0] gap_limit   [NUM_PEERS];
    bit          probe       [NUM_PEERS];
    int unsigned timer       [NUM_PEERS];
    bit          queued      [NUM_PEERS];
    flit_t       slot        [NUM_PEERS][WINDOW];

    request_t    requests [$];

    // Status counters, not wrapped here
    int unsigned rx_flits;
    int unsigned crc_errors;
    int unsigned header_errors;
    int unsigned drop_old;
    int unsigned drop_window;
    int unsigned rtx_requests;

    function new();
      node = '0;
      gap_timeout = 'h200;
      rx_mask = '0;
      core_reset();
    endfunction

    function void core_reset();
      for (int source = 0; source < NUM_PEERS; source++) begin
        synced[source] = 1'b0;
        session[source] = '0;
        expected[source] = '0;
        bitmap[source] = '0;
        gap_pending[source] = 1'b0;
        gap_limit[source] = '0;
        probe[source] = 1'b0;
        timer[source] = 0;
        queued[source] = 1'b0;
      end
      requests.delete();
      rx_flits = 0;
      crc_errors = 0;
      header_errors = 0;
      drop_old = 0;
      drop_window = 0;
      rtx_requests = 0;
    endfunction

    // Probe keeps its value, so a loss before synchronizing is still requested
    function void restart_source(int source, logic [3:0] flit_session, logic [11:0] first);
      synced[source] = 1'b1;
      session[source] = flit_session;
      expected[source] = first;
      bitmap[source] = '0;
      gap_pending[source] = 1'b0;
      timer[source] = 0;
    endfunction

    // A flit lost to an error names no source it can be charged to
    function void loss();
      for (int index = 0; index < NUM_PEERS; index++) begin
        probe[index] = 1'b1;
      end
    endfunction

    // A flit of a port out of service is dropped whole at the header check and touches nothing
    function rx_verdict_t arrive_on(int port, flit_t flit, bit crc_bad);
      if (rx_mask[port]) begin
        return RX_DROP_MASKED;
      end
      return arrive(flit, crc_bad);
    endfunction

    // A framing error or skid overflow of a port
    function void loss_on(int port);
      if (!rx_mask[port]) begin
        loss();
      end
    endfunction

    function rx_verdict_t arrive(flit_t flit, bit crc_bad);
      header_t header;
      int      source;
      int      distance;
      int      limit_distance;

      // CRC and header checks
      if (crc_bad) begin
        crc_errors++;
        loss();
        return RX_DROP_CRC;
      end
      header = header_of(flit);
      if (int'(header.source) >= NUM_PEERS || int'(header.destination) >= NUM_PEERS
          || header.destination != node) begin
        header_errors++;
        return RX_DROP_HEADER;
      end
      source = int'(header.source);

      // Synchronization and session
      if (!synced[source]) begin
        restart_source(source, header.session, header.restart ? 12'd0 : header.seq);
      end else if (header.session != session[source]) begin
        if (int'(4'(header.session - session[source])) inside {[1:7]}) begin
          restart_source(source, header.session, 12'd0);
        end else begin
          drop_old++;
          return RX_DROP_OLD;
        end
      end

      // Window
      distance = seq_distance(header.seq, expected[source]);
      if (distance < WINDOW) begin
        if (bitmap[source][distance]) begin
          drop_old++;
          return RX_DROP_OLD;
        end
        bitmap[source][distance] = 1'b1;
        slot[source][header.seq % WINDOW] = flit;
        timer[source] = 0;
        return RX_HELD;
      end
      if (distance >= HALF_SPACE) begin
        drop_old++;
        return RX_DROP_OLD;
      end
      drop_window++;
      limit_distance = seq_distance(gap_limit[source], expected[source]);
      if (!gap_pending[source] || distance > limit_distance) begin
        gap_limit[source] = header.seq;
      end
      gap_pending[source] = 1'b1;
      return RX_DROP_WINDOW;
    endfunction

    function bit can_release(int source);
      return synced[source] && bitmap[source][0];
    endfunction

    function bit release_flit(int source, output flit_t flit);
      int passed;
      flit = '0;
      if (!can_release(source)) begin
        return 1'b0;
      end
      flit = slot[source][expected[source] % WINDOW];
      expected[source] = expected[source] + 12'd1;
      bitmap[source] = bitmap[source] >> 1;
      rx_flits++;
      passed = seq_distance(expected[source], gap_limit[source]);
      if (gap_pending[source] && passed >= 1 && passed < HALF_SPACE) begin
        gap_pending[source] = 1'b0;
      end
      return 1'b1;
    endfunction

    function bit timer_running(int source);
      return synced[source] && !bitmap[source][0]
          && (bitmap[source] != 0 || gap_pending[source] || probe[source]);
    endfunction

    // One clk_half cycle of every gap timer
    function void tick();
      request_t request;
      for (int source = 0; source < NUM_PEERS; source++) begin
        if (!timer_running(source)) begin
          timer[source] = 0;
        end else begin
          timer[source]++;
          if (gap_timeout != 0 && timer[source] >= gap_timeout) begin
            if (!queued[source]) begin
              request.source = source;
              request.seq = expected[source];
              request.session = session[source];
              requests.push_back(request);
              queued[source] = 1'b1;
            end
            timer[source] = 0;
            probe[source] = 1'b0;
          end
        end
      end
    endfunction

    function bit pop_request(output request_t request);
      request.source = 0;
      request.seq = '0;
      request.session = '0;
      if (requests.size() == 0) begin
        return 1'b0;
      end
      request = requests.pop_front();
      queued[request.source] = 1'b0;
      rtx_requests++;
      return 1'b1;
    endfunction
  endclass

endpackage
